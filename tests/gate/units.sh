#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# units.sh : unit benches on gate-level unit netlists
# ----------------------------------------------------------------------------
# usage: units.sh [--plant] [UNIT...]
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
export PYTHONPATH=model

BUILD=${UNIT_BUILD:-build/gate_unit}
JOBS=${UNIT_VJOBS:-2}
PLANT=0
units=()
for arg in "$@"; do
  case "$arg" in
    --plant) PLANT=1 ;;
    *)       units+=("$arg") ;;
  esac
done
[ ${#units[@]} -eq 0 ] && units=(sci_tx sdram_ring packetizer cmd_rx hist_side filter_side)
[ $PLANT = 1 ] && units=(packetizer)

passed=0
failed=0
result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-4s  %-12s  %s\n' "${2^^}" "$1" "$3"
}

# Verilator treats a nonblocking assignment that follows an event control
# in an initial block as blocking, so a reset written at a clock edge
# reaches some flip-flop models before and some after their own sample.
# The bench copies write those resets at the falling edge before, which
# gives every register the edge that the RTL run gives it.
bench_copy() {
  python3 - "$1" "$2" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"@\(posedge (\w+)\) (\w+) <= (1'b[01]);", r"@(negedge \1) \2 = \3; @(posedge \1);", text)
text = re.sub(r"(?m)^    rst <= (1'b[01]);", r"    @(negedge clk) rst = \1; @(posedge clk);", text)
open(sys.argv[2], "w").write(text)
PY
}

verilate() {
  local dir=$1 top=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Itests/backend --top-module "$top" -Mdir "$dir/obj" -o sim "$@" \
    > "$dir/build.log" 2>&1
}

# RESULT line with zero errors
bench_result() {
  grep -E '^RESULT ' "$1" | tail -1 | grep -qE ' 0 errors'
}

common="rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/common/skid_buffer.sv rtl/common/async_fifo.sv
        rtl/common/bin_to_gray.sv rtl/common/gray_to_bin.sv"
ring_rtl="rtl/backend/cdc_handshake.sv rtl/backend/sdram_ctrl.sv rtl/backend/sdram_ring.sv rtl/backend/sci_tx.sv"
ring_models="sim/models/sdram_model.sv sim/models/sdram_board.sv"
hist_rtl="rtl/common/bram_dp16kd.sv rtl/hist/hist_ram.sv rtl/hist/hist_update.sv rtl/hist/hist_mapper.sv
          rtl/hist/hist_engine.sv rtl/hist/hist_readout.sv rtl/hist/hist_side.sv"
filter_rtl="rtl/filter/threshold_init.sv rtl/common/bram_dp16kd.sv rtl/filter/filter_side.sv
            rtl/filter/threshold_ram.sv rtl/filter/threshold_table.sv"

for unit in "${units[@]}"; do
  dir=$BUILD/$unit/bench
  rm -rf "$dir"
  mkdir -p "$dir"
  netlist=$BUILD/$unit/${unit}_gate.v

  # ==========================================================================
  # Unit netlist
  # ==========================================================================
  case $unit in
    sci_tx)      bash tests/gate/unit.sh sci_tx rtl/backend/sci_tx.sv $common > "$dir/synth.log" ;;
    sdram_ring)  bash tests/gate/unit.sh sdram_ring -G RING_WORDS=49152 $ring_rtl $common > "$dir/synth.log" ;;
    packetizer)  bash tests/gate/unit.sh packetizer rtl/backend/packetizer.sv rtl/backend/crc32.sv rtl/common/skid_buffer.sv \
                   rtl/backend/sync_fifo.sv > "$dir/synth.log" ;;
    cmd_rx)      bash tests/gate/unit.sh cmd_rx rtl/backend/cmd_rx.sv rtl/backend/crc16.sv $common \
                   > "$dir/synth.log" ;;
    hist_side)   bash tests/gate/unit.sh hist_side rtl/hist/sum_scheduler.sv $hist_rtl > "$dir/synth.log" ;;
    filter_side) bash tests/gate/unit.sh filter_side -G SURFACES=3 $filter_rtl > "$dir/synth.log" ;;
    *)           result "$unit" fail "no such unit"; continue ;;
  esac
  if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
    result "$unit" fail "synthesis failed, see $BUILD/$unit/yosys.log"
    continue
  fi

  # ==========================================================================
  # Planted fault: every LUT4 reads one INIT bit inverted
  # ==========================================================================
  if [ $PLANT = 1 ]; then
    python3 - "$netlist" sim/prims/lut4.sv "$dir/planted.v" <<'PY' || { result "$unit" fail "fault not planted"; continue; }
import re
import sys

netlist, model, planted = sys.argv[1:]
text, count = re.subn(r"^(\s*)LUT4 #\(", r"\1LUT4_PLANTED #(", open(netlist).read(), flags=re.M)
lut = open(model).read().replace("module LUT4 #(", "module LUT4_PLANTED #(")
original = "wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];"
if count == 0 or lut.count(original) != 1:
    sys.exit("LUT4 instances or model line not found")
