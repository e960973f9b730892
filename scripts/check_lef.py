#!/usr/bin/env python3
"""Hold the block's abstract LEF to the routed DEF; exits 1 on a mismatch and 2 on an unreadable file."""

import argparse
import re
import sys

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"


class Unreadable(Exception):
    pass


def statements(text):
    """Split LEF or DEF text into statements ending with ';', comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    for part in text.split(";"):
        words = part.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if words:
            found.append(" ".join(words))
    return found


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    name = macros[0]
    body = re.search(r"^\s*MACRO\s+%s\b(.*?)^\s*END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no end of macro {name}")
    body = body.group(1)

    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for statement in statements(pin_body):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise Unreadable(f"{path}: pin {pin_name} has a RECT before any LAYER")
                shapes.append((layer, rect(words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {pin_name} has a {words[0]}, which this check does not read")
        pins[pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = []
    if obstruction:
        layer = None
        for statement in statements(obstruction.group(1)):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                blocked.append((layer, rect(words[1:5])))
            else:
                raise Unreadable(f"{path}: obstruction statement '{words[0]}' is not read by this check")
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstruction": blocked}


def rect(words):
    x1, y1, x2, y2 = (float(word) for word in words)
    return (round(min(x1, x2), 4), round(min(y1, y2), 4), round(max(x1, x2), 4), round(max(y1, y2), 4))


def orient(box, origin, orientation):
    """Place a pin shape given relative to its origin; only the upright and mirrored cases."""
    x1, y1, x2, y2 = box
    ox, oy = origin
    if orientation == "N":
        points = [(x1, y1), (x2, y2)]
    elif orientation == "S":
        points = [(-x1, -y1), (-x2, -y2)]
    elif orientation == "FN":
        points = [(-x1, y1), (-x2, y2)]
    elif orientation == "FS":
        points = [(x1, -y1), (x2, -y2)]
    elif orientation == "E":
        points = [(y1, -x1), (y2, -x2)]
    elif orientation == "W":
        points = [(-y1, x1), (-y2, x2)]
    else:
        raise Unreadable(f"pin orientation {orientation} is not read by this check")
    (a, b), (c, d) = points
    return rect([a + ox, b + oy, c + ox, d + oy])


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path}: no units, die area or pin section")
    scale = float(units.group(1))
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if not rows:
        raise Unreadable(f"{path}: no rows")
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = (min(x for x, _, _, _ in rows) / scale, min(y for _, y, _, _ in rows) / scale,
            max(x + count * step for x, _, count, step in rows) / scale, (max(heights) + row_height) / scale)

    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                raise Unreadable(f"{path}: pin {name} has a port without a placement")
            origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = rect([int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale])
                shapes.append((layer, orient(box, origin, place.group(3))))
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                raise Unreadable(f"{path}: pin {name} has a polygon or via, which this check does not read")
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    # wiring on the supply layer, to show that the supply pins are all there is on it
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not (special and nets):
        raise Unreadable(f"{path}: no net sections")
    supply_wires = []
    for entry in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+%s\s+(\d+)[^(;]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)" % SUPPLY_LAYER, entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            a, b, c, d = int(x1), int(y1), int(x2), int(y2)
            if b == d:
                box = [min(a, c), b - half, max(a, c), b + half]
            elif a == c:
                box = [a - half, min(b, d), a + half, max(b, d)]
            else:
                raise Unreadable(f"{path}: a diagonal {SUPPLY_LAYER} wire on {name}")
            supply_wires.append((name, rect([value / scale for value in box])))
    signal_wires = len(re.findall(r"\b%s\b" % SUPPLY_LAYER, nets.group(1)))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    return {"die": (x1, y1, x2, y2), "core": core, "pins": pins,
            "supply_wires": supply_wires, "signal_wires": signal_wires}


def covers(boxes, target):
    """True when the union of the boxes covers the target rectangle."""
    xs = sorted({target[0], target[2]} | {v for b in boxes for v in (b[0], b[2]) if target[0] < v < target[2]})
    ys = sorted({target[1], target[3]} | {v for b in boxes for v in (b[1], b[3]) if target[1] < v < target[3]})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            x, y = (xa + xb) / 2, (ya + yb) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def compare(lef, layout, problems):
    die = layout["die"]
    if die[0] != 0 or die[1] != 0:
        problems.append(f"the DEF die starts at ({die[0]}, {die[1]}), not at the origin")
    if abs(lef["size"][0] - (die[2] - die[0])) > 1e-3 or abs(lef["size"][1] - (die[3] - die[1])) > 1e-3:
        problems.append(f"LEF size {lef['size'][0]} x {lef['size'][1]} against die {die[2] - die[0]} x {die[3] - die[1]}")

    for name in sorted(set(layout["pins"]) - set(lef["pins"])):
        problems.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        problems.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name}: direction {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        if ours["use"] != theirs["use"]:
            problems.append(f"pin {name}: use {ours['use']} in the LEF, {theirs['use']} in the DEF")
        if ours["shapes"] != theirs["shapes"]:
            missing = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
            extra = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
            problems.append(f"pin {name}: shapes differ; DEF only {missing[:3]}, LEF only {extra[:3]}"
                            f" ({len(missing)} and {len(extra)} in all)")

    core = layout["core"]
    for layer in SIGNAL_LAYERS:
        boxes = [box for blocked_layer, box in lef["obstruction"] if blocked_layer == layer]
        if not covers(boxes, core):
            problems.append(f"the obstruction on {layer} does not cover the core {core}")

    if not layout["supply_wires"]:
        problems.append(f"the DEF has no supply wire on {SUPPLY_LAYER}")
    if layout["signal_wires"]:
        problems.append(f"{layout['signal_wires']} signal wires of the DEF run on {SUPPLY_LAYER}")
    for net, box in layout["supply_wires"]:
        shapes = layout["pins"].get(net, {"shapes": []})["shapes"]
        if not any(layer == SUPPLY_LAYER and all(abs(p - q) < 1e-3 for p, q in zip(box, pin)) for layer, pin in shapes):
            problems.append(f"{net} wire {box} on {SUPPLY_LAYER} is not one of its pin shapes")
            break

    supplies = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        problems.append("the LEF has no supply pin")
    for name in supplies:
        layers = sorted({layer for layer, _ in lef["pins"][name]["shapes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"supply pin {name} lies on {', '.join(layers)}, not on {SUPPLY_LAYER} alone")
        for layer, box in lef["pins"][name]["shapes"]:
            if any(blocked_layer == layer and overlaps(box, blocked)
                   for blocked_layer, blocked in lef["obstruction"]):
                problems.append(f"an obstruction on {layer} covers supply pin {name} at {box}")
                break


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()
    try:
        lef = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
    except (OSError, Unreadable) as error:
        print(f"LEF check: {error}")
        return 2
    problems = []
    compare(lef, layout, problems)
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] == "SIGNAL")
    supply_shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values() if pin["use"] != "SIGNAL")
    for problem in problems:
        print(f"LEF check: {problem}")
    if problems:
        print(f"LEF check: {len(problems)} mismatches between {arguments.lef} and {arguments.layout}")
        return 1
    print(f"LEF check passed: {signals} signal pins and {supply_shapes} supply shapes on {SUPPLY_LAYER} as in the DEF,"
          f" core covered on {', '.join(SIGNAL_LAYERS)}, {len(layout['supply_wires'])} supply wires and no other"
          f" on {SUPPLY_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
