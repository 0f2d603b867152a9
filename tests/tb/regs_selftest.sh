#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# regs_selftest.sh : register check seen to fail on register file faults
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${TB_BUILD:-build/tb}
OUT=$BUILD/regs_selftest
rm -rf "$OUT"
mkdir -p "$OUT"

# ============================================================================
# Copies of the register file with one fault each
# ============================================================================
plant() {
  local name=$1 from=$2 to=$3
  mkdir -p "$OUT/$name"
  python3 - rtl/backend/registers.sv "$OUT/$name/registers.sv" "$from" "$to" <<'EOF'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
open(target, "w").write(text.replace(old, new, 1) if text.count(old) == 1 else text)
EOF
  diff rtl/backend/registers.sv "$OUT/$name/registers.sv" | grep -c '^>' > "$OUT/$name/changes"
  sed "s#^rtl/backend/registers.sv#$OUT/$name/registers.sv#" rtl/files.f > "$OUT/$name/files.f"
}

run_planted() {
  local name=$1
  TB_BUILD=$OUT/$name/tb TB_CASES=$OUT/$name/cases TB_RTL_LIST=$OUT/$name/files.f \
    TB_JOBS=1 TB_VJOBS=${TB_VJOBS:-2} bash tests/tb/run.sh regs_all > "$OUT/$name/run.out" 2>&1
  echo $? > "$OUT/$name/run.status"
}

# ACQ_MARGIN resets to 3201, and I2C_CONTROL keeps reserved bit 9
plant reset "MARGIN_DEFAULT     = 16'd3202;" "MARGIN_DEFAULT     = 16'd3201;"
plant mask "i2c_control   <= {23'd0, wr_data[8], 4'd0, wr_data[3:0]};" \
           "i2c_control   <= {22'd0, wr_data[9:8], 4'd0, wr_data[3:0]};"
run_planted reset &
run_planted mask &
wait

# ============================================================================
# Verdicts
# ============================================================================
passed=0
failed=0

# name, then the failure messages that must appear in the case log
require() {
  local name=$1 log=$OUT/$1/tb/logs/regs_all.log
  shift
  if [ "$(cat "$OUT/$name/changes")" != 1 ]; then
    printf 'FAIL  %-6s %s of 1 line changed in the register file copy\n' "$name" "$(cat "$OUT/$name/changes")"
    failed=$((failed + 1))
    return
  fi
  if [ "$(cat "$OUT/$name/run.status")" = 0 ]; then
    printf 'FAIL  %-6s regs_all passed\n' "$name"
    failed=$((failed + 1))
  fi
  for message in "$@"; do
    if grep -q "^FAIL dhb: .*$message" "$log"; then
      printf 'PASS  %-6s caught: %s\n' "$name" "$message"
      passed=$((passed + 1))
    else
      printf 'FAIL  %-6s not caught: %s\n' "$name" "$message"
      failed=$((failed + 1))
    fi
  done
}

require reset "register read 003c returned 003c = 00000c81, expected 00000c82"
require mask "register read 0070 returned 0070 = 0000030f, expected 0000010f"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
