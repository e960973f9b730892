#!/usr/bin/env python3
# Writes the scenario of the case warp_first_bin to standard output (the dispersion table goes in as
# a raw load): python3 tests/grade100/make_warp_first_bin.py > tests/grade100/cases/warp_first_bin/scenario.json
import json
import sys

# output bin: (s, f, g)
ENTRIES = {
    0: (510, 96, 16384),
    1: (511, 64, 16384),
    2: (509, 32, 12288),
    3: (508, 127, 16384),
    4: (511, 0, 8192),
    5: (510, 0, 8192),
    6: (255, 100, 16384),
    7: (254, 127, 12288),
}

words = [0] * 512
for k, (s, f, g) in ENTRIES.items():
    words[k] = s | (f << 9) | (g << 16)
beats = [words[2 * b] | (words[2 * b + 1] << 32) for b in range(256)]
raw = [["%016x" % (3 << 56), 0]] + [["%016x" % v, int(b == 255)] for b, v in enumerate(beats)]

events = [
    {"null": {}},
    {"table": "twiddle"},
    "RAW",
    {"table": "path"},
    {"reg": {"addr": 0, "value": 2}},
    {"frame": {"pairs": 2, "start": 5}},
    {"frame": {"pairs": 2, "start": 96}},
]
scenario = {
    "seed": 41,
    "description": "explicit dispersion table whose first output bins read source bins 508 to 511, "
                   "254 and 255, so that the warp's first reads are of the words that the forward "
                   "transform writes last; two frames of two random traces",
    "params": {"trace": "random", "amplitude": 6000.0},
    "events": events,
}

# one raw beat a line, eight zero beats a line
lines = []
row = []
for beat in raw:
    text = json.dumps(beat)
    if beat[0] == "0" * 16 and not beat[1]:
        row.append(text)
        if len(row) == 8:
            lines.append(", ".join(row))
            row = []
        continue
    if row:
        lines.append(", ".join(row))
        row = []
    lines.append(text)
if row:
    lines.append(", ".join(row))
raw_text = '{"raw": [\n      ' + ",\n      ".join(lines) + "\n    ]}"

out = ['{', '  "seed": %d,' % scenario["seed"], '  "description": %s,' % json.dumps(scenario["description"]),
       '  "params": %s,' % json.dumps(scenario["params"]), '  "events": [']
items = [raw_text if e == "RAW" else json.dumps(e) for e in events]
out.append("    " + ",\n    ".join(items))
out += ['  ]', '}']
text = "\n".join(out) + "\n"
json.loads(text)
sys.stdout.write(text)
