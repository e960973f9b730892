import json
import re


class Def:
    """A DEF file as lines, with its sections and their statements found by position."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^([A-Z]+) (\d+) ;$", line)
            if match:
                self.sections[match.group(1)] = [index, None]
            match = re.match(r"^END ([A-Z]+)$", line)
            if match and match.group(1) in self.sections:
                self.sections[match.group(1)][1] = index

    def statements(self, section):
        """Statements of a section as (name, first line, last line), the last inclusive."""
        start, end = self.sections[section]
        result = []
        index = start + 1
        while index < end:
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
            name = self.lines[first].split()[1]
            result.append((name, first, index))
            index += 1
        return result

    def statement_text(self, first, last):
        return " ".join(self.lines[first:last + 1])


def split_net(text):
    """A NETS statement as its name, pins, properties and routing elements.

    Pins are (instance, pin) pairs, PIN for a block port. Properties are the '+' items ahead of
    the wiring, kept as text. Elements are the wiring's paths, each the text after ROUTED or NEW.
    """
    body = text.strip().rstrip(";").strip()
    assert body.startswith("- ")
    wiring = ""
    position = body.find("+ ROUTED")
    if position >= 0:
        wiring = body[position + len("+ ROUTED"):]
        body = body[:position]
    head, _, properties = body.partition(" +")
    tokens = head.split()
    name = tokens[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[head.find(name) + len(name):])
    properties = ("+" + properties).strip() if properties else ""
    elements = [element.strip() for element in re.split(r"\bNEW\b", wiring) if element.strip()]
    return name, pins, properties, elements


def join_net(name, pins, properties, elements):
    lines = []
    line = "    - " + name
    for index, (instance, pin) in enumerate(pins):
        if index and index % 8 == 0:
            lines.append(line)
            line = "     "
        line += " ( %s %s )" % (instance, pin)
    if properties:
        line += " " + properties
    lines.append(line)
    if elements:
        lines.append("      + ROUTED " + elements[0])
        lines.extend("      NEW " + element for element in elements[1:])
    lines[-1] += " ;"
    return lines


def element_via(element):
    """Layer, point and via of a single-via element, or None for a wire or patch."""
    match = re.fullmatch(r"(\S+)(?: TAPER)?(?: \d+)? \( (-?\d+) (-?\d+) \) (\S+)", element)
    if not match or match.group(4) == "RECT":
        return None
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def load_plan(path):
    with open(path) as handle:
        plan = json.load(handle)
    for key in ("cells", "moves"):
        plan.setdefault(key, [])
    return plan


def plan_connectivity(plan):
    """Pins that the plan connects, as {(instance, pin): net}, and the pins it takes off nets,
    as {(instance, pin): old net or None where the old net is the tie net (found later)}."""
    joins = {}
    leaves = {}
    for cell in plan["cells"]:
        for pin, net in cell["inputs"].items():
            joins[(cell["spare"], pin)] = net
            leaves[(cell["spare"], pin)] = None
        joins[(cell["spare"], cell["output"]["pin"])] = cell["output"]["net"]
    for move in plan["moves"]:
        joins[(move["inst"], move["pin"])] = move["to"]
        leaves[(move["inst"], move["pin"])] = move["from"]
    return joins, leaves
