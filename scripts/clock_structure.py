#!/usr/bin/env python3
"""Write the floorplan and clock structure tables of the floorplan document from a routed layout.

Every input must be there and parse, and the stage log must agree with the DEF. A missing
file, line or figure stops the run with exit 2 and writes nothing.
"""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("full", "monitor")
SELECT = "u_clocks.u_core_mux.u_select"
ACQ_ROOT = "u_clocks.u_acq_test_mux.u_mux"
MUX_PREFIX = "u_clocks.u_core_mux."
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
ORIENTATION = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Missing(Exception):
    pass


def read(path, what):
    if not os.path.isfile(path):
        raise Missing(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# output

def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def literal(name):
    return f"``{name}``"


def span(values, digits=0):
    values = list(values)
    if not values:
        raise Missing("a range of no values was asked for")
    low, high = min(values), max(values)
    return number(low, digits) if low == high else f"{number(low, digits)} to {number(high, digits)}"


# library

def read_lef(paths):
    masters = {}
    site = None
    for path in paths:
        master = pin = None
        in_site = False
        for line in read(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and master is None:
                in_site = words[1] == "unithd"
            elif words[0] == "SIZE" and in_site:
                site = (float(words[1]), float(words[3]))
                in_site = False
            elif words[0] == "MACRO":
                master = {"pins": {}, "class": "", "size": None}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and pin is None and words[1] in masters:
                master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Missing(f"LEF macro {name} has no SIZE")
        master["area"] = master["size"][0] * master["size"][1]
    if site is None:
        raise Missing("no SIZE of the site unithd in the LEF files")
    return masters, site


# layout

def unescape(name):
    return name.replace("\\", "")


def route_length(text, wire, counts):
    """Add the wire of a net's ROUTED text to wire[layer] in um and count its vias."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if layer is None or len(values) < 2:
                raise Missing(f"unparsed routing point {values}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                wire[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
            continue
        if token == "VIRTUAL":
            previous = None
            index += 1
            continue
        if token == "+":
            break
        if re.fullmatch(r"-?\d+", token):
            index += 1
            continue
        counts["vias"] += 1
        index += 1


def read_def(path, routes=True):
    if not os.path.isfile(path):
        raise Missing(f"no DEF at {path}")
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": 0, "vias": 0}
    section = None
    statement = []
    units = None
    declared = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    layout["die"] = [value / units for value in values]
                elif words[0] == "ROW":
                    layout["rows"].append((float(words[3]) / units, float(words[4]) / units,
                                           int(words[7]), float(words[11]) / units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise Missing(f"{path}: unplaced or unparsed component '{text[:100]}'")
                name, master, status, x, y, orientation = match.groups()
                layout["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orientation, status)
            elif section == "PINS":
                name = unescape(text.split()[1])
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                layers = re.findall(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if not (direction and layers and place):
                    raise Missing(f"{path}: pin {name} has no direction, layer or place")
                layout["pins"][name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                                        "layers": sorted(set(layers)), "shapes": len(layers),
                                        "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}
            elif section == "NETS":
                head = text.partition(" + ")[0]
                name = unescape(head.split()[1])
                pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                use = re.search(r"\+ USE (\w+)", text)
                wire = defaultdict(float)
                counts = Counter()
                if routes:
                    routed = re.search(r"\+ ROUTED (.*)", text)
                    if routed:
                        route_length("ROUTED " + routed.group(1).rstrip(" ;"), wire, counts)
                layout["nets"][name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL",
                                        "wire": {layer: value / units for layer, value in wire.items()}}
                layout["vias"] += counts["vias"]
            elif section == "BLOCKAGES":
                layout["blockages"] += 1
    if units is None or "die" not in layout:
        raise Missing(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        raise Missing(f"{path}: ends inside {section}")
    for section, kind in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if not layout[kind] or declared.get(section) != len(layout[kind]):
            raise Missing(f"{path}: {len(layout[kind])} {kind} where the DEF declares {declared.get(section)}")
    if not layout["rows"]:
        raise Missing(f"{path}: no rows")
    return layout


class Netlist:
    """Connections of a layout, with each pin's direction from the LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.inst_nets = defaultdict(dict)
        self.loads = defaultdict(list)
        for name, net in layout["nets"].items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    continue
                if inst not in layout["components"]:
                    raise Missing(f"net {name} names the unknown instance {inst}")
                master = self.master(inst)
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise Missing(f"pin {pin} of {master} has no direction in the LEF")
                self.inst_nets[inst][pin] = name
                if direction == "INPUT":
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        master = self.layout["components"][inst][0]
        if master not in self.masters:
            raise Missing(f"no LEF for {master} ({inst})")
        return master

    def outputs(self, inst):
        master = self.masters[self.master(inst)]
        return [self.inst_nets[inst][pin] for pin, direction in master["pins"].items()
                if direction == "OUTPUT" and pin in self.inst_nets[inst]]

    def net_of(self, inst, pin):
        if inst not in self.inst_nets or pin not in self.inst_nets[inst]:
            raise Missing(f"no net on {inst}/{pin}")
        return self.inst_nets[inst][pin]

    def kind(self, inst):
        master = self.master(inst)
        if self.masters[master]["class"] == "BLOCK":
            return "macro"
        if "dlclkp" in master:
            return "gate"
        if "diode" in master:
            return "diode"
        if CLOCK_PINS & set(self.masters[master]["pins"]):
            return "register"
        return "logic"


def trace(netlist, net, stop=()):
    """Cells and sinks below a net: cell -> (level, parent), sinks as (pin name, level, parent)."""
    cells = {}
    sinks = []
    data = []
    front = [(net, 0, None)]
    while front:
        following = []
        for name, level, parent in front:
            for inst, pin in netlist.loads[name]:
                kind = netlist.kind(inst)
                if kind == "diode":
                    continue
                if kind in ("macro", "register"):
                    clock_pin = pin.lower().startswith("clk") if kind == "macro" else pin in CLOCK_PINS
                    if clock_pin:
                        sinks.append((f"{inst}/{pin}", level, parent))
                    else:
                        data.append(f"{inst}/{pin}")
                    continue
                if kind == "gate" and pin != "CLK":
                    data.append(f"{inst}/{pin}")
                    continue
                if inst in cells or inst in stop:
                    continue
                cells[inst] = (level + 1, parent)
                for output in netlist.outputs(inst):
                    following.append((output, level + 1, inst))
        front = following
    return cells, sinks, data


def path_to(cells, inst):
    path = []
    while inst is not None:
        path.append(inst)
        inst = cells[inst][1]
    return list(reversed(path))


# logs and reports

def read_settings(path):
    text = read(path, "flow settings")
    values = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        values[name] = value.strip()
    block = re.search(r"^set delay_cells \{(.*?)^\}", text, re.S | re.M)
    if not block:
        raise Missing(f"{path}: no delay_cells")
    words = block.group(1).split()
    values["delay_cells"] = [(words[i], float(words[i + 1])) for i in range(0, len(words), 2)]
    plan = re.search(r"^set macro_plan \{(.*?)^\}", text, re.S | re.M)
    if not plan:
        raise Missing(f"{path}: no macro_plan")
    words = plan.group(1).split()
    values["macro_plan"] = {words[i]: (int(words[i + 1]), int(words[i + 2]), words[i + 3])
                            for i in range(0, len(words), 4)}
    needed = ("core_utilization", "die_aspect", "tap_distance", "stream_band_width", "channel_width", "east_margin",
              "macro_halo", "tap_cell", "tap_tile", "tap_limit", "gated_tap_tile", "gated_tap_limit",
              "gate_copy_limit", "root_gate_copy_limit", "trunk_cell", "trunk_radius", "trunk_group_limit",
              "trunk_spacing", "trunk_share_margin", "trunk_cluster_limit", "trunk_cluster_head_cell", "root_fanout",
              "root_buffer_limit", "root_direct", "gate_fanout", "balance_rounds", "balance_tolerance",
              "trunk_wire_resistance", "trunk_wire_capacitance", "clock_layers", "signal_layers")
    for name in needed:
        if name not in values:
            raise Missing(f"{path}: no setting {name}")
    return values


def setting(settings, name, kind=float):
    value = settings[name].strip("{}")
    try:
        return kind(value)
    except ValueError:
        raise Missing(f"setting {name} '{value}' is not a number")


def read_floorplan_log(path):
    text = read(path, "floorplan log")
    match = re.search(r"^floorplan: cells (\d+) um2, macros (\d+) um2, die ([\d.]+) x ([\d.]+) um, "
                      r"core ([\d.]+) x ([\d.]+) um$", text, re.M)
    if not match:
        raise Missing(f"{path}: no line 'floorplan: cells ...'")
    return [float(value) for value in match.groups()]


def read_cts_log(path):
    """Chains, drivers, balance rounds and the sharing and tap lines of the clock tree stage log.

    A chain line is one of three kinds: a chain of its own from its driver, a chain from the
    cluster point of a shared chain ("from chain M"), or a shared chain ("G chains"), whose
    loads are the heads of the chains that start at its cluster point.
    """
    text = read(path, "clock tree stage log")
    chains = {}
    drivers = []
    pending = []
    balance = []
    rounds = []
    extra = {}
    for line in text.splitlines():
        match = re.match(r"^clock trunk (\d+): (\d+) (loads|chains), (\d+) buffers over (\d+) um(?: from chain (\d+))?$",
                         line)
        if match:
            chain, count, what, buffers, length, shared = match.groups()
            chain = int(chain)
            if chain in chains:
                raise Missing(f"{path}: clock trunk {chain} twice")
            if what == "chains" and shared is not None:
                raise Missing(f"{path}: unparsed line '{line}'")
            chains[chain] = {"loads": int(count), "buffers": int(buffers), "length": int(length),
                             "kind": "shared" if what == "chains" else "cluster" if shared is not None else "own",
                             "from": int(shared) if shared is not None else None}
            pending.append(chain)
            continue
        match = re.match(r"^clock driver (\S+): (\d+) chains$", line)
        if match:
            if int(match.group(2)) != len(pending):
                raise Missing(f"{path}: '{line}' follows {len(pending)} trunk lines")
            drivers.append((match.group(1), pending))
            for chain in pending:
                chains[chain]["driver"] = match.group(1)
            pending = []
            continue
        match = re.match(r"^trunk balance (\d+): registers reached from ([-\d.]+) to ([-\d.]+) ns$", line)
        if match:
            balance.append((int(match.group(1)), float(match.group(2)), float(match.group(3))))
            continue
        match = re.match(r"^trunk balance (\d+): (\d+) delay cells added, (\d+) made shorter or taken out$", line)
        if match:
            rounds.append(tuple(int(value) for value in match.groups()))
            continue
        if re.match(r"^trunk balance: latest [-\d.]+ ns at \S+$", line):
            continue
        match = re.match(r"^clock sharing: farthest path (\d+) um, chains of their own above (-?\d+) um$", line)
        if match:
            extra["farthest"], extra["own_above"] = (int(value) for value in match.groups())
            continue
        match = re.match(r"^clock sharing: (-?\d+) um of chain wire saved$", line)
        if match:
            extra["saved"] = int(match.group(1))
            continue
        match = re.match(r"^clock taps: (\d+) taps of one load taken out$", line)
        if match:
            extra["taps_removed"] = int(match.group(1))
            continue
        if line.startswith(("clock trunk", "clock driver", "trunk balance", "clock sharing", "clock taps")):
            raise Missing(f"{path}: unparsed line '{line}'")
    if not chains or not drivers or not balance:
        raise Missing(f"{path}: no 'clock trunk', 'clock driver' or 'trunk balance' line")
    if pending:
        raise Missing(f"{path}: clock trunks {pending} have no 'clock driver' line")
    if sorted(chains) != list(range(len(chains))):
        raise Missing(f"{path}: the clock trunks are not numbered 0 to {len(chains) - 1}")
    for chain, item in chains.items():
        if item["kind"] == "cluster":
            shared = chains.get(item["from"])
            if shared is None or shared["kind"] != "shared" or shared.get("driver") != item["driver"]:
                raise Missing(f"{path}: clock trunk {chain} starts from chain {item['from']}, which is not a shared "
                              f"chain of the same driver")
    for chain, item in chains.items():
        if item["kind"] == "shared":
            starting = sum(1 for other in chains.values() if other["from"] == chain)
            if starting != item["loads"]:
                raise Missing(f"{path}: shared clock trunk {chain} names {item['loads']} chains, {starting} start "
                              f"from it")
    if [item[0] for item in balance] != list(range(len(balance))):
        raise Missing(f"{path}: the trunk balance rounds are not numbered from 0")
    if [item[0] for item in rounds] != [item[0] for item in balance]:
        raise Missing(f"{path}: the trunk balance rounds have no line of cells added for every round")
    missing = [key for key in ("farthest", "own_above", "saved", "taps_removed") if key not in extra]
    if missing:
        raise Missing(f"{path}: no 'clock sharing' or 'clock taps' line for {', '.join(missing)}")
    extra["rounds"] = rounds
    return chains, drivers, balance, extra


def read_clock_report(path):
    text = read(path, "clock report")
    limits = re.search(r"^limits: (.*)$", text, re.M)
    if not limits:
        raise Missing(f"{path}: no limits line")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^(\S+)\s+(\S+)\s+(core|acq)\s+(\d+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+(pass|MISS)\s+"
                         r"(\S+) \.\. (\S+)$", line)
        if match:
            mode, corner, tree, sinks, memories, insertion, skew, verdict, earliest, latest = match.groups()
            figures[(mode, corner, tree)] = {"sinks": int(sinks), "memories": int(memories),
                                             "insertion": float(insertion), "skew": float(skew),
                                             "verdict": verdict, "earliest": earliest, "latest": latest}
        elif re.match(r"^\S+\s+\S+\s+(core|acq)\s+unread", line):
            raise Missing(f"{path}: a figure is unread: {line.strip()}")
    for mode in MODES:
        for corner in CORNERS:
            for tree in ("core", "acq"):
                if (mode, corner, tree) not in figures:
                    raise Missing(f"{path}: no {tree} figure in {mode} mode at {corner}")
    return limits.group(1), figures


def read_stage_report(path):
    text = read(path, "stage report")
    values = {}
    for name in ("wns_ns", "tns_ns", "hold_ns"):
        match = re.search(rf"^{name} (-?[\d.]+)$", text, re.M)
        if not match:
            raise Missing(f"{path}: no {name}")
        values[name] = float(match.group(1))
    return values


def count_markers(path, pattern, what):
    text = read(path, what)
    found = len(re.findall(pattern, text, re.M))
    if text.strip() and not found:
        raise Missing(f"{path}: holds text but no entry that this script reads")
    return found


def read_scan_report(path):
    chains = []
    for line in read(path, "scan chain report").splitlines():
        match = re.match(r"^chain (\d+): (\S+) tree, (\d+) registers, ends on (\S+)$", line.strip())
        if match:
            chains.append((int(match.group(1)), match.group(2), int(match.group(3)), unescape(match.group(4))))
        elif line.strip():
            raise Missing(f"{path}: unparsed line '{line.strip()}'")
    if not chains:
        raise Missing(f"{path}: no chain")
    return chains


def git_commit(root):
    try:
        result = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty", "--abbrev=7"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        raise Missing("the commit of the work tree can't be read")
    return result.stdout.strip()


# floorplan

def core_box(layout):
    rows = layout["rows"]
    ys = sorted({row[1] for row in rows})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    return (min(row[0] for row in rows), ys[0], max(row[0] + row[2] * row[3] for row in rows), ys[-1] + height)


def areas(layout, masters):
    area = Counter()
    count = Counter()
    for master, *_ in layout["components"].values():
        if master not in masters:
            raise Missing(f"no LEF for {master}")
        if masters[master]["class"] == "BLOCK":
            kind = "macros"
        elif "tapvpwrvgnd" in master:
            kind = "taps"
        elif re.search(r"__(fill|decap)", master):
            kind = "fill"
        else:
            kind = "cells"
        area[kind] += masters[master]["area"]
        count[kind] += 1
    return area, count


def utilization(layout, masters):
    area, _ = areas(layout, masters)
    core = core_box(layout)
    return 100.0 * (area["cells"] + area["taps"] + area["macros"]) / ((core[2] - core[0]) * (core[3] - core[1]))


def die_table(layout, settings, floorplan, site):
    cells, macros, log_width, log_height, log_core_width, log_core_height = floorplan
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core = core_box(layout)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if abs(width - log_width) > 0.005 or abs(height - log_height) > 0.005 \
            or abs(core_width - log_core_width) > 0.005 or abs(core_height - log_core_height) > 0.005:
        raise Missing(f"the floorplan log gives die {log_width} x {log_height} and core {log_core_width} x "
                      f"{log_core_height} um, the DEF {width:.2f} x {height:.2f} and "
                      f"{core_width:.2f} x {core_height:.2f}")
    target = setting(settings, "core_utilization")
    pitch = 2.0 * setting(settings, "tap_distance")
    share = site[0] / pitch
    needed = (cells + macros * (1 - share)) / (target - share)
    rows = layout["rows"]
    full = sum(1 for row in rows if abs(row[2] * row[3] - core_width) < 0.01)
    sites = sum(row[2] for row in rows)
    table_rows = [
        ("cell area C (scan sizes)", f"{number(cells)} um2", "floorplan log, synthesized netlist"),
        ("macro area M", f"{number(macros)} um2", "floorplan log"),
        ("tap share t", f"{100 * share:.2f} %", f"one {site[0]:g} um site in every {pitch:g} um"),
        ("core area A", f"{number(needed)} um2", f"the formula, at {100 * target:g} % utilization"),
        ("die", f"{width:.2f} x {height:.2f} um", f"aspect {width / height:.3f}"),
        ("core", f"{core_width:.2f} x {core_height:.2f} um",
         f"{number(core_width * core_height)} um2, origin ({core[0]:.2f}, {core[1]:.2f}) um"),
        ("margin west / east", f"{core[0]:.2f} / {die[2] - core[2]:.2f} um",
         f"{core[0] / site[0]:g} sites at the west"),
        ("margin south / north", f"{core[1]:.2f} / {die[3] - core[3]:.2f} um",
         f"{core[1] / site[1]:g} rows at the south"),
        ("rows", f"{number(len(rows))}", f"{full} across the core, {len(rows) - full} pieces beside the macros, "
                                         f"{number(sites)} sites of {site[0]:g} x {site[1]:g} um"),
        ("shortest row piece", f"{min(row[2] * row[3] for row in rows):.2f} um", "DEF rows"),
    ]
    return table(["Quantity", "Value", "Source"], table_rows)


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, x, y, orientation, status) in layout["components"].items():
        if masters[master]["class"] == "BLOCK":
            width, height = masters[master]["size"]
            boxes[name.split(".")[0]] = (x, y, x + width, y + height, orientation, status, master)
    return boxes


def macro_tables(layout, masters, settings):
    boxes = macro_boxes(layout, masters)
    plan = settings["macro_plan"]
    if set(boxes) != set(plan):
        raise Missing(f"the DEF's macros {sorted(boxes)} are not those of the macro plan {sorted(plan)}")
    rows = []
    for name, (row, column, orientation) in sorted(plan.items(), key=lambda item: (item[1][0], item[1][1])):
        x0, y0, x1, y1, placed, status, master = boxes[name]
        offset = (y1 - 0.8) / 6.9
        rows.append((literal(name), row, column, f"{ORIENTATION.get(placed, placed)} (DEF {placed})",
                     f"{x0:.2f}, {y0:.2f}", f"{x1:.2f}, {y1:.2f}",
                     f"{y1:.2f} = 6.9 x {offset:.0f} + 0.8" if abs(offset - round(offset)) < 1e-3 else f"{y1:.2f}"))
    macros = table(["Instance", "Row", "Column", "Orientation", "Lower left (um)", "Upper right (um)", "Top edge (um)"],
                   rows)

    core = core_box(layout)
    columns = defaultdict(list)
    bands = defaultdict(list)
    for name, (row, column, _) in plan.items():
        columns[column].append(boxes[name])
        bands[row].append(boxes[name])
    west = [min(box[0] for box in columns[column]) for column in range(4)]
    east = [max(box[2] for box in columns[column]) for column in range(4)]
    widths = [("stream band", west[0] - core[0], "stream_band_width", "core west edge to column 0")]
    for column in range(3):
        gap = west[column + 1] - east[column]
        name = "trunk channel" if column == 1 else "channel"
        widths.append((name, gap, "channel_width" if column != 1 else "the width left over",
                       f"columns {column} and {column + 1}"))
    widths.append(("east margin", core[2] - east[3], "east_margin", "column 3 to core east edge"))
    width_rows = [(name, f"{value:.2f} um", literal(source) if "_" in source else source, where)
                  for name, value, source, where in widths]
    width_table = table(["Width", "Value", "Setting", "Between"], width_rows)

    bottoms = [min(box[1] for box in bands[row]) for row in (1, 2, 3)]
    tops = [max(box[3] for box in bands[row]) for row in (1, 2, 3)]
    edges = [core[1]] + [value for pair in zip(bottoms, tops) for value in pair] + [core[3]]
    names = [("south", "core edge and row 1"), ("A", "rows 1 and 2"), ("B", "rows 2 and 3"),
             ("north", "row 3 and core edge")]
    space = sum(edges[2 * index + 1] - edges[2 * index] for index in range(4))
    band_rows = []
    for index, (name, where) in enumerate(names):
        gap = edges[2 * index + 1] - edges[2 * index]
        band_rows.append((name, where, f"{gap:.2f} um", f"{100 * gap / space:.1f} %"))
    band_table = table(["Band", "Between", "Height", "Share"], band_rows)
    blockages = f"{layout['blockages']} placement blockages"
    return macros, width_table, band_table, blockages, space


def pin_table(layout):
    die = layout["die"]
    groups = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["x"], pin["y"]
        if x <= die[0] + 1:
            edge, position = "west", y
        elif x >= die[2] - 1:
            edge, position = "east", y
        elif y <= die[1] + 1:
            edge, position = "south", x
        elif y >= die[3] - 1:
            edge, position = "north", x
        else:
            raise Missing(f"pin {name} is not on an edge")
        base = re.sub(r"\[\d+\]$", "", name)
        group = base if base.startswith(("in_", "out_")) else "clock, control and test"
        groups.setdefault((group if group == "clock, control and test" else base.split("_")[0] + "_*", edge,
                           ", ".join(pin["layers"])), []).append(position)
    rows = []
    width = die[2] - die[0]
    for (group, edge, layers), positions in sorted(groups.items(), key=lambda item: min(item[1])):
        label = literal(group) if group.endswith("*") else group
        note = ""
        if edge in ("south", "north"):
            note = f"middle at {100 * (min(positions) + max(positions)) / 2 / width:.1f} % of the die width"
        rows.append((label, len(positions), edge, layers, f"{span(positions, 2)} um", note))
    supplies = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((literal(name), pin["shapes"], "grid", ", ".join(pin["layers"]), "straps", ""))
    return table(["Pins", "Count", "Edge", "Layer", "Span", "Note"], rows + supplies)


# clock structure

def clock_kind(name, netlist):
    if name.startswith(MUX_PREFIX):
        return "multiplexer"
    if re.match(r"core_trunk_root\d+$", name):
        return "trunk root buffer"
    if re.match(r"core_root\d+$", name):
        return "root buffer"
    if re.match(r"core_trunk_\d+_", name):
        return "trunk buffer"
    if name.startswith("core_tap_"):
        return "tap"
    if name.startswith("core_delay"):
        return "delay cell"
    if re.match(r"u_cg_\w+\.u_icg$", name):
        return "unit gate"
    if re.match(r"u_cg_\w+\.u_icg_\d+$", name):
        return "unit gate copy"
    if netlist.kind(name) == "gate":
        return "gate copy" if re.search(r"\.u_icg_\d+$", name) else "gate"
    return "other"


KINDS = (
    ("multiplexer", "clk_core multiplexer", "``u_clocks.u_core_mux.u_*``"),
    ("root buffer", "root buffers", "``core_root*``"),
    ("trunk root buffer", "trunk root buffers", "``core_trunk_root*``"),
    ("unit gate", "unit gates", "``u_cg_*.u_icg``"),
    ("unit gate copy", "copies of the unit gates", "``u_cg_*.u_icg_N``"),
    ("trunk buffer", "trunk buffers", "``core_trunk_C_S*``"),
    ("tap", "taps", "``core_tap_*``"),
    ("gate", "gates inside the units", "``*.u_icg``"),
    ("gate copy", "copies of the gates inside the units", "``*.u_icg_N``"),
    ("delay cell", "delay cells", "``core_delay*``"),
    ("other", "other cells on the clk_core tree", "repair"),
)
KIND_NAMES = {kind: name for kind, name, _ in KINDS}


def chain_of(name):
    match = re.match(r"core_trunk_(\d+)_", name)
    return int(match.group(1)) if match else None


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


class ClockTrees:
    """The clk_core and clk_acq trees of a layout, traced from the clock pins."""

    def __init__(self, netlist, masters, settings, cts, report):
        self.netlist = netlist
        self.layout = netlist.layout
        self.masters = masters
        self.settings = settings
        self.chains_log, self.drivers_log, self.balance_log, self.sharing_log = cts
        self.limits, self.report = report

        self.select_net = netlist.net_of(SELECT, "Y")
        self.cells, self.sinks, data = trace(netlist, self.select_net)
        self.acq_cells, self.acq_sinks, acq_data = trace(netlist, netlist.net_of(ACQ_ROOT, "X"))
        if data or acq_data:
            raise Missing(f"a clock tree reaches data pins: {', '.join(sorted(data + acq_data)[:5])}")
        self.kinds = {inst: clock_kind(inst, netlist) for inst in self.cells}
        self.by_kind = defaultdict(list)
        for inst, kind in self.kinds.items():
            self.by_kind[kind].append(inst)

        self.entries = {}
        for port, root in (("clk_hi", SELECT), ("clk_lo", SELECT), ("scan_clk", SELECT), ("clk_acq", ACQ_ROOT),
                           ("scan_clk", ACQ_ROOT)):
            if port not in self.layout["nets"]:
                raise Missing(f"no net {port} in the DEF")
            found, _, _ = trace(netlist, port, stop=set(self.cells) | set(self.acq_cells))
            if root not in found:
                raise Missing(f"{root} is not reached from {port}")
            self.entries[(port, root)] = path_to(found, root)

        for tree, sinks in (("core", self.sinks), ("acq", self.acq_sinks)):
            memories = sum(1 for pin, _, _ in sinks if netlist.kind(pin.split("/")[0]) == "macro")
            reported = self.report[("full", "ss_100C_1v60", tree)]
            if reported["sinks"] != len(sinks) or reported["memories"] != memories:
                raise Missing(f"the clock report counts {reported['sinks']} clk_{tree} sinks with "
                              f"{reported['memories']} memory pins, the DEF {len(sinks)} with {memories}")

        self.chain_cells = defaultdict(list)
        for inst in self.by_kind["trunk buffer"]:
            self.chain_cells[chain_of(inst)].append(inst)
        if sorted(self.chain_cells) != sorted(self.chains_log):
            raise Missing(f"the stage log has {len(self.chains_log)} clock trunks, the DEF buffers of "
                          f"{len(self.chain_cells)}")
        for chain, members in self.chain_cells.items():
            if len(members) != self.chains_log[chain]["buffers"]:
                raise Missing(f"clock trunk {chain}: {self.chains_log[chain]['buffers']} buffers in the stage log, "
                              f"{len(members)} in the DEF")

    def gate_above(self, inst):
        """The unit gate (or the original of its copy) above a cell of the clk_core tree, or None."""
        for above in reversed(path_to(self.cells, inst)):
            if self.kinds.get(above) in ("unit gate", "unit gate copy"):
                return re.sub(r"_\d+$", "", above)
        return None

    def fanout(self, inst):
        return sum(len(self.netlist.loads[net]) for net in self.netlist.outputs(inst))

    def wire(self, inst):
        found = Counter()
        for net in self.netlist.outputs(inst):
            for layer, value in self.layout["nets"][net]["wire"].items():
                found[layer] += value
        return found

    def count_row(self, label, pattern, members):
        used = Counter(short(self.netlist.master(inst)) for inst in members)
        area = sum(self.masters[self.netlist.master(inst)]["area"] for inst in members)
        listed = [f"{count} {name}" for name, count in used.most_common(3)]
        if len(used) > 3:
            listed.append(f"{len(used) - 3} other masters")
        return [label, pattern, len(members), ", ".join(listed), area]

    def count_table(self):
        entry_cells = []
        for path in self.entries.values():
            entry_cells += [inst for inst in path if inst not in entry_cells and inst != ACQ_ROOT]
        multiplexer = [inst for inst in entry_cells if inst.startswith(MUX_PREFIX)]
        pin_buffers = [inst for inst in entry_cells if not inst.startswith(MUX_PREFIX)]
        rows = [self.count_row("clk_core multiplexer", "``u_clocks.u_core_mux.u_*``", multiplexer)]
        if pin_buffers:
            rows.append(self.count_row("pin buffers", ", ".join(literal(inst) for inst in pin_buffers), pin_buffers))
        for kind, label, pattern in KINDS[1:]:
            if self.by_kind[kind] or kind != "other":
                rows.append(self.count_row(label, pattern, self.by_kind[kind]))
        gates = [inst for inst in self.acq_cells if self.netlist.kind(inst) == "gate"]
        buffers = [inst for inst in self.acq_cells if self.netlist.kind(inst) != "gate"]
        rows.append(self.count_row("clk_acq test multiplexer", literal(ACQ_ROOT), [ACQ_ROOT]))
        rows.append(self.count_row("clk_acq tree cells", "tree builder", buffers))
        rows.append(self.count_row("clk_acq gates inside the units", "``*.u_icg``", gates))
        rows.append(["all clock cells", "", sum(row[2] for row in rows), "", sum(row[4] for row in rows)])
        for row in rows:
            row[4] = number(row[4], 1)
        return table(["Kind", "Cells", "Count", "Masters", "Area (um2)"], rows)

    def entry_table(self):
        rows = [(port, literal(root), len(path), ", ".join(f"{literal(inst)} ({short(self.netlist.master(inst))})"
                                                            for inst in path))
                for (port, root), path in self.entries.items()]
        return table(["Pin", "Root", "Cells", "Path"], rows)

    def level_table(self):
        core = Counter(len(self.entries[("clk_hi", SELECT)]) + level for _, level, _ in self.sinks)
        acq = Counter(len(self.entries[("clk_acq", ACQ_ROOT)]) + level for _, level, _ in self.acq_sinks)
        levels = range(min(min(core), min(acq)), max(max(core), max(acq)) + 1)
        rows = [(level, core[level], acq[level]) for level in levels]
        rows.append(("all", sum(core.values()), sum(acq.values())))
        return table(["Cells from pin to register", "clk_core sinks, from clk_hi", "clk_acq sinks, from clk_acq"],
                     rows)

    def root_table(self):
        loads = Counter()
        direct = []
        for inst, _ in self.netlist.loads[self.select_net]:
            kind = self.kinds.get(inst, self.netlist.kind(inst))
            loads[KIND_NAMES.get(kind, kind)] += 1
            if kind != "root buffer":
                direct.append(inst)
        rows = sorted(loads.items())
        buffers = self.by_kind["root buffer"]
        if buffers:
            rows.append(("loads of each root buffer", span(self.fanout(inst) for inst in buffers)))
        return table(["Loads of the select", "Count"], rows), sorted(direct)

    def driver_table(self):
        taps, gates, sinks = Counter(), Counter(), Counter()
        for inst, kind in self.kinds.items():
            if kind == "tap":
                taps[self.gate_above(inst)] += 1
            elif kind in ("gate", "gate copy"):
                gates[self.gate_above(inst)] += 1
        for _, _, parent in self.sinks:
            sinks[self.gate_above(parent) if parent else None] += 1
        rows = []
        for driver, chains in self.drivers_log:
            if driver == SELECT:
                label, copies, key = "the select, ungated", "", None
            else:
                label, key = literal(driver), driver
                copies = sum(1 for inst in self.by_kind["unit gate copy"] if re.sub(r"_\d+$", "", inst) == driver)
            rows.append((label, copies, len(chains), sum(self.chains_log[chain]["buffers"] for chain in chains),
                         span(self.chains_log[chain]["length"] for chain in chains), taps[key], gates[key],
                         sinks[key]))
        return table(["Driver", "Copies", "Chains", "Trunk buffers", "Chain paths (um)", "Taps", "Gates", "Sinks"],
                     rows)

    def chain_table(self):
        log = self.chains_log
        wires = {chain: self.wire_of_chain(chain) for chain in log}
        total = sum(sum(wire.values()) for wire in wires.values())
        if not total:
            raise Missing("the trunk nets carry no routed wire in the DEF")
        lower = sum(wire["met1"] + wire["met2"] for wire in wires.values())
        kinds = Counter(log[chain]["kind"] for chain in log)
        ends = [chain for chain in log if log[chain]["kind"] != "shared"]
        lengths = [log[chain]["length"] for chain in ends]
        routed = [sum(wires[chain].values()) for chain in log]
        per_chain = Counter(log[chain]["buffers"] for chain in log)
        longest = max(ends, key=lambda chain: log[chain]["length"])
        shared = [chain for chain in log if log[chain]["kind"] == "shared"]
        sharing = self.sharing_log
        rows = [
            ("chains", len(log), "stage log and DEF"),
            ("of their own from a driver", kinds["own"], "reaching a group from the select or a unit gate"),
            ("shared", kinds["shared"], "from a driver to a cluster point"),
            ("from a cluster point", kinds["cluster"], "reaching a group from a shared chain"),
            ("buffers per chain", ", ".join(f"{count} chains of {buffers}"
                                            for buffers, count in sorted(per_chain.items())), ""),
            ("loads per chain reaching a group", span(log[chain]["loads"] for chain in ends), "taps, gates and "
             "the builder's root inverters"),
            ("chains from each shared chain", span(log[chain]["loads"] for chain in shared) if shared else "none",
             f"at most {literal('trunk_cluster_limit')} {setting(self.settings, 'trunk_cluster_limit', int)}"),
            ("planned path of a chain reaching a group", f"{span(lengths)} um, median "
             f"{number(statistics.median(lengths))}", f"the longest is chain {longest}, from "
             f"{literal(log[longest]['driver'])}"),
            ("farthest group", f"{number(sharing['farthest'])} um", f"groups beyond {number(sharing['own_above'])} um "
             f"keep chains of their own ({literal('trunk_share_margin')})"),
            ("planned chain path saved by sharing", f"{number(sharing['saved'])} um", "stage log"),
            ("routed wire of a chain", f"{span(routed)} um, median {number(statistics.median(routed))}",
             "the nets that its buffers drive"),
            ("routed trunk wire", f"{number(total)} um", ""),
            ("routed trunk wire on met1 and met2", f"{100 * lower / total:.1f} %", f"of {number(total)} um"),
        ]
        return table(["Trunk", "Value", "Note"], rows)

    def wire_of_chain(self, chain):
        found = Counter()
        for inst in self.chain_cells[chain]:
            found.update(self.wire(inst))
        return found

    def tap_table(self):
        rows = []
        for side, limit in (("ungated", "tap_limit"), ("behind a unit gate", "gated_tap_limit")):
            members = [inst for inst in self.by_kind["tap"] if (self.gate_above(inst) is None) == (side == "ungated")]
            if members:
                loads = [self.fanout(inst) for inst in members]
                rows.append((side, len(members), span(loads), f"{statistics.mean(loads):.1f}",
                             f"{literal(limit)} {setting(self.settings, limit, int)}"))
        rows.append(("taken out, one root inverter each", self.sharing_log["taps_removed"], "1", "1", "stage log"))
        return table(["Taps", "Count", "Loads each", "Mean", "Setting"], rows)

    def gate_table(self):
        rows = []
        for side, limit in (("ungated", "root_gate_copy_limit"), ("behind a unit gate", "gate_copy_limit")):
            members = [inst for inst in self.by_kind["gate"] + self.by_kind["gate copy"]
                       if (self.gate_above(inst) is None) == (side == "ungated")]
            if members:
                originals = sum(1 for inst in members if self.kinds[inst] == "gate")
                rows.append((side, originals, len(members) - originals, span(self.fanout(inst) for inst in members),
                             f"{literal(limit)} {setting(self.settings, limit, int)}"))
        return table(["Gates inside the units", "Gates", "Copies", "Loads each", "Setting"], rows)

    def balance_tables(self):
        listed = dict(self.settings["delay_cells"])
        unknown = [inst for inst in self.by_kind["delay cell"] if self.netlist.master(inst) not in listed]
        if unknown:
            raise Missing(f"delay cells of a master that delay_cells does not list: {unknown[:3]}")
        rows = []
        for cell, delay in self.settings["delay_cells"]:
            if cell not in self.masters:
                raise Missing(f"no LEF for the delay cell {cell}")
            count = sum(1 for inst in self.by_kind["delay cell"] if self.netlist.master(inst) == cell)
            rows.append((short(cell), f"{delay:g}", count, number(self.masters[cell]["area"] * count, 1)))
        cells = table(["Delay cell", "Delay (ns)", "Count", "Area (um2)"], rows)
        limit = setting(self.settings, "balance_rounds", int)
        rounds = len(self.balance_log)
        if rounds > limit:
            raise Missing(f"the stage log shows {rounds} balance rounds, more than balance_rounds {limit}")

        # The balance stops after a round that adds, shortens and takes out no cell, so a log cut
        # short shows as a last round that changed cells, with rounds to spare.
        for index, added, changed in self.sharing_log["rounds"]:
            quiet = added == 0 and changed == 0
            last = index == rounds - 1
            if quiet and not last or not quiet and last and rounds < limit:
                raise Missing(f"trunk balance round {index} in the stage log added {added} and changed {changed} "
                              f"delay cells, so the log is cut short or the balance did not run as the settings "
                              f"give it")
        ending = ("the last of them changed no cell" if rounds < limit else "the limit ended the balance")
        added = sum(item[1] for item in self.sharing_log["rounds"])
        changed = sum(item[2] for item in self.sharing_log["rounds"])
        text = (f"{rounds} rounds ran, of at most {limit} (``balance_rounds``), and {ending}. They added {added} "
                f"delay cells and gave {changed} of them a shorter cell or took them out, where a load passed the "
                f"goal by more than {setting(self.settings, 'balance_tolerance'):g} ns "
                f"(``balance_tolerance``). met3 and met4 were "
                f"timed at {setting(self.settings, 'trunk_wire_resistance') * 1000:.3f} ohm/um and "
                f"{setting(self.settings, 'trunk_wire_capacitance') * 1000:.3f} fF/um "
                f"(``trunk_wire_resistance``, ``trunk_wire_capacitance``).")
        rounds_table = table(["Round", "Earliest load (ns)", "Latest load (ns)", "Cells added", "Shorter or out"],
                             [(item[0], f"{item[1]:.3f}", f"{item[2]:.3f}", counts[1], counts[2])
                              for item, counts in zip(self.balance_log, self.sharing_log["rounds"])])
        return cells, text, rounds_table

    def acq_table(self):
        gates = [inst for inst in self.acq_cells if self.netlist.kind(inst) == "gate"]
        behind = [inst for inst in self.acq_cells if inst not in gates and any(
            above in gates for above in path_to(self.acq_cells, inst)[:-1])]
        levels = [len(self.entries[("clk_acq", ACQ_ROOT)]) + level for _, level, _ in self.acq_sinks]
        rows = [("sinks", len(self.acq_sinks)), ("cells below the test multiplexer", len(self.acq_cells)),
                ("gates inside the units", len(gates)), ("cells below those gates", len(behind)),
                ("cells from clk_acq to a register", span(levels))]
        return table(["clk_acq tree", "Value"], rows)

    def net_table(self):
        tree_nets = set()
        for port in ("clk_hi", "clk_lo", "clk_acq", "scan_clk"):
            found, _, _ = trace(self.netlist, port)
            tree_nets.add(port)
            for inst in found:
                tree_nets.update(self.netlist.outputs(inst))
        clock_nets = {name for name, net in self.layout["nets"].items() if net["use"] == "CLOCK"}
        wire = Counter()
        for name in clock_nets:
            wire.update(self.layout["nets"][name]["wire"])
        total = sum(wire.values())
        if not total:
            raise Missing("the clock nets carry no routed wire in the DEF")

        def names(found):
            found = sorted(found)
            return ", ".join(literal(name) for name in found[:6]) + (", ..." if len(found) > 6 else "")

        rows = [("nets of clock type", len(clock_nets), ""),
                ("nets from the clock pins to the registers", len(tree_nets), ""),
                ("of which of signal type", len(tree_nets - clock_nets), names(tree_nets - clock_nets)),
                ("nets of clock type elsewhere", len(clock_nets - tree_nets), names(clock_nets - tree_nets))]
        for layer in sorted(wire):
            rows.append((f"wire of the clock nets on {layer}", f"{number(wire[layer])} um",
                         f"{100 * wire[layer] / total:.1f} %"))
        return table(["Clock nets", "Count", "Note"], rows)

    def branch_table(self):
        figure = self.report[("full", "ss_100C_1v60", "core")]
        latest = unescape(figure["latest"])
        found = [item for item in self.sinks if item[0] == latest]
        if not found:
            raise Missing(f"the clock report's latest clk_core sink {latest} is not a sink of the tree in the DEF")
        branch = self.entries[("clk_hi", SELECT)] + path_to(self.cells, found[0][2])
        rows = []
        for level, inst in enumerate(branch, 1):
            master, x, y, _, _ = self.layout["components"][inst]
            kind = self.kinds.get(inst, "multiplexer")
            chain = chain_of(inst)
            if chain is not None:
                note = f"chain {chain}, {self.chains_log[chain]['buffers']} buffers over " \
                       f"{number(self.chains_log[chain]['length'])} um"
            else:
                loads = self.fanout(inst)
                note = f"{loads} load" if loads == 1 else f"{loads} loads"
            rows.append((level, literal(inst), short(master), kind, f"{x:.1f}, {y:.1f}",
                         number(sum(self.wire(inst).values())), note))
        master, x, y, _, _ = self.layout["components"][latest.split("/")[0]]
        rows.append(("", literal(latest), short(master), "sink", f"{x:.1f}, {y:.1f}", "", ""))
        return figure, latest, table(["Level", "Cell", "Master", "Kind", "Place (um)", "Output wire (um)", "Note"],
                                     rows)

    def insertion_table(self):
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                core = self.report[(mode, corner, "core")]
                acq = self.report[(mode, corner, "acq")]
                rows.append((mode, corner, f"{core['insertion']:.3f} / {core['skew']:.3f}",
                             f"{acq['insertion']:.3f} / {acq['skew']:.3f}",
                             "within" if core["verdict"] == acq["verdict"] == "pass" else "over"))
        return table(["Mode", "Corner", "clk_core insertion / skew (ns)", "clk_acq insertion / skew (ns)", "Limits"],
                     rows)

    def settings_table(self):
        units = {"trunk_spacing": "um", "trunk_radius": "um", "trunk_group_limit": "loads", "root_fanout": "chains",
                 "root_buffer_limit": "loads", "root_direct": "loads", "gate_fanout": "chains", "tap_tile": "um",
                 "tap_limit": "registers", "gated_tap_tile": "um", "gated_tap_limit": "registers",
                 "gate_copy_limit": "registers", "root_gate_copy_limit": "registers", "balance_rounds": "rounds",
                 "trunk_share_margin": "um", "trunk_cluster_limit": "chain heads", "balance_tolerance": "ns",
                 "trunk_wire_resistance": "kohm/um", "trunk_wire_capacitance": "pF/um"}
        rows = [(literal(name), short(self.settings[name].strip("{}")), units.get(name, ""))
                for name in ("trunk_cell", "trunk_spacing", "trunk_radius", "trunk_group_limit", "trunk_share_margin",
                             "trunk_cluster_limit", "trunk_cluster_head_cell", "root_fanout",
                             "root_buffer_limit", "root_direct", "gate_fanout", "tap_cell", "tap_tile", "tap_limit",
                             "gated_tap_tile", "gated_tap_limit", "gate_copy_limit", "root_gate_copy_limit",
                             "balance_rounds", "balance_tolerance", "trunk_wire_resistance", "trunk_wire_capacitance",
                             "clock_layers")]
        return table(["Setting", "Value", "Unit"], rows)


# results

def cell_table(layouts, masters):
    rows = []
    for stage, layout in layouts:
        area, count = areas(layout, masters)
        registers = sum(1 for master, *_ in layout["components"].values()
                        if masters[master]["class"] != "BLOCK" and "dlclkp" not in master
                        and CLOCK_PINS & set(masters[master]["pins"]))
        gates = sum(1 for master, *_ in layout["components"].values() if "dlclkp" in master)
        diodes = sum(1 for master, *_ in layout["components"].values() if "diode" in master)
        rows.append((stage, f"{utilization(layout, masters):.1f} %", number(count["cells"]), number(registers),
                     number(gates), number(diodes), number(count["taps"]), number(count["fill"]),
                     number(count["macros"]), number(area["cells"])))
    return table(["Stage", "Utilization", "Cells", "Registers", "Clock gates", "Diodes", "Taps", "Fill",
                  "Macros", "Cell area (um2)"], rows)


def slack_table(reports):
    rows = []
    for stage, mode, parasitics, values in reports:
        rows.append((stage, mode, parasitics, f"{values['wns_ns']:.3f}", f"{values['tns_ns']:.3f}",
                     f"{values['hold_ns']:.3f}"))
    return table(["Stage", "Mode", "Wires", "Setup WNS (ns)", "Setup TNS (ns)", "Hold (ns)"], rows)


def route_table(layout, drc, antenna):
    wire = Counter()
    for net in layout["nets"].values():
        for layer, value in net["wire"].items():
            wire[layer] += value
    total = sum(wire.values())
    if not total:
        raise Missing("the final DEF has no routed wire")
    diodes = sum(1 for master, *_ in layout["components"].values() if "diode" in master)
    connected = [net for net in layout["nets"].values() if len(net["pins"]) > 1]
    routed = sum(1 for net in connected if net["wire"])
    rows = [("nets of two pins or more", number(len(connected))), ("of which routed", number(routed))]
    for layer in sorted(wire):
        rows.append((f"wire on {layer}", f"{number(wire[layer])} um ({100 * wire[layer] / total:.1f} %)"))
    rows += [("wire in all", f"{number(total)} um"), ("vias", number(layout["vias"])),
             ("antenna diodes", number(diodes)), ("router violations", number(drc)),
             ("antenna violations (nets)", number(antenna))]
    return table(["Route", "Value"], rows)


def scan_table(chains):
    rows = [(chain, f"clk_{tree}", registers, literal(last)) for chain, tree, registers, last in chains]
    return table(["Chain", "Tree", "Registers", "Last register"], rows)


# document

def block(name, text):
    return f".. begin {name}\n\n{text}\n\n.. end {name}\n"


def document(arguments, commit):
    stage = arguments.stage
    run = f"run {arguments.run}" if arguments.run else "a build of no named run"
    source = f"{run}, layout {stage}"
    stages = [("6_detail_place", "full", "placement"), ("7_1_tree", "full", "placement"),
              ("7_cts", "full", "placement"), ("7_2_shift", "shift", "placement"),
              ("8_1_global_route", "full", "global route"), ("9_final", "full", "extracted")]
    if stage != "9_final":
        stages.append((stage, "full", "extracted"))

    masters, site = read_lef(arguments.lef)
    settings = read_settings(arguments.settings)
    floorplan = read_floorplan_log(arguments.floorplan_log)
    cts = read_cts_log(arguments.cts_log)
    report = read_clock_report(arguments.clock_report)
    slacks = [(name, mode, wires, read_stage_report(os.path.join(arguments.reports, f"{name}.rpt")))
              for name, mode, wires in stages]
    drc = count_markers(arguments.drc_report, r"^\s*violation type", "router violation report")
    antenna = count_markers(arguments.antenna_report, r"^Net:", "antenna report")
    chains = read_scan_report(arguments.scan_report)
    layout = read_def(arguments.layout)
    placed = read_def(arguments.placed_def, routes=False)
    trees = ClockTrees(Netlist(layout, masters), masters, settings, cts, report)

    made_by = f"make floorplan-tables FLOORPLAN_STAGE={stage}"
    if arguments.run:
        made_by += f" FLOORPLAN_RUN={arguments.run}"
    command = "python3 " + " ".join(shlex.quote(word) for word in sys.argv)
    out = [f".. Generated by {made_by} (scripts/clock_structure.py); do not edit. Command:\n\n   {command}\n"]
    out.append(block("source", f"The generated tables were written by ``{made_by}`` "
                               f"(``scripts/clock_structure.py``) on commit {commit}, from the layout {stage} of "
                               f"{run}: its DEF, its floorplan and clock tree stage logs, its stage reports and "
                               f"its clock report. Each table names the file that it was read from."))
    out.append(block("die", f"From ``{arguments.floorplan_log}`` and ``{arguments.layout}`` ({source}).\n\n"
                            f"{die_table(layout, settings, floorplan, site)}"))
    macros, widths, bands, blockages, band_space = macro_tables(layout, masters, settings)
    out.append(block("macros", f"From ``{arguments.layout}`` ({source}).\n\n{macros}"))
    out.append(block("widths", widths))
    out.append(block("bands", f"The bands share {band_space:.2f} um of core height. The DEF holds {blockages}."
                              f"\n\n{bands}"))
    out.append(block("pins", f"From ``{arguments.layout}`` ({source}). Spans are along the edge, in um from "
                             f"the die origin.\n\n{pin_table(layout)}"))
    out.append(block("scan", f"From ``{arguments.scan_report}`` ({source}).\n\n{scan_table(chains)}"))

    out.append(block("clock-settings", f"From ``{arguments.settings}``.\n\n{trees.settings_table()}"))
    out.append(block("clock-cells", f"From ``{arguments.layout}`` ({source}). Areas are those of the LEF."
                                    f"\n\n{trees.count_table()}"))
    out.append(block("clock-entry", trees.entry_table()))
    root, direct = trees.root_table()
    out.append(block("clock-root", f"{root}\n\nLoads that stay on the select: "
                                   f"{', '.join(literal(name) for name in direct)}."))
    out.append(block("clock-drivers", f"Chains and planned paths from ``{arguments.cts_log}``, the rest from the "
                                      f"DEF ({source}). Taps, gates inside the units and sinks are counted below "
                                      f"each driver and its copies.\n\n{trees.driver_table()}"))
    out.append(block("clock-chains", trees.chain_table()))
    out.append(block("clock-taps", trees.tap_table()))
    out.append(block("clock-gates", trees.gate_table()))
    cells, text, rounds = trees.balance_tables()
    out.append(block("clock-balance", f"From ``{arguments.cts_log}`` and the DEF ({source}).\n\n{cells}\n\n"
                                      f"{text} Each line of the log gives the latest register of the earliest and "
                                      f"of the latest trunk load.\n\n{rounds}"))
    out.append(block("clock-acq", trees.acq_table()))
    out.append(block("clock-levels", f"From the DEF ({source}).\n\n{trees.level_table()}"))
    out.append(block("clock-nets", f"From the DEF ({source}).\n\n{trees.net_table()}"))
    figure, latest, branch = trees.branch_table()
    out.append(block("clock-latest", f"The clock report's latest clk_core sink in full mode at ss_100C_1v60 is "
                                     f"{literal(latest)}, at {figure['insertion']:.3f} ns from the pin. Its "
                                     f"branch in the DEF ({source}):\n\n{branch}"))
    out.append(block("clock-insertion", f"From ``{arguments.clock_report}`` ({source}), limits {trees.limits}."
                                        f"\n\n{trees.insertion_table()}"))

    out.append(block("results-cells", f"From ``{arguments.placed_def}`` and ``{arguments.layout}`` ({run}). "
                                      f"Utilization counts cells and taps with the macros over the core, and the "
                                      f"cell count leaves out taps and fill.\n\n"
                                      f"{cell_table([('6_detail_place', placed), (stage, layout)], masters)}"))
    out.append(block("results-slack", f"From the stage reports in ``{arguments.reports}`` ({run}).\n\n"
                                      f"{slack_table(slacks)}"))
    out.append(block("results-route", f"From ``{arguments.layout}``, ``{arguments.drc_report}`` and "
                                      f"``{arguments.antenna_report}`` ({run}).\n\n"
                                      f"{route_table(layout, drc, antenna)}"))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--antenna-report", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        commit = git_commit(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        text = document(arguments, commit)
    except Missing as error:
        print(f"clock structure: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock structure: unreadable input, {type(error).__name__}: {error}")
        return 2

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"clock structure: {arguments.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
