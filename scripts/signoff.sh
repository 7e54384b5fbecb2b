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

# PARTITION
step core-gds make gds THREADS="$threads"
step core-views make core-views THREADS="$threads"
step core-signoff signoff run signoff/shebelle_core.toml -j "$threads"

# CHIP
step chip-gds make chip THREADS="$threads"
step chip-views make chip-views THREADS="$threads"
step chip-signoff signoff run signoff/shebelle_chip.toml -j "$chip_jobs"

# OWN CHECKS
step flat-timing make flat-timing THREADS="$threads"
step own-checks make own-checks THREADS="$threads"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
