#!/usr/bin/env python3
"""Checks of the hand-off views beside the LEF check; each exits 1 on a mismatch and 2 on an unreadable input."""

import argparse
import os
import re
import subprocess
import sys
import tempfile


class Unreadable(Exception):
    pass


# sdc

def read_summary(path, label):
    figures = {}
    reading = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("read begin"):
                reading = True
                figures["_read"] = []
                continue
            if line == "read end":
                reading = False
                continue
            if reading:
                figures["_read"].append(line)
                continue
            words = line.split()
            if words[:2] != ["summary", label]:
                continue
            if words[2] == "port" and len(words) == 8:
                figures[f"port {words[3]} setup"] = words[5]
                figures[f"port {words[3]} hold"] = words[7]
            elif len(words) == 4:
                figures[words[2]] = words[3]
            else:
                raise Unreadable(f"{path}: unparsed line '{line}'")
    figures["_stopped"] = reading
    return figures


def same(a, b, tolerance):
    if a.lower() == b.lower():
        return True
    try:
        return abs(float(a) - float(b)) <= tolerance
    except ValueError:
        return a.lower() == b.lower()


def timer_constraints(path):
    """Lines of the timer's own SDC; a port delay keeps its port, clock and options, not its value."""
    lines = set()
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_\w+_delay) -?[\d.]+ ", r"\1 VALUE ", line)
        lines.add(line)
    if not lines:
        raise Unreadable(f"{path}: no constraint")
    return lines


