#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : receiver and FIFO unit testbench regression
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RX_BUILD:-$root/build/rx}/tests
mkdir -p "$build"
cd "$root"

# The quick set keeps lock, slip, gap, order, stall, the quiet link tests
# other than the late restart and the full slip sweep, the cold lock under
# four seeds, one seed of each TAG time test and of the two quiet slip
# round tests, the FIFO and the tap tests for CI, with the DELAYF model
# taking DIRECTION at the previous MOVE fall. The full set runs the
# receiver tests under both readings of the cell, the TAG time tests
# under four seeds and the slip round tests under twelve, and the tap
# reversal test runs under both readings in either set. The late restart,
# wide slip, full slip sweep, cold lock, TAG time and slip round tests
# run in Verilator alone, because a quiet link test takes about 500 s in
# Icarus and a cold lock run about 290 s.
with_seeds() {
    local test=$1 seed
    shift
    for seed in "$@"; do
        printf '%s:%s ' "$test" "$seed"
    done
}

tests="lock slip idle gap loss side_reset core_reset order stall quiet_slip quiet_restart"
icarus_tests=$tests
tests="$tests quiet_restart_late quiet_slip_wide quiet_slip_all"
seeded="$(with_seeds cold_lock 1 2 3 4)
        $(with_seeds tag_time_every_shot 1 2 3 4) $(with_seeds tag_time_odd_shots 1 2 3 4)
        $(with_seeds quiet_slip_random $(seq 1 12)) $(with_seeds quiet_slip_before_marker $(seq 1 12))
        $(with_seeds sparse_slip_random $(seq 1 12))"
readings="previous same"
if [ "${1:-}" = "--quick" ]; then
    tests="lock slip gap order stall quiet_slip quiet_restart quiet_slip_wide"
    seeded="$(with_seeds cold_lock 1 2 3 4)
            $(with_seeds tag_time_every_shot 1) $(with_seeds tag_time_odd_shots 1)
            $(with_seeds quiet_slip_random 7) $(with_seeds quiet_slip_before_marker 9)"
    icarus_tests="lock"
    readings="previous"
elif [ -n "${1:-}" ]; then
    echo "usage: run.sh [--quick]" >&2
    exit 2
fi

passed=0
failed=0
missed=()

# ============================================================================
# Sources
# ============================================================================

