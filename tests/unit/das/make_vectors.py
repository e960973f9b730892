#!/usr/bin/env python3
"""Write stimulus and expected images for the delay-and-sum unit testbench."""

import argparse
import importlib.util
import pathlib
import random

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]

PIXELS = 1536
PATH_WORDS = 432

# readout as seen by the unit: 0 idle, 1 trailing at a random rate, 2 held at 0 for a while and then
# one pixel a cycle, 3 already at pixel 700 and one pixel every 20th cycle, 4 held at 0 throughout
# (a readout overlaps only a first pair, so 1 to 3 go with first pairs and 4 with a later pair)
READOUT_IDLE = 0
READOUT_RANDOM = 1
READOUT_LATE = 2
READOUT_AHEAD = 3
READOUT_STUCK = 4


def load_model(path):
    spec = importlib.util.spec_from_file_location("tiree_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(entries):
    entries = list(entries)
    return [(entries[2 * n] & 0xFFFF) | ((entries[2 * n + 1] & 0xFFFF) << 16) for n in range(PATH_WORDS)]


def make_cases(rng):
    cases = []

    def trace(full_scale=False):
        if full_scale:
            return [rng.choice([32767, -32768, 32767, rng.randint(-32768, 32767)]) & 0xFFFF
                    | rng.getrandbits(16) << 16 for _ in range(512)]
        return [rng.getrandbits(32) for _ in range(512)]

    def lengths(limit):
        return pack(rng.randint(0, limit) for _ in range(2 * PATH_WORDS))

    def image():
        return [to_signed(rng.getrandbits(24), 24) for _ in range(PIXELS)]

    edges = [0, 1, 127, 128, 32639, 32640, 32703, 32704, 32767, 32768, 65280, 65407, 65408, 65535]
    edge_lengths = pack(rng.choice(edges + [rng.getrandbits(16)]) for _ in range(2 * PATH_WORDS))

    # (name, y, path, tx, rx, first, acc, readout)
    cases.append(("first pair, tx != rx", trace(), lengths(36000), 3, 11, 1, image(), READOUT_IDLE))
    cases.append(("tx == rx", trace(), lengths(36000), 5, 5, 0, image(), READOUT_IDLE))
    cases.append(("saturation high", trace(True), lengths(32000), 2, 9,
                  0, [rng.randint(8388607 - 70000, 8388607) for _ in range(PIXELS)], READOUT_IDLE))
    cases.append(("saturation low", trace(True), lengths(32000), 14, 1,
                  0, [rng.randint(-8388608, -8388608 + 70000) for _ in range(PIXELS)], READOUT_IDLE))
    cases.append(("range edges", trace(), edge_lengths, 0, 15, 0, image(), READOUT_IDLE))
    cases.append(("range edges, first pair", trace(), edge_lengths, 15, 0, 1, image(), READOUT_IDLE))
    cases.append(("readout trailing", trace(), lengths(36000), 8, 8, 1, image(), READOUT_RANDOM))
    cases.append(("readout late", trace(), lengths(36000), 1, 6, 1, image(), READOUT_LATE))
    cases.append(("readout ahead", trace(), lengths(36000), 7, 12, 1, image(), READOUT_AHEAD))
    cases.append(("readout not gating later pairs", trace(), lengths(36000), 4, 13, 0, image(), READOUT_STUCK))
    for _ in range(4):
        tx = rng.randint(0, 15)
        rx = rng.randint(tx, 15)
        first = rng.randint(0, 1)
        readout = rng.choice([READOUT_IDLE, READOUT_RANDOM]) if first else READOUT_IDLE
        cases.append(("random", trace(), lengths(70000), tx, rx, first, image(), readout))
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
    for index, (name, ywords, path, tx, rx, first, acc, readout) in enumerate(cases):
        result = model.das(list(ywords), list(path), tx, rx, bool(first), list(acc))
        if len(result) != PIXELS:
            raise SystemExit(f"model returned {len(result)} pixels for case {name}")
        # a first pair starts over whatever the previous image left
        start_image = [rng.getrandbits(32) for _ in range(PIXELS)] if first else acc
        filler = [rng.getrandbits(32) for _ in range(512 - PATH_WORDS)]
        write_words(args.out / f"case{index}_y.hex", ywords)
        write_words(args.out / f"case{index}_path.hex", path + filler)
        write_words(args.out / f"case{index}_image.hex", start_image)
        write_words(args.out / f"case{index}_expected.hex", [to_signed(v, 24) for v in result])
        write_words(args.out / f"case{index}_settings.hex", [tx, rx, first, readout])
    (args.out / "cases.txt").write_text("".join(f"{i} {case[0]}\n" for i, case in enumerate(cases)))
    print(f"{len(cases)} cases written to {args.out}")


if __name__ == "__main__":
    main()
