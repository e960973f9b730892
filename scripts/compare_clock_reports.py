import argparse
import re
import sys

ROW = re.compile(r"^(full|monitor|shift)\s+(\S+)\s+(core|acq)\s+(\d+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(pass|MISS)\s+(.*)$")
MEAN = re.compile(r"^(full|monitor|shift)\s+(\S+)\s+acq mean arrival ([-0-9.]+) against ([-0-9.]+) of the reference, "
                  r"([-+0-9.]+)\s+(pass|MISS)$")


# Each figure line of a clock report by its mode, corner and tree; a line that is neither a
# figure nor the limits line is unread and fails the comparison.
def figures(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith(("limits:", "mode ")):
                continue
            row = ROW.match(line)
            mean = MEAN.match(line)
            if row:
                mode, corner, tree, sinks, memories, insertion, skew, verdict, ends = row.groups()
                found[(mode, corner, tree)] = {"sinks": sinks, "macro pins": memories, "insertion": insertion,
                                               "skew": skew, "verdict": verdict, "extremes": ends}
            elif mean:
                mode, corner, arrival, reference, difference, verdict = mean.groups()
                found[(mode, corner, "acq mean")] = {"arrival": arrival, "reference": reference,
                                                     "difference": difference, "verdict": verdict}
            else:
                sys.exit(f"clock reports: unread line {number} of {path}: {line}")
    if not found:
        sys.exit(f"clock reports: no figure in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold a clock report to a released one, figure for figure.")
    parser.add_argument("released")
    parser.add_argument("report")
    args = parser.parse_args()

    released = figures(args.released)
    report = figures(args.report)
    differences = []
    for key in sorted(set(released) | set(report)):
        if key not in report or key not in released:
            differences.append(f"{' '.join(key)}: only in {'the released report' if key in released else 'the new one'}")
            continue
        for name, value in released[key].items():
            if report[key].get(name) != value:
                differences.append(f"{' '.join(key)} {name}: {value} released, {report[key].get(name)} now")
    for line in differences:
        print(f"clock reports: {line}")
    if differences:
        print(f"clock reports: {len(differences)} figures differ from the released report")
        sys.exit(1)
    print(f"clock reports: all {sum(len(v) for v in report.values())} figures of {len(report)} lines equal the released report")


if __name__ == "__main__":
    main()
