#!/usr/bin/env python3
"""Derive the metal-only patch of the level tiree_gwi_100_eco2 from the routed netlist and the
synthesized netlist of the patched RTL: pins joined to the net of another input of their own cell,
then logic mapped to the spare types and placed on spares, and verify it."""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from itertools import combinations, product

SPARE_TYPES = {
    "inv_2": ["inv0", "inv1"], "nand2_1": ["nand0", "nand1"], "nor2_1": ["nor0", "nor1"],
    "a21oi_1": ["aoi"], "o21ai_1": ["oai"], "xnor2_1": ["xnor"], "mux2_1": ["mux"], "buf_8": ["buf"],
}
PREFIX = "sky130_fd_sc_hd__"
SCAN_PINS = ("SCD", "SCE")
HOP_LIMIT = 300.0
BUFFER_HOP = 150.0
WEAK_DRIVE = 0.05
WEAK_PULL = 50.0
WIRE_CAP = 0.000176     # pF per um, mean of met2 and met3
PIN_CAP = 0.003         # pF, a typical input pin


def fail(message):
    print(f"derive: {message}", file=sys.stderr)
    sys.exit(2)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> function
        self.widths = {}        # bus pin -> width
        self.state = None       # ff or latch: {kind, vars, next_state, clear, preset, enable}
        self.clock_gate = False
        self.max_caps = {}      # output pin -> pF
        self.transitions = defaultdict(list)    # output pin -> (input slews, loads, rows)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        stack = []
        group_re = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
        attribute_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
        bus_width = {}
        type_width = {}
        current_type = None
        table = []
        with open(path) as handle:
            for line in handle:
                if "{" in line:
                    match = group_re.match(line)
                    if not match:
                        stack.append(("?", ""))
                        continue
                    kind, args = match.group(1), match.group(2).replace('"', "").strip()
                    stack.append((kind, args))
                    if kind == "cell":
                        cell = cells.setdefault(args, Cell(args))
                    elif kind == "type":
                        current_type = args
                    continue
                if "}" in line:
                    if stack and stack[-1][0] in ("rise_transition", "fall_transition") and cell is not None:
                        text = "".join(table).replace("\\", "")
                        found = {key: [float(v) for v in re.findall(r"[-0-9.eE]+", body)]
                                 for key, body in re.findall(r"(index_1|index_2|values)\s*\(\s*([^)]*)\)", text)}
                        pin = [args for kind, args in stack if kind == "pin"]
                        if pin and {"index_1", "index_2", "values"} <= set(found):
                            cell.transitions[pin[-1]].append((found["index_1"], found["index_2"], found["values"]))
                    table = []
                    if stack:
                        stack.pop()
                    continue
                if stack and stack[-1][0] in ("rise_transition", "fall_transition"):
                    table.append(line)
                    continue
                match = attribute_re.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                top = stack[-1] if stack else ("", "")
                if top[0] == "type" and key == "bit_width":
                    type_width[current_type] = int(value)
                if cell is None:
                    continue
                if top[0] == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                if top[0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                    name = top[1]
                    if key == "direction":
                        if top[0] == "bus" or stack[-2][0] == "cell":
                            cell.pins[name] = value
                    elif key == "function":
                        cell.functions[name] = value
                    elif key == "max_capacitance":
                        cell.max_caps[name] = float(value)
                    elif key == "bus_type" and top[0] == "bus":
                        bus_width[(cell.name, name)] = value
                if top[0] in ("ff", "latch"):
                    if cell.state is None:
                        names = [part.strip() for part in top[1].split(",")]
                        cell.state = {"kind": top[0], "vars": names}
                    if key in ("next_state", "clear", "preset", "clocked_on", "enable", "data_in"):
                        cell.state[key] = value
        for (cell_name, pin), type_name in bus_width.items():
            cells[cell_name].widths[pin] = type_width.get(type_name, 1)
    return cells


def drive_load(cell, pin, slew=0.4, input_slew=0.3):
    """the largest load (pF) that the pin drives within the slew, at the given input slew"""
    best = None
    for slews, loads, values in cell.transitions.get(pin, ()):
        width = len(loads)
        rows = [values[i * width:(i + 1) * width] for i in range(len(slews))]
        k = max(0, min(len(slews) - 2, next((i for i in range(len(slews) - 1) if slews[i + 1] >= input_slew),
                                            len(slews) - 2)))
        t = (input_slew - slews[k]) / (slews[k + 1] - slews[k])
        row = [a + (b - a) * t for a, b in zip(rows[k], rows[k + 1])]
        load = loads[0] if row[0] > slew else loads[-1]
        for j in range(width - 1):
            if row[j] <= slew < row[j + 1]:
                load = loads[j] + (loads[j + 1] - loads[j]) * (slew - row[j]) / (row[j + 1] - row[j])
                break
        best = load if best is None else min(best, load)
    return best if best is not None else 0.0


# boolean functions as python on wide ints

def compile_function(text, names):
    """Liberty expression -> python expression over the given identifier map."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("|", "+"):
            take()
            left = f"({left}|{parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
            elif token is None or token in ("|", "+", ")"):
                return left
            left = f"({left}&{parse_xor()})"

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left}^{parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(M^{parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in names:
                raise KeyError(f"{token} in {text}")
            value = names[token]
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    result = parse_or()
    if position[0] != len(tokens):
        raise ValueError(text)
    return result


def identifiers(text):
    return sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", text)))


# structural verilog

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def read_verilog(path):
    text = open(path).read()
    tokens = [t for t in TOKEN_RE.findall(text) if not t.startswith("/*") and not t.startswith("//")]
    ports = {}
    widths = {}
    insts = []
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def net_list(i):
        """one connection expression -> list of bit names (msb first), next index"""
        token = tokens[i]
        if token == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                more, i = net_list(i)
                bits.extend(more)
                if tokens[i] == ",":
                    i += 1
            return bits, i + 1
        if token == ")":
            return [], i
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:]
            size = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> b) & 1}" for b in reversed(range(size))], i + 1
        name = name_of(token)
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            index = tokens[i + 1]
            if tokens[i + 2] == ":":
                high, low = int(index), int(tokens[i + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{b}]" for b in range(high, low + step, step)], i + 5
            return [f"{name}[{index}]"], i + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)], i
        return [name], i

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if span:
                        widths[name] = span
                    if token != "wire":
                        if span:
                            high, low = span
                            step = -1 if high >= low else 1
                            for b in range(high, low + step, step):
                                ports[f"{name}[{b}]"] = token
                        else:
                            ports[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not handled")
        master = token
        name = name_of(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            fail(f"{path}: unparsed instance {master} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: positional connection in {name}")
            pin = tokens[position + 1]
            position += 3
            bits, position = net_list(position)
            position += 1
            if bits:
                pins[pin] = bits
        position += 2
        insts.append((master, name, pins))
    return ports, insts


# the simulation graph of one netlist

class Graph:
    HELD_PORTS = {"scan_en": 0, "test_mode": 0}

    def __init__(self, path, cells, label):
        self.label = label
        self.ports, insts = read_verilog(path)
        self.cells = cells
        self.net_index = {"1'b0": 0, "1'b1": 1}
        self.net_names = ["1'b0", "1'b1"]
        self.sources = {}       # net -> free variable key
        self.gates = []         # dicts: out, ins, pins, inst, expr, kind
        self.points = {}        # compare key -> pseudo net
        self.insts = {}
        self.unknown_outputs = []
        self.registers = set()
        for master, name, pins in insts:
            self.insts[name] = (master, pins)
            self.add_instance(master, name, pins)
        for port, direction in self.ports.items():
            if direction == "input":
                net = self.net(port)
                self.sources[net] = f"port:{port}"
        self.finish()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def source(self, key):
        index = self.net("@" + key)
        self.sources[index] = key
        return index

    def add_gate(self, out, expr, ins, pins, inst, kind="cell", pin=None):
        self.gates.append({"out": out, "expr": expr, "ins": ins, "pins": pins, "inst": inst,
                           "kind": kind, "pin": pin})

    def add_instance(self, master, name, pins):
        cell = self.cells.get(master)
        if cell is None:
            fail(f"{self.label}: no liberty cell {master} ({name})")
        bit_pins = {}
        for pin, bits in pins.items():
            if len(bits) == 1 and cell.widths.get(pin, 1) == 1:
                bit_pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    bit_pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit

        def direction(pin):
            return cell.pins.get(pin.split("[")[0], "input")

        state = cell.state
        if cell.clock_gate:
            # enable with the test enable held off
            for pin, net in bit_pins.items():
                if direction(pin) == "output":
                    self.source_net(net, f"latch:{name}/{pin}")
            gate_net = self.net(bit_pins["GATE"])
            point = self.net(f"@enable:{name}")
            self.add_gate(point, "a0", [gate_net], ["GATE"], name, "point")
            self.points[("enable", name)] = point
            return
        if state and state["kind"] == "ff":
            self.registers.add(name)
            var = self.source(f"reg:{name}")
            state_names = {state["vars"][0]: "s0"}
            if len(state["vars"]) > 1:
                state_names[state["vars"][1]] = "(M^s0)"
            for pin, net in bit_pins.items():
                if direction(pin) == "output" and pin in cell.functions:
                    function = cell.functions[pin]
                    used = [u for u in identifiers(function) if u not in state_names]
                    names = dict(state_names)
                    names.update({u: f"a{i}" for i, u in enumerate(used)})
                    expr = compile_function(function, names)
                    ins = [var] + [self.net(bit_pins[u]) for u in used]
                    self.add_gate(self.net(net), expr, ins, ["@state"] + used, name, "cell", pin)
            for key in ("next_state", "clear", "preset"):
                if key not in state:
                    continue
                function = state[key]
                used = [u for u in identifiers(function) if u not in state_names]
                names = dict(state_names)
                names.update({u: f"a{i}" for i, u in enumerate(used)})
                expr = compile_function(function, names)
                ins = [var]
                for u in used:
                    # scan enable held off
                    if u == "SCE":
                        ins.append(0)
                    elif u in bit_pins:
                        ins.append(self.net(bit_pins[u]))
                    else:
                        ins.append(0)
                point = self.net(f"@{key}:{name}")
                self.add_gate(point, expr, ins, ["@state"] + used, name, "point")
                self.points[(key, name)] = point
            return
        if state:
            for pin, net in bit_pins.items():
                if direction(pin) == "output":
                    self.source_net(net, f"latch:{name}/{pin}")
            return
        for pin, net in bit_pins.items():
            if direction(pin) != "output":
                continue
            function = cell.functions.get(pin.split("[")[0]) if "[" not in pin else None
            if function is None:
                self.source_net(net, f"pin:{name}/{pin}")
                if not cell.widths and master.startswith(PREFIX):
                    self.unknown_outputs.append(f"{name}/{pin}")
                continue
            used = identifiers(function)
            names = {u: f"a{i}" for i, u in enumerate(used)}
            expr = compile_function(function, names)
            ins = [self.net(bit_pins[u]) if u in bit_pins else 0 for u in used]
            self.add_gate(self.net(net), expr, ins, used, name, "cell", pin)

    def source_net(self, net, key):
        index = self.net(net)
        self.sources[index] = key

    def finish(self):
        self.driver = {}
        for number, gate in enumerate(self.gates):
            if gate["out"] in self.driver or gate["out"] in self.sources:
                fail(f"{self.label}: net {self.net_names[gate['out']]} has two drivers")
            self.driver[gate["out"]] = number
        read = set()
        for gate in self.gates:
            read.update(gate["ins"])
        self.undriven = [n for n in read if n > 1 and n not in self.driver and n not in self.sources]
        for n in self.undriven:
            self.sources[n] = f"undriven:{self.net_names[n]}"
        self.order()

    def order(self):
        self.fanout = defaultdict(list)
        pending = []
        for number, gate in enumerate(self.gates):
            count = 0
            for net in set(gate["ins"]):
                if net in self.driver:
                    self.fanout[net].append(number)
                    count += 1
                else:
                    self.fanout[net].append(number)
            pending.append(sum(1 for net in set(gate["ins"]) if net in self.driver))
        ready = deque(n for n, c in enumerate(pending) if c == 0)
        order = []
        while ready:
            number = ready.popleft()
            order.append(number)
            for reader in self.fanout[self.gates[number]["out"]]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            fail(f"{self.label}: combinational loop through {len(self.gates) - len(order)} gates")
        self.topo = order
        self.rank = {number: position for position, number in enumerate(order)}

    def compile(self, mask):
        cache = {}
        scope = {"M": mask}
        for gate in self.gates:
            expr = gate["expr"]
            function = cache.get((expr, len(gate["ins"])))
            if function is None:
                args = ",".join(f"a{i}" for i in range(len(gate["ins"])))
                if gate["pins"] and gate["pins"][0] == "@state":
                    args = ",".join(["s0"] + [f"a{i}" for i in range(len(gate["ins"]) - 1)])
                function = eval(f"lambda {args}: {expr}", scope)
                cache[(expr, len(gate["ins"]))] = function
            gate["function"] = function

    def simulate(self, variables, mask):
        self.compile(mask)
        values = [0] * len(self.net_names)
        values[1] = mask
        for net, key in self.sources.items():
            values[net] = variables(key)
        for number in self.topo:
            gate = self.gates[number]
            values[gate["out"]] = gate["function"](*[values[i] for i in gate["ins"]])
        self.values = values
        return values

    def cone(self, nets=(), gates=()):
        seen = set(gates)
        queue = deque(gates)
        for net in nets:
            for reader in self.fanout.get(net, ()):
                if reader not in seen:
                    seen.add(reader)
                    queue.append(reader)
        while queue:
            number = queue.popleft()
            for reader in self.fanout.get(self.gates[number]["out"], ()):
                if reader not in seen:
                    seen.add(reader)
                    queue.append(reader)
        return sorted(seen, key=self.rank.get)

    def forced(self, cone, net_value=None, pin_value=None):
        """values of the cone's outputs with one net or one set of gate inputs forced"""
        overlay = {}
        if net_value:
            overlay[net_value[0]] = net_value[1]
        values = self.values
        for number in cone:
            gate = self.gates[number]
            args = [overlay.get(i, values[i]) for i in gate["ins"]]
            if pin_value and number in pin_value[0]:
                for position, pin in enumerate(gate["pins"]):
                    if pin == pin_value[1]:
                        args[position] = pin_value[2]
            overlay[gate["out"]] = gate["function"](*args)
        return overlay

    def fanin(self, nets):
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            number = self.driver.get(net)
            if number is not None:
                queue.extend(self.gates[number]["ins"])
        return seen


def canonical_gate(name, names):
    """a clock gate copy of the layout compares with its original"""
    if name in names:
        return name
    base = re.sub(r"_\d+$", "", name)
    return base if base in names else name


class Patterns:
    """shared free variables: uniform, or with a bias drawn for each variable and block"""

    def __init__(self, width, seed, biased):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.biased = biased
        self.cache = {}

    def __call__(self, key):
        value = self.cache.get(key)
        if value is not None:
            return value
        held = key.startswith("port:") and key[5:] in Graph.HELD_PORTS
        if held:
            value = 0
        else:
            generator = random.Random(f"{self.seed}:{key}")
            if not self.biased:
                value = generator.getrandbits(self.width)
            else:
                # the bits of one word share their bias in a block, so that words of all
                # zeros or all ones are frequent
                word = random.Random(f"{self.seed}:" + key.split("[")[0])
                value = 0
                blocks = 64
                size = self.width // blocks
                for block in range(blocks):
                    kind = word.randrange(7) if block else 3
                    draw = [generator.getrandbits(size) for _ in range(6)]
                    part = draw[0]
                    depth = abs(kind - 3)
                    for extra in draw[1:1 + {0: 0, 1: 1, 2: 2, 3: 5}[depth]]:
                        part = part & extra if kind < 3 else part | extra
                    value |= part << (block * size)
        self.cache[key] = value
        return value


def entropy(a, b):
    if not a or not b:
        return 0.0
    total = a + b
    return -(a * math.log2(a / total) + b * math.log2(b / total))


class Neighbours:
    """the base patterns, then copies of some bad patterns with a few variables flipped"""

    def __init__(self, base, bad, copies, seed):
        generator = random.Random(seed)
        positions = []
        remaining = bad
        while remaining:
            low = remaining & -remaining
            positions.append(low.bit_length() - 1)
            remaining &= ~low
        self.chosen = generator.sample(positions, min(len(positions), 256))
        self.copies = copies
        self.base = base
        self.seed = seed
        self.width = base.width + len(self.chosen) * copies
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def __call__(self, key):
        value = self.cache.get(key)
        if value is not None:
            return value
        base = self.base(key)
        extra = 0
        held = key.startswith("port:") and key[5:] in Graph.HELD_PORTS
        generator = random.Random(f"{self.seed}:{key}")
        full = (1 << self.copies) - 1
        for index, position in enumerate(self.chosen):
            part = full if base >> position & 1 else 0
            if not held:
                flips = generator.getrandbits(self.copies)
                for _ in range(3):
                    flips &= generator.getrandbits(self.copies)
                part ^= flips
            extra |= part << (index * self.copies)
        value = base | (extra << self.base.width)
        self.cache[key] = value
        return value


def popcount(value):
    return value.bit_count()


def compare(old, new, patterns, report=None):
    """next state, clear, preset and clock gate enables: old point -> (old net, new net)"""
    names = {key[1] for key in new.points if key[0] == "enable"}
    pairs = {}
    missing = []
    for key, net in old.points.items():
        kind, name = key
        if kind == "enable":
            other = ("enable", canonical_gate(name, names))
        else:
            other = key
        if other in new.points:
            pairs[key] = (net, new.points[other])
        elif not name.startswith("spare_"):
            missing.append(key)
    unmatched_new = [key for key in new.points
                     if key[0] != "enable" and key not in old.points]
    if report is not None:
        report.append(f"compare points: {len(pairs)} paired, {len(missing)} old only, "
                      f"{len(unmatched_new)} new only")
    if missing or unmatched_new:
        for key in (missing + unmatched_new)[:10]:
            print(f"  unpaired point {key}")
        fail("registers or clock gates do not pair by name")
    return pairs


def differences(old, new, pairs, mask):
    diff = {}
    for key, (old_net, new_net) in pairs.items():
        delta = (old.values[old_net] ^ new.values[new_net]) & mask
        if delta:
            diff[key] = delta
    return diff


# two-level cover of a partial truth table

def cover(on, off, width):
    cubes = []
    remaining = set(on)
    full = (1 << width) - 1
    off = list(off)
    for minterm in sorted(on):
        if minterm not in remaining:
            continue
        care, value = full, minterm
        for bit in range(width):
            trial = care & ~(1 << bit)
            if not any((o & trial) == (value & trial) for o in off):
                care = trial
        value &= care
        cubes.append((care, value))
        remaining = {m for m in remaining if (m & care) != value}
    # irredundant
    changed = True
    while changed:
        changed = False
        for cube in list(cubes):
            rest = [c for c in cubes if c is not cube]
            if all(any((m & c[0]) == c[1] for c in rest) for m in on):
                cubes.remove(cube)
                changed = True
                break
    return cubes


def cube_text(cubes, names, width):
    if not cubes:
        return "1'b0"
    terms = []
    for care, value in cubes:
        literals = []
        for bit in range(width):
            if care >> bit & 1:
                literals.append(names[bit] if value >> bit & 1 else f"~{names[bit]}")
        terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(terms)


def extract(value, positions, width):
    text = format(value, f"0{width}b")
    picked = "".join([text[width - 1 - position] for position in reversed(positions)])
    return int(picked, 2) if picked else 0


# the derivation

class Deriver:
    def __init__(self, args, cells):
        self.args = args
        self.cells = cells
        self.work = args.work
        os.makedirs(self.work, exist_ok=True)
        self.log = []
        self.mapped = {}

    def say(self, text):
        print(text, flush=True)
        self.log.append(text)

    def map_logic(self, name, divisors, expression):
        source = os.path.join(self.work, f"{name}.v")
        netlist = os.path.join(self.work, f"{name}_mapped.v")
        ports = ", ".join(f"input d{i}" for i in range(len(divisors)))
        with open(source, "w") as handle:
            handle.write(f"module {name}({ports}, output y);\n  assign y = {expression};\nendmodule\n")
        command = self.args.map_command.format(source=source, top=name, netlist=netlist)
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist):
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"mapping of {name} failed")
        ports, insts = read_verilog(netlist)
        gates = []
        for master, inst, pins in insts:
            kind = master.replace(PREFIX, "")
            if kind not in SPARE_TYPES:
                fail(f"mapping of {name} used {master}, which is not a spare type")
            gates.append({"master": master, "name": inst, "pins": {p: b[0] for p, b in pins.items()}})
        return gates

    def stage(self, old, new, pairs, diff, stage_number):
        mask = self.patterns.mask
        width = self.patterns.width
        bad = 0
        for delta in diff.values():
            bad |= delta
        diff_nets = [old.points[key] for key in diff]
        support = old.fanin(diff_nets)
        new_values = {key: new.values[pairs[key][1]] for key in pairs}
        point_of = {net: key for key, net in old.points.items()}

        # candidates: every net in the fan-in of the differing points, and every load pin of
        # a net with several loads
        candidates = []
        for net in support:
            if net < 2 or old.net_names[net].startswith("@") or net in old.points.values():
                continue
            candidates.append(("net", net))
            readers = [g for g in old.fanout.get(net, ()) if old.gates[g]["kind"] == "cell"
                       or old.gates[g]["kind"] == "point"]
            loads = {}
            for number in readers:
                gate = old.gates[number]
                for pin, source in zip(gate["pins"], gate["ins"]):
                    if source == net:
                        loads.setdefault((gate["inst"], pin), set()).add(number)
            if len(loads) > 1:
                for (inst, pin), numbers in loads.items():
                    if any(old.gates[n]["out"] in support or old.gates[n]["kind"] == "point"
                           for n in numbers):
                        candidates.append(("pin", net, inst, pin, frozenset(numbers)))
        self.say(f"stage {stage_number}: {len(diff)} differing points, {popcount(bad)} of {width} "
                 f"patterns bad, {len(candidates)} candidate points")

        scored = []
        skipped = 0
        started = time.time()
        for candidate in candidates:
            if candidate[0] == "net":
                cone = old.cone(nets=[candidate[1]])
            else:
                cone = old.cone(gates=candidate[4])
            if len(cone) > self.args.cone_limit:
                skipped += 1
                continue
            cone_points = [old.gates[n]["out"] for n in cone if old.gates[n]["kind"] == "point"]
            outside = mask
            cone_keys = {point_of[p] for p in cone_points}
            if not set(diff) <= cone_keys:
                # a differing point that the candidate cannot reach stays wrong
                for key, delta in diff.items():
                    if key not in cone_keys:
                        outside &= ~delta
            oks = []
            for value in (0, mask):
                if candidate[0] == "net":
                    overlay = old.forced(cone, net_value=(candidate[1], value))
                else:
                    overlay = old.forced(cone, pin_value=(candidate[4], candidate[3], value))
                ok = outside
                for p in cone_points:
                    key = point_of[p]
                    if key in pairs:
                        ok &= ~(overlay[p] ^ new_values[key])
                oks.append(ok & mask)
            fixed = (oks[0] | oks[1]) & bad
            loads = 1 if candidate[0] == "pin" else len(old.fanout.get(candidate[1], ()))
            scored.append((popcount(fixed), -loads, candidate, oks, len(cone)))
        self.say(f"  scored in {time.time() - started:.1f} s, {skipped} candidates over "
                 f"{self.args.cone_limit} gates of fan-out skipped")
        scored.sort(key=lambda s: (-s[0], -s[1]))
        if not scored or scored[0][0] == 0:
            fail("no point fixes any pattern")
        best_fix = scored[0][0]
        shortlist = [s for s in scored if s[0] >= best_fix][:self.args.shortlist]
        self.say(f"  best point fixes {best_fix} of {popcount(bad)} bad patterns; "
                 f"{len([s for s in scored if s[0] >= best_fix])} points do, {len(shortlist)} tried")

        # compact patterns: a sample of the bad ones and of the rest
        generator = random.Random(stage_number)
        bad_positions = [i for i, c in enumerate(reversed(format(bad, f"0{width}b"))) if c == "1"]
        good_positions = [i for i in range(width) if not (bad >> i) & 1]
        positions = sorted(generator.sample(bad_positions, min(len(bad_positions), 3000))
                           + generator.sample(good_positions, min(len(good_positions), 3000)))
        pool_nets = [n for n in support if n > 1 and not old.net_names[n].startswith("@")]
        compact = {n: extract(old.values[n], positions, width) for n in pool_nets}
        compact_mask = (1 << len(positions)) - 1

        results = []
        for fixed, _, candidate, oks, cone_size in shortlist:
            ok0, ok1 = oks
            need_one = ok1 & ~ok0 & mask
            need_zero = ok0 & ~ok1 & mask
            if candidate[0] == "net":
                blocked = {old.gates[n]["out"] for n in old.cone(nets=[candidate[1]])}
                own = candidate[1]
            else:
                blocked = {old.gates[n]["out"] for n in old.cone(gates=candidate[4])}
                own = candidate[1]
            pool = [n for n in pool_nets if n not in blocked]
            # The divisors are chosen on a sample of the patterns. Where they leave a
            # conflict on the full set, the conflicting patterns join the sample and the choice
            # is made again.
            sample = list(positions)
            sample_values = compact
            for attempt in range(6):
                c_one = extract(need_one, sample, width)
                c_zero = extract(need_zero, sample, width)
                divisors = self.choose_divisors(pool, sample_values, c_one, c_zero, own, old)
                if divisors is not None:
                    divisors = self.prune(divisors, sample_values, c_one, c_zero)
                if divisors is None:
                    break
                full_values = [old.values[d] for d in divisors]
                table_one = self.minterms(full_values, need_one, width)
                table_zero = self.minterms(full_values, need_zero, width)
                clash = table_one & table_zero
                if not clash:
                    break
                extra = set()
                for minterm in list(clash)[:200]:
                    same = mask
                    for index, value in enumerate(full_values):
                        same &= value if minterm >> index & 1 else ~value
                    for care in (same & need_one, same & need_zero):
                        for _ in range(20):
                            if not care:
                                break
                            low = care & -care
                            extra.add(low.bit_length() - 1)
                            care &= ~low
                extra = sorted(extra - set(sample))
                if sample_values is compact:
                    sample_values = dict(compact)
                for net in pool_nets:
                    sample_values[net] |= extract(old.values[net], extra, width) << len(sample)
                sample += extra
                divisors = None
            if divisors is None:
                self.say(f"  {self.describe(old, candidate)}: no function of at most "
                         f"{self.args.max_inputs} nets found ({popcount(need_one)} ones, "
                         f"{popcount(need_zero)} zeros)")
                continue
            c_one = extract(need_one, sample, width)
            c_zero = extract(need_zero, sample, width)
            divisors = self.improve(divisors, pool, sample_values, c_one, c_zero, need_one, need_zero, old)
            divisors = self.substitute(divisors, blocked, old)
            full_values = [old.values[d] for d in divisors]
            table_one = self.minterms(full_values, need_one, width)
            table_zero = self.minterms(full_values, need_zero, width)
            if table_one & table_zero:
                self.say(f"  {self.describe(old, candidate)}: substituted inputs conflict")
                continue
            label = f"stage{stage_number}_c{len(results)}"
            home = self.layout.load_anchor(old, candidate)
            alternatives = self.build(label, divisors, table_one, table_zero, home, old)
            best = alternatives[0]
            results.append({"candidate": candidate, "divisors": divisors, "alternatives": alternatives,
                            "gates": best["size"], "expression": best["expression"], "fixed": fixed,
                            "cone": cone_size, "split": len(best["blocks"]) > 1,
                            "moves": 1 if candidate[0] == "pin" else
                            len([g for g in old.fanout.get(candidate[1], ())])})
        if not results:
            fail(f"stage {stage_number}: no candidate has a consistent function")
        results.sort(key=lambda r: (r["gates"], r["moves"], len(r["divisors"])))
        for result in results[:8]:
            self.say(f"  {self.describe(old, result['candidate'])}: {result['gates']} gates in "
                     f"{len(result['alternatives'][0]['blocks'])} blocks, "
                     f"{len(result['divisors'])} inputs, {result['moves']} loads")
        return results[0]

    # support choice

    def improve(self, divisors, pool, sample_values, one, zero, need_one, need_zero, old):
        """two divisors replaced by one net whose driver is strong and near the others"""
        width = self.patterns.width
        layout = self.layout
        changed = True
        while changed and len(divisors) >= 2:
            changed = False
            for first, second in combinations(range(len(divisors)), 2):
                kept = [d for k, d in enumerate(divisors) if k not in (first, second)]
                cells = self.partition(kept, sample_values, one, zero)
                points = [layout.driver_of(old, d)[0] for d in divisors]
                anchor = median([p for p in points if p])
                best = None
                for net in pool:
                    if net in divisors:
                        continue
                    value = sample_values[net]
                    if any((a & value and b & value) or (a & ~value and b & ~value) for a, b in cells):
                        continue
                    position, strength = layout.driver_of(old, net)
                    if position is None or strength < WEAK_DRIVE:
                        continue
                    distance = manhattan(position, anchor)
                    if distance > BUFFER_HOP or (best and distance >= best[0]):
                        continue
                    values = [old.values[d] for d in kept + [net]]
                    if self.minterms(values, need_one, width) & self.minterms(values, need_zero, width):
                        continue
                    best = (distance, net)
                if best:
                    self.say(f"  inputs {old.net_names[divisors[first]]} and "
                             f"{old.net_names[divisors[second]]} replaced by {old.net_names[best[1]]}")
                    divisors = kept + [best[1]]
                    changed = True
                    break

        # a weak driver gives way to a strong one of the same use
        for position, net in enumerate(list(divisors)):
            if layout.driver_of(old, net)[1] >= WEAK_DRIVE:
                continue
            kept = [d for d in divisors if d != net]
            cells = self.partition(kept, sample_values, one, zero)
            anchor = median([p for p in (layout.driver_of(old, d)[0] for d in divisors) if p])
            best = None
            for other in pool:
                if other in divisors:
                    continue
                value = sample_values[other]
                if any((a & value and b & value) or (a & ~value and b & ~value) for a, b in cells):
                    continue
                where, strength = layout.driver_of(old, other)
                if where is None or strength < WEAK_DRIVE:
                    continue
                distance = manhattan(where, anchor)
                if distance > BUFFER_HOP or (best and distance >= best[0]):
                    continue
                values = [old.values[d] for d in kept + [other]]
                if self.minterms(values, need_one, width) & self.minterms(values, need_zero, width):
                    continue
                best = (distance, other)
            if best:
                self.say(f"  input {old.net_names[net]} (weak driver) replaced by {old.net_names[best[1]]}")
                divisors[position] = best[1]
        return divisors

    @staticmethod
    def partition(divisors, compact, one, zero):
        cells = [(one, zero)]
        for net in divisors:
            value = compact[net]
            refined = []
            for a, b in cells:
                for part in (value, ~value):
                    pa, pb = a & part, b & part
                    if pa and pb:
                        refined.append((pa, pb))
            cells = refined
        return cells

    def substitute(self, divisors, blocked, old):
        """each divisor by the net of equal or complement signature that is cheapest to pull"""
        mask = self.patterns.mask
        if getattr(self, "index_of", None) is not old.values:
            self.index = defaultdict(list)
            for net, value in enumerate(old.values):
                if net > 1 and not old.net_names[net].startswith("@"):
                    self.index[value].append(net)
            self.index_of = old.values
        layout = self.layout
        chosen = []
        for net in divisors:
            points = [layout.driver_of(old, d)[0] for d in divisors if d != net]
            anchor = median([p for p in points if p]) or layout.driver_of(old, net)[0]
            options = []
            for complement, value in ((False, old.values[net]), (True, mask ^ old.values[net])):
                for other in self.index.get(value, ()):
                    if other in blocked:
                        continue
                    if anchor is None:
                        continue
                    cost = layout.pull_cost(old, other, anchor)
                    if cost is None:
                        continue
                    options.append((cost + (0.5 if complement else 0.0), other != net, other))
            best = min(options)[2] if options else net
            if best != net:
                self.say(f"  input {old.net_names[net]} taken from {old.net_names[best]}"
                         f"{' (complement)' if old.values[best] != old.values[net] else ''}")
            chosen.append(best)
        return chosen

    # mapping, split by location

    def map_best(self, label, width, ones, zeros):
        names = [f"d{i}" for i in range(width)]
        forms = [(cube_text(cover(ones, zeros, width), names, width), cover(ones, zeros, width), False)]
        cubes = cover(zeros, ones, width)
        forms.append(("~(" + cube_text(cubes, names, width) + ")", cubes, True))
        results = []
        for number, (expression, cubes, inverted) in enumerate(forms):
            gates = self.mapped.get(expression)
            if gates is None:
                gates = self.map_logic(f"{label}_{number}", names, expression)
                self.mapped[expression] = gates
            results.append({"gates": gates, "expression": expression, "cubes": cubes,
                            "inverted": inverted})
        results.sort(key=lambda r: len(r["gates"]))
        return results

    def build(self, label, divisors, ones, zeros, home, old):
        """alternatives of blocks: logic near a far cluster of inputs with one result, then the rest"""
        layout = self.layout
        width = len(divisors)
        home_group = layout.nearest_group(home)
        clusters = defaultdict(list)
        for index, net in enumerate(divisors):
            position = layout.driver_of(old, net)[0] or home
            group = layout.nearest_group(position)
            if manhattan(layout.centres[group], layout.centres[home_group]) > BUFFER_HOP:
                clusters[group].append(index)
        alternatives = []
        for group, part in sorted(clusters.items(), key=lambda item: -len(item[1])):
            if len(part) < 2:
                continue
            split = self.decompose(ones, zeros, width, part)
            if split is None:
                self.say(f"  {label}: no single result from the inputs near {group}")
                continue
            rest, on, off = split
            for polarity, (h_on, h_off) in enumerate(((on, off), (off, on))):
                for h in self.map_best(f"{label}_far{polarity}", len(part), h_on, h_off):
                    value = {}
                    for a in set(h_on) | set(h_off) | {self.project(m, part) for m in ones | zeros}:
                        hit = any((a & care) == cube for care, cube in h["cubes"])
                        value[a] = hit != h["inverted"]
                    g_ones, g_zeros = set(), set()
                    for table, target in ((ones, g_ones), (zeros, g_zeros)):
                        for m in table:
                            target.add(int(value[self.project(m, part)]) | self.project(m, rest) << 1)
                    if g_ones & g_zeros:
                        continue
                    near = self.map_best(f"{label}_near{polarity}", len(rest) + 1, g_ones, g_zeros)[0]
                    alternatives.append({
                        "size": len(h["gates"]) + len(near["gates"]),
                        "expression": f"y = {near['expression']} with d0 = {h['expression']} over "
                                      f"inputs {part}",
                        "blocks": [{"role": "far", "inputs": [("net", divisors[i]) for i in part],
                                    "gates": h["gates"], "home": False},
                                   {"role": "near", "inputs": [("block", 0)] + [("net", divisors[i]) for i in rest],
                                    "gates": near["gates"], "home": True}]})
            break
        alternatives.sort(key=lambda a: a["size"])
        whole = self.map_best(label, width, ones, zeros)[0]
        alternatives.append({"size": len(whole["gates"]), "expression": whole["expression"],
                             "blocks": [{"role": "", "inputs": [("net", d) for d in divisors],
                                         "gates": whole["gates"], "home": True}]})
        return alternatives

    @staticmethod
    def project(minterm, bits):
        value = 0
        for position, bit in enumerate(bits):
            value |= (minterm >> bit & 1) << position
        return value

    def decompose(self, ones, zeros, width, part):
        """f(a, b) = g(h(a), b): two-colour the columns of a that conflict on some b"""
        rest = [i for i in range(width) if i not in part]
        columns = defaultdict(dict)
        for value, table in ((1, ones), (0, zeros)):
            for m in table:
                columns[self.project(m, part)][self.project(m, rest)] = value
        keys = sorted(columns)
        conflicts = defaultdict(list)
        for x, y in combinations(keys, 2):
            other = columns[y]
            if any(other.get(b, v) != v for b, v in columns[x].items()):
                conflicts[x].append(y)
                conflicts[y].append(x)
        colour = {}
        for start in keys:
            if start in colour or not conflicts[start]:
                continue
            colour[start] = 1
            queue = deque([start])
            while queue:
                node = queue.popleft()
                for other in conflicts[node]:
                    if other not in colour:
                        colour[other] = 1 - colour[node]
                        queue.append(other)
                    elif colour[other] == colour[node]:
                        return None
        return (rest, {a for a, c in colour.items() if c}, {a for a, c in colour.items() if not c})

    def minterms(self, values, care, width):
        found = set()
        remaining = care
        while remaining:
            low = remaining & -remaining
            position = low.bit_length() - 1
            minterm = 0
            for index, value in enumerate(values):
                if value >> position & 1:
                    minterm |= 1 << index
            found.add(minterm)
            same = remaining
            for index, value in enumerate(values):
                same &= value if minterm >> index & 1 else ~value
            remaining &= ~same
        return found

    def choose_divisors(self, pool, compact, one, zero, own, old):
        """greedy: the divisor that leaves the least entropy of the required value"""
        cells = [(one, zero)]
        chosen = []
        preferred = [own] if own in compact else []
        for _ in range(self.args.max_inputs):
            conflict = sum(entropy(popcount(a), popcount(b)) for a, b in cells)
            if not cells:
                return chosen
            best = None
            for net in preferred + [n for n in pool if n not in chosen and n != own]:
                if net in chosen:
                    continue
                value = compact[net]
                score = 0
                for a, b in cells:
                    score += entropy(popcount(a & value), popcount(b & value))
                    score += entropy(popcount(a & ~value), popcount(b & ~value))
                    if best is not None and score >= best[0]:
                        break
                if best is None or score < best[0]:
                    best = (score, net)
            if best is None or best[0] >= conflict - 1e-9:
                return None
            chosen.append(best[1])
            value = compact[best[1]]
            refined = []
            for a, b in cells:
                for part in (value, ~value):
                    pa, pb = a & part, b & part
                    if pa and pb:
                        refined.append((pa, pb))
            cells = refined
        return chosen if not cells else None

    @staticmethod
    def consistent(divisors, compact, one, zero):
        cells = [(one, zero)]
        for net in divisors:
            value = compact[net]
            refined = []
            for a, b in cells:
                for part in (value, ~value):
                    pa, pb = a & part, b & part
                    if pa and pb:
                        refined.append((pa, pb))
            cells = refined
            if not cells:
                return True
        return not cells

    def prune(self, divisors, compact, one, zero):
        """drop every divisor that the others do without, latest first"""
        kept = list(divisors)
        for net in reversed(divisors):
            trial = [d for d in kept if d != net]
            if self.consistent(trial, compact, one, zero):
                kept = trial
        return kept

    def describe(self, old, candidate):
        if candidate[0] == "net":
            return f"net {old.net_names[candidate[1]]}"
        return f"pin {candidate[2]}/{candidate[3]} of {old.net_names[candidate[1]]}"