open(planted, "w").write(text + "\n" + lut.replace(original, "wire [7:0] by_d = D ? INIT[15:8] : (INIT[7:0] ^ 8'h01);"))
PY
    netlist=$dir/planted.v
  fi

  # ==========================================================================
  # Unit bench around the netlist
  # ==========================================================================
  log=$dir/run.log
  status=fail
  case $unit in
    sci_tx | sdram_ring)
      bench_copy tests/backend/tb_ring.sv "$dir/tb_ring.sv"
      sources="$common $ring_models"
      for file in $ring_rtl; do
        if [ "$(basename "$file" .sv)" = "$unit" ]; then sources="$sources $netlist"; else sources="$sources $file"; fi
      done
      if [ $unit = sdram_ring ]; then
        # The flat netlist has no parameter and keeps the pad registers by flat name
        python3 - "$dir/tb_ring.sv" <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"sdram_ring #\(\s*\.RING_WORDS \(RING_WORDS\)\s*\) u_ring", "sdram_ring u_ring", text)
old = """  for (genvar i = 0; i < 32; i++) begin : g_board
    assign fpga_value[i]  = u_ring.u_ctrl.g_dq[i].out;
    assign fpga_enable[i] = !u_ring.u_ctrl.g_dq[i].hiz;
  end"""
new = "".join(f"  assign fpga_value[{i}] = u_ring.\\u_ctrl.g_dq[{i}].out ;\n"
              f"  assign fpga_enable[{i}] = !u_ring.\\u_ctrl.g_dq[{i}].hiz ;\n" for i in range(32))
if count != 1 or text.count(old) != 1:
    sys.exit("tb_ring text not found")
text = text.replace(old, new).replace("u_ring.u_rst_core_sdram.reset_stage1", "u_ring.\\u_rst_core_sdram.reset_stage1 ")
open(path, "w").write(text)
PY
      fi
      verilate "$dir" tb_ring $sources sim/prims/*.sv "$dir/tb_ring.sv" &&
        timeout 1800 "$dir/obj/sim" +phase_ns=5.625 > "$log" 2>&1 && bench_result "$log" && status=pass
      ;;

    packetizer)
      bench_copy tests/backend/tb_packetizer.sv "$dir/tb_packetizer.sv"
      verilate "$dir" tb_packetizer rtl/backend/crc32.sv sim/prims/*.sv "$netlist" "$dir/tb_packetizer.sv" &&
        timeout 1800 "$dir/obj/sim" > "$log" 2>&1 && bench_result "$log" && status=pass
      ;;

    cmd_rx)
      iverilog -g2012 -I tests/backend -s tb_cmd_payload -o "$dir/tb.vvp" tests/backend/tb_cmd_payload.sv \
          rtl/backend/crc16.sv "$netlist" sim/prims/lut4.sv sim/prims/trellis_ff.sv sim/prims/ccu2c.sv \
          sim/prims/trellis_dpr16x4.sv sim/prims/dp16kd.sv > "$dir/build.log" 2>&1 &&
        timeout 1800 vvp -n "$dir/tb.vvp" > "$log" 2>&1 && bench_result "$log" && status=pass
      ;;

    hist_side)
      # The count watch reads an RTL register that the netlist does not keep
      python3 - tests/hist/tb_hist_side.sv "$dir/tb_hist_side.sv" <<'PY'
import sys

text = open(sys.argv[1]).read()
start = text.index("        always @(posedge core_clk)\n            if (!core_rst && dut.g_beam[b].engine.update.s3_valid")
end = text.index("            end\n", start) + len("            end\n")
text = text[:start] + text[end:]
if text.count("hist_side #(.SIDE(1'b0)) dut") != 1:
    sys.exit("tb_hist_side text not found")
open(sys.argv[2], "w").write(text.replace("hist_side #(.SIDE(1'b0)) dut", "hist_side dut"))
PY
      if verilate "$dir" tb_hist_side -DPRIMS_DP16KD "$dir/tb_hist_side.sv" rtl/hist/sum_scheduler.sv \
           sim/prims/*.sv "$netlist"; then
        status=pass
        for name in random reset; do
          python3 tests/hist/hist_check.py case $name "$dir/$name.txt" > /dev/null &&
            timeout 1800 "$dir/obj/sim" +case="$dir/$name.txt" +log="$dir/$name.log" \
              +verilator+rand+reset+2 >> "$log" 2>&1 &&
            python3 tests/hist/hist_check.py check $name "$dir/$name.log" >> "$log" 2>&1 || status=fail
        done
      fi
      ;;

    filter_side)
      sed 's/filter_side #(.SURFACES(SURFACES)) u_filter/filter_side u_filter/' tests/filter/tb_filter_side.sv \
        > "$dir/tb_filter_side.sv"
      verilate "$dir" tb_filter_side --unroll-count 4 -GSURFACES=3 "$dir/tb_filter_side.sv" \
          rtl/filter/threshold_init.sv rtl/common/bram_dp16kd.sv rtl/filter/threshold_ram.sv \
          rtl/filter/threshold_table.sv "$netlist" sim/prims/*.sv &&
        python3 tests/filter/filter_cases.py case "$dir/case.txt" --surfaces 3 --seed 2 > /dev/null &&
        timeout 1800 "$dir/obj/sim" +case="$dir/case.txt" +log="$dir/log.txt" +verilator+rand+reset+2 \
          > "$log" 2>&1 &&
        python3 tests/filter/filter_cases.py check "$dir/case.txt" "$dir/log.txt" >> "$log" 2>&1 && status=pass
      ;;
  esac
  summary=$(grep -E '^RESULT |bit-exact|records presented' "$log" 2>/dev/null | tail -1)
  result "$unit" $status "${summary:-no result line, see $log}"
done

if [ $PLANT = 1 ]; then
  if [ $failed -eq 1 ]; then
    echo "planted LUT4 fault caught"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL units: planted LUT4 fault not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
