#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : band selector and tag packer unit tests
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/science
out=${BAND_BUILD:-$root/build/band}
rtl="$root/rtl/backend/sync_fifo.sv $root/rtl/science/band_select.sv $root/rtl/science/tag_packer.sv
     $root/rtl/science/science_path.sv"
prims="$root/sim/prims/pdpw16kd.sv $root/sim/prims/dp16kd.sv"
cases=${CASES:-"edges boundaries background burst random settings stall reset fault"}
jobs_max=${BAND_JOBS:-2}
passed=0
failed=0
mkdir -p "$out"

. "$root/tests/lib/throttle.sh"

result() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1"
    fi
}

# run_case NAME BUILD_FOLDER VVP: simulate one case and check its log
run_case() {
    status=1
    if python3 "$tests/science_cases.py" case "$1" "$2/$1.txt" &&
       vvp -n "$3" +case="$2/$1.txt" +log="$2/$1.log" > "$2/$1.vvp.log" 2>&1 &&
       grep -q "RESULT PASS" "$2/$1.vvp.log" &&
       ! grep -q "DP16KD" "$2/$1.vvp.log"; then
        python3 "$tests/science_cases.py" check "$1" "$2/$1.log" > "$2/$1.check" 2>&1
        status=$?
    fi
    echo $status > "$2/$1.status"
}

# ============================================================================
# Lint and model
# ============================================================================

verilator --lint-only -Wall "$root/scripts/lint.vlt" "$tests/lint.vlt" "$root/rtl/prims/ecp5_blackbox.sv" \
    $rtl --top-module science_path > "$out/lint.log" 2>&1
result lint $?

python3 -m pytest -q "$root/tests/model/test_science.py" > "$out/pytest.log" 2>&1
result model_science $?

# ============================================================================
# Cases
# ============================================================================

iverilog -g2012 -o "$out/tb.vvp" "$tests/tb_science.sv" $prims $rtl 2> "$out/iverilog.log"
compiled=$?

for name in $cases; do
    rm -f "$out/$name.status" "$out/$name.check"
    if [ $compiled -eq 0 ]; then
        throttle "$jobs_max" "$out/jobs.txt"
        run_case "$name" "$out" "$out/tb.vvp" &
    fi
done

# ============================================================================
# Planted faults, each must make its case fail
# ============================================================================

# name, file, case, original text, planted text
mutants="band_edge|band_select.sv|edges|c_distance[24:0] < {4'd0, c_span}|c_distance[24:0] <= {4'd0, c_span}
packet_size|band_select.sv|boundaries|selected == PACKET_TAGS - 8'd1|selected == PACKET_TAGS - 8'd2
offset_limit|band_select.sv|boundaries|e_distance[23:8] != 16'd0|e_distance[23:9] != 15'd0
ready_ignored|tag_packer.sv|reset|end else if (tg_ready) begin|end else begin
mark_never_set|band_select.sv|fault|{first_now, e_fault, dropped_now, kept_now}|{first_now, 1'b0, dropped_now, kept_now}
loss_close_unmarked|band_select.sv|fault|(a_close && !a_open)|1'b0"

# The loop reads a here-document, so the simulations it starts are children
# of this shell and the wait below covers them.
while IFS='|' read -r mutant file name original planted; do
    mkdir -p "$out/mutant_$mutant"
    rm -f "$out/mutant_$mutant/$name.status"
    throttle "$jobs_max" "$out/jobs.txt"
    (
        sources=""
        for source in $rtl; do
            if [ "$(basename "$source")" = "$file" ]; then
                python3 - "$source" "$out/mutant_$mutant/$file" "$original" "$planted" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    sys.exit(f"planted fault text not found once in {sys.argv[1]}")
open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))
PY
                [ $? -eq 0 ] || { echo 2 > "$out/mutant_$mutant/$name.status"; exit 0; }
                sources="$sources $out/mutant_$mutant/$file"
            else
                sources="$sources $source"
            fi
        done
        if iverilog -g2012 -o "$out/mutant_$mutant/tb.vvp" "$tests/tb_science.sv" $prims $sources \
               2> "$out/mutant_$mutant/iverilog.log"; then
            run_case "$name" "$out/mutant_$mutant" "$out/mutant_$mutant/tb.vvp"
        else
            echo 2 > "$out/mutant_$mutant/$name.status"
        fi
    ) &
done <<EOF
$mutants
EOF
wait

for name in $cases; do
    status=1
    [ -f "$out/$name.status" ] && status=$(cat "$out/$name.status")
    [ -f "$out/$name.check" ] && cat "$out/$name.check"
    result "case_$name" "$status"
done

echo "$mutants" | while IFS='|' read -r mutant file name original planted; do
    status=2
    [ -f "$out/mutant_$mutant/$name.status" ] && status=$(cat "$out/mutant_$mutant/$name.status")
    # a planted fault is caught when its case runs and fails
    if [ "$status" -eq 1 ]; then
        echo "PASS mutant_$mutant caught by case_$name"
    else
        echo "FAIL mutant_$mutant not caught by case_$name (status $status)"
    fi
done > "$out/mutants.txt"
cat "$out/mutants.txt"
passed=$((passed + $(grep -c '^PASS' "$out/mutants.txt")))
failed=$((failed + $(grep -c '^FAIL' "$out/mutants.txt")))

# ============================================================================
# Check of the check
# ============================================================================

status=1
if [ -f "$out/edges.log" ]; then
    python3 "$tests/science_cases.py" selftest edges "$out/edges.log" > "$out/selftest.log" 2>&1
    status=$?
    grep "selftest" "$out/selftest.log"
fi
result checker_catches_errors $status

# The settings case must fail when the settings are taken a cycle early or late.
status=1
if [ -f "$out/settings.log" ]; then
    SCIENCE_LATCH_SHIFT=-1 python3 "$tests/science_cases.py" check settings "$out/settings.log" \
        > "$out/latch_early.log" 2>&1
    early=$?
    SCIENCE_LATCH_SHIFT=1 python3 "$tests/science_cases.py" check settings "$out/settings.log" \
        > "$out/latch_late.log" 2>&1
    late=$?
    [ $early -eq 1 ] && [ $late -eq 1 ]
    status=$?
fi
result settings_latch_rule_checked $status

# The checker must fail when its model puts the band edge one unit off.
status=1
if [ -f "$out/edges.log" ]; then
    rm -rf "$out/model_mutant"
    mkdir -p "$out/model_mutant"
    cp -r "$root/model/altmodel" "$out/model_mutant/altmodel"
    python3 - "$out/model_mutant/altmodel/science.py" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
original = "return Band(centre - half_width, centre + half_width)"
if text.count(original) != 1:
    sys.exit("model fault text not found")
open(path, "w").write(text.replace(original, "return Band(centre - half_width, centre + half_width + 1)"))
PY
    if [ $? -eq 0 ]; then
        ALTMODEL_PATH="$out/model_mutant" python3 "$tests/science_cases.py" check edges "$out/edges.log" \
            > "$out/model_mutant/check.log" 2>&1
        checker=$?
        ALTMODEL_PATH="$out/model_mutant" python3 -m pytest -q "$root/tests/model/test_science.py" \
            > "$out/model_mutant/pytest.log" 2>&1
        unit=$?
        [ $checker -eq 1 ] && [ $unit -eq 1 ]
        status=$?
    fi
fi
result model_fault_caught $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