def find_join(old, new, pairs, diff, mask):
    """the move of one input pin onto the net of another input of its own cell that mends the
    most differing points and breaks no pattern of any point"""
    new_values = {key: new.values[pairs[key][1]] for key in pairs}
    point_of = {net: key for key, net in old.points.items()}
    support = old.fanin([old.points[key] for key in diff])
    by_inst = defaultdict(list)
    for number, gate in enumerate(old.gates):
        by_inst[gate["inst"]].append(number)
    tried = set()
    best = None
    for gate in old.gates:
        if gate["out"] not in support:
            continue
        inst = gate["inst"]
        nets = {pin: net for pin, net in zip(gate["pins"], gate["ins"]) if pin != "@state"}
        for pin, net in nets.items():
            if pin in SCAN_PINS:
                continue
            for other in nets.values():
                if other == net or other < 2 or old.net_names[other].startswith("@"):
                    continue
                if (inst, pin, other) in tried:
                    continue
                tried.add((inst, pin, other))
                numbers = {n for n in by_inst[inst] if pin in old.gates[n]["pins"]}
                cone = old.cone(gates=numbers)

                # the comparison holds the scan enable off, so a join must not reach a scan input
                changed = {old.gates[n]["out"] for n in cone}
                if any(old.gates[n]["kind"] == "point" and p in SCAN_PINS and i in changed
                       for n in cone for p, i in zip(old.gates[n]["pins"], old.gates[n]["ins"])):
                    continue
                overlay = old.forced(cone, pin_value=(numbers, pin, old.values[other]))
                before = after = mended = 0
                broken = False
                for number in cone:
                    if old.gates[number]["kind"] != "point":
                        continue
                    point = old.gates[number]["out"]
                    key = point_of[point]
                    if key not in pairs:
                        continue
                    was = (old.values[point] ^ new_values[key]) & mask
                    now = (overlay[point] ^ new_values[key]) & mask
                    if now & ~was:
                        broken = True
                        break
                    before += popcount(was)
                    after += popcount(now)
                    if was and not now:
                        mended += 1
                if broken or after >= before:
                    continue
                score = (mended, before - after)
                if best is None or score > best[0]:
                    best = (score, inst, pin, old.net_names[net], old.net_names[other])
    return best


