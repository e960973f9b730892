import argparse
import re
import sys

from def_text import Def, element_via, join_net, load_plan, plan_connectivity, split_net


def path_box(element, half):
    """The met1 box of a wire path or patch, or None for anything else."""
    match = re.fullmatch(r"met1 \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", element)
    if match:
        x, y, x0, y0, x1, y1 = map(int, match.groups())
        return (x + x0, y + y0, x + x1, y + y1)
    match = re.fullmatch(r"met1 \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", element)
    if match:
        x0, y0 = int(match.group(1)), int(match.group(2))
        x1 = x0 if match.group(3) == "*" else int(match.group(3))
        y1 = y0 if match.group(4) == "*" else int(match.group(4))
        return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    return None


def read_landings(path):
    pins = []
    wires = []
    stubs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pin":
                net, instance, pin, via, x, y = fields[1:]
                pins.append((net, instance, pin, via, int(x), int(y)))
            elif fields[0] == "wire" and fields[2] == "met1":
                wires.append((fields[1], tuple(map(int, fields[3:7]))))
            elif fields[0] == "stub" and fields[2] == "met1":
                stubs.append((fields[1], tuple(map(int, fields[3:7]))))
            else:
                sys.exit(f"splice: unread line in {path}: {line.strip()}")
    return pins, wires, stubs


