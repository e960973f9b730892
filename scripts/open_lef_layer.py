#!/usr/bin/env python3
"""Copy an abstract LEF without the obstruction on the named layers."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")
    kept = []
    inside = False
    dropping = False
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
            dropping = False
        elif inside and words[:1] == ["LAYER"]:
            dropping = words[1] in arguments.layer
        if inside and dropping:
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        print(f"{arguments.source}: no obstruction on {', '.join(arguments.layer)}")
        return 1

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(kept))
    print(f"{arguments.target}: obstruction on {', '.join(arguments.layer)} left out ({dropped} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
