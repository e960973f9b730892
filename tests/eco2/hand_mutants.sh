#!/bin/bash
# Hand mutants of the release 1.5 sequencer change, each run on the level's runs that hold the
# cases of eco/eco2_cases.patch. The unchanged RTL runs first and must pass every run.
# usage: tests/eco2/hand_mutants.sh [COPY [OUT]], from the project's root
set -u

copy=$(realpath -m "${1:-build/eco2/src}")
out=$(realpath -m "${2:-build/eco2/hand_mutants}")
design=designs/tiree_gwi_100_eco2.json
cases_patch=eco/eco2_cases.patch
jobs=${ECO2_HAND_JOBS:-3}
make_hand="make --no-print-directory -f tools/eco2_checks.mk ECO2_HAND_DESIGN=$design"

die() {
    echo "hand mutants: $*" >&2
    exit 2
}

for file in "$design" "$cases_patch" "$copy/rtl/sequencer.sv" "$copy/tb/tiree_gwi_tb.sv"; do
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

# mutants: name, then the exact text of the level's sequencer and its replacement
mutate() {
    python3 - "$1" "$2" <<'EOF'
import sys

name, path = sys.argv[1], sys.argv[2]
count = "            if (reopen) begin\n                pair_count <= 8'd1;\n"
edits = {
    "unchanged": [],
    "zero_test_dropped": [
        ("assign count_reached = pairs_per_frame != 8'd0 && pair_count >= pairs_per_frame;",
         "assign count_reached = pair_count >= pairs_per_frame;")],
    "zero_test_bits_3_0": [
        ("assign count_reached = pairs_per_frame != 8'd0 &&",
         "assign count_reached = pairs_per_frame[3:0] != 4'd0 &&")],
    "zero_test_bits_7_4": [
        ("assign count_reached = pairs_per_frame != 8'd0 &&",
         "assign count_reached = pairs_per_frame[7:4] != 4'd0 &&")],
    "zero_test_without_bit_5": [
        ("assign count_reached = pairs_per_frame != 8'd0 &&",
         "assign count_reached = {pairs_per_frame[7:6], pairs_per_frame[4:0]} != 7'd0 &&")],
    "zero_test_without_bit_6": [
        ("assign count_reached = pairs_per_frame != 8'd0 &&",
         "assign count_reached = {pairs_per_frame[7], pairs_per_frame[5:0]} != 7'd0 &&")],
    "zero_test_without_bit_7": [
        ("assign count_reached = pairs_per_frame != 8'd0 &&",
         "assign count_reached = pairs_per_frame[6:0] != 7'd0 &&")],
    "hold_dropped": [
        ("end else if (accept && pair_count != 8'hFF) begin", "end else if (accept) begin")],
    "hold_at_254": [
        ("end else if (accept && pair_count != 8'hFF) begin",
         "end else if (accept && pair_count != 8'hFE) begin")],
    "hold_blocks_load": [
        (count, count.replace("if (reopen)", "if (reopen && pair_count != 8'hFF)"))],
    "hold_blocks_all": [
        (count, "            if (accept && pair_count == 8'hFF) begin\n            end else if (reopen) begin\n"
                "                pair_count <= 8'd1;\n"),
        ("end else if (accept && pair_count != 8'hFF) begin", "end else if (accept) begin")],
}
if name == "list":
    print(" ".join(edits))
    sys.exit(0)
text = open(path).read()
for old, new in edits[name]:
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to change is found {text.count(old)} times in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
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
    mutate "$name" "$dir/src/rtl/sequencer.sv" || die "$name does not apply"
    if [ "$name" != unchanged ] && cmp -s "$copy/rtl/sequencer.sv" "$dir/src/rtl/sequencer.sv"; then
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
