#!/bin/bash
# Runs the top-level testbenches on copies of the RTL with one planted fault each.
# Every mutant must make a testbench fail.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top}/mutants

# file # sed edit # share of cycles with out_ready high # cases
mutants=(
    "sram_512x32.sv#s/\.enable(p0_en | p0_writing),/.enable(p0_en),/#100#frame"
    "tiree_gwi.sv#s/or_image_late <= or_image_next;/or_image_late <= or_image;/#100#frame"
    "tiree_gwi.sv#s/fwd_p1_addr\[buffer\] = s_addr_far;/fwd_p1_addr[buffer] = s_addr;/#100#frame"
    "sequencer.sv#s/assign config_applied = cfg_done \&\& !err_inc \&\& !core_flush;/assign config_applied = cfg_req;/#100#malformed"
    "sequencer.sv#s/? !head_ready \&\& !readout_pending : !output_running/? 1'b1 : !output_running/#10#$here/scenarios/single_pair_frames.json"
    "sequencer.sv#s/: !output_running);/: 1'b1);/#10#$here/scenarios/two_pair_frames.json"
    "tiree_gwi.sv#s/das_source <= inv_das\[1\];/das_source <= inv_das[1] | das_source;/#10#$here/scenarios/two_pair_frames.json"
)

survivors=0
for index in "${!mutants[@]}"; do
    IFS='#' read -r file edit ready cases <<< "${mutants[$index]}"
    copy="$build/$index"
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/*.sv "$copy/rtl/"
    sed -i "$edit" "$copy/rtl/$file"
    if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
        echo "mutant $index ($file): the edit did not apply"
        survivors=$((survivors + 1))
        continue
    fi
    if READY="$ready" RTL_DIR="$copy/rtl" BUILD_DIR="$copy" "$here/run.sh" $cases > "$copy/run.log" 2>&1; then
        echo "mutant $index ($file): survived"
        survivors=$((survivors + 1))
    else
        echo "mutant $index ($file): killed ($(grep -m1 "FAIL\|Fatal\|%Error" "$copy/run.log"))"
    fi
done

if [ "$survivors" -ne 0 ]; then
    echo "$survivors mutants survived"
    exit 1
fi
echo "all ${#mutants[@]} mutants killed"