# Primitive models: the project's own in sim/prims, else the local stand-ins.
# The sim/prims PDPW16KD is built on its DP16KD model.
model_of() {
    local found
    found=$(grep -l -E "^\s*module\s+$1\b" sim/prims/*.v sim/prims/*.sv 2>/dev/null | head -n 1)
    echo "${found:-tests/rx/stand_in/$1.sv}"
}

ram=$(model_of PDPW16KD)
if [[ "$ram" == sim/prims/* ]]; then
    ram="$ram $(model_of DP16KD)"
fi
edge="$(model_of ECLKSYNCB) $(model_of CLKDIVF) $(model_of IDDRX2F) $(model_of DELAYF)"
echo "models: $ram $edge"

common="rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/common/bin_to_gray.sv
        rtl/common/gray_to_bin.sv rtl/common/async_fifo.sv"
rx="rtl/rx/rx_lane_capture.sv rtl/rx/rx_gearbox.sv rtl/rx/rx_word_check.sv
    rtl/rx/rx_lock_search.sv rtl/rx/rx_word_lock.sv rtl/rx/rx_clock_watch.sv
    rtl/rx/rx_restart_seq.sv rtl/rx/rx_delay_control.sv rtl/rx/rx_beam_out.sv
    rtl/rx/rx_side.sv"

# A run passes only with its own RESULT line saying PASS. A run expected to
# fail must print a RESULT line saying FAIL, so a crash never counts as
# either.
judge() {
    local label=$1 log=$2 expect=$3
    local result
    result=$(grep -E "^RESULT " "$log" 2>/dev/null | tail -n 1)
    if [ "$expect" = pass ] && [[ "$result" == *" PASS" ]]; then
        passed=$((passed + 1)); echo "pass  $label"
    elif [ "$expect" = fail ] && [[ "$result" == *" FAIL"* ]]; then
        passed=$((passed + 1)); echo "pass  $label (check caught the planted error)"
    else
        failed=$((failed + 1)); missed+=("$label"); echo "FAIL  $label: ${result:-no RESULT line}, see $log"
    fi
}

# ============================================================================
# Build
# ============================================================================

rm -f "$build"/*.log "$build"/*.vvp
vflags="--binary --timing -j ${RX_VJOBS:-4} --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style"

iverilog -g2012 -o "$build/fifo.vvp" -s tb_async_fifo $common $ram \
    tests/rx/tb_async_fifo.sv > "$build/fifo_iverilog.log" 2>&1 || echo "iverilog fifo build failed"
verilator $vflags --top-module tb_async_fifo -Mdir "$build/vl_fifo" $common $ram \
    tests/rx/tb_async_fifo.sv > "$build/fifo_verilator.log" 2>&1 || echo "verilator fifo build failed"
iverilog -g2012 -o "$build/rx.vvp" -s tb_rx_side $common $rx $ram $edge \
    tests/rx/tb_rx_side.sv > "$build/rx_iverilog.log" 2>&1 || echo "iverilog rx build failed"
verilator $vflags --top-module tb_rx_side -Mdir "$build/vl_rx" $common $rx $ram $edge \
    tests/rx/tb_rx_side.sv > "$build/rx_verilator.log" 2>&1 || echo "verilator rx build failed"
verilator $vflags --top-module tb_rx_taps -Mdir "$build/vl_taps" $common $rx $ram $edge \
    rtl/backend/registers.sv tests/rx/tb_rx_taps.sv > "$build/taps_verilator.log" 2>&1 ||
    echo "verilator taps build failed"

# ============================================================================
# Run
# ============================================================================

limit=1200
simulator="$build/vl_rx/Vtb_rx_side"

# Runs go into the background, at most RX_JOBS at a time
jobs_limit=${RX_JOBS:-8}
launch() {
    local log=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
        wait -n
    done
    timeout $limit "$@" > "$log" 2>&1 &
}

launch "$build/fifo_iv.log"       vvp -n "$build/fifo.vvp"
launch "$build/fifo_iv_break.log" vvp -n "$build/fifo.vvp" +break_check
launch "$build/fifo_vl.log"       "$build/vl_fifo/Vtb_async_fifo"

for reading in $readings; do
    for test in $tests; do
        launch "$build/rx_vl_${test}_$reading.log" "$simulator" +test=$test +delayf_direction=$reading
    done
    for run in $seeded; do
        launch "$build/rx_vl_${run%:*}_${run#*:}_$reading.log" "$simulator" +test=${run%:*} +seed=${run#*:} \
            +delayf_direction=$reading
    done
    for test in $icarus_tests; do
        launch "$build/rx_iv_${test}_$reading.log" vvp -n "$build/rx.vvp" +test=$test +delayf_direction=$reading
    done
done
launch "$build/rx_vl_break.log"         "$simulator" +test=lock +break_check
launch "$build/rx_vl_order_break.log"   "$simulator" +test=order +break_order
launch "$build/rx_vl_stall_break.log"   "$simulator" +test=stall +break_stall
launch "$build/rx_vl_latency_break.log" "$simulator" +test=lock +break_latency
launch "$build/rx_vl_relock_break.log"  "$simulator" +test=quiet_slip +break_relock
launch "$build/rx_vl_drop_break.log"    "$simulator" +test=sparse_slip_random +seed=1 +break_drop

# Lane delay controls with the register file, in both sets
taps="$build/vl_taps/Vtb_rx_taps"
launch "$build/taps_copy.log"        "$taps" +test=copy
launch "$build/taps_copy_break.log"  "$taps" +test=copy +break_copy
launch "$build/taps_idle_break.log"  "$taps" +test=copy +break_idle
launch "$build/taps_ready_break.log" "$taps" +test=copy +break_ready
# A later core reset must keep the taps (review row X1)
launch "$build/taps_warm_reset.log"  "$taps" +test=warm_reset
for reading in previous same; do
    launch "$build/taps_reversal_$reading.log" "$taps" +test=reversal +delayf_direction=$reading
done
wait

# ============================================================================
# Results
# ============================================================================

judge "fifo icarus"                 "$build/fifo_iv.log"       pass
judge "fifo icarus broken check"    "$build/fifo_iv_break.log" fail
judge "fifo verilator"              "$build/fifo_vl.log"       pass
for reading in $readings; do
    for test in $tests; do
        judge "rx_side $test verilator, $reading" "$build/rx_vl_${test}_$reading.log" pass
    done
    for run in $seeded; do
        judge "rx_side ${run%:*} seed ${run#*:} verilator, $reading" \
            "$build/rx_vl_${run%:*}_${run#*:}_$reading.log" pass
    done
done
judge "rx_side verilator broken check"         "$build/rx_vl_break.log"         fail
judge "rx_side order verilator broken check"   "$build/rx_vl_order_break.log"   fail
judge "rx_side stall verilator broken check"   "$build/rx_vl_stall_break.log"   fail
judge "rx_side latency verilator broken check" "$build/rx_vl_latency_break.log" fail
judge "rx_side relock verilator broken check"  "$build/rx_vl_relock_break.log"  fail
judge "rx_side drop verilator broken check"    "$build/rx_vl_drop_break.log"    fail
for reading in $readings; do
    for test in $icarus_tests; do
        judge "rx_side $test icarus, $reading" "$build/rx_iv_${test}_$reading.log" pass
    done
done
judge "taps copy verilator"                    "$build/taps_copy.log"        pass
judge "taps copy verilator broken check"       "$build/taps_copy_break.log"  fail
judge "taps idle verilator broken check"       "$build/taps_idle_break.log"  fail
judge "taps ready verilator broken check"      "$build/taps_ready_break.log" fail
judge "taps warm_reset verilator"              "$build/taps_warm_reset.log"  pass
for reading in previous same; do
    judge "taps reversal verilator, $reading"  "$build/taps_reversal_$reading.log" pass
done

echo "$passed passed, $failed failed"
for label in "${missed[@]}"; do
    echo "missed: $label"
done
[ "$failed" -eq 0 ]
