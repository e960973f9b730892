#!/usr/bin/env python3
"""Compare the mean clk_acq arrival of two builds, corner by corner, as scripts/acq_stage_delays.tcl prints it."""
import argparse
import re
import sys

LINE = re.compile(r"^acq stages (\S+): \d+ sinks, mean arrival (-?[\d.]+) ns")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def means(path):
    found = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        sys.exit(f"acq arrival match: {path} has no mean arrival at {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest difference, ns")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = means(args.first), means(args.second)
    misses = 0
    for corner in CORNERS:
        difference = second[corner] - first[corner]
        verdict = "pass" if abs(difference) <= args.limit else "MISS"
        misses += verdict == "MISS"
        print(f"acq arrival match {corner}: {first[corner]:.3f} and {second[corner]:.3f} ns, "
              f"{difference:+.3f} against {args.limit:.3f}  {verdict}")
    if misses:
        sys.exit(f"acq arrival match: {misses} corners apart by more than {args.limit:.3f} ns")


if __name__ == "__main__":
    main()
