import argparse
import re
import sys
from collections import Counter

from def_text import Def, split_net

FROZEN_LAYERS = ("li1", "mcon", "via4", "met5")
HEAD_SECTIONS = ("NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES")


def lef_via_layers(paths):
    layers = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "VIA":
                    name = fields[1]
                    layers[name] = set()
                elif name and len(fields) >= 2 and fields[0] == "END" and fields[1] == name:
                    name = None
                elif name and len(fields) >= 2 and fields[0] == "LAYER":
                    layers[name].add(fields[1])
    return layers


def def_via_layers(design):
    layers = {}
    start, end = design.sections["VIAS"]
    for line in design.lines[start + 1:end]:
        fields = line.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        found = set(re.findall(r"\+ RECT (\S+)", line))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            found.update(match.groups())
        layers[fields[1]] = found
    return layers


def shapes(element, via_layers):
    """Frozen-layer shapes of one wiring element: vias by name and place, wires and patches by
    layer and geometry. Widths and shape types of special wiring are kept in the key."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    keep = []
    prefix = []
    index = 1
    while index < len(tokens) and tokens[index] != "(":
        prefix.append(tokens[index])
        index += 1
    point = None
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            points.append(point)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index + 2)
            if layer in FROZEN_LAYERS:
                keep.append(("patch", layer, point, tuple(tokens[index + 2:close])))
            index = close + 1
        elif token in via_layers:
            if via_layers[token] & set(FROZEN_LAYERS):
                keep.append(("via", token, point))
            if len(points) > 1 and layer in FROZEN_LAYERS:
                keep.append(("wire", layer, tuple(prefix), tuple(points)))
            points = [point]
            index += 1
            if index < len(tokens):
                raise ValueError(f"wiring goes on past via {token}: {element}")
        else:
            raise ValueError(f"unread token {token!r} in: {element}")
    if len(points) > 1 and layer in FROZEN_LAYERS:
        keep.append(("wire", layer, tuple(prefix), tuple(points)))
    return keep


def wiring(design, via_layers):
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for name, first, last in design.statements(section):
            _, pins, _, elements = split_net(design.statement_text(first, last))
            entry = nets.setdefault(name, {"text": [], "pins": set(), "elements": Counter(), "frozen": Counter()})
            entry["text"].append("\n".join(design.lines[first:last + 1]))
            entry["pins"].update(pins)
            entry["elements"].update(elements)
            for element in elements:
                entry["frozen"].update(shapes(element, via_layers))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO result DEF with its start.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--touched", required=True, help="touched_nets.txt of the stage")
    args = parser.parse_args()

    start = Def(args.start)
    result = Def(args.result)
    with open(args.touched) as handle:
        touched = set(handle.read().split())
    failures = []

    # header, rows, tracks and the placement sections
    first_section = min(start.sections["VIAS"][0], start.sections["NONDEFAULTRULES"][0])
    if start.lines[:first_section] != result.lines[:min(result.sections["VIAS"][0], result.sections["NONDEFAULTRULES"][0])]:
        failures.append("header, rows or tracks differ")
    for section in HEAD_SECTIONS:
        a, b = start.sections[section], result.sections[section]
        if start.lines[a[0]:a[1] + 1] != result.lines[b[0]:b[1] + 1]:
            failures.append(f"section {section} differs")

    # vias of the start keep their definitions
    start_vias = {name: start.lines[first:last + 1] for name, first, last in start.statements("VIAS")}
    result_vias = {name: result.lines[first:last + 1] for name, first, last in result.statements("VIAS")}
    for name, text in start_vias.items():
        if result_vias.get(name) != text:
            failures.append(f"via {name} changed or removed")

    via_layers = lef_via_layers(args.lef)
    via_layers.update(def_via_layers(start))
    via_layers.update(def_via_layers(result))
    before = wiring(start, via_layers)
    after = wiring(result, via_layers)
    if set(before) != set(after):
        failures.append(f"nets added or removed: {sorted(set(before) ^ set(after))[:10]}")

    # frozen layers, by shape whatever the net
    frozen_before = Counter()
    frozen_after = Counter()
    for entry in before.values():
        frozen_before.update(entry["frozen"])
    for entry in after.values():
        frozen_after.update(entry["frozen"])
    for layer in FROZEN_LAYERS:
        lost = sum(count for key, count in (frozen_before - frozen_after).items()
                   if layer == key[1] or (key[0] == "via" and layer in via_layers[key[1]]))
        gained = sum(count for key, count in (frozen_after - frozen_before).items()
                     if layer == key[1] or (key[0] == "via" and layer in via_layers[key[1]]))
        print(f"compare: {layer}: {sum(1 for key in frozen_before.elements() if layer == key[1] or (key[0] == 'via' and layer in via_layers[key[1]]))} "
              f"shapes in the start, {lost} lost, {gained} gained")
        if lost or gained:
            failures.append(f"layer {layer} changed: {lost} shapes lost, {gained} gained")

    # wiring and connectivity by net
    rewired = sorted(name for name in before if name in after and before[name]["elements"] != after[name]["elements"])
    reconnected = sorted(name for name in before if name in after and before[name]["pins"] != after[name]["pins"])
    retexted = sorted(name for name in before if name in after and before[name]["text"] != after[name]["text"])
    moved = sorted(name for name in before if name in after and before[name]["frozen"] != after[name]["frozen"])
    print(f"compare: {len(touched)} touched nets, {len(rewired)} nets whose wiring differs, "
          f"{len(reconnected)} whose pins differ, {len(retexted)} whose DEF text differs")
    print(f"compare: {len(moved)} nets whose li1 or mcon landings changed hands: {' '.join(moved)}")
    for name in rewired:
        print(f"compare: rewired {name}{'' if name in touched else '  (not touched)'}")
    for name, label in ((set(rewired), "wiring"), (set(reconnected), "pins"), (set(retexted), "text")):
        stray = sorted(name - touched)
        if stray:
            failures.append(f"{len(stray)} nets not touched differ in {label}: {stray[:10]}")
    unrouted = sorted(touched - set(rewired))
    if unrouted:
        failures.append(f"touched nets with unchanged wiring: {unrouted}")

    for failure in failures:
        print(f"compare: FAIL {failure}")
    print("compare: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
