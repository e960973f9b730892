#!/bin/bash
# Runs the memory wrapper testbench, then the top-level smoke testbench on the cases given
# (a name under tests/cases, a case folder, or a scenario file that the reference model turns
# into a case in the build folder; default: the frame case), all with Verilator. FFT_ENGINES sets the engine count of the top,
# READY the share of cycles in percent with out_ready high, RTL_DIR another copy of the RTL and
# BUILD_DIR the build folder.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
engines=${FFT_ENGINES:-2}
ready=${READY:-100}
build=${BUILD_DIR:-$root/build/unit/top}/engines$engines
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(frame)
fi
flags=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique -DFUNCTIONAL -DUNIT_DELAY=)
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/sky130_sram_*.v)

mkdir -p "$build"

# memory wrapper
verilator "${flags[@]}" --top-module tb_sram -Mdir "$build/obj_sram" "${models[@]}" \
    "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$rtl/sram_512x32.sv" "$here/tb_sram.sv" \
    > "$build/build_sram.log" 2>&1 || { tail -30 "$build/build_sram.log"; exit 1; }
"$build/obj_sram/Vtb_sram" +verilator+rand+reset+1

# Every register starts at one, so that the first assertion of each reset is an edge in
# two-state simulation.
verilator "${flags[@]}" --top-module tb_top "-GFFT_ENGINES=$engines" -Mdir "$build/obj_top" "${models[@]}" \
    "$rtl"/*.sv "$here/tb_top.sv" > "$build/build_top.log" 2>&1 || { tail -30 "$build/build_top.log"; exit 1; }

status=0
for name in "${cases[@]}"; do
    folder=$root/tests/cases/$name
    if [[ $name == *.json ]]; then
        folder=$build/cases/$(basename "$name" .json)
        python3 "$root/model/gen_case.py" "$name" "$folder" > /dev/null
    elif [[ $name == */* ]]; then
        folder=$name
    fi
    "$build/obj_top/Vtb_top" +verilator+rand+reset+1 "+ready=$ready" "+case=$folder" || status=1
done
exit $status