def apply_patch(old, patch_gates, moves, prefix):
    """add mapped gates as new cells and move load pins; returns the output net names"""
    for gate in patch_gates:
        master = gate["master"]
        cell = old.cells[master]
        out_pin = [p for p in cell.functions if cell.pins.get(p) == "output"][0]
        function = cell.functions[out_pin]
        used = identifiers(function)
        names = {u: f"a{i}" for i, u in enumerate(used)}
        ties = {"@HI": "1'b1", "@LO": "1'b0"}
        ins = [old.net(ties.get(gate["pins"][u], gate["pins"][u])) for u in used]
        old.add_gate(old.net(gate["pins"][out_pin]), compile_function(function, names), ins, used,
                     gate["name"], "cell", out_pin)
    for inst, pin, target in moves:
        count = 0
        for gate in old.gates:
            if gate["inst"] == inst:
                for position, name in enumerate(gate["pins"]):
                    if name == pin:
                        gate["ins"][position] = old.net(target)
                        count += 1
        if count == 0:
            fail(f"move of {inst}/{pin}: no such pin")
    old.finish()


# layout

def read_def(path, lef_sizes):
    positions = {}
    masters = {}
    names = {}
    units = 1000.0
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
                continue
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets"
                continue
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
            if section == "components":
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 pending, re.S)
                pending = ""
                if match:
                    name, master = match.group(1), match.group(2)
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    width, height = lef_sizes.get(master, (0.0, 0.0))
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    plain = name.replace("\\", "")
                    positions[plain] = (x + width / 2, y + height / 2)
                    masters[plain] = master
                    names[plain] = name
            elif section == "nets" and line.startswith("- "):
                name = line.split()[1]
                names[name.replace("\\", "")] = name
    return positions, masters, names


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def median(points):
    if not points:
        return None
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    middle = len(points) // 2
    if len(points) % 2:
        return (xs[middle], ys[middle])
    return ((xs[middle - 1] + xs[middle]) / 2, (ys[middle - 1] + ys[middle]) / 2)


