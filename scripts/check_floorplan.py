#!/usr/bin/env python3
"""Check a placed DEF and the layout settings against the floorplan and scan plan."""
import argparse
import fnmatch
import re
import sys

UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL_UM = 60.0
SOUTH_MIDDLE = (0.4, 0.6)
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
CHAINS = {"core": 7, "acq": 1}
ACQ_CHAINS = {7}
TREE_ROOTS = {"u_clocks.u_core_mux.u_select": "core", "u_clocks.u_acq_test_mux.u_mux": "acq"}
MUX_REGISTERS = "u_clocks.u_core_mux."
ASYNC_PORTS = {"rate_sel", "rst_core_n", "rst_acq_n"}
SOUTH_PORTS = ("clk_hi", "clk_lo", "clk_acq", "scan_clk", "rate_sel", "rst_core_n", "rst_acq_n",
               "test_mode", "scan_en", "scan_in", "scan_out")
MACRO_PLAN = {
    "u_fwd_buf0": (1, 0, "FS"), "u_fwd_buf1": (1, 1, "FS"), "u_disp_table": (1, 2, "N"),
    "u_twiddle": (2, 0, "N"), "u_inv_buf0": (2, 2, "N"), "u_inv_buf1": (2, 3, "N"),
    "u_image0": (3, 0, "N"), "u_image1": (3, 1, "N"), "u_image2": (3, 2, "N"),
    "u_path_table": (3, 3, "N"),
}
SETTINGS = {
    "core_utilization": 0.45, "die_aspect": 1.5, "signal_layers": "met1-met4",
    "scan_chains_core": 7, "scan_chains_acq": 1, "scan_exclude": "u_clocks.u_core_mux.*",
}
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate|dlymetal|inv|clkinv)")
SEQUENTIAL = re.compile(r"__(s?e?df|dl[^y])")
SCAN_FLOP = re.compile(r"__se?df")


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, pins, classes = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            classes[name] = kind.group(1) if kind else ""
            pins[name] = {pin: direction for pin, direction in
                          re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M)}
    return sizes, pins, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"check_floorplan: no {name} section in {path}")
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            raise SystemExit(f"check_floorplan: unplaced or unparsed component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        components[unescape(name)] = (master, float(x) / units, float(y) / units, orientation)

    pins = {}
    for statement in section("PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if not (layer and place and direction):
            raise SystemExit(f"check_floorplan: pin {name} has no layer, place or direction")
        pins[name] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units,
                      direction.group(1), use.group(1) if use else "SIGNAL")

    nets = {}
    wire_layers = {}
    for statement in section("NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                      if not re.match(r"-?\d|\*$", c)]
        # a wire has two points; a via alone (a cell pin's li1 to met1 access) is no wire
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\([^)]*\)\s+\(", statement))
    return die, rows, components, pins, nets, wire_layers


def read_settings(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        values[name] = value.strip().strip("{}")
    plan = re.search(r"^set macro_plan \{(.*?)^\}", text, re.S | re.M)
    words = plan.group(1).split() if plan else []
    values["macro_plan"] = {words[i]: (int(words[i + 1]), int(words[i + 2]), ORIENTATION[words[i + 3]])
                            for i in range(0, len(words), 4)}
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--spare-flops", help="name pattern of spare flops, which stay off the chains")
    args = parser.parse_args()

    results = Results()
    sizes, lef_pins, classes = read_lef(args.lef)
    die, rows, components, pins, nets, wire_layers = read_def(args.def_file)
    settings = read_settings(args.settings)

    # settings
    for name, target in SETTINGS.items():
        value = settings.get(name)
        if isinstance(target, float):
            passed = value is not None and abs(float(value) - target) < 1e-6
        elif isinstance(target, int):
            passed = value is not None and int(value) == target
        else:
            passed = value == target
        results.check(f"setting {name}", passed, f"{value} (plan {target})")
    passed = "channel_width" in settings and float(settings["channel_width"]) >= MIN_CHANNEL_UM
    results.check("setting channel_width", passed, f"{settings.get('channel_width')} um (at least {MIN_CHANNEL_UM})")
    results.check("setting macro_plan", settings["macro_plan"] == MACRO_PLAN,
                  "rows, columns and orientations as planned" if settings["macro_plan"] == MACRO_PLAN
                  else f"{settings['macro_plan']}")

    for master, *_ in components.values():
        if master not in sizes:
            raise SystemExit(f"check_floorplan: no LEF for {master}")

    # die, core and utilization
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    results.check("die aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                  f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f} (target {ASPECT})")
    if not rows:
        raise SystemExit("check_floorplan: no rows")
    row_ys = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (min(r[0] for r in rows), row_ys[0], max(r[0] + r[2] * r[3] for r in rows), row_ys[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "other": 0.0}
    for master, *_ in components.values():
        width, height = sizes[master]
        if classes[master].startswith("BLOCK"):
            area["macros"] += width * height
        elif "tapvpwrvgnd" in master:
            area["taps"] += width * height
        elif re.search(r"__(fill|decap)", master):
            area["other"] += width * height
        else:
            area["cells"] += width * height
    utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    results.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% = (cells {area['cells']:.0f} + taps {area['taps']:.0f} + macros "
                  f"{area['macros']:.0f} um2) / core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
                  f"(target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")

    # macros
    macros = {}
    for name, (master, x, y, orientation) in components.items():
        if classes[master].startswith("BLOCK"):
            width, height = sizes[master]
            macros[name.split(".")[0]] = (x, y, x + width, y + height, orientation)
    results.check("macro set", set(macros) == set(MACRO_PLAN), f"{sorted(macros)}")
    for name, (row, column, orientation) in MACRO_PLAN.items():
        if name in macros:
            results.check(f"macro {name} orientation", macros[name][4] == orientation,
                          f"{macros[name][4]} (plan {orientation})")
    planned = [n for n in MACRO_PLAN if n in macros]
    for first in planned:
        for second in planned:
            row_a, column_a, _ = MACRO_PLAN[first]
            row_b, column_b, _ = MACRO_PLAN[second]
            a, b = macros[first], macros[second]
            if row_a < row_b and not a[3] <= b[1]:
                results.check(f"rows {first} below {second}", False, f"tops {a[3]:.2f} and bottoms {b[1]:.2f}")
            if row_a == row_b and column_a < column_b and not a[2] <= b[0]:
                results.check(f"columns {first} west of {second}", False, f"{a[2]:.2f} against {b[0]:.2f}")
    narrowest = None
    for i, first in enumerate(planned):
        for second in planned[i + 1:]:
            a, b = macros[first], macros[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            gap = max(dx, dy)
            if narrowest is None or gap < narrowest[0]:
                narrowest = (gap, first, second)
    results.check("macro channels", narrowest is not None and narrowest[0] >= MIN_CHANNEL_UM,
                  f"narrowest {narrowest[0]:.2f} um between {narrowest[1]} and {narrowest[2]}"
                  if narrowest else "no macros")
    for name in planned:
        x0, y0, x1, y1, _ = macros[name]
        inside = x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3]
        if not inside:
            results.check(f"macro {name} inside core", False, f"({x0}, {y0}) ({x1}, {y1})")

    # pins
    def edge(x, y):
        if abs(x - die[0]) < 1.0:
            return "west"
        if abs(x - die[2]) < 1.0:
            return "east"
        if abs(y - die[1]) < 1.0:
            return "south"
        if abs(y - die[3]) < 1.0:
            return "north"
        return "inside"

    middle_y = (die[1] + die[3]) / 2
    south_x = (die[0] + SOUTH_MIDDLE[0] * die_width, die[0] + SOUTH_MIDDLE[1] * die_width)
    misplaced = []
    supplies = {name: layer for name, (layer, *_, use) in pins.items() if use in ("POWER", "GROUND")}
    results.check("supply pins", sorted(supplies) == ["VDD", "VSS"] and set(supplies.values()) == {"met5"},
                  ", ".join(f"{n} on {l}" for n, l in sorted(supplies.items())) or "none")
    for name, (layer, x, y, *_) in sorted(pins.items()):
        base = name.split("[")[0]
        if name in supplies:
            continue
        if layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {layer}")
        if base.startswith("in_"):
            if edge(x, y) != "west" or y >= middle_y:
                misplaced.append(f"{name} at ({x:.2f}, {y:.2f}), not in the west edge's lower half")
        elif base.startswith("out_"):
            if edge(x, y) != "west" or y <= middle_y:
                misplaced.append(f"{name} at ({x:.2f}, {y:.2f}), not in the west edge's upper half")
        elif base in SOUTH_PORTS:
            if edge(x, y) != "south" or not south_x[0] <= x <= south_x[1]:
                misplaced.append(f"{name} at ({x:.2f}, {y:.2f}), not at the south middle "
                                 f"({south_x[0]:.0f} to {south_x[1]:.0f} um)")
        else:
            misplaced.append(f"{name} is no port of the interface")
    missing = [p for p in SOUTH_PORTS if not any(n.split("[")[0] == p for n in pins)]
    signal_pins = len(pins) - len(supplies)
    results.check("pins", not misplaced and not missing and signal_pins == 127,
                  f"{signal_pins} signal pins" + "".join(f"; {m}" for m in misplaced[:10] + missing))

    # routing layers
    high = sorted({layer for net, layers in wire_layers.items() for layer in layers
                   if layer not in SIGNAL_LAYERS})
    results.check("signal layers", not high, "routed signal wires on " + (", ".join(high) if high else "met1 to met4 only"))

    # connectivity
    drivers, sinks = {}, {}
    pin_net = {}
    for net, members in nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net
            if component == "PIN":
                direction = pins[pin][3] if pin in pins else "INOUT"
                (drivers if direction == "INPUT" else sinks).setdefault(net, []).append((component, pin))
                continue
            master = components[component][0]
            direction = lef_pins[master].get(pin, "INOUT")
            (drivers if direction == "OUTPUT" else sinks).setdefault(net, []).append((component, pin))

    def driver(net):
        found = drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def tree_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None or source[0] == "PIN":
                return None
            if source[0] in TREE_ROOTS:
                return TREE_ROOTS[source[0]]
            master = components[source[0]][0]
            through = "CLK" if "CLK" in lef_pins[master] else "A" if "A" in lef_pins[master] else None
            if through is None:
                return None
            net = pin_net.get((source[0], through))
        return None

    def sources(net, depth):
        found = []
        if net is None:
            return found
        for component, pin in nets[net]:
            if component == "PIN" and pin in ASYNC_PORTS:
                found.append("port")
        source = driver(net)
        if source is None or source[0] == "PIN":
            return found
        master = components[source[0]][0]
        if SEQUENTIAL.search(master):
            return found + [source[0]]
        if depth > 0:
            for pin, direction in lef_pins[master].items():
                if direction == "INPUT":
                    found += sources(pin_net.get((source[0], pin)), depth - 1)
        return found

    def first_stage(component, tree):
        for pin in ("D", "RESET_B", "SET_B"):
            for source in sources(pin_net.get((component, pin)), 3):
                if source == "port" or (source in trees and trees[source] != tree):
                    return True
        return False

    scan_flops = [n for n, c in components.items() if SCAN_FLOP.search(c[0])]
    trees = {n: tree_of(n) for n in components if SEQUENTIAL.search(components[n][0])}

    def next_on_chain(net):
        """Scan inputs and scan_out pins reached from a net through buffers alone."""
        reached, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in sinks.get(current, []):
                if component == "PIN":
                    reached.append(("PIN", pin))
                elif pin == "SCD":
                    reached.append((component, pin))
                elif BUFFER.search(components[component][0]) and pin == "A":
                    output = [p for p, d in lef_pins[components[component][0]].items() if d == "OUTPUT"]
                    frontier += [pin_net.get((component, p)) for p in output]
        return reached

    chained = {}
    chain_trees = {}
    for index in range(sum(CHAINS.values())):
        name = f"scan_in[{index}]"
        members = []
        net = pin_net.get(("PIN", name))
        problem = None
        while problem is None:
            reached = [r for r in next_on_chain(net) if r[0] != "PIN" or r[1].startswith("scan_out")]
            if len(reached) != 1:
                problem = f"{len(reached)} next stages after {members[-1] if members else name}"
                break
            component, pin = reached[0]
            if component == "PIN":
                if pin != f"scan_out[{index}]":
                    problem = f"ends on {pin}"
                break
            if component in chained or component in members:
                problem = f"{component} is on two chains or loops"
                break
            members.append(component)
            net = pin_net.get((component, "Q"))
        for member in members:
            chained[member] = index
        member_trees = {trees.get(m) for m in members}
        expected = "acq" if index in ACQ_CHAINS else "core"
        chain_trees[index] = member_trees
        detail = f"{len(members)} registers on {', '.join(sorted(str(t) for t in member_trees))}"
        if problem:
            detail += f"; {problem}"
        if members and first_stage(members[-1], trees.get(members[-1])):
            problem = problem or "synchronizer"
            detail += f"; ends on the synchronizer stage {members[-1]}"
        results.check(f"scan chain {index}", problem is None and members and member_trees == {expected},
                      detail + f" (plan: {expected} tree)")

    spares = [n for n in scan_flops if args.spare_flops and fnmatch.fnmatchcase(n, args.spare_flops)]
    spares_chained = [n for n in spares if n in chained]
    unchained = [n for n in scan_flops if n not in chained and n not in spares]
    results.check("scan coverage", not unchained,
                  f"{len(chained)} of {len(scan_flops) - len(spares)} scan registers on chains"
                  + (f"; off: {', '.join(unchained[:5])}" if unchained else ""))
    if args.spare_flops:
        results.check("spare flops", spares and not spares_chained,
                      f"{len(spares)} spare flops, {len(spares_chained)} on chains")
    mux_on_chain = [n for n in chained if n.startswith(MUX_REGISTERS)]
    mux_registers = [n for n in trees if n.startswith(MUX_REGISTERS)]
    results.check("multiplexer registers", not mux_on_chain and mux_registers,
                  f"{len(mux_registers)} registers of {MUX_REGISTERS[:-1]}, {len(mux_on_chain)} on chains")

    report = "\n".join(results.lines) + f"\n{len(results.lines) - results.failed} passed, {results.failed} failed\n"
    print(report, end="")
    if args.report:
        open(args.report, "w").write(report)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
