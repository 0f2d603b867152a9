#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# timing.sh : out-of-context place and route of rx_side
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=${RX_BUILD:-$root/build/rx}/timing_seed$seed
mkdir -p "$out"
cd "$root"

sources="rtl/prims/ecp5_blackbox.sv rtl/common/sync2.sv rtl/common/reset_sync.sv
         rtl/common/bin_to_gray.sv rtl/common/gray_to_bin.sv rtl/common/async_fifo.sv
         rtl/rx/rx_lane_capture.sv rtl/rx/rx_gearbox.sv rtl/rx/rx_word_check.sv
         rtl/rx/rx_lock_search.sv rtl/rx/rx_word_lock.sv rtl/rx/rx_clock_watch.sv
         rtl/rx/rx_restart_seq.sv rtl/rx/rx_delay_control.sv rtl/rx/rx_beam_out.sv
         rtl/rx/rx_side.sv"

# ============================================================================
# Synthesis
# ============================================================================

# The edge primitives cannot be placed without their pads, so they are
# swapped for the fabric stand-ins of rx_ooc_edge.sv. sclk is then the
# clock pin itself and the IDDRX2F outputs are sclk flops. Registers
# marked copy_per_unit are kept from merging, as in the full flow.
set -e
yosys -q -l "$out/synth.log" -p "
    read_slang $(echo $sources) --top rx_side;
    read_slang tests/rx/rx_ooc_edge.sv --top rx_ooc_eclksync --top rx_ooc_divider --top rx_ooc_delay --top rx_ooc_capture;
    setparam -type rx_ooc_eclksync t:ECLKSYNCB;
    setparam -type rx_ooc_divider -unset GSR -unset DIV t:CLKDIVF;
    setparam -type rx_ooc_delay -unset DEL_MODE -unset DEL_VALUE t:DELAYF;
    setparam -type rx_ooc_capture -unset GSR t:IDDRX2F;
    hierarchy -top rx_side;
    proc;
    setattr -set keep 1 a:copy_per_unit %ci1:+[Q] t:\\\$*dff* %i;
    synth_ecp5 -top rx_side -nowidelut -json $out/rx_side.json;
    tee -o $out/utilization.txt stat"
set +e

# ============================================================================
# Place and route
# ============================================================================

# In context sclk_left is 150 MHz. Out of context its 200 MHz aim rides on
# the clock pin, and core is set by the pre-pack script to 120 MHz.
cat > "$out/clocks.py" <<PY
ctx.addClock("clk_pin", 200.0)
ctx.addClock("core_clk", 120.0)
PY

rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/rx_side.json" --pre-pack "$out/clocks.py" \
    --report "$out/report.json" --log "$out/pnr.log" -q
routed=$?

# ============================================================================
# Result
# ============================================================================

# The check must refuse a clock it cannot meet, or its passes mean nothing
if python3 tests/rx/timing_check.py "$out/report.json" sclk=1000 core_clk=1000 > /dev/null; then
    echo "FAIL: timing check passed an impossible target"
    exit 1
fi

python3 tests/rx/timing_check.py "$out/report.json" sclk=200 core_clk=120
checked=$?

luts=$(awk '$2 == "LUT4" {lut = $1} $2 == "CCU2C" {carry = $1} END {print lut + 2 * carry}' \
    "$out/utilization.txt")
echo "LUT4 with carries as two: $luts"
grep -E "^ +[0-9]+ +(TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D)$" "$out/utilization.txt"

[ "$routed" -eq 0 ] && [ "$checked" -eq 0 ]
