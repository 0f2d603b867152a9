#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# release.sh : every release check from a clean checkout
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

OUT=build/release
mkdir -p "$OUT"
: > "$OUT/steps.txt"
: > "$OUT/started.txt"

# A release is made from committed files only
if [ -n "$(git status --porcelain --untracked-files=normal -- . ':!build')" ]; then
  echo "FAIL release: the checkout has changes, commit or remove them first"
  git status --short | head -20
  exit 1
fi
# Packages, as for CI, and rumur for the protocol models
apt-get update -qq
DEBIAN_FRONTEND=noninteractive apt-get install -y -qq make g++ ccache rumur > /dev/null
python3 -m pip install -q --disable-pip-version-check pytest numpy docutils
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog rumur python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL release: missing tool $tool"
    exit 1
  fi
done

commit=$(git rev-parse --short HEAD)
echo "release of $commit, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC" | tee "$OUT/summary.txt"

# step NAME COMMAND... : run one make target, log it and time it
step() {
  local name=$1
  shift
  local start end status
  echo "$name" >> "$OUT/started.txt"
  start=$(date +%s)
  "$@" > "$OUT/$name.log" 2>&1
  status=$?
  end=$(date +%s)
  echo "$name $status $((end - start))" >> "$OUT/steps.txt"
  echo "$(date -u '+%H:%M:%S') $name exit $status after $((end - start)) s"
}

# ============================================================================
# Long single runs, from the start
# ============================================================================
step long-stall               make long-stall &
step science-rate-long        make science-rate-long &
step science-rate-long-layers make science-rate-long RATE_SCENE=layers &
step tag-stop                 make tag-stop &
step model                    make model &
step acceptance               make acceptance ACCEPTANCE_JOBS=3 &

# ============================================================================
# Netlist runs beside the CI set, then the remaining simulations
# ============================================================================
# seeds runs pnr for seed 1, so bitstream follows it and finds the stage
# done. The simulations after the CI set do not wait for the seeds, whose
# slowest seed may run to the place and route time limit.
(
  step synth make synth
  # A seed 1 that gave no configuration fails the bitstream step at once
  # instead of routing seed 1 a second time through the pnr stage.
  ( step seeds make seeds
    step bitstream bash -c 'test -f build/pnr/seed1/altimeter_top.config \
      || { echo "FAIL bitstream: seed 1 gave no configuration"; exit 1; }; make bitstream' ) &
  step gate make gate &
  step ci bash -c 'source scripts/ci_jobs.sh && make -j"$CI_MAKE_JOBS" --output-sync=target ci'
  step tb-all env TB_JOBS=4 make tb-all &
  step coverage make coverage JOBS=4 &
  step unit-full make unit-full &
  step icarus make icarus &
  step science-rate make science-rate &
  wait
) &
wait

# ============================================================================
# Summary
# ============================================================================
echo "finished $(date -u '+%Y-%m-%d %H:%M:%S') UTC" | tee -a "$OUT/summary.txt"
failed=0
while read -r name status seconds; do
  if [ "$status" -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$((failed + 1)); fi
  printf '%-20s %-5s %6d s\n' "$name" "$verdict" "$seconds" | tee -a "$OUT/summary.txt"
done < "$OUT/steps.txt"

# A step that started and never reported counts as failed
started=$(wc -l < "$OUT/started.txt")
missing=$(sort "$OUT/started.txt" | comm -23 - <(cut -d' ' -f1 "$OUT/steps.txt" | sort))
if [ -n "$missing" ]; then
  echo "FAIL release: no result from" $missing | tee -a "$OUT/summary.txt"
  exit 1
fi
echo "$((started - failed)) passed, $failed failed" | tee -a "$OUT/summary.txt"
[ "$failed" -eq 0 ]
