#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : backend unit tests and their mutant checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BACKEND_BUILD:-build/backend}
mkdir -p "$build"
find "$build" \( -name 'run*.log' -o -name 'run*.log.outcome' \) -delete

full=0
mutants=1
case "${1:-}" in
  --full)       full=1 ;;
  --tests-only) mutants=0 ;;
  "")           ;;
  *)            echo "usage: $0 [--full | --tests-only]" >&2; exit 2 ;;
esac

# ============================================================================
# Sources: shared blocks and models, stand-ins until they exist
# ============================================================================
pick() {
  if [ -f "$1" ]; then echo "$1"; else echo "tests/backend/standin/$2"; fi
}

common="$(pick rtl/common/sync2.sv sync2.sv) $(pick rtl/common/reset_sync.sv reset_sync.sv)"
if [ -f rtl/common/async_fifo.sv ]; then
  common="$common rtl/common/async_fifo.sv rtl/common/bin_to_gray.sv rtl/common/gray_to_bin.sv sim/prims/pdpw16kd.sv sim/prims/dp16kd.sv"
else
  common="$common tests/backend/standin/async_fifo.sv"
fi
oddr=$(pick sim/prims/oddrx1f.sv ODDRX1F.sv)
sdram=$(pick sim/models/sdram_model.sv sdram_model.sv)
echo "shared blocks: $common $oddr $sdram"

cmd_sources="$(pick rtl/common/sync2.sv sync2.sv) rtl/common/skid_buffer.sv rtl/backend/crc16.sv rtl/backend/cmd_rx.sv rtl/backend/registers.sv"
packet_sources="sim/prims/pdpw16kd.sv sim/prims/dp16kd.sv rtl/common/skid_buffer.sv rtl/backend/crc32.sv rtl/backend/sync_fifo.sv rtl/backend/packetizer.sv"
ring_sources="$common $oddr $sdram sim/models/sdram_board.sv rtl/common/skid_buffer.sv rtl/backend/cdc_handshake.sv rtl/backend/sdram_ctrl.sv rtl/backend/sdram_ring.sv rtl/backend/sci_tx.sv"

# ============================================================================
# Builders and runners
# ============================================================================
# A run passes only on a RESULT line with zero errors. A missing line, a
# compile failure or a time-out fails.
result_of() {
  local log=$1
  local line
  line=$(grep -E '^RESULT ' "$log" | tail -1)
  if [ -z "$line" ]; then echo "noresult"; return; fi
  if echo "$line" | grep -qE ' 0 errors'; then echo "pass"; else echo "fail"; fi
}

build_icarus() {
  local dir=$1 top=$2; shift 2
  mkdir -p "$dir"
  iverilog -g2012 -I tests/backend -s "$top" -o "$dir/$top.vvp" "$@" > "$dir/build.log" 2>&1
}

