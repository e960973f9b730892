"""Copy a flat Verilog netlist with one output port turned into a plain wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is not a port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    replacement = "" if wire.search(text) else r"\1wire\2" + port + ";\n"
    text, count = declaration.subn(replacement, text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
