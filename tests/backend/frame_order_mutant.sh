#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# frame_order_mutant.sh : case frame_order against a receiver without the hold
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${ORDER_BUILD:-build/frame_order_mutant}
mkdir -p "$build"

# Copy of the command receiver that makes every register frame at its end
from="frame_good && held_count == 3'd0 && stored == accepted && access_quiet"
to="frame_good && held_count == 3'd0 && access_quiet"
python3 - rtl/backend/cmd_rx.sv "$build/cmd_rx.sv" "$from" "$to" <<'PY' || exit 1
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if old not in text:
    sys.exit(f"pattern not found in {source}")
open(target, "w").write(text.replace(old, new, 1))
PY
sed "s#^rtl/backend/cmd_rx.sv\$#$build/cmd_rx.sv#" rtl/files.f > "$build/files.f"
if ! grep -qx "$build/cmd_rx.sv" "$build/files.f"; then
  echo "FAIL rtl/files.f does not list rtl/backend/cmd_rx.sv"; exit 1
fi

# The case must fail on the copy, and only on its PAYLOAD_DONE reads
TB_RTL_LIST=$build/files.f TB_BUILD=$build/tb TB_CASES=$build/cases TB_JOBS=1 \
  bash tests/tb/run.sh frame_order > "$build/run.log" 2>&1
log=$build/tb/logs/frame_order.log
if [ ! -f "$log" ]; then
  echo "FAIL no log from the copy, see $build/run.log"; exit 1
fi
reads=$(grep -c '^FAIL dhb: register read 00b0' "$log")
others=$(grep '^FAIL' "$log" | grep -vc '^FAIL dhb: register read 00b0')
grep '^FAIL' "$log"
if grep -qE '^FAIL +frame_order' "$build/run.log" && [ "$reads" -gt 0 ] && [ "$others" -eq 0 ]; then
  echo "PASS frame_order fails on the copy without the hold ($reads PAYLOAD_DONE reads)"
else
  echo "FAIL frame_order on the copy without the hold: $reads PAYLOAD_DONE reads and $others other checks failed"
  exit 1
fi
