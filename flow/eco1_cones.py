#!/usr/bin/env python3
"""Finds the registers that a functional change adds or changes, and their fan-in cones.

Both synthesized netlists are simulated from the same random register states, so a register
whose next state, reset or clock differs between them is found without any name of a gate or
net. The cones of the added and changed registers are written as a plan that the ECO stage
applies to the routed database by instance and pin names.
"""

import argparse
import random
import re
import sys

WORDS = 4
MASK = (1 << (64 * WORDS)) - 1
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|dl\w+|sdlclkp\w+|dlclkp\w+)$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?e?df\w+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp\w+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")


def register_key(name):
    return name.split("$")[0]


# liberty
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = {"inputs": [], "outputs": {}}
            cells[match.group(1)] = cell
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match and cell is not None:
            pin = match.group(1)
            pin_depth = depth
        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if match and pin is not None:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            elif match.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
        match = re.match(r'function\s*:\s*"([^"]*)"', text)
        if match and pin is not None:
            cell["outputs"][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("'", "")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
    return compile(expression, text, "eval")


# netlist
def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s+(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(module):
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                members = [member.strip() for member in expression[1:-1].split(",")]
                connections[pin] = [net_name(member) for member in members]
            else:
                connections[pin] = net_name(expression) if expression else None
        instances[name] = (master, connections)
    return ports, instances


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            outputs = cells.get(master, {}).get("outputs", {})
            for pin, net in connections.items():
                if isinstance(net, list) or net is None:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.instances.items()
                          if REGISTER.match(master)}

    def is_leaf_driver(self, name, master):
        return SEQUENTIAL.match(master) or master.startswith("sky130_sram") or master.endswith("conb_1")


def leaf_id(netlist, net):
    if net in netlist.ports:
        return ("port", net)
    if net not in netlist.driver:
        return ("undriven", net)
    name, pin = netlist.driver[net]
    master = netlist.instances[name][0]
    if REGISTER.match(master):
        return ("register", register_key(name), pin)
    if master.startswith("sky130_sram"):
        return ("macro", name, pin)
    if CLOCK_GATE.match(master):
        return ("gate", name, pin)
    if master.endswith("conb_1"):
        return ("constant", pin)
    return None


def leaf_value(leaf, seed_values):
    kind = leaf[0]
    if kind == "constant":
        return MASK if leaf[1] == "HI" else 0
    if kind == "undriven":
        return 0
    key = leaf[:2] if kind == "register" else leaf
    if key not in seed_values:
        seed_values[key] = random.getrandbits(64 * WORDS)
    value = seed_values[key]
    if kind == "register" and leaf[2] == "Q_N":
        return ~value & MASK
    return value


def simulate(netlist, net, seed_values, memo, functions):
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = leaf_id(netlist, current)
        if leaf is not None:
            memo[current] = leaf_value(leaf, seed_values)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, connections = netlist.instances[name]
        cell = netlist.cells[master]
        missing = [connections[input_pin] for input_pin in cell["inputs"]
                   if connections.get(input_pin) is not None and connections[input_pin] not in memo]
        if missing:
            stack.extend(missing)
            continue
        scope = {input_pin: (memo[connections[input_pin]] if connections.get(input_pin) is not None else 0)
                 for input_pin in cell["inputs"]}
        for output_pin, function in cell["outputs"].items():
            net_out = connections.get(output_pin)
            if net_out is None or function is None:
                continue
            memo[net_out] = eval(functions[(master, output_pin)], {}, scope) & MASK
        stack.pop()
    return memo[net]


def next_state(netlist, name, seed_values, memo, functions):
    master, connections = netlist.instances[name]
    key = register_key(name)
    value = {}
    for pin in ("RESET_B", "SET_B"):
        if connections.get(pin):
            value[pin] = simulate(netlist, connections[pin], seed_values, memo, functions)
    data = simulate(netlist, connections["D"], seed_values, memo, functions)
    if "DE" in connections:
        enable = simulate(netlist, connections["DE"], seed_values, memo, functions)
        current = leaf_value(("register", key, "Q"), seed_values)
        data = (enable & data) | (~enable & current & MASK)
    value["D"] = data
    value["CLK"] = clock_source(netlist, connections.get("CLK") or connections.get("CLK_N"),
                                seed_values, memo, functions)
    value["edge"] = "fall" if master.endswith(("dfrtn_1", "dfxbn_1")) or "CLK_N" in connections else "rise"
    return value


def clock_source(netlist, net, seed_values, memo, functions):
    path = []
    while net is not None and net not in netlist.ports and net in netlist.driver:
        name, pin = netlist.driver[net]
        master, connections = netlist.instances[name]
        if CLOCK_GATE.match(master):
            enable = simulate(netlist, connections["GATE"], seed_values, memo, functions)
            path.append((name, enable))
            net = connections["CLK"]
        elif BUFFER.match(master) or INVERTER.match(master):
            path.append(("inverter",) if INVERTER.match(master) else ("buffer",))
            net = connections["A"]
        else:
            path.append((name,))
            break
    path = [step for step in path if step != ("buffer",)]
    return (net if net in netlist.ports else None, tuple(path))


def cone(netlist, net, cells):
    members = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if leaf_id(netlist, current) is not None and leaf_id(netlist, current)[0] != "constant":
            continue
        name, pin = netlist.driver[current]
        if name in members:
            continue
        members.append(name)
        master, connections = netlist.instances[name]
        for input_pin in cells[master]["inputs"]:
            stack.append(connections.get(input_pin))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.liberty)
    functions = {}
    for master, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function and not function.startswith("I"):
                functions[(master, pin)] = compile_function(function)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)

    seed_values = {}
    base_memo = {}
    patched_memo = {}
    added = sorted(set(patched.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(patched.registers))
    changed = []
    for key in sorted(set(base.registers) & set(patched.registers)):
        before = next_state(base, base.registers[key], seed_values, base_memo, functions)
        after = next_state(patched, patched.registers[key], seed_values, patched_memo, functions)
        if before != after:
            changed.append((key, sorted(name for name in after if before.get(name) != after[name])))
    if removed:
        sys.exit(f"eco cones: registers removed by the change are not handled: {' '.join(removed)}")

    # plan
    lines = []
    copied = []
    for key in added + [key for key, _ in changed]:
        name = patched.registers[key]
        master, connections = patched.instances[name]
        for pin in ("D", "DE"):
            if connections.get(pin) is not None:
                for member in cone(patched, connections[pin], cells):
                    if member not in copied:
                        copied.append(member)

    def net_reference(net):
        leaf = leaf_id(patched, net)
        if leaf is None or (leaf[0] == "constant"):
            return f"new {net}"
        if leaf[0] == "register":
            if leaf[1] in added:
                return f"new {net}"
            return f"register {leaf[1]} {leaf[2]}"
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        if leaf[0] == "macro":
            return f"pin {leaf[1]} {leaf[2]}"
        if leaf[0] == "gate":
            return f"pin {leaf[1]} {leaf[2]}"
        return f"undriven {net}"

    lines.append(f"# eco cones: {len(added)} registers added, {len(changed)} changed, {len(copied)} cone cells")
    for key in added:
        name = patched.registers[key]
        master, connections = patched.instances[name]
        sibling = sibling_register(patched, name, key, set(added))
        lines.append(f"register_added {{{name}}} {master} {{{sibling}}}")
        for pin, net in sorted(connections.items()):
            if pin in ("D", "DE", "Q", "Q_N"):
                lines.append(f"connect {{{name}}} {pin} {net_reference(net) if pin in ('D', 'DE') else 'new ' + net}")
    for key, pins in changed:
        name = patched.registers[key]
        master, connections = patched.instances[name]
        lines.append(f"register_changed {{{key}}} {master} {{{' '.join(pins)}}}")
        for pin in pins:
            if pin in ("D",):
                for data_pin in ("D", "DE"):
                    if connections.get(data_pin) is not None:
                        lines.append(f"connect_register {{{key}}} {data_pin} {net_reference(connections[data_pin])}")
            else:
                sys.exit(f"eco cones: {key} changes its {pin}, which the stage does not handle")
    for member in copied:
        master, connections = patched.instances[member]
        lines.append(f"cell {{{member}}} {master}")
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            if pin in cells[master]["outputs"]:
                lines.append(f"connect {{{member}}} {pin} new {net}")
            else:
                lines.append(f"connect {{{member}}} {pin} {net_reference(net)}")
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0])
    for key in added:
        print(f"added register {key}")
    for key, pins in changed:
        print(f"changed register {key}: {' '.join(pins)}")


def sibling_register(netlist, name, key, added):
    """The registers of the base that share the new register's clock and reset nets."""
    master, connections = netlist.instances[name]
    clock = connections.get("CLK") or connections.get("CLK_N")
    reset = connections.get("RESET_B") or connections.get("SET_B")
    siblings = []
    for other, (other_master, other_connections) in netlist.instances.items():
        if not REGISTER.match(other_master) or register_key(other) in added:
            continue
        if (other_connections.get("CLK") or other_connections.get("CLK_N")) != clock:
            continue
        if (other_connections.get("RESET_B") or other_connections.get("SET_B")) != reset:
            continue
        siblings.append(register_key(other))
    if not siblings:
        sys.exit(f"eco cones: no register of the base shares both clock and reset of {key}")
    return " ".join(sorted(siblings))


if __name__ == "__main__":
    main()
