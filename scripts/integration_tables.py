#!/usr/bin/env python3
"""Write the figure tables of the integration notes from the build's reports.

Every input must be there and parse; a missing file, line or figure stops the run with
exit 2 and writes nothing.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lef  # noqa: E402
import check_views  # noqa: E402


class Missing(Exception):
    pass


def read(path, what):
    if not os.path.isfile(path):
        raise Missing(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


def table(header, rows):
    """An RST simple table."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, text, level="^"):
    return f"{title}\n{level * len(title)}\n\n{text}\n"


def number(value, digits=3):
    return f"{value:,.{digits}f}"


# pins

def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0] + 1e-6:
        return "west", (y1 + y2) / 2
    if x2 >= die[2] - 1e-6:
        return "east", (y1 + y2) / 2
    if y1 <= die[1] + 1e-6:
        return "south", (x1 + x2) / 2
    if y2 >= die[3] - 1e-6:
        return "north", (x1 + x2) / 2
    return "inside", (x1 + x2) / 2


def pin_tables(def_path):
    layout = check_lef.read_def(def_path)
    die = layout["die"]
    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise Missing(f"pin {name} has {len(pin['shapes'])} shapes in {def_path}, and the table takes one")
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, die)
        rows.append((edge, position, name, pin["direction"].lower(), layer,
                     f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"))
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    groups = {}
    for edge, position, name, direction, layer, _ in rows:
        base = re.sub(r"\[\d+\]$", "", name)
        key = (base, direction, edge, layer)
        groups.setdefault(key, []).append(position)
    summary = []
    for (base, direction, edge, layer), positions in groups.items():
        count = len(positions)
        label = f"``{base}``" if count == 1 else f"``{base}`` ({count} bits)"
        span = number(positions[0], 2) if count == 1 else f"{number(min(positions), 2)} to {number(max(positions), 2)}"
        summary.append((label, direction, edge, layer, span))

    supplies = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] == "SIGNAL":
            continue
        boxes = [box for _, box in pin["shapes"]]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        widths = sorted({round(box[3] - box[1], 3) for box in boxes})
        supplies.append((f"``{name}``", pin["use"].lower(), ", ".join(layers), len(boxes),
                         " / ".join(f"{width:g}" for width in widths),
                         " / ".join(f"{pitch:g}" for pitch in pitches),
                         f"{number(min(box[0] for box in boxes), 2)} to {number(max(box[2] for box in boxes), 2)}",
                         f"{number(centres[0], 2)} to {number(centres[-1], 2)}"))

    text = (f"Die {number(die[2] - die[0], 2)} x {number(die[3] - die[1], 2)} um, origin at its lower left corner. "
            f"Positions are the centre of the pin shape along its edge, in um from the die origin.\n\n")
    text += table(["Pins", "Direction", "Edge", "Layer", "Position (um)"], summary)
    text += "\n\nThe supply straps are horizontal and run between the x and y extents given.\n\n"
    text += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)", "y of centres (um)"],
                  supplies)
    text += "\n\nEvery signal pin:\n\n"
    text += table(["Pin", "Direction", "Edge", "Layer", "Position (um)", "Shape (um)"],
                  [(f"``{name}``", direction, edge, layer, number(position, 2), shape)
                   for edge, position, name, direction, layer, shape in rows])
    return text


# clocks

def clock_report_table(path):
    text = read(path, "clock report")
    rows = []
    limits = None
    for line in text.splitlines():
        if line.startswith("limits:"):
            limits = line[len("limits:"):].strip()
            continue
        match = re.match(r"^(\S+)\s+(\S+_\S+)\s+(core|acq)\s+(\d+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+(pass|MISS)\b", line)
        if match:
            mode, corner, tree, sinks, memories, insertion, skew, verdict = match.groups()
            rows.append((mode, corner, {"core": "clk_core", "acq": "clk_acq"}[tree], sinks, memories,
                         insertion, skew, "pass" if verdict == "pass" else "over"))
        elif re.match(r"^\S+\s+\S+\s+(core|acq)\s+unread", line):
            raise Missing(f"{path}: a figure is unread: {line.strip()}")
    if limits is None or not rows:
        raise Missing(f"{path}: no limits line or no figures")
    modes = sorted({row[0] for row in rows})
    for mode in modes:
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            for clock in ("clk_core", "clk_acq"):
                if not any(row[:3] == (mode, corner, clock) for row in rows):
                    raise Missing(f"{path}: no {clock} figure in {mode} mode at {corner}")
    header = ["Mode", "Corner", "Clock", "Sinks", "Memories", "Insertion (ns)", "Skew (ns)", "Limit"]
    return table(header, rows), limits, modes


