#!/bin/sh
# usage: run.sh VCD WINDOW TRAILER COMMAND [ARGUMENTS...]
# the first run prints WINDOW_start_ns and WINDOW_end_ns, the second dumps that window

vcd=$1
window=$2
trailer=$3
shift 3
base=${vcd%.vcd}
mkdir -p "$(dirname "$vcd")"
rm -f "$vcd" "$vcd.part"

verdict() {
    last=$(grep -v -e "$trailer" "$1" | tail -n 1)
    if [ "$2" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        grep -e '^ERROR' -e 'BENCH' "$1" | head -n 12
        echo "power run failed (exit $2), log in $1"
        exit 1
    fi
}

# window
start=$(date +%s)
"$@" > "$base.log" 2>&1
verdict "$base.log" $?
from=$(sed -n "s/^FIGURE ${window}_start_ns \([0-9]*\)$/\1/p" "$base.log")
to=$(sed -n "s/^FIGURE ${window}_end_ns \([0-9]*\)$/\1/p" "$base.log")
if [ -z "$from" ] || [ -z "$to" ] || [ "$to" -le "$from" ]; then
    echo "power run: no ${window} window in $base.log"
    exit 1
fi
echo "$(basename "$base"): bench passed in $(( $(date +%s) - start )) s, window $from to $to ns"

# activity
start=$(date +%s)
"$@" +activity_vcd="$vcd.part" +activity_from_ns="$from" +activity_to_ns="$to" > "$base.activity.log" 2>&1
verdict "$base.activity.log" $?
if ! grep -q "^FIGURE activity_to_ns $to$" "$base.activity.log"; then
    echo "power run: the activity window did not close at $to ns, log in $base.activity.log"
    exit 1
fi
grep '^FIGURE' "$base.log" > "$base.figures"
if ! grep '^FIGURE' "$base.activity.log" | grep -v '^FIGURE activity_' | cmp -s - "$base.figures"; then
    echo "power run: the run with activity printed other figures than $base.log"
    exit 1
fi

# The simulator closes the dump with every signal unknown and a last time at the end of the
# run, which would stretch the window, so the file is cut at its dumpoff line.
offset=$(grep -b -m 1 -F -x '$dumpoff' "$vcd.part" | cut -d: -f1)
if [ -z "$offset" ]; then
    echo "power run: no end of window in $vcd.part"
    exit 1
fi
truncate -s "$offset" "$vcd.part"
mv "$vcd.part" "$vcd"
echo "$(basename "$base"): activity of $from to $to ns in $vcd, $(( $(date +%s) - start )) s"
