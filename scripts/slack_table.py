#!/usr/bin/env python3
"""Setup and hold slack by mode and corner from sign-off reports, as an RST table.

Usage: slack_table.py LABEL=REPORT.json [LABEL=REPORT.json ...]

Each report is the report.json of a sign-off run; the slack check's items
setup/MODE/CORNER and hold/MODE/CORNER give the figures. A missing item or
an unparsed line is an error, not a blank.
"""
import json
import re
import sys

MODES = ("full", "monitor", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    if "slack" not in report.get("checks", {}):
        sys.exit(f"slack table: no slack check in {path}")
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    figures = {}
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    sys.exit(f"slack table: no item {name} in {path}")
                match = re.match(r"(-?[0-9.]+) ns", items[name])
                if not match:
                    sys.exit(f"slack table: unparsed item {name} in {path}: {items[name]}")
                figures[name] = float(match.group(1))
    return figures


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    columns = []
    for argument in arguments:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"slack table: give LABEL=REPORT, not {argument}")
        columns.append((label, slacks(path)))
    head = ["Mode and corner"] + [f"{label} setup / hold (ns)" for label, _ in columns]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [f"{mode}, {corner}"]
            for _, figures in columns:
                row.append(f"{figures[f'setup/{mode}/{corner}']:.3f} / {figures[f'hold/{mode}/{corner}']:.3f}")
            rows.append(row)
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
