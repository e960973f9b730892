#!/bin/bash
# Builds and runs the clock unit testbench with Verilator.
# RTL_DIR selects another copy of the RTL, BUILD_DIR the build folder.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-/var/cache/tiree_gwi/top/clocks}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_clocks -Mdir "$build/obj" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_mux_test.sv" \
    "$rtl/clock_mux_glitchfree.sv" "$rtl/clocks.sv" \
    "$here/tb_clocks.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vtb_clocks"
