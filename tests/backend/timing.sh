#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# timing.sh : place and route of the backend blocks for timing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${BACKEND_BUILD:-build/backend}/timing
mkdir -p "$out"
status=0

python3 tests/backend/timing_check.py --self-test || status=1

# ============================================================================
# Out of context: packetizer, command receiver, registers, transmitter
# ============================================================================
# Outside the I/O ring an ODDRX1F cannot be placed, so the transmitter run
# replaces it with two fabric flops and its lane paths are not timed.
cat > "$out/oddr_fabric.sv" <<'SV'
module ODDRX1F #(parameter GSR = "ENABLED") (
  input logic D0, input logic D1, input logic SCLK, input logic RST, output logic Q);
  logic first, second;
  always_ff @(posedge SCLK) begin first <= D0; second <= D1; end
  assign Q = first ^ second;
endmodule
SV

synth_ooc() {
  local top=$1; shift
  yosys -q -l "$out/$top.yosys.log" -p "read_slang --top $top $*; \
    hierarchy -top $top; proc; synth_ecp5 -noiopad -top $top -json $out/$top.json" > /dev/null 2>&1
}

place_ooc() {
  local top=$1 freq=$2 seed=$3
  local log=$out/$top.seed$seed.pnr.log
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" --out-of-context \
    --freq "$freq" --seed "$seed" --timing-allow-fail -l "$log" > /dev/null 2>&1
  python3 tests/backend/timing_check.py "$log" --clock "clk=$freq"
}

pids=()

synth_ooc packetizer rtl/prims/ecp5_blackbox.sv rtl/common/skid_buffer.sv rtl/backend/crc32.sv rtl/backend/sync_fifo.sv rtl/backend/packetizer.sv || status=1
place_ooc packetizer 120 1 & pids+=($!)
place_ooc packetizer 120 2 & pids+=($!)

synth_ooc cmd_rx rtl/common/sync2.sv rtl/common/skid_buffer.sv rtl/backend/crc16.sv rtl/backend/cmd_rx.sv || status=1
place_ooc cmd_rx 120 1 & pids+=($!)

synth_ooc registers rtl/backend/registers.sv || status=1
place_ooc registers 120 1 & pids+=($!)

synth_ooc sci_tx rtl/common/sync2.sv "$out/oddr_fabric.sv" rtl/backend/sci_tx.sv || status=1
place_ooc sci_tx 133 1 & pids+=($!)

# ============================================================================
# SDRAM ring on the SDRAM pins of the constraint file
# ============================================================================
# The SDRAM sites and I/O standards are taken from the project constraints.
# Only the wrapper's clock, reset and serial ports are left unconstrained,
# which is what --lpf-allow-unconstrained covers in this unit run.
lpf=$out/sdram_timing_top.lpf
grep -E '^(LOCATE COMP|IOBUF +PORT) +"sdram_(clk|cke|cs_n|ras_n|cas_n|we_n|ba|a|dqm|dq)(\[[0-9]+\])?"' \
  constraints/altimeter.lpf > "$lpf"
cat >> "$lpf" <<'LPF'
FREQUENCY PORT "core_clk"        120.0 MHZ;
FREQUENCY PORT "sdram_clk_int"   133.0 MHZ;
FREQUENCY PORT "sdram_clk_shift" 133.0 MHZ;
FREQUENCY PORT "dhb_clk"         133.0 MHZ;
LPF
echo "$(grep -c '^LOCATE' "$lpf") SDRAM sites taken from constraints/altimeter.lpf"

yosys -q -l "$out/sdram_timing_top.yosys.log" -p "read_slang --top sdram_timing_top \
  rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/bin_to_gray.sv \
  rtl/common/gray_to_bin.sv rtl/common/skid_buffer.sv rtl/prims/ecp5_blackbox.sv rtl/backend/cdc_handshake.sv \
  rtl/backend/sdram_ctrl.sv rtl/backend/sdram_ring.sv tests/backend/sdram_timing_top.sv; \
  hierarchy -check -top sdram_timing_top; synth_ecp5 -top sdram_timing_top -json $out/sdram_timing_top.json" \
  > /dev/null 2>&1 || { echo "sdram_timing_top: synthesis failed"; status=1; }

# 54 pin registers plus the ODDRX1F of the clock pin, all in I/O cells
for seed in 1 2; do
  (
    log=$out/sdram_timing_top.seed$seed.pnr.log
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/sdram_timing_top.json" \
      --lpf "$lpf" --lpf-allow-unconstrained --seed "$seed" --timing-allow-fail \
      --report "$out/sdram_timing_top.seed$seed.json" -l "$log" > /dev/null 2>&1
    python3 tests/backend/timing_check.py "$log" --io-cells 55 \
      --clock "sdram_clk_int=133" --clock "core_clk=120" --clock "dhb_clk=133"
  ) & pids+=($!)
done

for pid in "${pids[@]}"; do wait "$pid" || status=1; done
exit $status