def configurations(cells):
    """(inputs, truth table) -> [(spare type, pin -> input index, HI or LO)]"""
    table = defaultdict(list)
    for kind in SPARE_TYPES:
        if kind == "buf_8":
            continue
        cell = cells[PREFIX + kind]
        out = [p for p in cell.functions if cell.pins.get(p) == "output"][0]
        pins = identifiers(cell.functions[out])
        expr = compile_function(cell.functions[out], {p: f"a{i}" for i, p in enumerate(pins)})
        function = eval(f"lambda {','.join(f'a{i}' for i in range(len(pins)))}: {expr}", {"M": 1})
        for width in (1, 2, 3):
            for choice in product(list(range(width)) + ["HI", "LO"], repeat=len(pins)):
                used = sorted(set(c for c in choice if isinstance(c, int)))
                if used != list(range(width)):
                    continue
                truth = 0
                for minterm in range(1 << width):
                    args = [minterm >> c & 1 if isinstance(c, int) else int(c == "HI") for c in choice]
                    truth |= (function(*args) & 1) << minterm
                table[(width, truth)].append((kind, dict(zip(pins, choice))))
    return table


class Layout:
    def __init__(self, old, cells, positions, masters, def_names, bound=None):
        self.old = old
        self.cells = cells
        self.positions = positions
        self.def_names = def_names
        self.groups = defaultdict(dict)     # group -> spare -> type
        for name, master in masters.items():
            match = re.match(r"spare_(x\d+y\d+)_(\w+)$", name)
            if not match:
                continue
            kind = master.replace(PREFIX, "")
            if kind in SPARE_TYPES and self.is_free(name):
                self.groups[match.group(1)][name] = kind
        self.centres = {}
        for group, members in self.groups.items():
            points = [positions[m] for m in members]
            self.centres[group] = (sum(p[0] for p in points) / len(points),
                                   sum(p[1] for p in points) / len(points))
        self.free = {group: Counter(members.values()) for group, members in self.groups.items()}
        self.configurations = configurations(cells)
        # A spare whose two inputs land closer than the met1 spacing keeps them on one net, so
        # its group offers only the configurations that give both pins the same input.
        self.bound = defaultdict(list)
        for inst, pin_a, pin_b in bound or ():
            match = re.match(r"spare_(x\d+y\d+)_\w+$", inst)
            if match and inst in self.groups[match.group(1)]:
                self.bound[match.group(1)].append((self.groups[match.group(1)][inst], pin_a, pin_b))

    def table(self, group):
        if not self.bound.get(group):
            return self.configurations
        table = {}
        for key, entries in self.configurations.items():
            kept = [(kind, config) for kind, config in entries
                    if all(kind != bound_kind or config.get(pin_a) == config.get(pin_b)
                           for bound_kind, pin_a, pin_b in self.bound[group])]
            if kept:
                table[key] = kept
        return table

    def is_free(self, name):
        master, pins = self.old.insts[name]
        cell = self.old.cells[master]
        for pin, bits in pins.items():
            if cell.pins.get(pin) == "output":
                net = self.old.net_index.get(bits[0])
                if net is not None and self.old.fanout.get(net):
                    return False
            elif not re.match(r"spare_x\d+y\d+_(lo|hi)$", bits[0]):
                return False
        return True

    def driver_of(self, old, net):
        """position and Liberty drive limit (pF) of a net's driver"""
        number = old.driver.get(net)
        if number is not None:
            gate = old.gates[number]
            inst, pin = gate["inst"], gate["pin"]
        else:
            key = old.sources.get(net, "")
            if not key.startswith(("latch:", "pin:")):
                return None, 0.0
            inst, pin = key.split(":", 1)[1].split("/")
        if inst not in self.positions or inst not in old.insts:
            return None, 0.0
        master = old.insts[inst][0]
        return self.positions[inst], self.cells[master].max_caps.get(pin, 0.0)

    def pull_cost(self, old, net, anchor):
        """the driver's load after a branch to the anchor, over the load it drives within the slew"""
        number = old.driver.get(net)
        if number is None:
            return None
        gate = old.gates[number]
        if gate["inst"] not in self.positions or gate["inst"] not in old.insts:
            return None
        here = self.positions[gate["inst"]]
        loads = {old.gates[n]["inst"] for n in old.fanout.get(net, ())}
        wire = sum(manhattan(here, self.positions[i]) for i in loads if i in self.positions)
        load = (wire + manhattan(here, anchor)) * WIRE_CAP + (len(loads) + 1) * PIN_CAP
        capability = drive_load(self.cells[old.insts[gate["inst"]][0]], gate["pin"])
        return load / max(capability, 0.002)

    def load_anchor(self, old, candidate):
        if candidate[0] == "pin":
            return self.positions[candidate[2]]
        return median([self.positions[old.gates[n]["inst"]] for n in old.fanout.get(candidate[1], ())
                       if old.gates[n]["inst"] in self.positions])

    def nearest_group(self, point):
        return min(self.centres, key=lambda g: manhattan(self.centres[g], point))

    def bind(self, old, alternative, loads, prefix, say, commit=True):
        """choose a group for each block and cover its gates with that group's free spares"""
        free = {group: Counter(counts) for group, counts in self.free.items()}
        self.last_cost = 0.0
        blocks = alternative["blocks"]
        groups = {}
        covers = {}
        for index in sorted(range(len(blocks)), key=lambda i: blocks[i]["home"]):
            block = blocks[index]
            points = [self.driver_of(old, item[1])[0] for item in block["inputs"] if item[0] == "net"]
            points = [p for p in points if p]
            if block["home"]:
                points += loads
            anchor = median(points)
            for group in sorted(self.centres, key=lambda g: manhattan(self.centres[g], anchor))[:4]:
                found = cover_block(self.cells, self.table(group), block["gates"], free[group])
                if found is not None:
                    break
            else:
                return None
            for gate in found:
                free[group][gate["kind"]] -= 1
            self.last_cost += manhattan(self.centres[group], anchor)
            groups[index] = group
            covers[index] = found
        # nets and names
        output_net = {}
        buffers = []
        for index, block in enumerate(blocks):
            role = f"{prefix}_{block['role']}" if block["role"] else prefix
            output_net[index] = f"{role}_y" if not block["home"] else f"{prefix}_y"
        def output_drive(index):
            gate = [g for g in covers[index] if "y" in g["pins"].values()][0]
            cell = self.cells[PREFIX + gate["kind"]]
            return drive_load(cell, [p for p in cell.pins if cell.pins[p] == "output"][0])

        # A block output goes through its group's buf_8 where it travels far or where its loads
        # are more than the gate drives within the slew limit.
        for index, block in enumerate(blocks):
            targets = [self.centres[groups[i]] for i, other in enumerate(blocks)
                       if ("block", index) in other["inputs"]]
            if block["home"]:
                targets += loads
            here = self.centres[groups[index]]
            distance = max(manhattan(here, t) for t in targets)
            load = sum(manhattan(here, t) for t in targets) * WIRE_CAP + len(targets) * PIN_CAP
            if distance <= BUFFER_HOP and load <= output_drive(index):
                continue
            if free[groups[index]]["buf_8"] < 1:
                return None
            free[groups[index]]["buf_8"] -= 1
            role = f"{prefix}_{block['role']}" if block["role"] else prefix
            source = output_net[index]
            buffers.append({"master": PREFIX + "buf_8", "name": f"{role}_buffer", "group": groups[index],
                            "pins": {"A": f"{role}_unbuffered", "X": source}, "was": PREFIX + "buf_8"})
            output_net[index] = (f"{role}_unbuffered", source)
        gates = []
        for index, block in enumerate(blocks):
            role = f"{prefix}_{block['role']}" if block["role"] else prefix
            names = {}
            for position, item in enumerate(block["inputs"]):
                if item[0] == "net":
                    names[f"d{position}"] = old.net_names[item[1]]
                else:
                    target = output_net[item[1]]
                    names[f"d{position}"] = target[1] if isinstance(target, tuple) else target
            target = output_net[index]
            names["y"] = target[0] if isinstance(target, tuple) else target
            for number, gate in enumerate(covers[index]):
                pins = {}
                for pin, token in gate["pins"].items():
                    if token in ("@HI", "@LO"):
                        pins[pin] = token
                    elif token in names:
                        pins[pin] = names[token]
                    else:
                        pins[pin] = f"{role}_{token.strip('_')}"
                gates.append({"master": PREFIX + gate["kind"], "name": f"{role}_{chr(97 + number)}",
                              "group": groups[index], "pins": pins, "was": gate["was"]})
            kinds = Counter(g["kind"] for g in covers[index])
            say(f"  block {block['role'] or 'whole'}: group {groups[index]}, {dict(kinds)}")
            for gate in covers[index]:
                if PREFIX + gate["kind"] != gate["was"] or len(gate["covers"]) > 1:
                    say(f"    rebound: {'+'.join(w.replace(PREFIX, '') for w in gate['covers'])} as "
                        f"{gate['kind']} {gate['pins']}")
        for gate in buffers:
            say(f"  buffer {gate['name']}: buf_8 in group {gate['group']}")
        if commit:
            self.free = free
        return gates + buffers


