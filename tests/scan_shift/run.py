#!/usr/bin/env python3
"""usage: run.py REPORT ORDER NETLIST REGISTERS LOG COMMAND [ARGUMENTS...]

ORDER lists each register's chain and position in the stitched layout, NETLIST is the netlist
under test, and REGISTERS is the module written here that probes every register of ORDER in it.
"""

import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
CORE_CHAINS = 7
CHAIN_LINE = re.compile(r"chain (\d+): (core|acq) tree, (\d+) registers, ends on (\S+)")
FIGURE_LINE = re.compile(r"FIGURE chain (\d+) length (-?\d+) expected (\d+) bits_compared (\d+) mismatches (\d+)")
ORDER_FIGURE_LINE = re.compile(r"FIGURE order chain (\d+) registers (\d+) misplaced (\d+)")
ORDER_LINE = re.compile(r"chain (\d+) position (\d+) (\S+)")
INSTANCE_LINE = re.compile(r"\s*sky130_fd_sc_hd__\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")


def read_report(path):
    chains = {}
    problems = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, [f"cannot read the chain report: {error}"]
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.fullmatch(line.strip())
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        chain, tree, length, last = int(match[1]), match[2], int(match[3]), match[4]
        if chain in chains:
            problems.append(f"{path}:{number}: chain {chain} given twice")
        chains[chain] = (tree, length, last)
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    trees = [tree for tree, _, _ in chains.values()]
    if trees.count("core") != CORE_CHAINS or trees.count("acq") != CHAINS - CORE_CHAINS:
        problems.append(f"{path}: {trees.count('core')} core and {trees.count('acq')} acq chains, "
                        f"expected {CORE_CHAINS} and {CHAINS - CORE_CHAINS}")
    return chains, problems


def read_order(path, chains):
    order = {chain: [] for chain in range(CHAINS)}
    problems = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, [f"cannot read the chain order: {error}"]
    for number, line in enumerate(lines, 1):
        match = ORDER_LINE.fullmatch(line.strip())
        if not match or int(match[1]) not in order:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        chain, position, name = int(match[1]), int(match[2]), match[3]
        if position != len(order[chain]) + 1:
            problems.append(f"{path}:{number}: chain {chain} position {position} out of sequence")
        order[chain].append(name)
    for chain, (_, length, last) in sorted(chains.items()):
        members = order[chain]
        if len(members) != length:
            problems.append(f"chain {chain}: {len(members)} registers in the stitched layout, the chain report gives {length}")
        elif members[-1] != last:
            problems.append(f"chain {chain}: ends on {members[-1]} in the stitched layout, the chain report gives {last}")
    return order, problems


# Layout names escape brackets with a backslash. The netlist uses the plain name as an
# escaped identifier.
def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(path):
    instances = set()
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE_LINE.match(line)
                if match:
                    instances.add(match[1][1:] if match[1].startswith("\\") else match[1])
    except OSError as error:
        return None, [f"cannot read the netlist: {error}"]
    return instances, []


def write_registers(path, order):
    entries = [(chain, position, netlist_name(name))
               for chain in range(CHAINS) for position, name in enumerate(order[chain], 1)]
    text = ["// written by tests/scan_shift/run.py from the stitched layout's chain order",
            "module scan_registers;",
            f"    localparam int COUNT = {len(entries)};",
            "    int chain [COUNT] = '{" + ", ".join(str(chain) for chain, _, _ in entries) + "};",
            "    int position [COUNT] = '{" + ", ".join(str(position) for _, position, _ in entries) + "};",
            "    string name [COUNT] = '{" + ", ".join(f'"{name}"' for _, _, name in entries) + "};",
            "    wire [COUNT-1:0] q;"]
    for index, (_, _, name) in enumerate(entries):
        text.append(f"    assign q[{index}] = tb.dut.\\{name} .Q;")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def main():
    if len(sys.argv) < 7:
        print(__doc__)
        return 2
    report, order_path, netlist, registers = sys.argv[1:5]
    log, command = Path(sys.argv[5]), sys.argv[6:]

    chains, problems = read_report(report)
    if not problems:
        order, problems = read_order(order_path, chains)
    if not problems:
        instances, problems = read_instances(netlist)
    if not problems:
        for chain in range(CHAINS):
            for position, name in enumerate(order[chain], 1):
                if netlist_name(name) not in instances:
                    problems.append(f"chain {chain}: register {name}, position {position}, is not in {netlist}")
    if problems:
        for problem in problems:
            print(f"scan shift check: {problem}")
        print("scan shift check failed before simulation")
        return 1

    write_registers(registers, order)
    lengths = [f"+length{chain}={chains[chain][1]}" for chain in range(CHAINS)]
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        status = subprocess.run(command + lengths, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace").splitlines()

    figures = {}
    order_figures = {}
    for line in text:
        match = FIGURE_LINE.fullmatch(line.strip())
        if match:
            figures[int(match[1])] = match
            print(line.strip())
        match = ORDER_FIGURE_LINE.fullmatch(line.strip())
        if match:
            order_figures[int(match[1])] = match
            print(line.strip())
    failed = status != 0
    for chain in range(CHAINS):
        if chain not in figures:
            print(f"scan shift check: no figure for chain {chain}")
            failed = True
            continue
        match = figures[chain]
        if int(match[2]) != chains[chain][1] or int(match[3]) != chains[chain][1] or int(match[5]) != 0:
            failed = True
        if chain not in order_figures:
            print(f"scan shift check: no register order figure for chain {chain}")
            failed = True
            continue
        match = order_figures[chain]
        if int(match[2]) != chains[chain][1] or int(match[3]) != 0:
            failed = True

    verdicts = [line for line in text if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        failed = True
    if failed:
        for line in text:
            if line.startswith("ERROR") or line.startswith("BENCH"):
                print(line)
        print(f"scan shift check failed (exit status {status}), log in {log}")
        return 1
    print(f"scan shift check passed, {CHAINS} chains, {sum(len(names) for names in order.values())} registers "
          f"in the stitched order, log in {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
