#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state Icarus run of the top level
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

defines=()
case "${1:-}" in
  --plant) defines=(-DPLANT_X) ;;
  "")      ;;
  *)       echo "usage: $0 [--plant]" >&2; exit 2 ;;
esac

build=${ICARUS_BUILD:-build/icarus}
mkdir -p "$build"
rm -f "$build/build.log" "$build/run.log" "$build/tb.vvp"

fail() {
  echo "FAIL icarus: $1"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
echo "$(iverilog -V 2>&1 | head -1)"

# ============================================================================
# Flash unit copy
# ============================================================================
# Icarus refuses a conditional of two enum constants assigned to the enum
# state ("This assignment requires an explicit cast"), because an X select
# could merge the two into a value outside the enum. Each such line is
# compiled from a copy with a state_t' cast around the whole right-hand side,
# which keeps the four-state merge of the source. The copy must equal the
# source once the casts are taken out again.
flash_source=rtl/flash/flash_unit.sv
flash_copy=$build/flash_unit.sv
strip_casts="s/state_t'\((.*)\);/\1;/"

sed -E "s/^( *state *<= *)([A-Za-z_][A-Za-z0-9_]* \? ST_[A-Z0-9_]+ : ST_[A-Z0-9_]+);/\1state_t'(\2);/" \
    "$flash_source" > "$flash_copy" || fail "cannot write $flash_copy"
cmp -s <(sed -E "$strip_casts" "$flash_copy") <(sed -E "$strip_casts" "$flash_source") \
  || fail "$flash_copy differs from $flash_source in more than the added casts"
casts=$(diff "$flash_source" "$flash_copy" | grep -c '^>')
echo "flash_unit.sv: $casts lines compiled with a state_t' cast"

# ============================================================================
# Build
# ============================================================================
sources=()
while read -r file; do
  [ "$file" = "$flash_source" ] && file=$flash_copy
  sources+=("$file")
done < <(grep -v '^#' rtl/files.f | grep -v '^\s*$')

if ! iverilog -g2012 -Irtl/common "${defines[@]}" -s tb_four_state -o "$build/tb.vvp" \
       tests/icarus/tb_four_state.sv sim/prims/*.sv sim/models/sdram_model.sv sim/models/sdram_board.sv \
       "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -v 'constant selects in always_' "$build/build.log" | head -20
  fail "iverilog did not compile the bench, see $build/build.log"
fi
echo "built: $(grep -c 'constant selects in always_' "$build/build.log") 'constant selects' notices, see $build/build.log"

# ============================================================================
# Run
# ============================================================================
start=$SECONDS
timeout 3600 vvp -n "$build/tb.vvp" +ehxplll_lock_us=20 > "$build/run.log" 2>&1
status=$?
echo "vvp wall time: $((SECONDS - start)) s"
grep -v '^at [0-9]* us$' "$build/run.log"

[ "$status" -eq 124 ] && fail "simulation timed out after 3600 s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q '^END of four-state run' "$build/run.log" || fail "simulation did not reach its end"
if grep -q '^FAIL' "$build/run.log"; then
  fail "unknown values or a missing reply, see $build/run.log"
fi
echo "PASS icarus: no X or Z on the checked outputs and reply path after reset"
