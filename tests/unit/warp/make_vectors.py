#!/usr/bin/env python3
"""Write stimulus and expected words for the warp unit testbench."""

import argparse
import importlib.util
import pathlib
import random

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]


def load_model(path):
    spec = importlib.util.spec_from_file_location("tiree_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def word(real, imaginary):
    return (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)


def dispersion(source, fraction, gain):
    return (source & 0x1FF) | ((fraction & 0x7F) << 9) | ((gain & 0xFFFF) << 16)


def random_sample(rng, full_scale):
    if full_scale:
        return rng.choice([-32768, -32767, 32767, 0, rng.randint(-32768, 32767)])
    return rng.randint(-32768, 32767)


def make_cases(rng):
    cases = []

    def trace(full_scale=False):
        return [word(random_sample(rng, full_scale), random_sample(rng, full_scale)) for _ in range(512)]

    # random tables and data
    for _ in range(3):
        disp = [rng.getrandbits(32) for _ in range(512)]
        cases.append(("random", trace(), disp))

    # source bin 511 wraps to bin 0
    disp = [dispersion(511, rng.randint(0, 127), rng.getrandbits(16)) for _ in range(512)]
    cases.append(("wrap", trace(), disp))

    # fraction limits
    disp = [dispersion(rng.randint(0, 511), rng.choice([0, 127]), rng.getrandbits(16)) for _ in range(512)]
    cases.append(("fraction limits", trace(), disp))

    # gain limits at full scale
    disp = [dispersion(rng.randint(0, 511), rng.randint(0, 127), rng.choice([0, 0xFFFF, 0x4000, 0x8000]))
            for _ in range(512)]
    cases.append(("gain limits", trace(full_scale=True), disp))

    # unit gain, whole bins, in order
    disp = [dispersion(k, 0, 0x4000) for k in range(512)]
    cases.append(("identity", trace(), disp))

    # everything at its extreme
    disp = [dispersion(rng.choice([0, 510, 511]), rng.choice([0, 1, 64, 126, 127]), rng.choice([0xFFFF, 0xFFFE, 1]))
            for _ in range(512)]
    cases.append(("extremes", trace(full_scale=True), disp))
    return cases


def write_words(path, words):
    path.write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--model", type=pathlib.Path, default=REPOSITORY / "model" / "tiree_model.py")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    cases = make_cases(rng)
    for index, (name, xwords, disp) in enumerate(cases):
        expected = model.warp(list(xwords), list(disp))
        if len(expected) != 512:
            raise SystemExit(f"model returned {len(expected)} words for case {name}")
        write_words(args.out / f"case{index}_x.hex", xwords)
        write_words(args.out / f"case{index}_disp.hex", disp)
        write_words(args.out / f"case{index}_y.hex", expected)
    (args.out / "cases.txt").write_text("".join(f"{i} {name}\n" for i, (name, _, _) in enumerate(cases)))
    print(f"{len(cases)} cases written to {args.out}")


if __name__ == "__main__":
    main()
