#!/bin/bash
# Runs the clock testbench on copies of the RTL with one planted fault each. Every mutant
# must make the testbench fail, and every mutant listed as equivalent must pass.
# MUTANTS selects some by name.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/clocks}/mutants
file=clock_mux_glitchfree.sv
mkdir -p "$build"

# Each edit replaces a run of lines ("-") with new lines ("+"), compared without indentation,
# and must match exactly once.
#
# q1 is equivalent: while lo_rst_n is low the reset holds lo_token and the synchronizers at
# zero, so lo_owns is 1 and lo_rate_sel is 0, and the remaining term already sets lo_enable.
cat > "$build/list" <<'LIST'
mutant t0 full enable ignores the token
- hi_enable <= hi_owns & hi_selected;
+ hi_enable <= hi_selected;

mutant t1 monitor enable loads on the rising edge of clk_lo
- always_ff @(negedge clk_lo) begin
- lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);
+ always_ff @(posedge clk_lo) begin
+ lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);

mutant t2 full enable loads on the rising edge of clk_hi
- always_ff @(negedge clk_hi or posedge lo_reset_seen[1]) begin
+ always_ff @(posedge clk_hi or posedge lo_reset_seen[1]) begin

mutant t3 monitor enable ignores the token
- lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);
+ lo_enable <= ~lo_rst_n | ~lo_rate_sel;

mutant t4 monitor side passes a token that it does not hold
- end else if (lo_owns && lo_rate_sel) begin
+ end else if (lo_rate_sel) begin

mutant t5 full side passes a token that it does not hold
- end else if (hi_owns && !hi_selected) begin
+ end else if (!hi_selected) begin

mutant 0 hi_enable no longer cleared by lo_reset_seen
- always_ff @(negedge clk_hi or posedge lo_reset_seen[1]) begin
- if (lo_reset_seen[1]) begin
+ always_ff @(negedge clk_hi) begin
+ if (1'b0) begin

mutant 1 scan gate ignores test_mode
- sky130_fd_sc_hd__nand2_2 u_gate_test (
- .A(test_mode),
+ sky130_fd_sc_hd__nand2_2 u_gate_test (
+ .A(1'b1),

mutant 2 full gate's A_N tied 0
- sky130_fd_sc_hd__nand3b_4 u_gate_hi (
- .A_N(test_mode),
+ sky130_fd_sc_hd__nand3b_4 u_gate_hi (
+ .A_N(1'b0),

mutant 3 monitor gate's A_N tied 0
- sky130_fd_sc_hd__nand3b_4 u_gate_lo (
- .A_N(test_mode),
+ sky130_fd_sc_hd__nand3b_4 u_gate_lo (
+ .A_N(1'b0),

mutant 4 lo_enable set asynchronously by the reset
- always_ff @(negedge clk_lo) begin
- lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);
+ always_ff @(negedge clk_lo or negedge lo_rst_n) begin
+ if (!lo_rst_n) lo_enable <= 1'b1;
+ else lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);

mutant 5 hi_enable cleared asynchronously by the reset
- always_ff @(negedge clk_hi or posedge lo_reset_seen[1]) begin
- if (lo_reset_seen[1]) begin
+ always_ff @(negedge clk_hi or negedge hi_rst_n or posedge lo_reset_seen[1]) begin
+ if (!hi_rst_n || lo_reset_seen[1]) begin

mutant 6 hi_enable cleared one clk_lo edge after the reset
- always_ff @(negedge clk_hi or posedge lo_reset_seen[1]) begin
- if (lo_reset_seen[1]) begin
+ always_ff @(negedge clk_hi or posedge lo_reset_seen[0]) begin
+ if (lo_reset_seen[0]) begin

mutant 7 hi_token seen one clk_lo cycle later on the monitor side
- logic test_gated_n;
+ logic test_gated_n;
+ logic hi_token_late;
+ always_ff @(posedge clk_lo) hi_token_late <= hi_token;
- .d({rate_sel, hi_token}),
+ .d({rate_sel, hi_token_late}),

mutant 8 scan gate passes test_mode in place of scan_clk
- .B(scan_clk),
+ .B(1'b1),

mutant s1 u_select ignores the full gate
- .A(hi_gated_n),
+ .A(1'b1),

mutant s2 u_select ignores the monitor gate
- .B(lo_gated_n),
+ .B(1'b1),

mutant s3 u_select ignores the scan gate
- .C(test_gated_n),
+ .C(1'b1),

equivalent q1 lo_enable without the ~lo_rst_n term
- lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);
+ lo_enable <= lo_owns & ~lo_rate_sel;
LIST

apply() {
    python3 - "$build/list" "$1" "$2" <<'PY'
import sys

listing, name, path = sys.argv[1:]
entries = {}
current = None
for line in open(listing):
    line = line.rstrip("\n")
    words = line.split(maxsplit=2)
    if words and words[0] in ("mutant", "equivalent"):
        current = entries[words[1]] = []
    elif line.startswith("- "):
        if not current or current[-1][1]:
            current.append(([], []))
        current[-1][0].append(line[2:])
    elif line.startswith("+ "):
        current[-1][1].append(line[2:])

text = open(path).read().split("\n")
for old, new in entries[name]:
    stripped = [line.strip() for line in text]
    places = [i for i in range(len(text)) if stripped[i:i + len(old)] == old]
    if len(places) != 1:
        sys.exit(f"{name}: edit matches {len(places)} times")
    start = places[0]
    indent = text[start][: len(text[start]) - len(text[start].lstrip())]
    text[start:start + len(old)] = [indent + line for line in new]
open(path, "w").write("\n".join(text))
PY
}

names=${MUTANTS:-$(awk '$1 == "mutant" || $1 == "equivalent" { print $2 }' "$build/list")}
errors=0
count=0
for name in $names; do
    kind=$(awk -v name="$name" '$2 == name { print $1 }' "$build/list")
    copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/*.sv "$copy/rtl/"
    count=$((count + 1))
    if ! apply "$name" "$copy/rtl/$file" || cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
        echo "$kind $name: the edit did not apply"
        errors=$((errors + 1))
        continue
    fi
    if RTL_DIR="$copy/rtl" BUILD_DIR="$copy" "$here/run.sh" > "$copy/run.log" 2>&1; then
        verdict=passed
    else
        verdict=failed
    fi
    first=$(grep -m1 FAIL "$copy/run.log" || tail -1 "$copy/run.log")
    checks=$(grep -o 'FAIL count [a-z-]*' "$copy/run.log" | cut -d ' ' -f 3 | sort -u | tr '\n' ' ')
    if [ "$kind" = mutant ] && [ "$verdict" = failed ]; then
        echo "mutant $name: killed ($first)"
        echo "    checks failed: $checks"
    elif [ "$kind" = mutant ]; then
        echo "mutant $name: survived"
        errors=$((errors + 1))
    elif [ "$verdict" = passed ]; then
        echo "equivalent $name: passed, as expected"
    else
        echo "equivalent $name: failed ($first)"
        errors=$((errors + 1))
    fi
done

if [ "$errors" -ne 0 ]; then
    echo "$errors of $count mutants not as expected"
    exit 1
fi
echo "all $count mutants as expected"
