import argparse

from def_text import load_plan


def quote(text):
    if any(character in text for character in "{}") or text.endswith("\\"):
        raise SystemExit(f"plan: name {text!r} can't be passed to Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write an ECO plan as Tcl dicts for the scratch session.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = load_plan(args.plan)
    cells = []
    for cell in plan["cells"]:
        inputs = " ".join(f"{quote(pin)} {quote(net)}" for pin, net in cell["inputs"].items())
        cells.append(f"{{spare {quote(cell['spare'])} master {quote(cell['master'])} inputs {{{inputs}}} "
                     f"output {{pin {quote(cell['output']['pin'])} net {quote(cell['output']['net'])}}}}}")
    moves = [f"{{inst {quote(move['inst'])} pin {quote(move['pin'])} from {quote(move['from'])} to {quote(move['to'])}}}"
             for move in plan["moves"]]
    with open(args.out, "w") as handle:
        handle.write("set plan_cells {\n" + "".join(f"    {cell}\n" for cell in cells) + "}\n")
        handle.write("set plan_moves {\n" + "".join(f"    {move}\n" for move in moves) + "}\n")


if __name__ == "__main__":
    main()
