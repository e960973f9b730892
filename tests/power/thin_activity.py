#!/usr/bin/env python3
"""Copy an activity file without the nets and cells of some units, as a bad input for the power ratio."""

import shutil
import sys
from pathlib import Path


def left_out(name, prefixes):
    return name.lstrip("\\").startswith(prefixes)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: thin_activity.py ACTIVITY.vcd THIN.vcd [PREFIX,...]")
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    prefixes = tuple(sys.argv[3].split(",")) if len(sys.argv) == 4 else ("u_",)
    target.parent.mkdir(parents=True, exist_ok=True)

    kept = set()
    dropped = 0
    depth = 0
    skipping_from = None
    with source.open() as inp, target.open("w") as out:
        for line in inp:
            words = line.split()
            if words[:1] == ["$scope"]:
                depth += 1
                # depth 3 holds the cells of the design, below the bench and the design
                if skipping_from is None and depth == 3 and left_out(words[2], prefixes):
                    skipping_from = depth
            if skipping_from is None:
                if words[:1] == ["$var"]:
                    if depth == 2 and left_out(words[4], prefixes):
                        dropped += 1
                        continue
                    kept.add(words[3])
                out.write(line)
            elif words[:1] == ["$var"]:
                dropped += 1
            if words[:1] == ["$upscope"]:
                if skipping_from == depth:
                    skipping_from = None
                depth -= 1
            if words[:1] == ["$enddefinitions"]:
                break

        for line in inp:
            if line[0] in "01xzXZ":
                code = line[1:].strip()
            elif line[0] in "bBrR":
                code = line.split()[1]
            else:
                out.write(line)
                continue
            if code in kept:
                out.write(line)

    figures = source.with_suffix(".figures")
    if figures.exists():
        shutil.copyfile(figures, target.with_suffix(".figures"))
    print(f"{target}: {len(kept)} signals kept, {dropped} declarations of the units left out")


if __name__ == "__main__":
    main()
