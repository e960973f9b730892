#!/bin/sh
# usage: bad_input.sh SIMV CASE_DIR OUT_DIR
# SIMV is the readout testbench built by make monitor-readout. It must fail on three bad inputs:
# the case without its last trace, so that the frame never ends and no image arrives, and two
# runs whose observed stream is corrupted, one without out_last and one a beat short.

simv=$1
case_dir=$2
out=$3
rm -rf "$out"
mkdir -p "$out/no_image" || exit 1
status=0

# the last trace is 129 beats
beats=$(head -n 1 "$case_dir/len.hex")
beats=$((0x$beats - 129))
head -n "$beats" "$case_dir/in.hex" > "$out/no_image/in.hex"
{ printf '%08x\n' "$beats"; sed -n 2p "$case_dir/len.hex"; } > "$out/no_image/len.hex"
cp "$case_dir/out.hex" "$case_dir/marks.hex" "$out/no_image/"

refuse() {
    name=$1
    message=$2
    shift 2
    "$simv" "$@" > "$out/$name.log" 2>&1
    code=$?
    grep -e '^ERROR' -e '^readout clk_acq' -e 'READOUT' "$out/$name.log" | head -n 4
    if [ "$code" -eq 0 ] || grep -qx 'READOUT PASS' "$out/$name.log" || ! grep -q -e "$message" "$out/$name.log"; then
        echo "bad input $name: the testbench took it (exit $code), log in $out/$name.log"
        status=1
    else
        echo "bad input $name: failed with exit status $code"
    fi
}

refuse no_image 'no image arrived' +case="$out/no_image/" +limit_us=1200
refuse no_last 'no out_last on beat 1537' +case="$case_dir/" +fault=drop_last
refuse short_image 'has 1536 beats, not 1537' +case="$case_dir/" +fault=skip_beat
exit $status
