#!/bin/sh
# usage: bad_input.sh ACTIVITY OUT_DIR COMMAND [ARGUMENTS...]
# COMMAND is the power ratio without its activity and output arguments. It must refuse, with
# exit status 2 and no figures, two copies of ACTIVITY: one without the delay-and-sum, which
# leaves just under 95 % of the pins with activity, and one without any unit.

activity=$1
out=$2
shift 2
rm -rf "$out"
status=0

refuse() {
    case=$1
    prefixes=$2
    message=$3
    shift 3
    python3 tests/power/thin_activity.py "$activity" "$out/$case/idle.vcd" "$prefixes" || exit 1
    "$@" "$out/$case/idle.vcd" "$out/$case/idle.vcd" "$out/$case" > "$out/$case/run.log" 2>&1
    code=$?
    grep '^power ratio:' "$out/$case/run.log"
    if [ "$code" -ne 2 ] || [ -e "$out/$case/power_figures.txt" ] || ! grep -q -e "$message" "$out/$case/run.log"; then
        echo "bad input $case: the power ratio took it (exit $code), log in $out/$case/run.log"
        status=1
    else
        echo "bad input $case: refused with exit status $code"
    fi
}

refuse no_das u_das. '% of the pins, under 95.0 %' "$@"
refuse no_units u_ '% of the pins, under 95.0 %' "$@"
exit $status
