#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build the top-level testbench and run cases
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${TB_BUILD:-build/tb}
CASES_OUT=${TB_CASES:-build/cases}
JOBS=${TB_JOBS:-14}
CASE_TIMEOUT=${TB_TIMEOUT:-900}
TOP_SOURCE=real
COVERAGE=0
MUTANT=
mkdir -p "$BUILD/logs" "$CASES_OUT"

# ============================================================================
# Arguments
# ============================================================================
cases=()
netlist=
expect_netlist=0
for arg in "$@"; do
  if [ $expect_netlist = 1 ]; then
    netlist=$arg
    expect_netlist=0
    continue
  fi
  case "$arg" in
    --netlist) TOP_SOURCE=gate; expect_netlist=1 ;;
    --stub)   TOP_SOURCE=stub ;;
    --replay) TOP_SOURCE=replay ;;
    --coverage) COVERAGE=1 ;;
    --no-forward) MUTANT=no_forward ;;
    --all)  cases=(tests/cases/*.case) ;;
    *.case) cases+=("$arg") ;;
    *)      cases+=("tests/cases/$arg.case") ;;
  esac
done

if [ $expect_netlist = 1 ] || { [ $TOP_SOURCE = gate ] && [ ! -s "$netlist" ]; }; then
  echo "no netlist file '${netlist}'"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ ${#cases[@]} -eq 0 ]; then
  for path in tests/cases/*.case; do
    name=$(basename "$path" .case)
    if ! grep -qx "$name" <(grep -v '^#' tests/tb/long_cases.txt); then
      cases+=("$path")
    fi
  done
fi

if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases to run"
  echo "0 passed, 1 failed"
  exit 1
fi

for path in "${cases[@]}"; do
  if [ ! -f "$path" ]; then
    echo "no case file $path"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ============================================================================
# Sources
# ============================================================================
sources=(tests/tb/tb_pkg.sv tests/tb/tb_front_end.sv tests/tb/tb_cmd_sender.sv
         tests/tb/tb_dhb_receiver.sv tests/tb/tb_readout_monitor.sv tests/tb/tb_top.sv)
defines=()

sources+=(sim/prims/*.sv)
sources+=(tests/tb/tb_board.sv sim/models/spi_flash_model.sv sim/models/i2c_sensor_model.sv)

if [ -f sim/models/sdram_model.sv ]; then
  sources+=(sim/models/sdram_model.sv sim/models/sdram_board.sv)
else
  echo "stand-in SDRAM model: tests/tb/stub/sdram_model.sv"
  sources+=(tests/tb/stub/sdram_model.sv)
fi

if [ "$TOP_SOURCE" = stub ]; then
  echo "stand-in top level: tests/tb/stub/altimeter_top.sv"
  sources+=(tests/tb/stub/altimeter_top.sv)
  defines+=(+define+STUB_TOP)
elif [ "$TOP_SOURCE" = replay ]; then
  echo "stand-in top level: tests/tb/stub/replay_top.sv"
  sources+=(tests/tb/stub/replay_top.sv)
  defines+=(+define+STUB_TOP)
elif [ "$TOP_SOURCE" = gate ]; then
  echo "gate-level top level: $netlist"
  taps=${netlist%.v}_taps.sv
  if [ ! -s "$taps" ]; then
    echo "no tap file '$taps', written by tests/gate/taps.py"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
  fi
  sources+=("$netlist" "$taps")
  defines+=(+define+GATE_LEVEL)
else
  mapfile -t rtl < <(grep -v '^\s*#' "${TB_RTL_LIST:-rtl/files.f}" | grep -v '^\s*$')
  # planted fault: the S5 forwarding compare of the histogram update removed
  if [ "$MUTANT" = no_forward ]; then
    mkdir -p "$BUILD/no_forward"
    original='assign hit_s4 = s4_valid && (s4_bin == s1_bin) && (s4_bank == s1_bank);'
    if [ "$(grep -cF "$original" rtl/hist/hist_update.sv)" != 1 ]; then
      echo "planted fault text not found once in rtl/hist/hist_update.sv"
      echo "0 passed, 1 failed"
      exit 1
    fi
    sed "s/$original/assign hit_s4 = 1'b0;/" rtl/hist/hist_update.sv > "$BUILD/no_forward/hist_update.sv"
    rtl=("${rtl[@]/#rtl\/hist\/hist_update.sv/$BUILD/no_forward/hist_update.sv}")
    echo "planted fault: $BUILD/no_forward/hist_update.sv, each case must fail on a used collided word"
  fi
  sources+=("${rtl[@]}")
  sources+=(tests/tb/tb_collision_monitor.sv)
fi

# ============================================================================
# Verilator build, only when an input changed
# ============================================================================
objdir=$BUILD/obj_$TOP_SOURCE
[ $COVERAGE = 1 ] && objdir+=_cov
[ -n "$MUTANT" ] && objdir+=_$MUTANT

# A case runs about 9% faster at -O3 than at -O2, which repays the extra
# CPU minute and a half of the build within the CI set. The flat netlist is
# built at -O1 to keep its C++ compile short.
optimize=${TB_OPTIMIZE:--O3}
[ $TOP_SOURCE = gate ] && optimize=-O1

# The build is run outside the parent make's jobserver. Under the CI make
# Verilator passed no job count to its own make, which then took one file
# at a time from the jobserver that the other recipes held.
flags=(--binary --timing -j "${TB_VJOBS:-$(nproc)}" --top-module tb_top -Irtl/common
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
       --x-assign unique --x-initial unique
       -MAKEFLAGS "OPT_FAST=$optimize" -CFLAGS "$optimize"
       --Mdir "$objdir" -o tb_top "${defines[@]}")

# Line coverage, one .dat per case
if [ $COVERAGE = 1 ]; then
  flags+=(--coverage-line)
  mkdir -p "$BUILD/coverage"
  export TB_COVERAGE_DIR=$BUILD/coverage
else
  unset TB_COVERAGE_DIR
fi

digest=$( { echo "${flags[*]}"; verilator --version; for file in "${sources[@]}"; do
            echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
binary="$objdir/tb_top"
stamp="$objdir/inputs.sha256"

if [ ! -x "$binary" ] || [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "building $binary"
  rm -f "$stamp"
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator "${flags[@]}" "${sources[@]}" \
         > "$BUILD/build_$TOP_SOURCE.log" 2>&1; then
    grep -E "%Error" "$BUILD/build_$TOP_SOURCE.log" | head -20
    echo "build failed, see $BUILD/build_$TOP_SOURCE.log"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
  fi
  echo "$digest" > "$stamp"
else
  echo "testbench up to date: $binary"
fi

# ============================================================================
# Expand and run each case
# ============================================================================
run_case() {
  local path=$1 binary=$2 name out log seed extra
  name=$(basename "$path" .case)
  out=$TB_CASES_OUT/$name
  log=$TB_BUILD_DIR/logs/$name.log
  seed=$(printf '%s%s' "$name" "${TB_SEED:-}" | cksum | cut -d' ' -f1)
  seed=$((seed % 100000 + 1))
  {
    echo "case $name"
    echo "start value seed $seed"
    if ! PYTHONPATH=model python3 -m altmodel.cases "$path" "$out"; then
      echo "model expansion failed"
      echo "0 passed, 1 failed"
      exit 1
    fi
    extra=
    if [ -n "${TB_COVERAGE_DIR:-}" ]; then
      rm -f "$TB_COVERAGE_DIR/$name.dat"
      extra=+verilator+coverage+file+$TB_COVERAGE_DIR/$name.dat
    fi
    start=$(date +%s)
    timeout "$TB_CASE_TIMEOUT" "$binary" +case="$out" +ehxplll_lock_us=20 \
      +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+100000 \
      $extra ${TB_PLUSARGS:-}
    status=$?
    echo "exit status $status after $(( $(date +%s) - start )) s"
    [ $status -eq 124 ] && echo "time-out after $TB_CASE_TIMEOUT s"
    exit $status
  } > "$log" 2>&1
}
export -f run_case
export TB_CASE_TIMEOUT=$CASE_TIMEOUT
export TB_CASES_OUT=$CASES_OUT
export TB_BUILD_DIR=$BUILD

printf '%s\n' "${cases[@]}" | xargs -P "$JOBS" -I{} bash -c 'run_case "$1" "$2"' _ {} "$binary"

# ============================================================================
# Summary over cases
# ============================================================================
passed=0
failed=0
for path in "${cases[@]}"; do
  name=$(basename "$path" .case)
  log=$BUILD/logs/$name.log
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  status=$(grep -E '^exit status' "$log" | tail -1 | awk '{print $3}')
  if [ -n "$MUTANT" ]; then
    # the planted fault is caught when the collision monitor fails the case
    if [ "${status:-0}" != 0 ] && grep -q "^FAIL collisions: .* used by" "$log"; then
      verdict=PASS
      passed=$((passed + 1))
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
  elif [ "${status:-1}" = 0 ] && [[ "$result" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  if [ $COVERAGE = 1 ] && [ ! -s "$BUILD/coverage/$name.dat" ]; then
    [ $verdict = PASS ] && passed=$((passed - 1)) && failed=$((failed + 1))
    verdict=FAIL
    result="no coverage file"
  fi
  printf '%-4s  %-24s  %-26s  %s\n' "$verdict" "$name" "${result:-no summary line}" "$log"
done

echo "counts are cases"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
