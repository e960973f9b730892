#!/bin/sh
# usage: run.sh LOG COMMAND [ARGUMENTS...]

log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

grep '^FIGURE' "$log"
for figure in mode known_ns ready_after_release_ns watch_start_ns watch_end_ns; do
    if ! grep -q "^FIGURE $figure " "$log"; then
        echo "reset X check: no $figure figure in $log"
        status=1
    fi
done

last=$(grep -v '^- ' "$log" | grep -v -i 'warning' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    grep -e '^ERROR' "$log" | head -n 8
    grep -e '^BENCH' "$log" | tail -n 1
    echo "reset X check failed, log in $log"
    exit 1
fi
echo "reset X check passed, log in $log"
