#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pnr.sh : full place and route of one seed
# ----------------------------------------------------------------------------
set -euo pipefail
seed=${1:?seed}
mode=${2:-signoff}
out=build/pnr/seed$seed
mkdir -p "$out"

# A diagnostic run routes through a timing failure so that every clock's
# figure is reported. It is never a sign-off run.
allow_fail=""
if [ "$mode" = diagnostic ]; then
  allow_fail="--timing-allow-fail"
fi

# The placement regions of scripts/floorplan.py are applied only with
# FLOORPLAN=1. Neither placer of this nextpnr finishes its strict
# legalisation on the whole design with the regions set (see the
# floorplan section of the design), so the sign-off runs are made without.
# The block RAM and multiplier sites of scripts/ram_sites.py are always
# bound, before either placer starts.
export RAM_SITES_REPORT=$out/ram_sites.txt
pre_place=(--pre-place scripts/ram_sites.py)
if [ "${FLOORPLAN:-0}" = 1 ]; then
  export FLOORPLAN_NETLIST=build/synth/altimeter_top.json
  export FLOORPLAN_REPORT=$out/regions.txt
  pre_place+=(--pre-place scripts/floorplan.py)
fi
# A seed whose router has not converged by PNR_TIMEOUT seconds is stopped
# and fails: it gives no timing verdict and no configuration.
timeout_s=${PNR_TIMEOUT:-6600}
rm -f "$out/summary.txt" "$out/report.json" "$out/routed.json" "$out/altimeter_top.config"
started=$SECONDS
timeout --signal=TERM --kill-after=60 "$timeout_s" \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/altimeter_top.json \
  --lpf constraints/altimeter.lpf \
  "${pre_place[@]}" \
  --seed "$seed" --placer static \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/altimeter_top.config.part" \
  $allow_fail \
  -l "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

status=${status:-0}
# timeout gives 124, or 137 when nextpnr had to be killed; a kill before
# the limit (out of memory) is a crash and is reported as one below
if [ "$status" -eq 124 ] || { [ "$status" -eq 137 ] && [ $((SECONDS - started)) -ge "$timeout_s" ]; }; then
  {
    echo "mode: $mode, seed: $seed"
    echo "nextpnr stopped after PNR_TIMEOUT=$timeout_s s: $(grep -E '^Info: +[0-9]+ \|' "$out/nextpnr.log" | tail -1 | sed 's/^Info: *//')"
    echo "timing: NOT ROUTED"
  } > "$out/summary.txt"
  cat "$out/summary.txt"
  echo "nextpnr seed $seed stopped by the time limit"
  exit 1
fi
if [ -f "$out/routed.json" ]; then
  python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
fi

echo "mode: $mode, seed: $seed" > "$out/summary.txt"
python3 scripts/report_timing.py --log "$out/nextpnr.log" "$out/report.json" >> "$out/summary.txt" || timing=$?
cat "$out/summary.txt"
if [ "$status" -ne 0 ]; then
  echo "nextpnr seed $seed failed with exit code $status"
  exit "$status"
fi
if [ "${timing:-0}" -ne 0 ]; then
  echo "seed $seed: timing not met"
  exit 1
fi
mv "$out/altimeter_top.config.part" "$out/altimeter_top.config"