def main():
    parser = argparse.ArgumentParser(description="Splice the routed ECO nets into the start DEF.")
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--landings", required=True, help="landings.txt of the scratch session")
    parser.add_argument("--routed", required=True, help="DEF written by the scratch session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = Def(args.start)
    routed = Def(args.routed)
    joins, leaves = plan_connectivity(load_plan(args.plan))
    landing_pins, landing_wires, landing_stubs = read_landings(args.landings)

    # start nets
    nets = {}
    for name, first, last in start.statements("NETS"):
        nets[name] = (first, last)
    specials = {}
    for name, first, last in start.statements("SPECIALNETS"):
        specials[name] = (first, last)

    # touched nets and their start statements
    pins_of = {}
    for name, first, last in start.statements("NETS"):
        for key in split_net(start.statement_text(first, last))[1]:
            pins_of[key] = name
    touched = set(joins.values()) | {net for net in leaves.values() if net}
    for key in leaves:
        if leaves[key] is None:
            if key not in pins_of:
                sys.exit(f"splice: {key[0]}/{key[1]} is on no net of the start")
            leaves[key] = pins_of[key]
            touched.add(pins_of[key])
    stubs = sorted(name for name in touched if name in specials)
    missing = [name for name in touched if name not in nets and name not in specials]
    if missing:
        sys.exit(f"splice: nets not in the start: {missing}")

    start_net = {}
    for name in touched:
        if name in nets:
            start_net[name] = split_net(start.statement_text(*nets[name]))
        else:
            text = start.statement_text(*specials[name])
            name_, pins, properties, elements = split_net(text)
            kept = []
            for element in elements:
                match = re.fullmatch(r"li1 \d+ \( (-?\d+) (-?\d+) \) spare_stub", element)
                if not match:
                    sys.exit(f"splice: special net {name} holds more than its stub: {element}")
                kept.append("li1 ( %s %s ) spare_stub" % match.groups())
            start_net[name] = (name, pins, properties, kept)

    # landing vias and met1 pieces of the start, by place
    vias = {}
    pieces = []
    for name in touched:
        for element in start_net[name][3]:
            via = element_via(element)
            if via and via[0] == "li1":
                vias[(via[3], via[1], via[2])] = element
            else:
                pieces.append(element)

    # final pins
    final = {}
    for name in sorted(touched):
        final[name] = [key for key in start_net[name][1] if key not in leaves]
    for key, name in joins.items():
        if key not in final[name]:
            final[name].append(key)

    # routed wiring of the scratch session
    routed_elements = {}
    for name, first, last in routed.statements("NETS"):
        if name in touched:
            routed_elements[name] = split_net(routed.statement_text(first, last))[3]
    for name in touched:
        if not routed_elements.get(name):
            if len(final[name]) > 1:
                sys.exit(f"splice: no routed wiring for {name} in {args.routed}")
            print(f"splice: {name} is left with one pin and gets no new wiring")
            routed_elements[name] = []
        for element in routed_elements[name]:
            via = element_via(element)
            if element.startswith("li1") or (via and via[3] in ("L1M1_PR", "spare_stub")):
                sys.exit(f"splice: routed wiring of {name} reaches li1: {element}")

    # wiring of each touched net: landings, the met1 pieces kept between them, new wiring
    wiring = {name: [] for name in touched}
    for net, instance, pin, via, x, y in landing_pins:
        if (instance, pin) not in final.get(net, []):
            sys.exit(f"splice: landing of {instance}/{pin} on {net}, which it does not join")
        element = vias.pop((via, x, y), None)
        if element is None:
            sys.exit(f"splice: no {via} at {x} {y} in the start wiring of the touched nets")
        wiring[net].append(element)
    for net, box in landing_wires:
        half = min(box[2] - box[0], box[3] - box[1]) // 2
        found = [element for element in pieces if path_box(element, half) == box]
        if not found:
            sys.exit(f"splice: no met1 piece {box} in the start wiring of the touched nets")
        pieces.remove(found[0])
        wiring[net].append(found[0])
    # a net left with its driver alone keeps a met1 stub of its start wire, for the minimum area
    for net, (x0, y0, x1, y1) in landing_stubs:
        if len(final.get(net, [])) != 1 or routed_elements[net]:
            sys.exit(f"splice: stub of {net}, which has more than its driver")
        wiring[net].append("met1 ( %d %d ) ( %s %s )" % (x0, y0, "*" if x1 == x0 else x1, "*" if y1 == y0 else y1))
    for name in touched:
        wiring[name].extend(routed_elements[name])

    # new vias of the scratch session
    start_vias = {name for name, _, _ in start.statements("VIAS")}
    new_vias = []
    for name, first, last in routed.statements("VIAS"):
        if name not in start_vias:
            new_vias.extend(routed.lines[first:last + 1])

    # output
    out = []
    section_of_line = {}
    for section in ("VIAS", "SPECIALNETS", "NETS"):
        section_of_line[start.sections[section][0]] = section
    skip = set()
    for name in stubs:
        first, last = specials[name]
        skip.update(range(first, last + 1))
    replace = {}
    for name in touched:
        if name in nets:
            replace[nets[name][0]] = (nets[name][1], name)
    index = 0
    lines = start.lines
    while index < len(lines):
        line = lines[index]
        section = section_of_line.get(index)
        if section == "VIAS":
            out.append("VIAS %d ;" % (len(start.statements("VIAS")) + sum(1 for l in new_vias if l.lstrip().startswith("- "))))
        elif section == "SPECIALNETS":
            out.append("SPECIALNETS %d ;" % (len(specials) - len(stubs)))
        elif section == "NETS":
            out.append("NETS %d ;" % (len(nets) + len(stubs)))
        elif index == start.sections["VIAS"][1]:
            out.extend(new_vias)
            out.append(line)
        elif index == start.sections["NETS"][1]:
            for name in stubs:
                out.extend(join_net(name, final[name], start_net[name][2], wiring[name]))
            out.append(line)
        elif index in replace:
            last, name = replace[index]
            out.extend(join_net(name, final[name], start_net[name][2], wiring[name]))
            index = last
        elif index not in skip:
            out.append(line)
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    for name in sorted(touched):
        print(f"splice: {name}: {len(final[name])} pins, {len(wiring[name]) - len(routed_elements[name])} "
              f"start landing elements kept, {len(routed_elements[name])} routed elements")
    print(f"splice: {len(touched)} touched nets, {len(stubs)} stub nets moved to NETS, {len(new_vias)} via lines added")


if __name__ == "__main__":
    main()