def cover_block(cells, table, gates, inventory):
    """the mapped gates on the inventory's types: a gate whose type is used up takes another type
    with inputs on the tie nets, and may absorb an inverter at its output or inputs"""
    info = []
    for gate in gates:
        cell = cells[gate["master"]]
        out = [p for p in gate["pins"] if cell.pins.get(p) == "output"][0]
        function = cell.functions[out]
        pins = identifiers(function)
        expr = compile_function(function, {p: f"a{i}" for i, p in enumerate(pins)})
        info.append({"gate": gate, "out": gate["pins"][out], "pins": pins,
                     "ins": [gate["pins"][p] for p in pins],
                     "function": eval(f"lambda {','.join(f'a{i}' for i in range(len(pins)))}: {expr}",
                                      {"M": 1}),
                     "inverter": gate["master"].endswith("__inv_2")})
    loads = Counter()
    readers = defaultdict(list)
    for number, item in enumerate(info):
        for net in set(item["ins"]):
            loads[net] += 1
            readers[net].append(number)
    loads["y"] += 1
    driver = {item["out"]: number for number, item in enumerate(info)}

    options = []
    for number, item in enumerate(info):
        inputs = list(dict.fromkeys(item["ins"]))
        absorbable = [n for n in inputs if n in driver and info[driver[n]]["inverter"] and loads[n] == 1]
        outs = [None]
        if loads[item["out"]] == 1 and readers[item["out"]]:
            reader = readers[item["out"]][0]
            if info[reader]["inverter"] and reader != number:
                outs.append(reader)
        for out in outs:
            for size in range(len(absorbable) + 1):
                for chosen in combinations(absorbable, size):
                    covered = {number} | {driver[n] for n in chosen} | ({out} if out is not None else set())
                    if len(covered) != 1 + size + (out is not None):
                        continue
                    sources = [info[driver[n]]["ins"][0] if n in chosen else n for n in inputs]
                    if len(set(sources)) != len(sources) or len(sources) > 3:
                        continue
                    truth = 0
                    for minterm in range(1 << len(sources)):
                        bit = {n: minterm >> k & 1 for k, n in enumerate(inputs)}
                        for n in chosen:
                            bit[n] ^= 1
                        value = item["function"](*[bit[n] for n in item["ins"]]) & 1
                        if out is not None:
                            value ^= 1
                        truth |= value << minterm
                    # Any subset of the sources may also come through an inverter added from
                    # the inventory, which lets a gate whose type is used up take another.
                    for flipped_size in range(len(sources) + 1):
                        for flipped in combinations(range(len(sources)), flipped_size):
                            flipped_truth = 0
                            for minterm in range(1 << len(sources)):
                                turned = minterm
                                for k in flipped:
                                    turned ^= 1 << k
                                flipped_truth |= (truth >> turned & 1) << minterm
                            options.append({"covered": frozenset(covered), "sources": sources,
                                            "truth": flipped_truth, "flipped": flipped,
                                            "out": info[out]["out"] if out is not None else item["out"],
                                            "was": item["gate"]["master"],
                                            "covers": [info[k]["gate"]["master"] for k in sorted(covered)]})
    by_gate = defaultdict(list)
    for option in options:
        for number in option["covered"]:
            by_gate[number].append(option)

    best = [None, None]
    inverters = table.get((1, 1), ())

    def place_inverters(needed, counts, found, start=0):
        if needed == 0:
            yield [inverters[i] for i in found]
            return
        for index in range(start, len(inverters)):
            kind = inverters[index][0]
            if counts[kind] >= inventory.get(kind, 0):
                continue
            counts[kind] += 1
            found.append(index)
            yield from place_inverters(needed - 1, counts, found, index)
            found.pop()
            counts[kind] -= 1

    def search(covered, chosen, counts, cost):
        if best[0] is not None and cost >= best[0]:
            return
        remaining = [n for n in range(len(info)) if n not in covered]
        if not remaining:
            best[0], best[1] = cost, list(chosen)
            return
        for option in by_gate[remaining[0]]:
            if option["covered"] & covered:
                continue
            for kind, config in table.get((len(option["sources"]), option["truth"]), ()):
                if counts[kind] >= inventory.get(kind, 0):
                    continue
                ties = sum(1 for c in config.values() if not isinstance(c, int))
                changed = int(PREFIX + kind != option["was"])
                counts[kind] += 1
                for added in place_inverters(len(option["flipped"]), counts, []):
                    extra_ties = sum(1 for _, c in added for v in c.values() if not isinstance(v, int))
                    chosen.append((option, kind, config, added))
                    search(covered | option["covered"], chosen, counts,
                           (cost[0] + changed + len(added), cost[1] + 1 + len(added), cost[2] + ties + extra_ties))
                    chosen.pop()
                counts[kind] -= 1

    search(frozenset(), [], Counter(), (0, 0, 0))
    if best[1] is None:
        return None
    result = []
    for number, (option, kind, config, added) in enumerate(best[1]):
        sources = list(option["sources"])
        for position, (inverter_kind, inverter_config) in zip(option["flipped"], added):
            cell = cells[PREFIX + inverter_kind]
            out = [p for p in cell.functions if cell.pins.get(p) == "output"][0]
            token = f"_inverted_{number}_{position}_"
            pins = {pin: sources[position] if isinstance(c, int) else f"@{c}" for pin, c in inverter_config.items()}
            pins[out] = token
            result.append({"kind": inverter_kind, "pins": pins, "was": PREFIX + "inv_2", "covers": [PREFIX + "inv_2"]})
            sources[position] = token
        cell = cells[PREFIX + kind]
        out = [p for p in cell.functions if cell.pins.get(p) == "output"][0]
        pins = {pin: sources[c] if isinstance(c, int) else f"@{c}" for pin, c in config.items()}
        pins[out] = option["out"]
        result.append({"kind": kind, "pins": pins, "was": option["was"], "covers": option["covers"]})
    return result