def liberty_clock_table(view_dir, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(view_dir, f"tiree_gwi_{mode}_{corner}.lib")
            if not os.path.isfile(path):
                raise Missing(f"no Liberty view at {path}")
            liberty = check_views.liberty_pins(path)
            found = False
            for name, pin in sorted(liberty["pins"].items()):
                trees = {}
                for arc in pin["arcs"]:
                    if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and arc["sense"] == "positive_unate":
                        trees[arc["type"]] = check_views.table_value(arc["tables"]["cell_rise"])
                if pin["clock"] and len(trees) == 2:
                    rows.append((mode, corner, f"``{name}``", f"{trees['min_clock_tree_path']:.3f}",
                                 f"{trees['max_clock_tree_path']:.3f}"))
                    found = True
                elif pin["clock"] and trees:
                    raise Missing(f"{path}: clock pin {name} has only {sorted(trees)}")
            if not found:
                raise Missing(f"{path}: no clock tree arcs")
    return table(["Mode", "Corner", "Clock pin", "Earliest sink (ns)", "Latest sink (ns)"], rows)


def liberty_arc_table(view_dir, mode, corner):
    path = os.path.join(view_dir, f"tiree_gwi_{mode}_{corner}.lib")
    if not os.path.isfile(path):
        raise Missing(f"no Liberty view at {path}")
    liberty = check_views.liberty_pins(path)
    groups = {}
    for name, pin in liberty["pins"].items():
        kinds = {}
        for arc in pin["arcs"]:
            if arc["related"]:
                kinds.setdefault(arc["type"], set()).add(arc["related"])
            else:
                kinds.setdefault(arc["type"], set())
        key = (pin["direction"], tuple(sorted((kind, tuple(sorted(related))) for kind, related in kinds.items())))
        groups.setdefault(key, []).append(name)
    rows = []
    for (direction, kinds), names in groups.items():
        arcs = ", ".join(kind for kind, _ in kinds) or "none"
        related = sorted({clock for _, clocks in kinds for clock in clocks})
        rows.append((port_names(" ".join(names)), direction, arcs, ", ".join(related) or "-"))
    return table(["Pins", "Direction", "Timing groups", "Related clock pins"], rows)


def sdc_slack_table(work_dir, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(work_dir, f"sdc_{mode}_{corner}.read.log")
            figures = check_views.read_summary(path, "written")
            project = check_views.read_summary(os.path.join(work_dir, f"sdc_{mode}_{corner}.write.log"), "project")
            for name in ("worst_setup", "worst_hold"):
                if name not in figures or name not in project:
                    raise Missing(f"{path}: no {name}")
            rows.append((mode, corner, figures["worst_setup"], figures["worst_hold"],
                         project["worst_setup"], project["worst_hold"]))
    return table(["Mode", "Corner", "Setup, written SDC (ns)", "Hold, written SDC (ns)",
                  "Setup, project SDC (ns)", "Hold, project SDC (ns)"], rows)


def sdc_logs(work_dir, modes, corners):
    found = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(work_dir, f"sdc_{mode}_{corner}.write.log")
            text = read(path, f"SDC log of {mode} mode at {corner}")
            arrivals, means, references = [], {}, {}
            for line in text.splitlines():
                match = re.match(r"^arrival (\S+) (\S+) (\S+) early (\S+) late (\S+) source (\S+) "
                                 r"(set_input_delay|set_output_delay) (max|min) budget (\S+) resolved (\S+) ports (.*)$", line)
                if match:
                    arrivals.append(match.groups())
                    continue
                match = re.match(r"^mean (\S+) (\S+) (\S+) (\S+)$", line)
                if match:
                    means[match.group(3)] = float(match.group(4))
                    continue
                match = re.match(r"^reference (\S+) (\S+) (\S+) (\S+)$", line)
                if match:
                    references[match.group(3)] = match.group(4)
            if not arrivals:
                raise Missing(f"{path}: no resolved port delay")
            for clock in {item[2] for item in arrivals}:
                if clock not in means or clock not in references:
                    raise Missing(f"{path}: no mean arrival or reference register of {clock}")
            found[(mode, corner)] = (arrivals, means, references)
    return found


def arrival_table(logs):
    rows = []
    for (mode, corner), (arrivals, means, references) in logs.items():
        done = set()
        for item in arrivals:
            clock, early, late, source = item[2], float(item[3]), float(item[4]), item[5]
            if clock in done:
                continue
            done.add(clock)
            rows.append((mode, corner, clock, f"{means[clock]:.3f}", f"{early:.3f} / {late:.3f}",
                         f"``{references[clock]}``"))
    return table(["Mode", "Corner", "Clock", "Mean arrival (ns)", "Reference early / late (ns)",
                  "Reference register"], rows)


def port_names(ports):
    """Port names of a get_ports call, whole buses by their name and runs of bits as ranges."""
    names = re.sub(r"^\[get_ports \{?(.*?)\}?\]$", r"\1", ports).split()
    words, bits = [], {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            if match.group(1) not in bits:
                words.append(("bits", match.group(1)))
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            words.append(("name", re.sub(r"\[\*\]$", "", name)))
    text = []
    for kind, name in words:
        if kind == "name":
            text.append(name)
            continue
        values = sorted(bits[name])
        runs, start = [], values[0]
        for previous, value in zip(values, values[1:] + [None]):
            if value != previous + 1:
                runs.append(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]")
                start = value
        text.extend(runs)
    return ", ".join(text)


def budget_table(logs, corners):
    budgets = {}
    for (mode, corner), (arrivals, _, _) in logs.items():
        for item in arrivals:
            clock, kind, side, budget, ports = item[2], item[6], item[7], item[8], item[10]
            key = (mode, ports, clock, "input" if kind == "set_input_delay" else "output")
            budgets.setdefault(key, {}).setdefault(corner, {})[side] = budget
    rows = []
    for (mode, ports, clock, direction), by_corner in budgets.items():
        values = {tuple(sorted(sides.items())) for sides in by_corner.values()}
        if len(values) != 1 or set(by_corner) != set(corners):
            raise Missing(f"the {direction} budgets of {ports} in {mode} mode differ between corners: {by_corner}")
        sides = dict(next(iter(values)))
        rows.append((mode, port_names(ports), direction, clock, sides.get("max", "-"), sides.get("min", "-"),
                     f"mean {clock} arrival at its registers"))
    return table(["Mode", "Ports", "Direction", "Clock", "Max (ns)", "Min (ns)", "Counts from"], rows)


# scan

def scan_table(path):
    rows = []
    for line in read(path, "scan chain report").splitlines():
        match = re.match(r"^chain (\d+): (\S+) tree, (\d+) registers, ends on (\S+)$", line.strip())
        if match:
            chain, tree, count, last = match.groups()
            rows.append((chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"clk_{tree}", count,
                         "``" + last.replace("\\", "") + "``"))
        elif line.strip():
            raise Missing(f"{path}: unparsed line '{line.strip()}'")
    if not rows:
        raise Missing(f"{path}: no chain")
    longest = max(int(row[4]) for row in rows)
    return table(["Chain", "Input", "Output", "Tree", "Registers", "Last register"], rows), longest, len(rows)


# power

def power_tables(path):
    text = read(path, "power ratio report")
    header = None
    rows = []
    inside = False
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["corner", "run"]:
            # column names may hold a space ("clock net"), and columns stand two spaces apart
            header = re.split(r"\s{2,}", line.strip())[2:]
            inside = True
            continue
        if not words:
            inside = False
        if inside and words[1:2] in (["idle"], ["load"]):
            values = re.findall(r"([-\d.]+) mW", line)
            if len(values) != len(header):
                raise Missing(f"{path}: {len(values)} figures where the header names {len(header)}: '{line}'")
            rows.append((words[0], words[1], dict(zip(header, (float(value) for value in values)))))
    if header is None:
        raise Missing(f"{path}: no table header (corner run ...)")
    for column in ("cells", "memories"):
        if column not in header:
            raise Missing(f"{path}: no {column} column")
    corners = []
    for corner, _, _ in rows:
        if corner not in corners:
            corners.append(corner)
    for corner in corners or ["tt_025C_1v80"]:
        for run in ("idle", "load"):
            if not any(row[:2] == (corner, run) for row in rows):
                raise Missing(f"{path}: no {run} line at {corner}")
    if "tt_025C_1v80" not in corners:
        raise Missing(f"{path}: no line at the typical corner")
    rails = [name for name in header if re.fullmatch(r"V\w+", name)]
    ratio = re.search(r"^power ratio: idle is ([\d.]+) % of load at (\S+), (within|over) ([\d.]+) %", text, re.M)
    if not ratio:
        raise Missing(f"{path}: no verdict line")
    netlist = re.search(r"^netlist\s+(\S+)", text, re.M)
    if not netlist:
        raise Missing(f"{path}: no netlist line")

    body = []
    for corner, run, values in rows:
        body.append([corner, run] + [f"{values[name]:.3f}" for name in header])
    names = {"cells": "standard cells", "combin.": "combinational"}
    headings = [names.get(name, name).capitalize() + " (mW)" for name in header]
    by_column = table(["Corner", "Run"] + headings, body)
    supply = []
    for corner, run, values in rows:
        if rails:
            for rail in rails:
                supply.append((rail, corner, run, f"{values[rail]:.3f}"))
        else:
            supply.append(("VDD", corner, run, f"{values['cells'] + values['memories']:.3f}"))
    by_rail = table(["Rail", "Corner", "Run", "Power (mW)"], supply)
    return by_column, by_rail, bool(rails), ratio.groups(), netlist.group(1)


# drop

def drop_table(report_path, limits_path):
    report = json.loads(read(report_path, "sign-off report"))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{report_path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Missing(f"{report_path}: the ir check is {check.get('status')}")
    with open(limits_path, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise Missing(f"{limits_path}: no ir_drop_pct")
    rows = []
    for item in check.get("items", []):
        match = re.match(r"^drop/(\S+)$", item["name"])
        figures = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if not (match and figures):
            raise Missing(f"{report_path}: unparsed ir item {item}")
        drop, bar, millivolts, where, x, y = figures.groups()
        rows.append((match.group(1), f"{float(drop):.3f}", f"{float(millivolts):.3f}", f"``{where}`` ({x}, {y})",
                     f"{limit:g}", f"{limit - float(drop):.2f}"))
    if not rows:
        raise Missing(f"{report_path}: the ir check has no item")
    notes = " ".join(check.get("notes", []))
    return (table(["Rail", "Block drop (%)", "Block drop (mV)", "Worst point (um)", "Chip budget (%)",
                   "Left for the chip grid (%)"], rows), notes, report.get("verdict"))


def git_commit(root):
    try:
        result = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty", "--abbrev=7"],
                                capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Missing("the commit of the work tree can't be read")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--view-work", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--power-report", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make integration-tables")
    arguments = parser.parse_args()
    corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
    modes = ["full", "monitor", "shift"]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        commit = git_commit(root)
        pins = pin_tables(arguments.layout)
        clocks, clock_limits, clock_modes = clock_report_table(arguments.clock_report)
        model_clocks = liberty_clock_table(arguments.views, modes, corners)
        arcs = {(mode, corner): liberty_arc_table(arguments.views, mode, corner)
                for mode in modes for corner in corners}
        slacks = sdc_slack_table(arguments.view_work, modes, corners)
        logs = sdc_logs(arguments.view_work, modes, corners)
        arrivals = arrival_table(logs)
        budgets = budget_table(logs, corners)
        chains, longest, count = scan_table(arguments.scan_report)
        by_column, by_rail, rails_given, ratio, power_netlist = power_tables(arguments.power_report)
        drops, drop_notes, verdict = drop_table(arguments.signoff_report, arguments.limits)
    except (Missing, check_views.Unreadable, check_lef.Unreadable, OSError, ValueError) as error:
        print(f"integration tables: {error}")
        return 2

    stage = arguments.stage
    out = [f".. Generated by {arguments.command} (scripts/integration_tables.py); do not edit.\n"]
    out.append(f"The tables below were written by ``{arguments.command}`` on commit {commit} from the build of "
               f"layout {stage}. Each names the report that it was read from.\n")

    out.append(section("Pins", f"From ``{arguments.layout}``. {pins}"))

    out.append(section("Clock insertion and skew",
                       f"From the clock report of ``make own-clock-report`` (``{arguments.clock_report}``), "
                       f"limits {clock_limits}. Insertion is the latest sink's arrival from the clock pin and skew "
                       f"the spread of the sinks, at each corner in a session of its own. The report covers "
                       f"{' and '.join(clock_modes)} mode; shift mode is not in it.\n\n{clocks}\n\n"
                       f"The Liberty views carry the insertion below (``make views``, ``{arguments.views}``): the "
                       f"earliest and latest sink behind each clock pin in each mode's view, for a rising clock at "
                       f"the table's fastest slew.\n\n{model_clocks}"))

    out.append(section("Timing with the written SDC",
                       f"From the SDC sessions of ``make views`` (``{arguments.view_work}/sdc_*.log``), on the "
                       f"netlist and parasitics of layout {stage}. Each written SDC was read in a session of its own "
                       f"and timed as the project's SDC was in the session that wrote it.\n\n{slacks}"))

    arc_parts = [f"The timing groups of each pin in the view of each mode "
                 f"(``{arguments.views}/tiree_gwi_MODE_CORNER.lib``)."]
    for mode in modes:
        if len({arcs[(mode, corner)] for corner in corners}) == 1:
            arc_parts.append(f"{mode.capitalize()} mode, the same at all three corners:\n\n{arcs[(mode, corners[0])]}")
        else:
            arc_parts.extend(f"{mode.capitalize()} mode at {corner}:\n\n{arcs[(mode, corner)]}" for corner in corners)
    out.append(section("Liberty timing groups", "\n\n".join(arc_parts)))

    out.append(section("Clock arrivals behind the port delays",
                       f"From the SDC sessions of ``make views`` (``{arguments.view_work}/sdc_*.write.log``). The "
                       f"mean arrival is taken over the clock's registers from its pin. The written SDC counts "
                       f"each port delay from the reference register, the one nearest that mean at every corner, "
                       f"with its late arrival for -max and its early one for -min.\n\n{arrivals}"))

    out.append(section("Port budgets",
                       f"From the same sessions. The budget is the delay outside the block, before the arrival "
                       f"above is added (inputs) or taken off (outputs). It is the same at every corner.\n\n"
                       f"{budgets}"))

    out.append(section("Scan chains",
                       f"From ``{arguments.scan_report}``. The longest of the {count} chains has {longest} "
                       f"registers, which sets the shift length.\n\n{chains}"))

    rail_text = ("The rail figures are the report's own." if rails_given else
                 "The report gives no rail of its own. The block has one supply, VDD with VSS as its return, "
                 "which feeds the standard cells and the memories alike, so the rail figure is their sum.")
    out.append(section("Power",
                       f"From ``make power-ratio`` (``{arguments.power_report}``), on ``{power_netlist}`` in full "
                       f"mode. The report gives idle at {ratio[0]} % of load at {ratio[1]} ({ratio[2]} "
                       f"{ratio[3]} %).\n\n{by_column}\n\n{rail_text}\n\n{by_rail}"))

    out.append(section("Static IR drop",
                       f"From the sign-off's check ir (``{arguments.signoff_report}``, verdict {verdict}): "
                       f"{drop_notes}.\n\n{drops}"))

    text = "\n".join(out)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"integration tables: {arguments.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
