#!/bin/bash
# Hand mutants of the release 1.6 flush change to the parser and the sequencer, each run on the
# level's runs that hold the cases of eco/eco2_flush_cases.patch. The unchanged RTL runs first and
# must pass every run.
# usage: tests/eco2/flush_mutants.sh [COPY [OUT]], from the project's root
set -u

copy=$(realpath -m "${1:-build/eco2/src}")
out=$(realpath -m "${2:-build/eco2/flush_mutants}")
design=designs/tiree_gwi_100_eco2.json
cases_patch=eco/eco2_flush_cases.patch
jobs=${ECO2_HAND_JOBS:-3}
make_hand="make --no-print-directory -f tools/eco2_checks.mk ECO2_HAND_DESIGN=$design"

die() {
    echo "flush mutants: $*" >&2
    exit 2
}

for file in "$design" "$cases_patch" "$copy/rtl/packet_parser.sv" "$copy/rtl/sequencer.sv" \
    "$copy/tb/tiree_gwi_tb.sv"; do
    [ -f "$file" ] || die "$file is missing"
done

# runs that hold a new case
mapfile -t new_cases < <(sed -n 's#^+++ b/tests/cases/\([^/]*\)/scenario.json$#\1#p' "$cases_patch")
[ ${#new_cases[@]} -gt 0 ] || die "$cases_patch names no case"
for name in "${new_cases[@]}"; do
    [ -f "$copy/tests/cases/$name/out.hex" ] || die "case $name has no out.hex in $copy"
done
mapfile -t runs < <(python3 - "$design" "${new_cases[@]}" <<'EOF'
import json
import sys

design, new = sys.argv[1], set(sys.argv[2:])
for args in json.load(open(design))["bench"]["plusargs"]:
    tests = [word[len("+test="):] for word in args.split() if word.startswith("+test=")]
    if tests and new & set(tests[0].split(",")):
        print(args)
EOF
)
[ ${#runs[@]} -gt 0 ] || die "no run of $design holds a new case"

# mutants: name, then for each edit the file, the exact text of the level's RTL and its replacement
mutate() {
    python3 - "$1" "$2" <<'EOF'
import os
import sys

name, rtl = sys.argv[1], sys.argv[2]
parser = "packet_parser.sv"
sequencer = "sequencer.sv"

flush_clear = "                cfg_req <= 1'b0;\n            end else begin\n                if (flush) begin\n"
register_held = ("(state == REGISTER_WAKE || state == REGISTER_APPLY || "
                 "(state == CONFIG_WAIT && is_register))")
applied = "assign config_applied = cfg_done && !err_inc;"


def flush_done(condition):
    return (parser, flush_clear,
            f"                if ({condition}) begin\n                    cfg_done <= 1'b1;\n"
            f"                end\n{flush_clear}")


edits = {
    "unchanged": [],
    "release_1_5": [
        flush_done("cfg_req"),
        (sequencer, applied, "assign config_applied = cfg_done && !err_inc && !core_flush;")],
    "sequencer_masks_flush": [
        (sequencer, applied, "assign config_applied = cfg_done && !err_inc && !core_flush;")],
    "sequencer_masks_register_ends": [
        (sequencer, applied, "assign config_applied = cfg_done && !err_inc && !(core_flush && cg_config_en);")],
    "sequencer_masks_copy_ends": [
        (sequencer, applied, "assign config_applied = cfg_done && !err_inc && !(core_flush && !cg_config_en);")],
    "flush_ends_every_packet": [flush_done("cfg_req")],
    "flush_ends_registers": [flush_done(f"cfg_req && {register_held}")],
    "flush_ends_loads": [flush_done(f"cfg_req && !{register_held}")],
    "flush_ends_waiting_packets": [flush_done("cfg_req && state == CONFIG_WAIT")],
    "flush_ends_granted_packets": [flush_done("cfg_req && state != CONFIG_WAIT")],
    "flush_keeps_request": [(parser, flush_clear, flush_clear[len("                cfg_req <= 1'b0;\n"):])],
    "write_under_flush": [
        (parser, "assign reg_write = (state == REGISTER_APPLY) & beat_valid;",
         "assign reg_write = (state == REGISTER_APPLY) & (beat_valid | flush);")],
    "flush_stops_copy": [(parser, "if (flush && !copying) begin", "if (flush) begin")],
    "copy_end_dropped_under_flush": [
        (parser, "                            cfg_done <= 1'b1;\n                            cfg_req <= 1'b0;\n"
                 "                            resync <= 1'b0;\n",
         "                            cfg_done <= !flush;\n                            cfg_req <= 1'b0;\n"
         "                            resync <= 1'b0;\n")],
}
if name == "list":
    print(" ".join(edits))
    sys.exit(0)
for file, old, new in edits[name]:
    path = os.path.join(rtl, file)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to change is found {text.count(old)} times in {path}")
    open(path, "w").write(text.replace(old, new))
EOF
}

read -r -a mutants < <(mutate list /dev/null)
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
echo "runs: ${runs[*]}" | tee -a "$summary"

status=0
for name in "${mutants[@]}"; do
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/src"
    cp -r "$copy/rtl" "$copy/tb" "$dir/src/"
    mutate "$name" "$dir/src/rtl" || die "$name does not apply"
    if [ "$name" != unchanged ] && diff -rq "$copy/rtl" "$dir/src/rtl" > /dev/null; then
        die "$name leaves the RTL unchanged"
    fi

    $make_hand eco2-hand-build ECO2_HAND_COPY="$dir/src" ECO2_HAND_OUT="$dir" > "$dir/make.log" 2>&1 \
        || die "$name: the bench does not build, see $dir/make.log"

    # runs in parallel, each on one thread
    number=0
    for args in "${runs[@]}"; do
        number=$((number + 1))
        args=$(echo "$args" | sed "s#+cases=[^ ]*#+cases=$copy/tests/cases/#")
        $make_hand eco2-hand-run ECO2_HAND_COPY="$dir/src" ECO2_HAND_OUT="$dir" ECO2_HAND_NAME="run$number" \
            ECO2_HAND_ARGS="$args" >> "$dir/make.log" 2>&1 &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
    done
    wait

    failed=0
    for number in $(seq 1 ${#runs[@]}); do
        verdict=$dir/run$number.verdict
        [ -s "$verdict" ] || die "$name: run $number left no verdict, see $dir/make.log"
        if [ "$(head -n 1 "$verdict")" != PASS ]; then
            failed=$((failed + 1))
            echo "  $name run $number (${runs[$((number - 1))]%% *}): $(head -n 1 "$verdict")" >> "$summary"
        fi
    done

    if [ "$name" = unchanged ]; then
        if [ $failed -ne 0 ]; then
            echo "unchanged RTL fails $failed of ${#runs[@]} runs, so no mutant can be judged" | tee -a "$summary"
            exit 1
        fi
        echo "unchanged: passes all ${#runs[@]} runs" | tee -a "$summary"
    elif [ $failed -ne 0 ]; then
        echo "$name: caught by $failed of ${#runs[@]} runs" | tee -a "$summary"
    else
        echo "$name: SURVIVES" | tee -a "$summary"
        status=1
    fi
done
exit $status