# main flow

def run(args):
    started = time.time()
    liberties = [args.liberty] + args.macro_liberty
    cells = read_liberty(liberties)
    deriver = Deriver(args, cells)
    say = deriver.say
    say(f"liberty: {len(cells)} cells from {len(liberties)} files")

    old = Graph(args.old, cells, "old")
    new = Graph(args.new, cells, "new")
    for graph in (old, new):
        say(f"{graph.label} netlist {os.path.basename(args.old if graph is old else args.new)}: "
            f"{len(graph.insts)} instances, {len(graph.registers)} registers, {len(graph.gates)} gates, "
            f"{len(graph.sources)} free variables, {len(graph.undriven)} undriven nets read")
        if graph.unknown_outputs:
            say(f"  outputs without a function, taken as free: {graph.unknown_outputs[:5]}")
    report = []
    pairs = compare(old, new, Patterns(64, 1, False), report)
    say(report[-1])

    patterns = Patterns(args.patterns, args.seed, True)
    deriver.patterns = patterns
    old.simulate(patterns, patterns.mask)
    new.simulate(patterns, patterns.mask)
    diff = differences(old, new, pairs, patterns.mask)
    say(f"derivation patterns: {args.patterns} (biased blocks, seed {args.seed})")
    say("differing points before the patch:")
    for key in sorted(diff):
        say(f"  {key[0]} {key[1]}: {popcount(diff[key])} patterns")

    # the nets that carry the compare and the carry, found by signature
    count_bits = register_bits(old, args.count_register)
    limit_bits = register_bits(old, args.limit_register)
    mask = patterns.mask
    q = {}
    for base, bits in (("count", count_bits), ("limit", limit_bits)):
        q[base] = [patterns(f"reg:{name}") for name in bits]
    compare_signature = greater_equal(q["count"], q["limit"], mask)
    carry_signature = mask
    for value in q["count"][:7]:
        carry_signature &= value
    signatures = defaultdict(list)
    for net, value in enumerate(old.values):
        if not old.net_names[net].startswith("@"):
            signatures[value].append(net)
    found = {}
    for label, value in (("count compare", compare_signature), ("carry into bit 7", carry_signature)):
        direct = [old.net_names[n] for n in signatures.get(value, [])]
        complement = [old.net_names[n] for n in signatures.get(mask ^ value, [])]
        found[label] = (direct, complement)
        say(f"{label}: nets {direct or 'none'}; complement {complement or 'none'}")

    lef_sizes = read_lef_sizes(args.lef)
    positions, masters, def_names = read_def(args.def_file, lef_sizes)
    bound = []
    if args.bound_pins:
        with open(args.bound_pins) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"bound pins: unread line {line.strip()!r}")
                if fields[0] != fields[2]:
                    fail(f"bound pins: {fields[0]}/{fields[1]} and {fields[2]}/{fields[3]} are of two cells, "
                         "which the binding does not handle")
                bound.append((fields[0], fields[1], fields[3]))
        say(f"bound pins: {len(bound)} spares whose two inputs must share a net")
    layout = Layout(old, cells, positions, masters, def_names, bound)
    deriver.layout = layout

    # Joins come first, because they cost no spare: a pin moved onto the net of another input of
    # its own cell, kept only where it mends patterns and breaks none.
    stages = []
    joins = 0
    while diff:
        bad = 0
        for delta in diff.values():
            bad |= delta
        join_patterns = Neighbours(patterns, bad, 256, args.seed + 100 + joins)
        old.simulate(join_patterns, join_patterns.mask)
        new.simulate(join_patterns, join_patterns.mask)
        join_diff = differences(old, new, pairs, join_patterns.mask)
        found_join = find_join(old, new, pairs, join_diff, join_patterns.mask)
        if found_join is None:
            break
        (mended, fixed), inst, pin, source, target = found_join
        joins += 1
        apply_patch(old, [], [(inst, pin, target)], "")
        old.simulate(patterns, mask)
        new.simulate(patterns, mask)
        diff = differences(old, new, pairs, mask)
        say(f"join {joins}: {inst}/{pin} from {source} to {target}, the net of another input of its cell; "
            f"{mended} points mended, {fixed} patterns fixed; {len(diff)} points still differ")
        stages.append({"label": f"join{joins}", "point": source, "kind": "join", "gates": [],
                       "moves": [(inst, pin, source, target)], "inputs": [target], "expression": "d0"})

    # rectification, one point a stage
    for stage_number in range(1, args.max_points + 1):
        if not diff:
            break
        # The bad patterns of a stage are few where the change acts rarely, so the stage also
        # sees copies of them with one variable in sixteen flipped.
        bad = 0
        for delta in diff.values():
            bad |= delta
        stage_patterns = Neighbours(patterns, bad, 256, args.seed + stage_number)
        deriver.patterns = stage_patterns
        old.simulate(stage_patterns, stage_patterns.mask)
        new.simulate(stage_patterns, stage_patterns.mask)
        diff = differences(old, new, pairs, stage_patterns.mask)
        result = deriver.stage(old, new, pairs, diff, stage_number)
        candidate = result["candidate"]
        label = stage_label(old, candidate, found, diff, args.count_register, stage_number)
        prefix = f"eco2_{label}"
        output_net = f"{prefix}_y"
        if candidate[0] == "net":
            moves = []
            for number in old.fanout.get(candidate[1], ()):
                gate = old.gates[number]
                for pin, source in zip(gate["pins"], gate["ins"]):
                    if source == candidate[1] and (gate["inst"], pin) not in [(m[0], m[1]) for m in moves]:
                        moves.append((gate["inst"], pin, output_net))
        else:
            moves = [(candidate[2], candidate[3], output_net)]
        loads = [layout.positions[m[0]] for m in moves if m[0] in layout.positions]
        # Every form of the logic is bound, and the one whose blocks sit nearest their inputs is
        # kept, since a form that fits only in farther groups leaves the next stage short.
        bindings = []
        for alternative in result["alternatives"]:
            say(f"  binding {alternative['expression']}")
            gates = layout.bind(old, alternative, loads, prefix, say, commit=False)
            if gates is None:
                say("  no group holds it")
                continue
            say(f"  blocks {layout.last_cost:.0f} um from their inputs")
            bindings.append((layout.last_cost, len(gates), len(bindings), alternative))
        if not bindings:
            fail(f"stage {stage_number}: no grouping of the spares holds the patch")
        alternative = min(bindings)[3]
        say(f"  kept {alternative['expression']}")
        gates = layout.bind(old, alternative, loads, prefix, lambda text: None)
        result["expression"] = alternative["expression"]
        point_name = old.net_names[candidate[1]]
        apply_patch(old, gates, moves, prefix)
        old.simulate(patterns, mask)
        new.simulate(patterns, mask)
        diff = differences(old, new, pairs, mask)
        say(f"  stage {stage_number} takes {deriver.describe(old, candidate)} ({label}): "
            f"{result['expression']} over {[old.net_names[d] for d in result['divisors']]}, "
            f"{len(gates)} gates, {len(moves)} loads moved; {len(diff)} points still differ")
        stages.append({"label": label, "point": point_name, "kind": candidate[0], "gates": gates,
                       "moves": [(m[0], m[1], point_name, m[2]) for m in moves],
                       "inputs": [old.net_names[d] for d in result["divisors"]],
                       "expression": result["expression"]})
    if diff:
        fail(f"{len(diff)} points still differ after {args.max_points} points")

    # spares
    plan, hops = place(old, stages, layout, say)
    with open(os.path.join(args.work, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    touched = touched_nets(args, cells, plan, layout.positions, layout.def_names)
    with open(os.path.join(args.work, "touched.json"), "w") as handle:
        json.dump({"hops": hops, "nets": touched}, handle, indent=2)
        handle.write("\n")
    say(f"plan: {os.path.join(args.work, 'plan.json')}, {len(plan['cells'])} cells, "
        f"{len(plan['moves'])} moves")
    endpoints = changed_endpoints(args, cells, plan)
    with open(os.path.join(args.work, "endpoints.txt"), "w") as handle:
        handle.write("".join(f"changed endpoint {pin}\n" for pin in endpoints))
    say(f"endpoints: {len(endpoints)} with a changed fan-in, in {os.path.join(args.work, 'endpoints.txt')}")
    with open(os.path.join(args.work, "derive.log"), "w") as handle:
        handle.write("\n".join(deriver.log) + "\n")
    say(f"derivation took {time.time() - started:.1f} s")
    return verify(args, cells, os.path.join(args.work, "plan.json"))


def register_bits(graph, base):
    bits = {}
    pattern = re.compile(re.escape(base) + r"\[(\d+)\]")
    for name in graph.registers:
        match = pattern.match(name)
        if match:
            bits[int(match.group(1))] = name
    if not bits or sorted(bits) != list(range(len(bits))):
        fail(f"register bits of {base} not found")
    return [bits[i] for i in range(len(bits))]


def greater_equal(a, b, mask):
    """a >= b over lsb-first bit lists"""
    result = mask
    for bit_a, bit_b in zip(a, b):
        greater = bit_a & (mask ^ bit_b)
        equal = mask ^ (bit_a ^ bit_b)
        result = greater | (equal & result)
    return result & mask


def stage_label(old, candidate, found, diff, count_register, number):
    name = old.net_names[candidate[1]]
    if name in found["count compare"][0] + found["count compare"][1]:
        return "limit"
    if any(key[1].startswith(count_register) for key in diff):
        return "hold"
    return f"fix{number}"


def place(old, stages, layout, say):
    positions = layout.positions
    def_names = layout.def_names
    gates = [(stage, gate) for stage in stages for gate in stage["gates"]]
    produced = {}
    for _, gate in gates:
        cell = old.cells[gate["master"]]
        for pin, net in gate["pins"].items():
            if cell.pins.get(pin) == "output":
                produced[net] = gate["name"]
    move_targets = defaultdict(list)
    for stage in stages:
        for inst, pin, source, target in stage["moves"]:
            move_targets[target].append(positions[inst])

    def inputs_of(gate):
        cell = old.cells[gate["master"]]
        return [n for p, n in gate["pins"].items() if cell.pins.get(p) != "output" and not n.startswith("@")]

    ordered = []
    done = set()
    while len(ordered) < len(gates):
        for stage, gate in gates:
            if gate["name"] not in done and all(produced.get(n) in done or n not in produced
                                                for n in inputs_of(gate)):
                ordered.append((stage, gate))
                done.add(gate["name"])

    spares = defaultdict(list)
    for group, members in layout.groups.items():
        for name, kind in members.items():
            spares[(group, kind)].append(name)
    assignment = {}

    def driver_position(net):
        return layout.driver_of(old, old.net_index[net])

    def known_pins(gate):
        cell = old.cells[gate["master"]]
        pins = []
        for pin, net in gate["pins"].items():
            if net.startswith("@"):
                continue
            if cell.pins.get(pin) == "output":
                pins.extend(move_targets.get(net, []))
                pins.extend(positions[assignment[g["name"]]] for _, g in gates
                            if g["name"] in assignment and net in inputs_of(g))
            elif net in produced:
                if produced[net] in assignment:
                    pins.append(positions[assignment[produced[net]]])
            else:
                position, _ = driver_position(net)
                if position:
                    pins.append(position)
        return pins

    for stage, gate in ordered:
        options = [s for s in spares[(gate["group"], gate["master"].replace(PREFIX, ""))]
                   if s not in assignment.values()]
        if not options:
            fail(f"no free {gate['master']} spare in group {gate['group']}")
        pins = known_pins(gate)
        assignment[gate["name"]] = min(options, key=lambda s: (
            max([manhattan(positions[s], p) for p in pins] or [0]), sum(manhattan(positions[s], p) for p in pins)))

    def hop_table():
        rows = []
        for stage, gate in gates:
            cell = old.cells[gate["master"]]
            here = positions[assignment[gate["name"]]]
            for pin, net in gate["pins"].items():
                if cell.pins.get(pin) == "output":
                    loads = [positions[assignment[g["name"]]] for _, g in gates if net in inputs_of(g)]
                    loads += move_targets.get(net, [])
                    strength = old.cells[gate["master"]].max_caps.get(pin, 0.0)
                    rows.append((net, assignment[gate["name"]], max(manhattan(here, p) for p in loads),
                                 gate["master"].endswith("buf_8"), strength))
        for net in sorted({n for _, g in gates for n in inputs_of(g) if n not in produced}):
            position, strength = driver_position(net)
            if position is None:
                continue
            number = old.driver.get(old.net_index[net])
            driver = old.gates[number]["inst"] if number is not None else old.sources[old.net_index[net]]
            loads = [positions[assignment[g["name"]]] for _, g in gates if net in inputs_of(g)]
            rows.append((net, driver, max(manhattan(position, p) for p in loads), False, strength))
        return rows

    def cost():
        rows = hop_table()
        weak = sum(max(0.0, r[2] - WEAK_PULL) for r in rows if r[4] < WEAK_DRIVE)
        return (max(r[2] for r in rows if not r[3]), weak, sum(r[2] for r in rows))

    # swaps among the spares of one group and type
    improved = True
    while improved:
        improved = False
        current = cost()
        for stage, gate in gates:
            name = gate["name"]
            for option in spares[(gate["group"], gate["master"].replace(PREFIX, ""))]:
                if option == assignment[name]:
                    continue
                other = [n for n, s in assignment.items() if s == option]
                previous = assignment[name]
                assignment[name] = option
                if other:
                    assignment[other[0]] = previous
                trial = cost()
                if trial < current:
                    current = trial
                    improved = True
                else:
                    assignment[name] = previous
                    if other:
                        assignment[other[0]] = option
    rows = hop_table()

    def def_name(name):
        return def_names.get(name, name)

    plan = {"level": "tiree_gwi_100_eco2", "cells": [], "moves": []}
    stub = {}
    for _, gate in gates:
        master, pins = old.insts[assignment[gate["name"]]]
        cell = old.cells[master]
        out_pin = [p for p in cell.pins if cell.pins[p] == "output"][0]
        stub[gate["pins"][out_pin]] = pins[out_pin][0]
    for stage, gate in gates:
        spare = assignment[gate["name"]]
        master, pins = old.insts[spare]
        cell = old.cells[master]
        inputs = {}
        output = None
        for pin, net in gate["pins"].items():
            if cell.pins.get(pin) == "output":
                output = {"pin": pin, "net": def_name(pins[pin][0])}
            elif net.startswith("@"):
                # a configuring input goes to the group's tie net of that level
                tie = re.sub(r"_(lo|hi)$", "_" + net[1:].lower(), pins[pin][0])
                if tie != pins[pin][0]:
                    inputs[pin] = def_name(tie)
            else:
                inputs[pin] = def_name(stub.get(net, net))
        plan["cells"].append({"name": gate["name"].replace("eco2_", ""), "spare": def_name(spare),
                              "master": master, "inputs": inputs, "output": output})
    for stage in stages:
        for inst, pin, source, target in stage["moves"]:
            plan["moves"].append({"inst": def_name(inst), "pin": pin, "from": def_name(source),
                                  "to": def_name(stub.get(target, target))})

    say("spares used:")
    for _, gate in gates:
        spare = assignment[gate["name"]]
        x, y = positions[spare]
        ties = {p: n[1:] for p, n in gate["pins"].items() if n.startswith("@")}
        say(f"  {gate['name'].replace('eco2_', ''):<18} {gate['master'].replace(PREFIX, ''):<8} "
            f"{spare:<22} ({x:.0f}, {y:.0f}){'  ties ' + str(ties) if ties else ''}")
    say("hops (driver to farthest load, Manhattan um):")
    hops = []
    for net, driver, length, buffered, strength in rows:
        name = stub.get(net, net)
        flag = "" if length <= HOP_LIMIT or buffered else "  over 300 um"
        if strength < WEAK_DRIVE and length > WEAK_PULL:
            flag += f"  weak driver ({strength * 1000:.0f} fF) pulled"
        say(f"  {name:<40} from {driver:<40} {length:7.1f}{flag}")
        hops.append({"net": def_name(name), "driver": def_name(driver), "length": round(length, 1),
                     "drive_limit_pf": strength})
    return plan, hops


def changed_endpoints(args, cells, plan):
    """register and clock gate pins whose fan-in the plan changes"""
    old = Graph(args.old, cells, "old")
    apply_plan(old, plan)
    touched = {entry["spare"].replace("\\", "") for entry in plan["cells"]}
    moved = {(m["inst"].replace("\\", ""), m["pin"]) for m in plan["moves"]}
    touched |= {inst for inst, _ in moved}
    start = [n for n, gate in enumerate(old.gates) if gate["inst"] in touched]
    cone = old.cone(gates=start)
    changed = {old.gates[n]["out"] for n in cone}
    pins = set()
    for number in cone:
        gate = old.gates[number]
        if gate["kind"] != "point":
            continue
        for pin, net in zip(gate["pins"], gate["ins"]):
            if pin != "@state" and (net in changed or (gate["inst"], pin) in moved):
                pins.add(f"{gate['inst']}/{pin}")
    return sorted(pins)


def touched_nets(args, cells, plan, positions, def_names):
    """every net that the plan names or that loses a pin, with its pins after the patch"""
    old = Graph(args.old, cells, "old")
    names = set()
    for entry in plan["cells"]:
        names.update(entry["inputs"].values())
        names.add(entry["output"]["net"])
        master, pins = old.insts[entry["spare"].replace("\\", "")]
        for pin in entry["inputs"]:
            names.add(def_names.get(pins[pin][0], pins[pin][0]))
    for move in plan["moves"]:
        names.update((move["from"], move["to"]))
    apply_plan(old, plan)
    result = []
    for name in sorted(names):
        net = old.net_index[name.replace("\\", "")]
        pins = []
        limit = None
        number = old.driver.get(net)
        if number is not None:
            gate = old.gates[number]
            pins.append({"inst": def_names.get(gate["inst"], gate["inst"]), "pin": gate["pin"],
                         "xy": positions[gate["inst"]], "driver": True})
            limit = cells[old.insts[gate["inst"]][0]].max_caps.get(gate["pin"])
        for number in old.fanout.get(net, ()):
            gate = old.gates[number]
            for pin, source in zip(gate["pins"], gate["ins"]):
                entry = {"inst": def_names.get(gate["inst"], gate["inst"]), "pin": pin,
                         "xy": positions[gate["inst"]], "driver": False}
                if source == net and pin != "@state" and entry not in pins:
                    pins.append(entry)
        result.append({"net": name, "max_cap_pf": limit, "pins": pins})
    return result


def verify(args, cells, plan_path):
    """apply the plan to the routed netlist and compare every point with the new netlist"""
    plan = json.load(open(plan_path))
    passed = True
    for biased, seed in ((False, args.seed + 101), (True, args.seed + 202)):
        patterns = Patterns(args.verify_patterns, seed, biased)
        old = Graph(args.old, cells, "old")
        new = Graph(args.new, cells, "new")
        pairs = compare(old, new, patterns)
        old.simulate(patterns, patterns.mask)
        new.simulate(patterns, patterns.mask)
        before = differences(old, new, pairs, patterns.mask)
        apply_plan(old, plan)
        old.simulate(patterns, patterns.mask)
        after = differences(old, new, pairs, patterns.mask)
        kind = "biased" if biased else "uniform"
        bad_before = 0
        for delta in before.values():
            bad_before |= delta
        bad_after = 0
        for delta in after.values():
            bad_after |= delta
        print(f"verify ({kind}, {args.verify_patterns} patterns, seed {seed}): {len(pairs)} points; "
              f"before the patch {len(before)} points differ on {popcount(bad_before)} patterns; "
              f"after it {len(after)} points differ on {popcount(bad_after)} patterns")
        for key in sorted(after)[:10]:
            print(f"  still differs: {key[0]} {key[1]} on {popcount(after[key])} patterns")
        if after or not before:
            passed = False
    print("verify: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def apply_plan(old, plan):
    for entry in plan["cells"]:
        spare = entry["spare"].replace("\\", "")
        for gate in old.gates:
            if gate["inst"] == spare:
                for position, pin in enumerate(gate["pins"]):
                    if pin in entry["inputs"]:
                        gate["ins"][position] = old.net(entry["inputs"][pin].replace("\\", ""))
    for move in plan["moves"]:
        inst = move["inst"].replace("\\", "")
        count = 0
        for gate in old.gates:
            if gate["inst"] == inst:
                for position, pin in enumerate(gate["pins"]):
                    if pin == move["pin"]:
                        if old.net_names[gate["ins"][position]] != move["from"].replace("\\", ""):
                            fail(f"plan: {inst}/{pin} is not on {move['from']}")
                        gate["ins"][position] = old.net(move["to"].replace("\\", ""))
                        count += 1
        if not count:
            fail(f"plan: no pin {inst}/{move['pin']}")
    old.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the spare positions")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEF files, for the cell sizes")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--map-command", help="maps {source} (module {top}) to {netlist}")
    parser.add_argument("--work", required=True, help="folder for the patch, the plan and the log")
    parser.add_argument("--count-register", default="u_sequencer.pair_count")
    parser.add_argument("--limit-register", default="u_input.u_config.ppf")
    parser.add_argument("--patterns", type=int, default=1 << 17)
    parser.add_argument("--verify-patterns", type=int, default=1 << 17)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-points", type=int, default=4)
    parser.add_argument("--max-inputs", type=int, default=12)
    parser.add_argument("--shortlist", type=int, default=40)
    parser.add_argument("--cone-limit", type=int, default=4000)
    parser.add_argument("--verify-plan", help="only verify this plan against the netlists")
    parser.add_argument("--bound-pins", help="spare inputs that must share a net, from flow/eco2/bound_pins.tcl")
    args = parser.parse_args()
    if args.verify_plan:
        cells = read_liberty([args.liberty] + args.macro_liberty)
        sys.exit(verify(args, cells, args.verify_plan))
    if not (args.def_file and args.lef and args.map_command):
        fail("--def, --lef and --map-command are needed for a derivation")
    sys.exit(run(args))


if __name__ == "__main__":
    main()
