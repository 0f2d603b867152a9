#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : histogram unit tests
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/hist
out=${HIST_BUILD:-$root/build/hist}
rtl="$root/rtl/hist/sum_scheduler.sv $root/rtl/common/bram_dp16kd.sv $root/rtl/hist/hist_ram.sv $root/rtl/hist/hist_update.sv
     $root/rtl/hist/hist_mapper.sv $root/rtl/hist/hist_engine.sv $root/rtl/hist/hist_readout.sv
     $root/rtl/hist/hist_side.sv"
cases=${CASES:-"spacing random swap saturate flags clock reset stall overrun search boundary reset_skew"}
monitor=$root/tests/tb/tb_collision_monitor.sv
jobs=${HIST_JOBS:-0}
passed=0
failed=0
quick=0
schedule_only=0
[ "${1:-}" = "--quick" ] && quick=1
[ "${1:-}" = "--schedule" ] && schedule_only=1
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

# ============================================================================
# Lint
# ============================================================================

verilator --lint-only -Wall "$tests/lint.vlt" "$tests/dp16kd_stub.sv" $rtl --top-module hist_side \
    > "$out/lint.log" 2>&1
result lint $?

# ============================================================================
# Sum scheduler
# ============================================================================

mkdir -p "$out/sched"
status=1
if python3 "$tests/sched_check.py" case "$out/sched/case.txt" &&
   iverilog -g2012 -o "$out/sched/tb.vvp" "$tests/tb_sum_scheduler.sv" "$root/rtl/hist/sum_scheduler.sv" \
       2> "$out/sched/iverilog.log" &&
   vvp -n "$out/sched/tb.vvp" +case="$out/sched/case.txt" +log="$out/sched/log.txt" > "$out/sched/vvp.log"; then
    python3 "$tests/sched_check.py" check "$out/sched/log.txt"
    status=$?
fi
result scheduler $status

python3 "$tests/sched_check.py" selftest "$out/sched/log.txt"
result scheduler_check_catches_error $?

# --schedule stops here, for checks that need the scheduler alone
if [ $schedule_only -eq 1 ]; then
    echo "NOT RUN mapper and side cases: --schedule runs the scheduler alone"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# ============================================================================
# Bin mapper
# ============================================================================

mkdir -p "$out/mapper"
status=1
if iverilog -g2012 -o "$out/mapper/tb.vvp" "$tests/tb_mapper_bins.sv" "$root/rtl/hist/hist_mapper.sv" \
       2> "$out/mapper/iverilog.log"; then
    vvp -n "$out/mapper/tb.vvp" > "$out/mapper/vvp.log"
    grep -q "RESULT PASS" "$out/mapper/vvp.log"
    status=$?
fi
result mapper_bins $status

status=1
if vvp -n "$out/mapper/tb.vvp" +mutate > "$out/mapper/mutate.log"; then
    grep -q "RESULT FAIL" "$out/mapper/mutate.log"
    status=$?
fi
result mapper_check_catches_error $status

# ============================================================================
# Histogram side
# ============================================================================

iverilog -g2012 -s tb_hist_side -o "$out/tb_side.vvp" "$monitor" "$tests/tb_hist_side.sv" "$tests/dp16kd_stub.sv" $rtl \
    2> "$out/iverilog_side.log"
compiled=$?

# ============================================================================
# Band selectors behind hist_side
# ============================================================================

# The science path needs PDPW16KD, which is built on the project DP16KD
# model, so this bench uses that model for the histogram RAMs as well.
science="$root/rtl/backend/sync_fifo.sv $root/rtl/science/band_select.sv $root/rtl/science/tag_packer.sv
         $root/rtl/science/science_path.sv"
tap_prims="$root/sim/prims/dp16kd.sv $root/sim/prims/pdpw16kd.sv"
tap_case=random
tap_half=0x1000
tap_cycles=30000