def check_sdc(arguments):
    try:
        project = read_summary(arguments.project, "project")
        written = read_summary(arguments.written, "written")
    except (OSError, Unreadable) as error:
        print(f"SDC check: {error}")
        return 2
    problems = []
    label = arguments.label or arguments.written
    if "_read" not in written:
        print(f"SDC check: {arguments.written} does not show the SDC being read")
        return 2
    for line in written["_read"]:
        problems.append(f"reading the written SDC printed: {line}")
    if written["_stopped"]:
        problems.append("the session stopped while reading the written SDC")
        for problem in problems:
            print(f"SDC check {label}: {problem}")
        return 1
    for name in ("worst_setup", "worst_hold", "tns_setup", "check_setup_lines", "max_slew_violations"):
        if name not in project or name not in written:
            print(f"SDC check: no {name} in the summaries")
            return 2
    try:
        ours, theirs = timer_constraints(arguments.project_dump), timer_constraints(arguments.written_dump)
    except (OSError, Unreadable) as error:
        print(f"SDC check: {error}")
        return 2
    for line in sorted(ours - theirs)[:10]:
        problems.append(f"the timer holds only with the project's SDC: {line}")
    for line in sorted(theirs - ours)[:10]:
        problems.append(f"the timer holds only with the written SDC: {line}")
    keys = sorted((set(project) | set(written)) - {"_read", "_stopped"})
    for key in keys:
        if key not in project or key not in written:
            problems.append(f"{key} only in the {'project' if key in project else 'written'} summary")
        elif not same(project[key], written[key], arguments.tolerance):
            problems.append(f"{key}: {project[key]} with the project's SDC, {written[key]} with the written one")
    for problem in problems:
        print(f"SDC check {label}: {problem}")
    if problems:
        print(f"SDC check {label}: {len(problems)} differences")
        return 1
    ports = sum(1 for key in keys if key.startswith("port ")) // 2
    print(f"SDC check {label}: read clean; the timer's {len(ours)} lines of constraints equal the project's, port delay values"
          f" aside; worst setup {written['worst_setup']} ns, worst hold {written['worst_hold']} ns and the slack"
          f" of all {ports} ports equal the project's within {arguments.tolerance} ns")
    return 0


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!*/]+|[{}():;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children); attributes keep their last value."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return attributes, children
            name = word
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value.strip('"') for value in values)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    children.append((name, values, inner_attributes, inner_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        raise Unreadable(f"{path}: file ends inside a group")

    if len(tokens) < 4 or tokens[0] != "library":
        raise Unreadable(f"{path}: no library group")
    tokens.append("}")
    attributes, children = group_body()
    if position != len(tokens) or len(children) != 1:
        raise Unreadable(f"{path}: text after the library group")
    return children[0]


def find(group, kind):
    return [child for child in group[3] if child[0] == kind]


def liberty_pins(path):
    """Pin names with direction, timing arcs and clock tree tables of the one cell."""
    library = parse_liberty(path)
    cells = find(library, "cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    types = {}
    for item in find(library, "type"):
        attributes = item[2]
        types[item[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}
    buses = {}

    def add_pin(group, bus=None):
        name = group[1][0]
        direction = group[2].get("direction") or (bus[2].get("direction") if bus else None)
        arcs = []
        for timing in find(group, "timing"):
            tables = {child[0]: child for child in timing[3]}
            arcs.append({
                "type": timing[2].get("timing_type", "combinational"),
                "related": timing[2].get("related_pin", ""),
                "sense": timing[2].get("timing_sense", ""),
                "tables": tables,
            })
        pins[name] = {"direction": direction, "arcs": arcs, "clock": group[2].get("clock") == "true"}

    for pin in find(cell, "pin"):
        add_pin(pin)
    for bus in find(cell, "bus"):
        name = bus[1][0]
        bus_type = bus[2].get("bus_type")
        if bus_type not in types:
            raise Unreadable(f"{path}: bus {name} has no type {bus_type}")
        first, last = types[bus_type]
        members = {f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
        inside = set()
        for pin in find(bus, "pin"):
            add_pin(pin, bus)
            inside.add(pin[1][0])
        buses[name] = (members, inside)
    supplies = {group[1][0]: group[2].get("pg_type") for group in find(cell, "pg_pin")}
    return {"cell": cell[1][0], "pins": pins, "buses": buses, "supplies": supplies,
            "library": library[1][0]}


def table_value(table):
    """The first entry of a table: the fastest slew and the smallest load."""
    values = table[2].get("values")
    if not values:
        raise Unreadable(f"a {table[0]} table without values")
    return float(values[0].split(",")[0])


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", match.group(2))
        use = re.search(r"\bUSE\s+(\w+)", match.group(2))
        pins[match.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def read_by_timer(path, cell):
    script = (f"read_liberty {{{os.path.abspath(path)}}}\n"
              f"puts \"pins [llength [get_lib_pins */{cell}/*]]\"\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", name],
                                capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(name)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


# The clock pin that each clock with port delays comes from, in each mode. clk_core is
# generated inside from clk_hi in full mode and from clk_lo in monitor mode.
MODE_CLOCKS = {
    "full": {"clk_core": "clk_hi", "clk_acq": "clk_acq"},
    "monitor": {"clk_core": "clk_lo", "clk_acq": "clk_acq"},
    "shift": {"scan_clk": "scan_clk"},
}
DATA_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
             "combinational", "combinational_rise", "combinational_fall"}


def sdc_ports(text, path):
    found = re.search(r"\[get_ports (\{[^}]*\}|\S+?)\]", text)
    if not found:
        raise Unreadable(f"{path}: no ports in '{text}'")
    return found.group(1).strip("{}").split()


def read_mode_sdc(path):
    """Clocks with their source port, port delays by port and the ports held by case analysis."""
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    clocks, delays, held = {}, {}, set()
    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            if not name:
                raise Unreadable(f"{path}: unnamed clock in '{line}'")
            clocks[name.group(1)] = ("port", sdc_ports(line, path)[0])
        elif words[0] == "create_generated_clock":
            name, master = re.search(r"-name (\S+)", line), re.search(r"-master_clock (\S+)", line)
            if not (name and master):
                raise Unreadable(f"{path}: generated clock without name or master in '{line}'")
            clocks[name.group(1)] = ("clock", master.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock (\S+)", line)
            if not clock:
                raise Unreadable(f"{path}: port delay without a clock in '{line}'")
            side = "input" if words[0] == "set_input_delay" else "output"
            for port in sdc_ports(line, path):
                delays.setdefault(port, set()).add((side, clock.group(1)))
        elif words[0] == "set_case_analysis" and "get_ports" in line:
            held.update(sdc_ports(line, path))
    if not clocks or not delays:
        raise Unreadable(f"{path}: no clock or no port delay")

    def source(name, depth=0):
        if name not in clocks or depth > len(clocks):
            raise Unreadable(f"{path}: clock {name} is not defined")
        kind, value = clocks[name]
        return value if kind == "port" else source(value, depth + 1)

    pins = {name: source(name) for name in clocks}
    for port, items in sorted(delays.items()):
        for _, clock in items:
            if clock not in pins:
                raise Unreadable(f"{path}: the port delay on {port} is on {clock}, which the SDC does not define")
    return pins, delays, held


def port_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def check_mode(liberty, path, mode):
    """Problems of a mode's model against the clocks, port delays and held ports of its SDC."""
    problems = []
    clock_pins, delays, held = read_mode_sdc(path)
    pins = liberty["pins"]
    timed = {clock for items in delays.values() for _, clock in items}
    expected = MODE_CLOCKS[mode]
    if timed != set(expected):
        problems.append(f"the SDC puts port delays on clocks {sorted(timed)}, {mode} mode on {sorted(expected)}")
    for clock in sorted(timed & set(expected)):
        if clock_pins[clock] != expected[clock]:
            problems.append(f"{clock} comes from {clock_pins[clock]} in the SDC, from {expected[clock]} in {mode} mode")

    by_port = {}
    for pattern, items in delays.items():
        matched = [name for name in pins if port_pattern(pattern).match(name)]
        if not matched:
            problems.append(f"the SDC's port delay on {pattern} names no pin of the Liberty")
        for name in matched:
            by_port.setdefault(name, set()).update(items)
    related_everywhere = {arc["related"] for pin in pins.values() for arc in pin["arcs"]}
    for name, items in sorted(by_port.items()):
        allowed = {clock_pins[clock] for _, clock in items}
        side = next(iter(items))[0]
        data = [arc for arc in pins[name]["arcs"] if arc["type"] in DATA_ARCS]
        kinds = {arc["type"] for arc in data}
        wanted = {"setup_rising", "hold_rising"} if side == "input" else {"rising_edge"}
        missing = wanted - kinds
        if missing:
            problems.append(f"pin {name}: no {', '.join(sorted(missing))} arc, though its delay is on "
                            f"{', '.join(sorted(clock for _, clock in items))}")
        strays = sorted({arc["related"] for arc in data} - allowed)
        if strays:
            problems.append(f"pin {name}: arcs related to {', '.join(strays)}, its clocks come from "
                            f"{', '.join(sorted(allowed))}")
    for name in sorted(held):
        if name not in pins:
            problems.append(f"held pin {name} is not in the Liberty")
        elif pins[name]["arcs"] or name in related_everywhere:
            problems.append(f"pin {name} is held by case analysis in {mode} mode and has arcs")
    for clock in sorted(timed & set(clock_pins)):
        name = clock_pins[clock]
        trees = {arc["type"] for arc in pins.get(name, {}).get("arcs", [])}
        trees &= {"min_clock_tree_path", "max_clock_tree_path"}
        if name not in pins or not pins[name]["clock"] or len(trees) != 2:
            problems.append(f"clock pin {name} of {clock} is no clock pin with earliest and latest tree paths")
    strays = sorted(related_everywhere - set(clock_pins.values()) - {""})
    if strays:
        problems.append(f"arcs related to {', '.join(strays)}, which carry no clock in {mode} mode")
    return problems, by_port


def check_liberty(arguments):
    try:
        liberty = liberty_pins(arguments.liberty)
        lef = lef_pins(arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"Liberty check: {error}")
        return 2
    problems = []
    if liberty["library"] != arguments.library:
        problems.append(f"the library is {liberty['library']}, not {arguments.library}")
    try:
        mode_problems, by_port = check_mode(liberty, arguments.sdc, arguments.mode)
    except (OSError, Unreadable) as error:
        print(f"Liberty check: {error}")
        return 2
    problems.extend(mode_problems)
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {name: value for name, value in lef.items() if value[1] == "SIGNAL"}
    for name in sorted(set(signals) - set(liberty["pins"])):
        problems.append(f"LEF pin {name} is not in the Liberty")
    for name in sorted(set(liberty["pins"]) - set(signals)):
        problems.append(f"Liberty pin {name} is not a signal pin of the LEF")
    for name in sorted(set(signals) & set(liberty["pins"])):
        if directions.get(signals[name][0]) != liberty["pins"][name]["direction"]:
            problems.append(f"pin {name}: {signals[name][0]} in the LEF, {liberty['pins'][name]['direction']} in the Liberty")
    for bus, (members, inside) in sorted(liberty["buses"].items()):
        if members != inside:
            problems.append(f"bus {bus}: its type gives {len(members)} members and it holds {len(inside)}")
        lef_members = {name for name in signals if name.startswith(bus + "[")}
        if lef_members != members:
            problems.append(f"bus {bus}: {len(members)} members in the Liberty, {len(lef_members)} in the LEF")
    loose = {re.sub(r"\[\d+\]$", "", name) for name in signals if re.search(r"\[\d+\]$", name)}
    for bus in sorted(loose - set(liberty["buses"])):
        problems.append(f"the LEF's bus {bus} is no bus in the Liberty")
    supplies = {name: use for name, (direction, use) in lef.items() if use in ("POWER", "GROUND")}
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    if {name: kinds[use] for name, use in supplies.items()} != liberty["supplies"]:
        problems.append(f"supply pins {sorted(supplies)} of the LEF against {sorted(liberty['supplies'])} of the Liberty")
    if liberty["cell"] != arguments.cell:
        problems.append(f"the Liberty's cell is {liberty['cell']}, not {arguments.cell}")

    status, output = read_by_timer(arguments.liberty, arguments.cell)
    messages = [line for line in output if re.match(r"(Error|Warning)\b", line)]
    counted = [line for line in output if line.startswith("pins ")]
    if status != 0 or not counted:
        problems.append(f"the timer did not read the Liberty (exit {status}): {' / '.join(output[-3:])}")
    problems.extend(f"the timer, reading the Liberty: {line}" for line in messages)

    for problem in problems:
        print(f"Liberty check {arguments.liberty}: {problem}")
    if problems:
        print(f"Liberty check: {len(problems)} problems")
        return 1
    arcs = sum(len(pin["arcs"]) for pin in liberty["pins"].values())
    clocks = ", ".join(f"{clock} from {pin}" for clock, pin in sorted(MODE_CLOCKS[arguments.mode].items()))
    print(f"Liberty check {arguments.liberty}: library {liberty['library']} read by the timer without a message "
          f"({counted[0]}); {len(liberty['pins'])} pins and {len(liberty['buses'])} buses as in the LEF, {arcs} timing "
          f"groups; the {len(by_port)} pins with port delays have arcs to their own clock pin alone ({clocks})")
    return 0


# gds

def def_macros(path, prefix):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        raise Unreadable(f"{path}: no units or components")
    scale = float(units.group(1))
    found = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(%s\S*)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % re.escape(prefix),
            section.group(1), re.M):
        found.append((name, master, int(x) / scale, int(y) / scale, orientation))
    return found


def tree_content(layout, cell):
    """Each cell of a tree by name: its shapes and instances as sets, and how many shapes it holds."""
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    content = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        items = set()
        count = 0
        for layer, info in layers.items():
            for shape in member.shapes(layer).each():
                count += 1
                text = str(shape.text) if shape.is_text() else str(shape.polygon)
                items.add((info.layer, info.datatype, text))
        for inst in member.each_inst():
            array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
            items.add(("instance", inst.cell.name, str(inst.dcplx_trans), array))
        content[member.name] = (items, count)
    return content


def check_gds(arguments):
    try:
        import klayout.db as db
    except ImportError:
        print("GDS check: the klayout module is missing")
        return 2
    try:
        macros = def_macros(arguments.layout, arguments.prefix)
    except (OSError, Unreadable) as error:
        print(f"GDS check: {error}")
        return 2
    if not macros:
        print(f"GDS check: no {arguments.prefix}* instance in {arguments.layout}")
        return 2
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [arguments.top]:
        problems.append(f"top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        print(f"GDS check: no cell {arguments.top} in {arguments.gds}")
        return 2

    orientations = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
    repeats = {}
    masters = sorted({master for _, master, _, _, _ in macros})
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            problems.append(f"no cell {master} in the GDS")
            continue
        kit_files = [path for path in arguments.macro_gds if os.path.basename(path) == f"{master}.gds"]
        if len(kit_files) != 1:
            print(f"GDS check: no kit layout of {master} among --macro-gds")
            return 2
        kit = db.Layout()
        kit.read(kit_files[0])
        kit_cell = kit.cell(master)
        if kit_cell is None:
            print(f"GDS check: {kit_files[0]} has no cell {master}")
            return 2
        ours, theirs = tree_content(layout, cell), tree_content(kit, kit_cell)
        if set(ours) != set(theirs):
            problems.append(f"{master}: {len(ours)} cells in its tree in the GDS, {len(theirs)} in the kit's layout")
        differing = sorted(name for name in set(ours) & set(theirs) if ours[name][0] != theirs[name][0])
        if differing or cell.dbbox() != kit_cell.dbbox():
            problems.append(f"{master} differs from the kit's layout in {len(differing)} cells, first {differing[:3]}")
        for name in sorted(set(ours) & set(theirs)):
            extra = ours[name][1] - theirs[name][1]
            if extra > 0 and ours[name][0] == theirs[name][0]:
                repeats[name] = extra

        placed = [inst for inst in top.each_inst() if inst.cell.name == master]
        expected = [item for item in macros if item[1] == master]
        if len(placed) != len(expected):
            problems.append(f"{master}: {len(placed)} instances in the GDS, {len(expected)} in the DEF")
        boxes = {(round(inst.dbbox().left, 3), round(inst.dbbox().bottom, 3)): inst for inst in placed}
        for name, _, x, y, orientation in expected:
            if orientation not in orientations:
                problems.append(f"{name}: orientation {orientation} is not read by this check")
                continue
            inst = boxes.get((round(x, 3), round(y, 3)))
            if inst is None:
                problems.append(f"{name}: no {master} in the GDS with its corner at ({x}, {y})")
                continue
            rotation, mirror = orientations[orientation]
            if inst.dcplx_trans.is_mirror() != mirror or round(inst.dcplx_trans.angle) != rotation * 90:
                problems.append(f"{name}: placed as {inst.dcplx_trans} in the GDS, {orientation} in the DEF")

    for problem in problems:
        print(f"GDS check: {problem}")
    if problems:
        print(f"GDS check: {len(problems)} problems")
        return 1
    described = ", ".join(f"{sum(1 for item in macros if item[1] == m)} x {m}" for m in masters)
    print(f"GDS check: {described} merged with the kit's layouts, every cell of their trees with the kit's shapes"
          f" and instances, and placed as in the DEF")
    if repeats:
        print(f"GDS check: note: {len(repeats)} cells hold each of their shapes more than once ({sum(repeats.values())}"
              f" shapes in all, first {sorted(repeats)[:2]}); the geometry is the kit's")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="the written SDC against the project's, timed in two sessions")
    sdc.add_argument("--project", required=True, help="log of scripts/write_sdc.tcl writing the SDC")
    sdc.add_argument("--written", required=True, help="log of scripts/write_sdc.tcl reading it back")
    sdc.add_argument("--project-dump", required=True, help="the timer's SDC after the project's")
    sdc.add_argument("--written-dump", required=True, help="the timer's SDC after the written one")
    sdc.add_argument("--tolerance", type=float, default=0.0002)
    sdc.add_argument("--label")

    liberty = commands.add_parser("liberty", help="a block Liberty against the LEF, and read by the timer")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--cell", default="tiree_gwi")
    liberty.add_argument("--sdc", required=True, help="the written SDC that the model was made from")
    liberty.add_argument("--mode", required=True, choices=sorted(MODE_CLOCKS))
    liberty.add_argument("--library", required=True, help="the library name that the view must carry")

    gds = commands.add_parser("gds", help="the SRAM layouts in the GDS where the DEF places them")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="layout", required=True)
    gds.add_argument("--top", default="tiree_gwi")
    gds.add_argument("--prefix", default="sky130_sram_")
    gds.add_argument("--macro-gds", nargs="+", required=True)

    arguments = parser.parse_args()
    return {"sdc": check_sdc, "liberty": check_liberty, "gds": check_gds}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
