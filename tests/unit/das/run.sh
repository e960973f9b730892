#!/bin/bash
# Builds and runs the delay-and-sum testbench with Verilator.
# RTL_DIR selects another copy of the RTL, BUILD_DIR the build folder, MODEL another
# reference model file, SEED another draw of the random cases.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/das}
model=${MODEL:-$root/model/tiree_model.py}

mkdir -p "$build"
python3 "$here/make_vectors.py" --model "$model" --seed "${SEED:-1}" --out "$build/vectors"
cases=$(wc -l < "$build/vectors/cases.txt")

verilator --lint-only -Wall --top-module das "$rtl/das.sv"

verilator --binary --timing -j 2 --assert --top-module tb_das -Mdir "$build/obj" \
    "$rtl/das.sv" "$here/tb_das.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vtb_das" +vectors="$build/vectors" +cases="$cases" +verilator+error+limit+50 | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