# run_tap FOLDER MAPPER: the tap case on the given mapper source, status in FOLDER/status
run_tap() {
    throttle "$jobs" "$out/jobs.txt"
    (
        status=1
        sources=$(echo $rtl | sed "s|$root/rtl/hist/hist_mapper.sv|$2|")
        mkdir -p "$1"
        if iverilog -g2012 -s tb_hist_side -DSCIENCE_TAP -DPRIMS_DP16KD -o "$1/tb.vvp" "$monitor" \
               "$tests/tb_hist_side.sv" $tap_prims \
               $sources $science 2> "$1/iverilog.log" &&
           python3 "$tests/tap_check.py" case $tap_case "$1/case.txt" --cycles $tap_cycles &&
           vvp -n "$1/tb.vvp" +case="$1/case.txt" +log="$1/log.txt" +band_half=${tap_half#0x} \
               > "$1/vvp.log" 2>&1 &&
           ! grep -q DP16KD "$1/vvp.log"; then
            python3 "$tests/tap_check.py" check $tap_case "$1/log.txt" --half $tap_half --cycles $tap_cycles \
                > "$1/check.log" 2>&1
            status=$?
        fi
        echo $status > "$1/status"
    ) &
}

rm -rf "$out/tap" "$out/tap_mutant"
run_tap "$out/tap" "$root/rtl/hist/hist_mapper.sv"

# planted fault: the opening MARKER left off the tap
mkdir -p "$out/tap_mutant"
python3 - "$root/rtl/hist/hist_mapper.sv" "$out/tap_mutant/hist_mapper.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
original = "m3_marker <= opens || continues;"
if text.count(original) != 1:
    sys.exit("planted fault text not found once")
open(sys.argv[2], "w").write(text.replace(original, "m3_marker <= continues;"))
PY
run_tap "$out/tap_mutant" "$out/tap_mutant/hist_mapper.sv"

# planted fault: the schedule copy beside the mapper of beam 2 is one cycle late
rm -rf "$out/late_copy"
mkdir -p "$out/late_copy"
throttle "$jobs" "$out/jobs.txt"
(
    status=1
    if python3 - "$root/rtl/hist/hist_side.sv" "$out/late_copy/hist_side.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
original = """            else
                beam_sum_valid <= sum_valid_q;
            beam_sum_start <= sum_start_q;
"""
late = """            else begin
                late_valid     <= sum_valid_q;
                beam_sum_valid <= (b == 2) ? late_valid : sum_valid_q;
            end
            late_start     <= sum_start_q;
            beam_sum_start <= (b == 2) ? late_start : sum_start_q;
"""
declaration = "        (* copy_per_unit *) logic        beam_sum_valid;\n"
if text.count(original) != 1 or text.count(declaration) != 1:
    sys.exit("planted fault text not found once")
text = text.replace(original, late)
text = text.replace(declaration, declaration + "        logic late_valid;\n        logic [23:0] late_start;\n")
open(sys.argv[2], "w").write(text)
PY
    then
        sources=$(echo $rtl | sed "s|$root/rtl/hist/hist_side.sv|$out/late_copy/hist_side.sv|")
        if iverilog -g2012 -s tb_hist_side -o "$out/late_copy/tb.vvp" "$monitor" "$tests/tb_hist_side.sv" \
               "$tests/dp16kd_stub.sv" \
               $sources 2> "$out/late_copy/iverilog.log" &&
           python3 "$tests/hist_check.py" case boundary "$out/late_copy/case.txt" &&
           vvp -n "$out/late_copy/tb.vvp" +case="$out/late_copy/case.txt" +log="$out/late_copy/log.txt" \
               > "$out/late_copy/vvp.log" 2>&1; then
            python3 "$tests/hist_check.py" check boundary "$out/late_copy/log.txt" \
                > "$out/late_copy/check.log" 2>&1
            status=$?
        fi
    fi
    echo $status > "$out/late_copy/status"
) &

# planted fault: the S5 forwarding compare removed, so the update three
# cycles behind a write of its bin takes the collided RAM word
rm -rf "$out/no_forward"
mkdir -p "$out/no_forward"
throttle "$jobs" "$out/jobs.txt"
(
    status=1
    if python3 - "$root/rtl/hist/hist_update.sv" "$out/no_forward/hist_update.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
original = "assign hit_s4 = s4_valid && (s4_bin == s1_bin) && (s4_bank == s1_bank);"
if text.count(original) != 1:
    sys.exit("planted fault text not found once")
open(sys.argv[2], "w").write(text.replace(original, "assign hit_s4 = 1'b0;"))
PY
    then
        sources=$(echo $rtl | sed "s|$root/rtl/hist/hist_update.sv|$out/no_forward/hist_update.sv|")
        if iverilog -g2012 -s tb_hist_side -o "$out/no_forward/tb.vvp" "$monitor" "$tests/tb_hist_side.sv" \
               "$tests/dp16kd_stub.sv" $sources 2> "$out/no_forward/iverilog.log" &&
           python3 "$tests/hist_check.py" case spacing "$out/no_forward/case.txt" &&
           vvp -n "$out/no_forward/tb.vvp" +case="$out/no_forward/case.txt" +log="$out/no_forward/log.txt" \
               > "$out/no_forward/vvp.log" 2>&1; then
            python3 "$tests/hist_check.py" check spacing "$out/no_forward/log.txt" \
                > "$out/no_forward/check.log" 2>&1
            status=$?
        fi
    fi
    echo $status > "$out/no_forward/status"
) &

# cases run side by side, each one writes its own status file
for name in $cases; do
    mkdir -p "$out/$name"
    rm -f "$out/$name/status" "$out/$name/log.txt" "$out/$name/check.log"
    throttle "$jobs" "$out/jobs.txt"
    (
        status=1
        if [ $compiled -eq 0 ] &&
           python3 "$tests/hist_check.py" case "$name" "$out/$name/case.txt" &&
           vvp -n "$out/tb_side.vvp" +case="$out/$name/case.txt" +log="$out/$name/log.txt" \
               > "$out/$name/vvp.log" 2>&1; then
            python3 "$tests/hist_check.py" check "$name" "$out/$name/log.txt" > "$out/$name/check.log" 2>&1
            status=$?
        fi
        echo $status > "$out/$name/status"
    ) &
done
wait

for name in $cases; do
    status=1
    [ -f "$out/$name/status" ] && status=$(cat "$out/$name/status")
    [ -f "$out/$name/check.log" ] && cat "$out/$name/check.log"
    result "side_$name" "$status"
done

# the planted fault is caught when its run completes and fails the check
status=1
[ -f "$out/late_copy/status" ] && [ "$(cat "$out/late_copy/status")" -eq 1 ] &&
    [ -f "$out/late_copy/check.log" ] && status=0
result side_boundary_catches_late_schedule_copy $status

# caught only if the collision monitor itself names the used words
status=1
[ -f "$out/no_forward/status" ] && [ "$(cat "$out/no_forward/status")" -eq 1 ] &&
    grep -Eq "collisions update read, update write: .* [1-9][0-9]* used" "$out/no_forward/check.log" && status=0
[ -f "$out/no_forward/check.log" ] && grep "collisions update read, update write" "$out/no_forward/check.log"
result side_spacing_catches_forwarding_removed $status

status=1
[ -f "$out/tap/status" ] && status=$(cat "$out/tap/status")
[ -f "$out/tap/check.log" ] && cat "$out/tap/check.log"
result science_tap_$tap_case $status

# the planted fault is caught when its run completes and fails the check
status=1
[ -f "$out/tap_mutant/status" ] && [ "$(cat "$out/tap_mutant/status")" -eq 1 ] &&
    [ -f "$out/tap_mutant/check.log" ] && status=0
result science_tap_catches_opening_marker_lost $status

status=1
if [ -f "$out/tap/log.txt" ]; then
    python3 "$tests/tap_check.py" selftest $tap_case "$out/tap/log.txt" --half $tap_half --cycles $tap_cycles
    status=$?
fi
result science_tap_check_catches_errors $status

# ============================================================================
# Histogram side on the project DP16KD model
# ============================================================================

# Cases without RAM corruption, which needs the stand-in's memory layout.
# They take about 8 minutes in Icarus, so the CI set leaves them out.
if [ $quick -eq 1 ]; then
    echo "NOT RUN side_prims_random side_prims_reset: --quick leaves out the project DP16KD model runs"
else
    prims=$root/sim/prims/dp16kd.sv
    mkdir -p "$out/prims"
    iverilog -g2012 -s tb_hist_side -DPRIMS_DP16KD -o "$out/prims/tb.vvp" "$monitor" "$tests/tb_hist_side.sv" \
        "$prims" $rtl \
        2> "$out/prims/iverilog.log"
    compiled=$?

    for name in random reset; do
        rm -f "$out/prims/$name.status" "$out/prims/$name.log" "$out/prims/$name.check"
        throttle "$jobs" "$out/jobs.txt"
        (
            status=1
            if [ $compiled -eq 0 ] && [ -f "$out/$name/case.txt" ] &&
               vvp -n "$out/prims/tb.vvp" +case="$out/$name/case.txt" +log="$out/prims/$name.log" \
                   > "$out/prims/$name.vvp.log" 2>&1 &&
               ! grep -q DP16KD "$out/prims/$name.vvp.log"; then
                python3 "$tests/hist_check.py" check "$name" "$out/prims/$name.log" > "$out/prims/$name.check" 2>&1
                status=$?
            fi
            echo $status > "$out/prims/$name.status"
        ) &
    done
    wait

    for name in random reset; do
        status=1
        [ -f "$out/prims/$name.status" ] && status=$(cat "$out/prims/$name.status")
        [ -f "$out/prims/$name.check" ] && cat "$out/prims/$name.check"
        result "side_prims_$name" "$status"
    done

fi

# ============================================================================
# Check of the check
# ============================================================================

status=1
if [ -f "$out/spacing/log.txt" ]; then
    python3 "$tests/hist_check.py" selftest spacing "$out/spacing/log.txt"
    status=$?
fi
result side_check_catches_errors $status

status=1
if [ -f "$out/search/log.txt" ]; then
    python3 "$tests/hist_check.py" selftest search "$out/search/log.txt"
    status=$?
fi
result side_search_check_catches_errors $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
