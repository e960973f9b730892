import argparse
import re
import sys

from def_text import Def, split_net


def unescape(name):
    return name.replace("\\", "")


def quote(text):
    if any(character in text for character in "{}\\"):
        sys.exit(f"wires: name {text!r} can't be passed to Tcl")
    return "{" + text + "}"


# One wiring element of DEF (a path after ROUTED or NEW) as encoder steps: the path's layer,
# then points, vias and patches in order. A '*' repeats the previous coordinate.
def steps(element):
    tokens = re.findall(r"\([^)]*\)|\S+", element)
    layer = tokens[0]
    result = [("path", layer)]
    x = y = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token[1:-1].split()
            if len(values) != 2:
                sys.exit(f"wires: unread point {token} in {element!r}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            result.append(("point", x, y))
        elif token == "RECT":
            values = tokens[index + 1][1:-1].split()
            result.append(("rect", *[int(v) for v in values]))
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w]*", token):
            result.append(("via", token))
        else:
            sys.exit(f"wires: unread token {token} in {element!r}")
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the touched nets of a patched DEF as Tcl for the wire encoder.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = set(handle.read().split())
    design = Def(args.def_file)
    found = set()
    with open(args.out, "w") as handle:
        handle.write("set eco_wires {\n")
        for name, first, last in design.statements("NETS"):
            if unescape(name) not in touched:
                continue
            found.add(unescape(name))
            _, pins, _, elements = split_net(design.statement_text(first, last))
            pin_text = " ".join(f"{{{quote(unescape(inst))} {pin}}}" for inst, pin in pins)
            step_text = " ".join("{" + " ".join(str(part) for part in step) + "}"
                                 for element in elements for step in steps(element))
            handle.write(f"    {{{quote(unescape(name))} {{{pin_text}}} {{{step_text}}}}}\n")
        handle.write("}\n")
    missing = touched - found
    if missing:
        sys.exit(f"wires: touched nets not in NETS of {args.def_file}: {sorted(missing)[:5]}")
    print(f"wires: {len(found)} touched nets written for the encoder")


if __name__ == "__main__":
    main()
