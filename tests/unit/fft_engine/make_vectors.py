#!/usr/bin/env python3
"""Writes the FFT engine testbench vectors, with expected results from the reference model.

Each case is one word {inverse, scale[8:0]}, the 256 twiddle words, the 512 buffer
words before the pass and the 512 buffer words after it. The first word of the file is
the number of cases.
"""
import argparse
import importlib.util
import math
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[3]


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def word(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def bitrev9(n):
    return int(format(n, "09b")[::-1], 2)


def buffer_image(samples):
    image = [0] * 512
    for n, (real, imaginary) in enumerate(samples):
        image[bitrev9(n)] = word(real, imaginary)
    return image


def build_cases(model, rng):
    fft = model.fft
    twiddles = model.twiddle_table()
    extreme = [-32768, 32767, -1, 0, 1]

    def uniform(limit):
        return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(512)]

    def random_twiddles():
        table = [word(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
        for k in range(0, 256, 17):
            table[k] = word(rng.choice(extreme), rng.choice(extreme))
        return table

    impulse = [(0, 0)] * 512
    impulse[0] = (32767, 0)
    shifted = [(0, 0)] * 512
    shifted[37] = (-20000, 12345)
    tones = [(round(12000 * math.cos(2 * math.pi * 5 * n / 512) + 9000 * math.sin(2 * math.pi * 77 * n / 512)), 0)
             for n in range(512)]
    trace = [(rng.randint(-32768, 32767), 0) for _ in range(512)]
    lowest = [(-32768, -32768)] * 512
    lowest_twiddles = [word(-32768, -32768)] * 256
    alternating = [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(512)]

    cases = [
        ("random, forward", 0, 0x1FF, twiddles, buffer_image(uniform(32768))),
        ("impulse at 0, forward", 0, 0x1FF, twiddles, buffer_image(impulse)),
        ("impulse at 37, forward", 0, 0x1FF, twiddles, buffer_image(shifted)),
        ("two tones, forward", 0, 0x1FF, twiddles, buffer_image(tones)),
        ("real trace, forward", 0, 0x1FF, twiddles, buffer_image(trace)),
        ("small random, inverse", 1, 0x000, twiddles, buffer_image(uniform(256))),
        ("random, inverse, saturating", 1, 0x000, twiddles, buffer_image(uniform(32768))),
        ("random, forward, unscaled", 0, 0x000, twiddles, buffer_image(uniform(32768))),
        ("random, forward, scale 0x155", 0, 0x155, twiddles, buffer_image(uniform(4096))),
        ("random, inverse, scale 0x0AA", 1, 0x0AA, twiddles, buffer_image(uniform(4096))),
        ("random twiddles, forward", 0, 0x1FF, random_twiddles(), buffer_image(uniform(32768))),
        ("random twiddles, inverse", 1, 0x000, random_twiddles(), buffer_image(uniform(64))),
        ("random twiddles, inverse, random scale", 1, rng.randint(0, 511), random_twiddles(),
         buffer_image(uniform(32768))),
        ("all -32768, twiddles -32768, inverse", 1, 0x000, lowest_twiddles, buffer_image(lowest)),
        ("all -32768, twiddles -32768, forward", 0, 0x1FF, lowest_twiddles, buffer_image(lowest)),
        ("alternating extremes, forward", 0, 0x100, twiddles, buffer_image(alternating)),
    ]

    # the spectrum of the two tones, back through the inverse engine
    spectrum = fft(cases[3][4], 0x1FF, 0, twiddles)
    natural = [spectrum[k] for k in range(512)]
    cases.append(("two tones, forward then inverse", 1, 0x000, twiddles,
                  [natural[bitrev9(n)] for n in range(512)]))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--model", type=pathlib.Path, default=ROOT / "model" / "tiree_model.py")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    cases = build_cases(model, random.Random(arguments.seed))
    lines = [f"{len(cases):08x}"]
    for name, inverse, scale, twiddles, image in cases:
        expected = model.fft(list(image), scale, inverse, list(twiddles))
        lines.append(f"{(inverse << 9) | scale:08x}")
        lines.extend(f"{value:08x}" for value in twiddles)
        lines.extend(f"{value:08x}" for value in image)
        lines.extend(f"{value:08x}" for value in expected)
    arguments.output.write_text("\n".join(lines) + "\n")
    names = arguments.output.with_suffix(".cases")
    names.write_text("".join(f"{index} {case[0]}\n" for index, case in enumerate(cases)))


if __name__ == "__main__":
    main()
