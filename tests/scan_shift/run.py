#!/usr/bin/env python3
"""usage: run.py REPORT LOG COMMAND [ARGUMENTS...]"""

import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
CORE_CHAINS = 7
CHAIN_LINE = re.compile(r"chain (\d+): (core|acq) tree, (\d+) registers, ends on (\S+)")
FIGURE_LINE = re.compile(r"FIGURE chain (\d+) length (-?\d+) expected (\d+) bits_compared (\d+) mismatches (\d+)")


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
        chain, tree, length = int(match[1]), match[2], int(match[3])
        if chain in chains:
            problems.append(f"{path}:{number}: chain {chain} given twice")
        chains[chain] = (tree, length)
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    trees = [tree for tree, _ in chains.values()]
    if trees.count("core") != CORE_CHAINS or trees.count("acq") != CHAINS - CORE_CHAINS:
        problems.append(f"{path}: {trees.count('core')} core and {trees.count('acq')} acq chains, "
                        f"expected {CORE_CHAINS} and {CHAINS - CORE_CHAINS}")
    return chains, problems


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    report, log, command = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]

    chains, problems = read_report(report)
    if problems:
        for problem in problems:
            print(f"scan shift check: {problem}")
        print("scan shift check failed before simulation")
        return 1

    lengths = [f"+length{chain}={chains[chain][1]}" for chain in range(CHAINS)]
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        status = subprocess.run(command + lengths, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace").splitlines()

    figures = {}
    for line in text:
        match = FIGURE_LINE.fullmatch(line.strip())
        if match:
            figures[int(match[1])] = match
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

    verdicts = [line for line in text if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        failed = True
    if failed:
        for line in text:
            if line.startswith("ERROR") or line.startswith("BENCH"):
                print(line)
        print(f"scan shift check failed (exit status {status}), log in {log}")
        return 1
    print(f"scan shift check passed, {CHAINS} chains, log in {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
