#!/bin/bash
# Builds and runs the input unit testbench with Verilator, with clk_core at 82.5 MHz,
# at 25 MHz and switching between them, for each seed given (default 1 2 3).
# RTL_DIR selects another copy of the RTL, BUILD_DIR the build folder.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/input_unit}
rtl=${RTL_DIR:-$root/rtl}
seeds=${*:-1 2 3}

mkdir -p "$build"
verilator --binary --timing -j 2 --x-initial-edge -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_input_unit -Mdir "$build/obj" -o tb_input_unit \
    "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/fifo_async.sv" "$rtl/config_registers.sv" \
    "$rtl/packet_parser.sv" "$rtl/input_unit.sv" "$here/tb_input_unit.sv" \
    > "$build/build.log" 2>&1 || { echo "build failed, see $build/build.log"; exit 1; }

passed=0
failed=0
for rate in 0 1 2; do
    for seed in $seeds; do
        log="$build/rate${rate}_seed${seed}.log"
        "$build/obj/tb_input_unit" +verilator+seed+"$seed" +rate="$rate" > "$log" 2>&1
        if grep -q "^PASS" "$log"; then
            passed=$((passed + 1))
            grep "^PASS" "$log"
        else
            failed=$((failed + 1))
            echo "FAIL input_unit rate $rate seed $seed, see $log"
            grep "FAIL" "$log" | head -5
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
