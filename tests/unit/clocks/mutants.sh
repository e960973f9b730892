#!/bin/bash
# Runs the clock testbench on copies of the RTL with one planted fault each.
# Every mutant must make the testbench fail.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/tiree_gwi/top/clocks}/mutants
file=clock_mux_glitchfree.sv

mutants=(
    "s/hi_enable <= hi_owns \& hi_selected;/hi_enable <= hi_selected;/"
    "s/always_ff @(negedge clk_lo) begin/always_ff @(posedge clk_lo) begin/"
    "s/always_ff @(negedge clk_hi or negedge hi_rst_n) begin/always_ff @(posedge clk_hi or negedge hi_rst_n) begin/"
    "s/lo_enable <= ~lo_rst_n | (lo_owns \& ~lo_rate_sel);/lo_enable <= ~lo_rst_n | ~lo_rate_sel;/"
    "s/end else if (lo_owns \&\& lo_rate_sel) begin/end else if (lo_rate_sel) begin/"
    "s/end else if (hi_owns \&\& !hi_selected) begin/end else if (!hi_selected) begin/"
)

survivors=0
for index in "${!mutants[@]}"; do
    copy="$build/$index"
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/*.sv "$copy/rtl/"
    sed -i "${mutants[$index]}" "$copy/rtl/$file"
    if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
        echo "mutant $index: the edit did not apply"
        survivors=$((survivors + 1))
        continue
    fi
    if RTL_DIR="$copy/rtl" BUILD_DIR="$copy" "$here/run.sh" > "$copy/run.log" 2>&1; then
        echo "mutant $index: survived"
        survivors=$((survivors + 1))
    else
        echo "mutant $index: killed ($(grep -m1 FAIL "$copy/run.log" || tail -1 "$copy/run.log"))"
    fi
done

if [ "$survivors" -ne 0 ]; then
    echo "$survivors mutants survived"
    exit 1
fi
echo "all ${#mutants[@]} mutants killed"
