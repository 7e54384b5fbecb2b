#!/bin/bash
# Sign-off of both levels from the checkout: each level to GDS and its views,
# the signoff command on each, then flat timing and the own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# The chip's deck processes take 7 to 12 GB each on its GDS (run C7: four of
# them held 39 GB of the machine's 47 GB), so its sign-off run takes fewer
# jobs than the partition's.
chip_jobs=${CHIP_JOBS:-3}
# Steps beside the partition's sign-off run share the machine with it.
side_threads=${SIDE_THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The partition's sign-off runs in the background beside the chip's build,
# which needs only the partition's views. The chip's sign-off waits for it,
# since its level check reads the partition's run.
background_step() {
  local name=$1
  shift
  echo "=== $name (in the background, log build/$name.log)"
  (
    start=$SECONDS
    "$@" > "build/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/$name.status"
  ) &
}

wait_step() {
  local name=$1
  wait
  local status=1
  local seconds=0
  [ -f "build/$name.status" ] && read -r status seconds < "build/$name.status"
  tail -3 "build/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

# PARTITION
step core-gds make gds THREADS="$threads"
step core-views make core-views THREADS="$threads"
rm -f build/core-signoff.status
background_step core-signoff signoff run signoff/shebelle_core.toml --record -j "$threads"

# CHIP AND OWN CHECKS
step chip-gds make chip THREADS="$side_threads"
step chip-views make chip-views THREADS="$side_threads"
step own-checks make own-checks THREADS="$side_threads"
step strict-antenna make strict-antenna
wait_step core-signoff
step chip-signoff signoff run signoff/shebelle_chip.toml --record -j "$chip_jobs"

# Flat timing reads both sign-off runs' extracted layouts.
step flat-timing make flat-timing THREADS="$threads"
step summary bash -c "python3 scripts/signoff_summary.py build/signoff | tee build/signoff_summary.txt"
step reports make reports THREADS="$threads"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