# Object files and precompiled headers are removed once the binary is
# linked, because twenty builds would otherwise hold several gigabytes.
prune_objects() {
  rm -f "$1"/*.o "$1"/*.a "$1"/*.gch
}

build_verilator() {
  local dir=$1 top=$2; shift 2
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/backend \
    --top-module "$top" -Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1
  local status=$?
  prune_objects "$dir/obj"
  return $status
}

# run <log> <command...>: the outcome lands in <log>.outcome
run() {
  local log=$1; shift
  if timeout 600 "$@" > "$log" 2>&1; then :; fi
  result_of "$log" > "$log.outcome"
}

# Mutants are copies with one planted fault, built beside the originals
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local dir=$build/mutants/$name
  mkdir -p "$dir"
  cp "$file" "$dir/$(basename "$file")"
  if ! grep -qF -- "$from" "$dir/$(basename "$file")"; then
    echo "mutant $name: pattern not found in $file" >&2; return 1
  fi
  python3 - "$dir/$(basename "$file")" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  echo "$dir/$(basename "$file")"
}

swap() {
  local list=$1 original=$2 copy=$3
  echo "${list//$original/$copy}"
}

# ============================================================================
# Jobs, run in parallel
# ============================================================================
declare -a labels wants logs

# BACKEND_JOBS caps the jobs running at once on a shared machine, 0 for none
job() {
  local label=$1 want=$2 log=$3
  labels+=("$label"); wants+=("$want"); logs+=("$log")
  while [ "${BACKEND_JOBS:-0}" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "${BACKEND_JOBS:-0}" ]; do sleep 1; done
}

# unit tests
{
  build_icarus $build/cmd tb_cmd_regs $cmd_sources tests/backend/tb_cmd_regs.sv &&
    run $build/cmd/run.log vvp -n $build/cmd/tb_cmd_regs.vvp
  result_of $build/cmd/run.log > $build/cmd/run.log.outcome
} &
job "tb_cmd_regs (Icarus)" pass $build/cmd/run.log

payload_sources="$(pick rtl/common/sync2.sv sync2.sv) rtl/common/skid_buffer.sv rtl/backend/crc16.sv rtl/backend/cmd_rx.sv"
{
  build_icarus $build/payload tb_cmd_payload $payload_sources tests/backend/tb_cmd_payload.sv &&
    run $build/payload/run.log vvp -n $build/payload/tb_cmd_payload.vvp
  result_of $build/payload/run.log > $build/payload/run.log.outcome
} &
job "tb_cmd_payload (Icarus)" pass $build/payload/run.log

order_sources="$(pick rtl/common/sync2.sv sync2.sv) rtl/common/skid_buffer.sv rtl/backend/crc16.sv rtl/backend/cmd_rx.sv rtl/backend/registers.sv"
{
  build_icarus $build/order tb_cmd_order $order_sources tests/backend/tb_cmd_order.sv &&
    run $build/order/run.log vvp -n $build/order/tb_cmd_order.vvp
  result_of $build/order/run.log > $build/order/run.log.outcome
} &
job "tb_cmd_order (Icarus)" pass $build/order/run.log

phase_sources="$(pick rtl/common/sync2.sv sync2.sv) $(pick rtl/common/reset_sync.sv reset_sync.sv) rtl/common/reset_tree.sv sim/prims/ehxplll.sv rtl/top/clock_reset.sv"
{
  build_verilator $build/phase tb_dhb_phase $phase_sources tests/backend/tb_dhb_phase.sv &&
    run $build/phase/run.log $build/phase/obj/sim +ehxplll_lock_us=20
  result_of $build/phase/run.log > $build/phase/run.log.outcome
} &
job "tb_dhb_phase (Verilator)" pass $build/phase/run.log

{
  build_verilator $build/packet tb_packetizer $packet_sources tests/backend/tb_packetizer.sv &&
    run $build/packet/run.log $build/packet/obj/sim
  result_of $build/packet/run.log > $build/packet/run.log.outcome
} &
job "tb_packetizer (Verilator)" pass $build/packet/run.log

# The ring runs at the recommended 202.5 degree phase and at the present
# 180 degree PLL setting, and must fail at 60 degrees, where the read
# window misses the capture edge.
phases="5.625 5.0"
if [ "$full" -eq 1 ]; then phases="$phases 1.667"; fi
{
  if build_verilator $build/ring tb_ring $ring_sources tests/backend/tb_ring.sv; then
    for phase in $phases; do
      run $build/ring/run_$phase.log $build/ring/obj/sim +phase_ns=$phase &
    done
    wait
  fi
  for phase in $phases; do result_of $build/ring/run_$phase.log > $build/ring/run_$phase.log.outcome; done
} &
job "tb_ring at 202.5 degrees (Verilator)" pass $build/ring/run_5.625.log
job "tb_ring at 180 degrees (Verilator)" pass $build/ring/run_5.0.log
if [ "$full" -eq 1 ]; then
  job "tb_ring at 60 degrees fails on the read window" fail $build/ring/run_1.667.log
fi

# Power-up: random initial values under 32 fixed seeds, so that the reset
# synchronizer and the controller start in a different state each run.
powerup_sources="$(pick rtl/common/reset_sync.sv reset_sync.sv) $oddr $sdram rtl/backend/sdram_ctrl.sv"

run_seeds() {
  local log=$1 sim=$2 seed failing=0
  : > "$log"
  for seed in $(seq 1 32); do
    timeout 60 "$sim" +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+100000 \
      > "$log.$seed" 2>&1
    if [ "$(result_of "$log.$seed")" != pass ]; then
      failing=$((failing + 1))
      grep -m 3 -E 'violation|ERROR' "$log.$seed" >> "$log"
    fi
  done
  echo "RESULT tb_sdram_powerup 32 seeds $failing errors" >> "$log"
}

{
  build_verilator $build/powerup tb_sdram_powerup --x-assign unique --x-initial unique $powerup_sources \
    tests/backend/tb_sdram_powerup.sv && run_seeds $build/powerup/run.log $build/powerup/obj/sim
  result_of $build/powerup/run.log > $build/powerup/run.log.outcome
} &
job "tb_sdram_powerup, 32 seeds (Verilator)" pass $build/powerup/run.log

# mutants, left out by --tests-only where a planted fault is checked
if [ "$mutants" -eq 1 ]; then
copy=$(mutant clamp rtl/backend/registers.sv "8'd12;" "8'd11;") || copy=missing
dir=$build/mutants/clamp
{
  build_icarus $dir tb_cmd_regs $(swap "$cmd_sources" rtl/backend/registers.sv "$copy") tests/backend/tb_cmd_regs.sv &&
    run $dir/run.log vvp -n $dir/tb_cmd_regs.vvp
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: SHOTS_PER_SUM clamp at 11 caught by tb_cmd_regs" fail $dir/run.log

copy=$(mutant bandenable rtl/backend/registers.sv "band_enable   <= 8'd0;" "band_enable   <= 8'hFF;") || copy=missing
dir=$build/mutants/bandenable
{
  build_icarus $dir tb_cmd_regs $(swap "$cmd_sources" rtl/backend/registers.sv "$copy") tests/backend/tb_cmd_regs.sv &&
    run $dir/run.log vvp -n $dir/tb_cmd_regs.vvp
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: BAND_ENABLE reset to all beams caught by tb_cmd_regs" fail $dir/run.log

copy=$(mutant crc32 rtl/backend/crc32.sv "32'h04C1_1DB7" "32'h04C1_1DB6") || copy=missing
dir=$build/mutants/crc32
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/crc32.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: CRC-32 generator caught by tb_packetizer" fail $dir/run.log

copy=$(mutant withdraw rtl/backend/packetizer.sv "end else if (pk_ready || drop_now) begin" "end else if (pk_ready || drop_now || !bin_valid[side]) begin") || copy=missing
dir=$build/mutants/withdraw
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: pk_valid withdrawn on an open port caught by tb_packetizer" fail $dir/run.log

copy=$(mutant sourcelength rtl/backend/packetizer.sv "final_word   <= {4'd0, queue_length[queue_head]} + 12'd2;" "final_word   <= {4'd0, queue_length[queue_head]} + 12'd3;") || copy=missing
dir=$build/mutants/sourcelength
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: source packet one word long caught by tb_packetizer" fail $dir/run.log

copy=$(mutant sourcefirst rtl/backend/packetizer.sv "(side_served || pending == 2'b00)" "1'b1") || copy=missing
dir=$build/mutants/sourcefirst
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: sources always ahead of records caught by tb_packetizer" fail $dir/run.log

copy=$(mutant sourcelimit rtl/backend/packetizer.sv "assign source_push  = source_take && intake_left != 8'd0;" "assign source_push  = source_take;") || copy=missing
dir=$build/mutants/sourcelimit
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: words past hs_length kept caught by tb_packetizer" fail $dir/run.log

copy=$(mutant taglength rtl/backend/packetizer.sv "final_word   <= tag_length[0] + 12'd2;" "final_word   <= tag_length[0] + 12'd3;") || copy=missing
dir=$build/mutants/taglength
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: tag packet one word long caught by tb_packetizer" fail $dir/run.log

copy=$(mutant tagready rtl/backend/packetizer.sv "assign tg_ready    = !rst && tag_count != 2'd2;" "assign tg_ready    = !rst;") || copy=missing
dir=$build/mutants/tagready
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: tg_ready ignoring a full tag intake caught by tb_packetizer" fail $dir/run.log

copy=$(mutant flashempty rtl/backend/cmd_rx.sv "OP_FLASH:      stream_length_ok = length != 8'd0;" "OP_FLASH:      stream_length_ok = 1'b1;") || copy=missing
dir=$build/mutants/flashempty
{
  build_icarus $dir tb_cmd_regs $(swap "$cmd_sources" rtl/backend/cmd_rx.sv "$copy") tests/backend/tb_cmd_regs.sv &&
    run $dir/run.log vvp -n $dir/tb_cmd_regs.vvp
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: flash frame of length 0 accepted caught by tb_cmd_regs" fail $dir/run.log

copy=$(mutant payloadroom rtl/backend/cmd_rx.sv "payload_room  <= !slot_full[write_slot];" "payload_room  <= 1'b1;") || copy=missing
dir=$build/mutants/payloadroom
{
  build_icarus $dir tb_cmd_payload $(swap "$payload_sources" rtl/backend/cmd_rx.sv "$copy") tests/backend/tb_cmd_payload.sv &&
    run $dir/run.log vvp -n $dir/tb_cmd_payload.vvp
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: third payload frame taken with both buffers held caught by tb_cmd_payload" fail $dir/run.log

# register frames made at their end whatever payload is still held
copy=$(mutant nohold rtl/backend/cmd_rx.sv "frame_good && held_count == 3'd0 && stored == accepted && access_quiet" "frame_good && held_count == 3'd0 && access_quiet") || copy=missing
dir=$build/mutants/nohold
{
  build_icarus $dir tb_cmd_order $(swap "$order_sources" rtl/backend/cmd_rx.sv "$copy") tests/backend/tb_cmd_order.sv &&
    run $dir/run.log vvp -n $dir/tb_cmd_order.vvp
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: register frame not held behind a payload caught by tb_cmd_order" fail $dir/run.log

# PAYLOAD_DONE counted on the strobe as it arrives, one cycle early
copy=$(mutant earlycount rtl/backend/registers.sv "if (stored_seen[kind])" "if (payload_stored[kind])") || copy=missing
dir=$build/mutants/earlycount
{
  build_icarus $dir tb_cmd_order $(swap "$order_sources" rtl/backend/registers.sv "$copy") tests/backend/tb_cmd_order.sv &&
    run $dir/run.log vvp -n $dir/tb_cmd_order.vvp
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: PAYLOAD_DONE counted a cycle early caught by tb_cmd_order" fail $dir/run.log

copy=$(mutant noreload rtl/top/clock_reset.sv ".PHASELOADREG  (phase_load)," ".PHASELOADREG  (1'b0),") || copy=missing
dir=$build/mutants/noreload
{
  build_verilator $dir tb_dhb_phase $(swap "$phase_sources" rtl/top/clock_reset.sv "$copy") tests/backend/tb_dhb_phase.sv &&
    run $dir/run.log $dir/obj/sim +ehxplll_lock_us=20
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: no PHASELOADREG after a relock caught by tb_dhb_phase" fail $dir/run.log

copy=$(mutant resetcount rtl/top/clock_reset.sv "if (dhb_pll_reset || !dhb_pll_locked) begin" "if (dhb_pll_reset || !dhb_pll_locked || core_rst) begin") || copy=missing
dir=$build/mutants/resetcount
{
  build_verilator $dir tb_dhb_phase $(swap "$phase_sources" rtl/top/clock_reset.sv "$copy") tests/backend/tb_dhb_phase.sv &&
    run $dir/run.log $dir/obj/sim +ehxplll_lock_us=20
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: step count cleared by a core reset caught by tb_dhb_phase" fail $dir/run.log

# dhb domain released after the reload, while CLKOS is still stepped to DHB_PHASE
copy=$(mutant earlyrelease rtl/top/clock_reset.sv "|| !phase_settled ||" "|| !phase_ready ||") || copy=missing
dir=$build/mutants/earlyrelease
{
  build_verilator $dir tb_dhb_phase $(swap "$phase_sources" rtl/top/clock_reset.sv "$copy") tests/backend/tb_dhb_phase.sv &&
    run $dir/run.log $dir/obj/sim +ehxplll_lock_us=20
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: dhb reset released before the phase walk ends caught by tb_dhb_phase" fail $dir/run.log

copy=$(mutant rewind rtl/backend/sdram_ring.sv "read_next <= committed_next;" "read_next <= read_next;") || copy=missing
dir=$build/mutants/rewind
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sdram_ring.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: no rewind after a DHB reset caught by tb_ring" fail $dir/run.log

copy=$(mutant dumplimit rtl/backend/sdram_ring.sv "RING_WORDS / 2);" "RING_WORDS / 48 * 25);") || copy=missing
dir=$build/mutants/dumplimit
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sdram_ring.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: dump limit at 25 MiB caught by tb_ring" fail $dir/run.log

# the capture edge before the fix: falling edge, half a cycle early
copy=$(mutant falledge rtl/backend/sdram_ctrl.sv "    always_ff @(posedge clk) begin
      capture <= pin_in;" "    always_ff @(negedge clk) begin
      capture <= pin_in;") || copy=missing
dir=$build/mutants/falledge
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sdram_ctrl.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: falling-edge read capture caught by tb_ring" fail $dir/run.log

copy=$(mutant recslots rtl/backend/packetizer.sv "assign rec_ready[s] = !rst && slots_used[s] != 3'd4;" "assign rec_ready[s] = !rst && slots_used[s] != 3'd3;") || copy=missing
dir=$build/mutants/recslots
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: rec_ready falling with three records held caught by tb_packetizer" fail $dir/run.log

copy=$(mutant flagfull rtl/backend/packetizer.sv "else if (dump_status) dump_ready = flag_count != 3'd4;" "else if (dump_status) dump_ready = 1'b1;") || copy=missing
dir=$build/mutants/flagfull
{
  build_verilator $dir tb_packetizer $(swap "$packet_sources" rtl/backend/packetizer.sv "$copy") tests/backend/tb_packetizer.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: status word taken into a full dump flag queue caught by tb_packetizer" fail $dir/run.log

copy=$(mutant lostcount rtl/backend/sdram_ring.sv "lost_pending <= lost_pending + handed_packets - entered_seen + ring_packets_seen;" "lost_pending <= lost_pending;") || copy=missing
dir=$build/mutants/lostcount
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sdram_ring.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: packets lost to an sdram reset not counted caught by tb_ring" fail $dir/run.log

copy=$(mutant reportearly rtl/backend/sci_tx.sv "REPORT_DELAY = 4'd10;" "REPORT_DELAY = 4'd1;") || copy=missing
dir=$build/mutants/reportearly
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sci_tx.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: packet reported sent at its last load caught by tb_ring" fail $dir/run.log

copy=$(mutant readbatch rtl/backend/sdram_ring.sv "unread_some   <= unread != 25'd0;" "unread_some   <= unread >= 25'd64;") || copy=missing
dir=$build/mutants/readbatch
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sdram_ring.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: read start waiting for 64 words caught by tb_ring" fail $dir/run.log

# SDRAM initialized flag kept through the reset: a packet offered in the
# first cycle after an sdram reset is accepted before initialization ends
copy=$(mutant initkept rtl/backend/sdram_ctrl.sv "      init_done      <= 1'b0;" "      init_done      <= init_done;") || copy=missing
dir=$build/mutants/initkept
{
  build_verilator $dir tb_ring $(swap "$ring_sources" rtl/backend/sdram_ctrl.sv "$copy") tests/backend/tb_ring.sv &&
    run $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "mutant: first-cycle packet accepted before SDRAM initialization caught by tb_ring" fail $dir/run.log

# Equivalent since the ODDRX1F model starts at its GSR value: the pin clock
# cannot rise before the controller clock has applied the reset, so the
# device sees only NOPs. Kept as a listed equivalent mutant, expected to pass.
copy=$(mutant clockrun rtl/backend/sdram_ctrl.sv "    .RST  (rst)," "    .RST  (1'b0),") || copy=missing
dir=$build/mutants/clockrun
{
  build_verilator $dir tb_sdram_powerup --x-assign unique --x-initial unique \
    $(swap "$powerup_sources" rtl/backend/sdram_ctrl.sv "$copy") tests/backend/tb_sdram_powerup.sv &&
    run_seeds $dir/run.log $dir/obj/sim
  result_of $dir/run.log > $dir/run.log.outcome
} &
job "equivalent mutant: SDRAM clock running in reset passes tb_sdram_powerup" pass $dir/run.log

fi

wait

# ============================================================================
# Results
# ============================================================================
passed=0
failed=0
for i in "${!labels[@]}"; do
  outcome=noresult
  if [ -f "${logs[$i]}.outcome" ]; then outcome=$(cat "${logs[$i]}.outcome"); fi
  if [ "$outcome" = "${wants[$i]}" ]; then
    passed=$((passed + 1)); echo "PASS ${labels[$i]}"
  else
    failed=$((failed + 1)); echo "FAIL ${labels[$i]} ($outcome)"
  fi
  if [ "${wants[$i]}" = pass ] && [ -f "${logs[$i]}" ]; then
    grep -h '^readout\|^drop\|^RESULT' "${logs[$i]}" | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
