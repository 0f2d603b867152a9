#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : gate-level smoke run of the synthesized netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

BUILD=build/gate
JSON=build/synth/altimeter_top.json
PLANT=0
CASE=smoke

for arg in "$@"; do
  case "$arg" in
    --plant) PLANT=1 ;;
    *)       CASE=$arg ;;
  esac
done

fail() {
  echo "FAIL gate: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# ============================================================================
# Netlist
# ============================================================================
[ -s "$JSON" ] || fail "no $JSON, run make synth first"
mkdir -p "$BUILD"

netlist=$BUILD/altimeter_top_gate.v
if [ ! -s "$netlist" ] || [ ! -s "$BUILD/cells.txt" ] || [ "$JSON" -nt "$netlist" ]; then
  rm -f "$netlist"
  yosys -q -l "$BUILD/write_verilog.log" \
    -p "read_json $JSON; tee -q -o $BUILD/cells.txt stat; write_verilog -noattr $netlist" \
    > /dev/null 2>&1 || fail "yosys did not write the netlist, see $BUILD/write_verilog.log"
fi

# ============================================================================
# Every cell type needs its own model in sim/prims
# ============================================================================
python3 - "$BUILD/cells.txt" "$netlist" sim/prims/*.sv <<'PY' || fail "cell without a model"
import re
import sys

stat, netlist, *models = sys.argv[1:]
defined = {}
for path in models:
    for name in re.findall(r"^module\s+\\?(\S+?)\s*[#(]", open(path).read(), re.M):
        defined[name] = path

# Cell types follow the total count, indented one step further
cells = {}
listing = False
for line in open(stat):
    if re.match(r"^\s+\d+ cells$", line):
        listing = True
        continue
    found = re.match(r"^\s+(\d+)   (\S+)$", line)
    if listing and found:
        cells[found.group(2)] = int(found.group(1))
    elif listing:
        break
if not cells:
    sys.exit("no cell counts in the stat report")

# write_verilog drops the scope records of the flattened hierarchy
text = open(netlist).read()
missing = 0
print(f"{'Cell':<18}{'Count':>8}  Model")
for name, count in sorted(cells.items()):
    if name == "$scopeinfo":
        if "scopeinfo" in text:
            sys.exit("the netlist holds $scopeinfo cells")
        print(f"{name:<18}{count:>8}  not written to the netlist")
        continue
    model = defined.get(name)
    print(f"{name:<18}{count:>8}  {model or 'NONE'}")
    missing += model is None
sys.exit(1 if missing else 0)
PY

# ============================================================================
# Bench taps: every one driven, readout taps from the buffer RAMs
# ============================================================================
taps=${netlist%.v}_taps.sv
rm -f "$taps"
python3 tests/gate/taps.py "$JSON" "$netlist" "$taps" tests/tb/tb_top.sv tests/tb/tb_board.sv \
  || fail "testbench taps not resolved"

# ============================================================================
# Planted fault: every LUT4 reads one INIT bit inverted
# ============================================================================
if [ $PLANT = 1 ]; then
  planted=$BUILD/plant/altimeter_top_gate.v
  mkdir -p "$BUILD/plant"
  python3 - "$netlist" sim/prims/lut4.sv "$planted" <<'PY' || fail "fault not planted"
import re
import sys

netlist, model, planted = sys.argv[1:]
text, count = re.subn(r"^(\s*)LUT4 #\(", r"\1LUT4_PLANTED #(", open(netlist).read(), flags=re.M)
lut = open(model).read().replace("module LUT4 #(", "module LUT4_PLANTED #(")
original = "wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];"
if count == 0 or lut.count(original) != 1:
    sys.exit("LUT4 instances or model line not found")
lut = lut.replace(original, "wire [7:0] by_d = D ? INIT[15:8] : (INIT[7:0] ^ 8'h01);")
open(planted, "w").write(text + "\n" + lut)
print(f"planted: INIT bit 0 inverted in {count} LUT4 instances")
PY
  cp "$taps" "${planted%.v}_taps.sv"
  netlist=$planted
  export TB_BUILD=$BUILD/plant/tb
else
  export TB_BUILD=$BUILD/tb
fi

# ============================================================================
# Top-level testbench around the netlist
# ============================================================================
export TB_CASES=$BUILD/cases
export TB_JOBS=1
export TB_VJOBS=${TB_VJOBS:-3}
export TB_TIMEOUT=${GATE_TIMEOUT:-14400}
start=$(date +%s)
bash tests/tb/run.sh --netlist "$netlist" "$CASE"
status=$?
echo "gate run: $(( $(date +%s) - start )) s wall, exit status $status"

if [ $PLANT = 1 ]; then
  if [ $status -ne 0 ]; then
    echo "planted LUT4 fault caught"
    echo "1 passed, 0 failed"
    exit 0
  fi
  fail "planted LUT4 fault not caught"
fi
exit $status
