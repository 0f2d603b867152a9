#!/bin/sh
# ----------------------------------------------------------------------------
# timing.sh : out-of-context place and route of a filter unit
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${TOP:-filter_side}
seed=${SEED:-1}
target=${TARGET_MHZ:-120}
surfaces=${SURFACES:-3}

case $top in
    filter_side)
        sources="$root/rtl/filter/filter_side.sv"
        options="-G SURFACES=$surfaces"
        name=${top}_k${surfaces} ;;
    threshold_table)
        sources="$root/rtl/filter/threshold_init.sv $root/rtl/common/bram_dp16kd.sv $root/rtl/filter/threshold_ram.sv"
        sources="$sources $root/rtl/filter/threshold_table.sv"
        options=""
        name=$top ;;
    *) echo "FAIL: unknown top $top"; exit 1 ;;
esac

out=${TIMING_BUILD:-$root/build/filter}/timing_${name}_seed$seed
mkdir -p "$out"

# synthesis
set -e
yosys -q -l "$out/yosys.log" -p "
    read_slang $options $root/rtl/prims/ecp5_blackbox.sv $sources
    synth_ecp5 -top $top -json $out/$top.json
    tee -o $out/utilisation.txt stat"

set +e

# place and route, which exits non-zero when the target is missed
rm -f "$out/report.json"
routed=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$target" --seed "$seed" \
    --report "$out/report.json" --log "$out/nextpnr.log" -q || routed=$?

# result
python3 "$root/tests/hist/timing_report.py" "$out/report.json" "$target"
reported=$?
[ "$routed" -eq 0 ] && [ "$reported" -eq 0 ]
