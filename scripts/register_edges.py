#!/usr/bin/env python3
"""Register clock edges and value changes of the RTL over the window of a power run.

usage: register_edges.py NETLIST VCD [--uw-per-register UW] [--groups PREFIX,...]

NETLIST is the synthesized netlist, which gives every register bit, its clock net and the
clock gates in front of it. VCD is a dump of every level of the RTL over the window alone
(tests/power/rtl_activity_dump.sv through tests/power/run.sh). A register's clock edges are
the rising edges of the gclk of its innermost gate in the dump, or of the clock at the root
of its net (clk_core, clk_acq_int, clk_hi or clk_lo); its value changes are the toggles of
the RTL bit of the same name. The power figures are estimates: edges over cycles, times a
power for a register clocked in every clk_core cycle.
"""

import argparse
import bisect
import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
REGISTER = re.compile(r"__(df|edf|sdf|dl[xr])")


def read_netlist(path):
    cells = []
    cell = None
    for line in open(path):
        match = INSTANCE.match(line)
        if match:
            cell = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            cells.append(cell)
        elif cell is not None:
            match = PIN.match(line)
            if match:
                cell["pins"][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
            elif line.strip().startswith(");"):
                cell = None
    gates = {}
    drivers = {}
    for cell in cells:
        if "dlclkp" in cell["type"]:
            gates[cell["pins"]["GCLK"]] = (cell["name"].rsplit(".u_icg", 1)[0], cell["pins"]["CLK"])
        for pin in ("X", "Y", "GCLK"):
            if pin in cell["pins"]:
                drivers[cell["pins"][pin]] = cell

    def root(net):
        for _ in range(8):
            cell = drivers.get(net)
            if cell is None:
                break
            if cell["name"] == "u_clocks.u_core_mux.u_select":
                return "clk_core"
            if cell["name"] == "u_clocks.u_acq_test_mux.u_mux":
                return "clk_acq_int"
            inputs = [net for pin, net in cell["pins"].items() if pin in ("A", "A_N")]
            if not inputs:
                break
            net = inputs[0]
        return net

    registers = []
    for cell in cells:
        if not REGISTER.search(cell["type"]) or "clkp" in cell["type"]:
            continue
        net = cell["pins"].get("CLK") or cell["pins"].get("CLK_N") or cell["pins"].get("GATE")
        gate = None
        while net in gates:
            gate = gate or gates[net][0]
            net = gates[net][1]
        registers.append({"name": re.sub(r"\$_\w+$", "", cell["name"]), "gate": gate, "root": root(net)})
    return registers


def read_dump(path):
    names = defaultdict(list)
    scope = []
    dump = open(path)
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                low = int(words[5][1:-1].split(":")[-1])
            names[words[3]].append((".".join(scope[2:] + [words[4]]), int(words[2]), low))
        elif words[0] == "$enddefinitions":
            break
    value = {}
    toggles = {}
    change_times = defaultdict(list)
    rises = defaultdict(int)
    core = next(code for code, entries in names.items() if any(entry[0] == "clk_core" for entry in entries))
    core_edges = []
    time = None
    start = None
    for line in dump:
        first = line[0]
        if first == "#":
            time = int(line[1:])
            start = time if start is None else start
            continue
        if first in "01xzXZ":
            new, code = first, line[1:].strip()
        elif first in "bB":
            new, code = line[1:].split()
        else:
            continue
        old = value.get(code)
        value[code] = new
        if old is None or old == new:
            continue
        width = names[code][0][1]
        if width == 1:
            if old == "0" and new == "1":
                rises[code] += 1
                if code == core:
                    core_edges.append(time)
            counts = toggles.setdefault(code, [0])
            counts[0] += 1
        else:
            a = old.rjust(width, old[0] if old[0] in "xz" else "0")
            b = new.rjust(width, new[0] if new[0] in "xz" else "0")
            counts = toggles.setdefault(code, [0] * width)
            for bit in range(width):
                if a[bit] != b[bit]:
                    counts[width - 1 - bit] += 1
        change_times[code].append(time)
    signals = {}
    for code, entries in names.items():
        for name, width, low in entries:
            signals[name] = (code, width, low)
    return signals, toggles, rises, change_times, core_edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("--uw-per-register", type=float, action="append", default=[],
                        help="power of a register clocked in every clk_core cycle, in uW (repeatable)")
    parser.add_argument("--groups", default="", help="print the registers under these prefixes by vector")
    args = parser.parse_args()

    registers = read_netlist(args.netlist)
    signals, toggles, rises, change_times, core_edges = read_dump(args.vcd)
    cycles = len(core_edges)
    if cycles == 0:
        raise SystemExit("register edges: no clk_core edge in the dump")

    def edges_of(register):
        if register["gate"]:
            name = register["gate"] + ".gclk"
        else:
            name = register["root"]
        if name not in signals:
            raise SystemExit(f"register edges: no clock {name} in the dump for {register['name']}")
        return rises[signals[name][0]]

    def bit_toggles(name):
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
        base, bit = match.group(1), match.group(2)
        entry = signals.get(base)
        if entry is None:
            match = re.match(r"^(.*\[\d+\])\[(\d+)\]$", name)
            if match and match.group(1) in signals:
                entry, bit = signals[match.group(1)], match.group(2)
        if entry is None:
            return None
        code, width, low = entry
        counts = toggles.get(code)
        if counts is None:
            return 0
        return counts[0] if width == 1 else counts[int(bit or low) - low]

    total = 0
    clocked = 0
    by_unit = defaultdict(int)
    for register in registers:
        register["edges"] = edges_of(register)
        register["toggles"] = bit_toggles(register["name"])
        total += register["edges"]
        clocked += register["edges"] > 0
        by_unit[register["name"].split(".")[0] if "." in register["name"] else "top"] += register["edges"]
    print(f"register edges: {cycles} clk_core cycles, {len(registers)} registers, {clocked} clocked, "
          f"{total} clock edges, {total / cycles:.1f} registers at full rate")
    for uw in args.uw_per_register:
        print(f"register edges: estimate at {uw} uW for a register clocked in every cycle: "
              f"{total / cycles * uw / 1000:.3f} mW")
    for unit, edges in sorted(by_unit.items()):
        print(f"unit {unit} {edges / cycles:.1f} registers at full rate")

    if args.groups:
        prefixes = tuple(args.groups.split(","))
        vectors = defaultdict(list)
        for register in registers:
            if register["name"].startswith(prefixes):
                vectors[re.sub(r"\[\d+\]$", "", register["name"])].append(register)
        for name, members in sorted(vectors.items()):
            known = [member["toggles"] for member in members if member["toggles"] is not None]
            entry = signals.get(name)
            changed = len({bisect.bisect_right(core_edges, t) for t in change_times[entry[0]]}) if entry else 0
            print(f"vector {name} registers {len(members)} gate {members[0]['gate'] or members[0]['root']} "
                  f"clocked {sum(m['edges'] for m in members) / len(members) / cycles * 100:.1f} % "
                  f"bit changes {sum(known) / max(len(known), 1) / cycles * 100:.1f} % "
                  f"changed {changed / cycles * 100:.1f} %")


if __name__ == "__main__":
    main()
