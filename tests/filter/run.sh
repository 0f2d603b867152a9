#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : filter unit testbench against the reference model
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/filter
out=${FILTER_TB_BUILD:-$root/build/filter_tb}
passed=0
failed=0

# --tests-only runs the three-surface case alone, for the planted-fault check
full=""
surface_counts="2 3"
tests_only=0
case "${1:-}" in
    "")           ;;
    --full)       full="--full" ;;
    --tests-only) surface_counts="3"; tests_only=1 ;;
    *)            echo "usage: $0 [--full | --tests-only]" >&2; exit 2 ;;
esac
mkdir -p "$out"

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
# Tools and sources
# ============================================================================

tools=0
for tool in verilator iverilog vvp python3; do
    if ! command -v $tool > /dev/null 2>&1; then
        echo "missing tool: $tool"
        tools=1
    fi
done
result tools $tools

# threshold_init holds the package, so it is read first
rtl="$root/rtl/filter/threshold_init.sv $root/rtl/common/bram_dp16kd.sv"
for file in "$root"/rtl/filter/*.sv; do
    [ "$file" = "$root/rtl/filter/threshold_init.sv" ] || rtl="$rtl $file"
done
prims="$root/sim/prims/dp16kd.sv $root/sim/prims/pdpw16kd.sv"

sources=0
for file in $rtl $prims "$root/rtl/filter/filter_side.sv" "$root/rtl/filter/threshold_table.sv"; do
    if [ ! -f "$file" ]; then
        echo "missing source: $file"
        sources=1
    fi
done
result sources $sources

export PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}"

# ============================================================================
# Cases, builds and runs, two and three surfaces side by side
# ============================================================================

rm -f "$out/selftest.log" "$out/selftest.status" "$out/hold.status"
for surfaces in $surface_counts; do
    dir=$out/k$surfaces
    mkdir -p "$dir"
    rm -f "$dir/status" "$dir/log.txt" "$dir/check.log" "$dir/case.log"
    (
        status=1
        if [ $sources -eq 0 ] && [ $tools -eq 0 ] &&
           python3 "$tests/filter_cases.py" case "$dir/case.txt" --surfaces $surfaces --seed $surfaces $full \
               > "$dir/case.log" 2>&1 &&
           verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
               --top-module tb_filter_side -GSURFACES=$surfaces -Mdir "$dir/obj" -o sim \
               "$tests/tb_filter_side.sv" $rtl $prims > "$dir/build.log" 2>&1 &&
           timeout 1800 "$dir/obj/sim" +case="$dir/case.txt" +log="$dir/log.txt" > "$dir/sim.log" 2>&1; then
            python3 "$tests/filter_cases.py" check "$dir/case.txt" "$dir/log.txt" > "$dir/check.log" 2>&1
            status=$?
        fi
        echo $status > "$dir/status"

        # the checks of the checks run on the three-surface build, beside the other run
        if [ $surfaces -eq 3 ] && [ $tests_only -eq 0 ]; then
            (
            selftest=1
            if [ -f "$dir/log.txt" ]; then
                python3 "$tests/filter_cases.py" selftest "$dir/case.txt" "$dir/log.txt" > "$out/selftest.log" 2>&1
                selftest=$?
            fi
            echo $selftest > "$out/selftest.status"
            ) &

            hold=1
            if [ -x "$dir/obj/sim" ] &&
               python3 "$tests/filter_cases.py" case "$dir/small.txt" --surfaces 3 --histograms 3 > /dev/null 2>&1 &&
               timeout 300 "$dir/obj/sim" +case="$dir/small.txt" +log="$dir/small.log" > /dev/null 2>&1 &&
               python3 "$tests/filter_cases.py" check "$dir/small.txt" "$dir/small.log" > "$dir/small.check" 2>&1 &&
               timeout 300 "$dir/obj/sim" +case="$dir/small.txt" +log="$dir/glitch.log" +glitch=200 \
                   > /dev/null 2>&1 &&
               ! python3 "$tests/filter_cases.py" check "$dir/small.txt" "$dir/glitch.log" > "$dir/glitch.check" 2>&1 &&
               grep -q "fo word changed" "$dir/glitch.check"; then
                hold=0
            fi
            echo $hold > "$out/hold.status"
            wait
        fi
    ) &
done

# four-state run, short, for unknown outputs after reset
mkdir -p "$out/icarus"
rm -f "$out/icarus/status" "$out/icarus/check.log"
[ $tests_only -eq 1 ] || (
    status=1
    if [ $sources -eq 0 ] && [ $tools -eq 0 ] &&
       python3 "$tests/filter_cases.py" case "$out/icarus/case.txt" --surfaces 3 --seed 5 --histograms 2 \
           > /dev/null 2>&1 &&
       iverilog -g2012 -s tb_filter_side -P tb_filter_side.SURFACES=3 -o "$out/icarus/tb.vvp" "$tests/tb_filter_side.sv" $rtl $prims \
           > "$out/icarus/build.log" 2>&1 &&
       timeout 900 vvp -n "$out/icarus/tb.vvp" +case="$out/icarus/case.txt" +log="$out/icarus/log.txt" \
           > "$out/icarus/sim.log" 2>&1; then
        python3 "$tests/filter_cases.py" check "$out/icarus/case.txt" "$out/icarus/log.txt" \
            > "$out/icarus/check.log" 2>&1
        status=$?
    fi
    echo $status > "$out/icarus/status"
) &
wait

for surfaces in $surface_counts; do
    dir=$out/k$surfaces
    status=1
    [ -f "$dir/status" ] && status=$(cat "$dir/status")
    [ -f "$dir/case.log" ] && sed "s/^/k$surfaces: /" "$dir/case.log"
    [ -f "$dir/check.log" ] && sed "s/^/k$surfaces: /" "$dir/check.log"
    if [ "$status" -ne 0 ] && [ ! -f "$dir/check.log" ]; then
        echo "k$surfaces: no check ran, see $dir/build.log and $dir/sim.log"
    fi
    result "filter_side_k$surfaces" "$status"
done

if [ $tests_only -eq 1 ]; then
    echo "NOT RUN two surfaces, four-state run and checks of the checks: --tests-only"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

status=1
[ -f "$out/icarus/status" ] && status=$(cat "$out/icarus/status")
[ -f "$out/icarus/check.log" ] && sed "s/^/icarus: /" "$out/icarus/check.log"
result filter_side_four_state "$status"

# ============================================================================
# Check of the check
# ============================================================================

status=1
[ -f "$out/selftest.status" ] && status=$(cat "$out/selftest.status")
[ -f "$out/selftest.log" ] && cat "$out/selftest.log"
result filter_check_catches_errors $status

status=1
[ -f "$out/hold.status" ] && status=$(cat "$out/hold.status")
result bench_hold_check_catches_error $status

# ============================================================================
# Planted faults, full runs only
# ============================================================================

# Each copy of filter_side carries one fault and must fail the three-surface
# case of the top-level build.
if [ -n "$full" ]; then
    mkdir -p "$out/planted"
    plant() {
        name=$1 surfaces=$2 from=$3 to=$4
        dir=$out/planted/$name
        mkdir -p "$dir"
        rm -f "$dir/status"
        (
            status=1
            if python3 -c 'import sys; text = open(sys.argv[1]).read(); sys.exit(sys.argv[2] not in text)' \
                   "$root/rtl/filter/filter_side.sv" "$from" &&
               python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3], 1))' \
                   "$root/rtl/filter/filter_side.sv" "$from" "$to" "$dir/filter_side.sv" &&
               verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
                   --top-module tb_filter_side -GSURFACES=$surfaces -Mdir "$dir/obj" -o sim "$tests/tb_filter_side.sv" \
                   $(echo $rtl | sed "s|$root/rtl/filter/filter_side.sv|$dir/filter_side.sv|") $prims \
                   > "$dir/build.log" 2>&1 &&
               timeout 3600 "$dir/obj/sim" +case="$out/k$surfaces/case.txt" +log="$dir/log.txt" > "$dir/sim.log" 2>&1 &&
               ! python3 "$tests/filter_cases.py" check "$out/k$surfaces/case.txt" "$dir/log.txt" > "$dir/check.log" 2>&1
            then
                status=0
            fi
            echo $status > "$dir/status"
        ) &
    }
    plant threshold_equal 3 "p5_above  <= p4_value >= 20'(threshold);" "p5_above  <= p4_value > 20'(threshold);"
    plant tie_highest    3 "assign new_peak   = !open || p5_value > peak_value;" \
                           "assign new_peak   = !open || p5_value >= peak_value;"
    plant separation     3 "if (below_left <= 8'd1 || p5_high) begin" \
                           "if (below_left == 8'd0 || p5_high) begin"
    plant middle_tie     3 "(!have_middle || last_value > middle_value)" "(!have_middle || last_value >= middle_value)"
    wait
    for name in threshold_equal tie_highest separation middle_tie; do
        status=1
        [ -f "$out/planted/$name/status" ] && status=$(cat "$out/planted/$name/status")
        result "planted_${name}_caught" "$status"
    done
else
    echo "NOT RUN planted faults in filter_side: --full only, each needs its own build"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
