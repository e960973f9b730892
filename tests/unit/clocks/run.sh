#!/bin/bash
# Builds and runs the clock unit testbench with Verilator, then its power-on case from random
# register values for each seed. RTL_DIR selects another copy of the RTL, BUILD_DIR the build folder.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/clocks}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seeds=${POWER_ON_SEEDS:-1 2 3 4 5 6 7 8}

mkdir -p "$build"
verilator --binary --timing -j "${SIM_THREADS:-2}" --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_clocks -Mdir "$build/obj" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_mux_test.sv" \
    "$rtl/clock_mux_glitchfree.sv" "$rtl/clocks.sv" \
    "$here/tb_clocks.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
"$build/obj/Vtb_clocks" || status=1

# power-on with clk_hi held high
started_high=0
for seed in $seeds; do
    log=$build/power_on_$seed.log
    "$build/obj/Vtb_clocks" +power_on +verilator+rand+reset+2 "+verilator+seed+$seed" \
        "+offset_ps=$((seed * 4999 % 40000))" > "$log" 2>&1 || status=1
    grep -e '^FAIL' -e '^power-on' -e '^tb_clocks' "$log" | sed "s/^/seed $seed: /"
    if grep -q '^FIGURE power_on_hi_enable 1' "$log"; then
        started_high=$((started_high + 1))
    fi
done
echo "power-on: $started_high seeds with the full gate's enable set at the reset"
if [ "$started_high" -eq 0 ]; then
    echo "FAIL power-on: no seed set the full gate's enable, so the clk_hi held high was never gated"
    status=1
fi
exit $status
