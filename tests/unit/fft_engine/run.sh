#!/bin/bash
# Builds and runs the FFT engine testbench with Verilator.
# RTL_DIR selects another copy of the RTL, BUILD_DIR the build folder, MODEL another
# reference model file with the same fft() function.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/fft_engine}
model=${MODEL:-$root/model/tiree_model.py}

mkdir -p "$build"
python3 "$here/make_vectors.py" --model "$model" "$build/vectors.hex"

verilator --lint-only -Wall --top-module fft_engine \
    "$rtl/fft_butterfly.sv" "$rtl/fft_complex_multiplier.sv" "$rtl/fft_engine.sv"

verilator --binary --timing -j 2 --assert --timescale 1ns/1ps --top-module tb_fft_engine -Mdir "$build/obj" \
    "$rtl/fft_butterfly.sv" "$rtl/fft_complex_multiplier.sv" "$rtl/fft_engine.sv" \
    "$here/tb_fft_engine.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vtb_fft_engine" +vectors="$build/vectors.hex"
