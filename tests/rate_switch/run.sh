#!/bin/sh
# usage: run.sh LOG COMMAND [ARGUMENTS...]
# runs the rate-change bench with the simulator command given, keeps its log and prints its figures

log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

grep '^FIGURE' "$log"
for figure in switch_ns min_phase_ns; do
    if ! grep -q "^FIGURE $figure " "$log"; then
        echo "rate-change bench: no $figure figure in $log"
        status=1
    fi
done

# the simulator's exit status also carries failed assertions inside the design
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    grep -e '^ERROR' -e 'BENCH' -e 'rror' "$log" | head -n 12
    echo "rate-change bench failed (exit $status), log in $log"
    exit 1
fi
echo "rate-change bench passed, log in $log"
