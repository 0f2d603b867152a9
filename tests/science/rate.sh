#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rate.sh : science rate of the top level on a full link
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

SUMS=${RATE_SUMS:-2}
if ! [[ "$SUMS" =~ ^[1-9][0-9]*$ ]]; then
  echo "RATE_SUMS must be a whole number of sums, not '$SUMS'"
  exit 1
fi
SCENE=${RATE_SCENE:-empty}
case "$SCENE" in
  empty|flat|canopy|layers) ;;
  *) echo "RATE_SCENE must be empty, flat, canopy or layers, not '$SCENE'"; exit 1 ;;
esac
BUILD=${RATE_BUILD:-build/science_rate/$SCENE/sums_$SUMS}
mkdir -p "$BUILD/selftest"

# ============================================================================
# Check of the check
# ============================================================================
if ! python3 tests/science/rate_check.py --selftest "$BUILD/selftest"; then
  echo "rate check self-test failed"
  exit 1
fi

# ============================================================================
# Case and interval
# ============================================================================
# The first sum opens 183.3 us after the link start and a sum of 100 shots
# lasts 5 ms. The lanes need about 200 us for the last tag packets of a sum,
# so an interval from 433.3 us holds every packet of the first SUMS sums and
# none of the next. The case gets 24 shots more, so that sum is open at the
# end of the interval.
SHOTS=$((100 * SUMS + 24))
FROM_US=${RATE_FROM_US:-433.333}
TO_US=${RATE_TO_US:-$(python3 -c "print(f'{$FROM_US + 5000 * $SUMS:.3f}')")}

# The case keeps the name rate, so every length and scene starts its flops
# from the same seed.
mkdir -p "$BUILD/case"
sed -e "s/^shots .*/shots          = $SHOTS/" -e "s/^scene .*/scene          = $SCENE/" \
  tests/cases/science/rate.case > "$BUILD/case/rate.case"
if ! grep -qx "shots          = $SHOTS" "$BUILD/case/rate.case" ||
   ! grep -qx "scene          = $SCENE" "$BUILD/case/rate.case"; then
  echo "no shots or scene line in tests/cases/science/rate.case"
  exit 1
fi

# ============================================================================
# Run
# ============================================================================
# The rate monitor is bound into the testbench, so it joins the file list of
# this build alone. The DHB stall of the testbench is left out.
{ cat rtl/files.f; echo tests/science/tb_rate_monitor.sv; } > "$BUILD/files.f"

TB_BUILD=$BUILD TB_CASES=$BUILD/cases TB_RTL_LIST=$BUILD/files.f TB_JOBS=1 \
  TB_TIMEOUT=${RATE_TIMEOUT:-$((1800 * SUMS + 3600))} \
  TB_PLUSARGS="+no_stall +rate_from_us=$FROM_US +rate_to_us=$TO_US" \
  bash tests/tb/run.sh "$BUILD/case/rate.case"

grep -E '^RATE|^INFO (dhb|readout)|passed, .* failed$|^exit status' "$BUILD/logs/rate.log" | grep -v '^RATE bin '
python3 tests/science/rate_check.py --sums "$SUMS" --case "$BUILD/case/rate.case" "$BUILD/logs/rate.log"
