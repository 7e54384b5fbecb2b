#!/bin/bash
# Proof that mutant 11 of the partition's mutant draw changes no output.
#
# The mutant holds link_is_up at 1 in the logic of the framer's replay_take
# (rtl/link_tx_framer.sv, the branch 'else if (!link_is_up)'), so that with
# the link down the branch chain goes on to 'else if (pick_replay)'. Both
# versions take a replay only with pick_replay set. The credit scheduler sets
# pick_replay only with replay_room, which the framer gives as data_room, and
# data_room holds link_is_up. The proof below shows, for any register state
# and any inputs of the framer in one cycle, that link_is_up = 0 leaves
# pick_replay at 0, so the two versions of replay_take never differ.
#
# --bad proves the same claim with link_is_up = 1, which is false, so that the
# script is seen to fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/tests/mutant_proof
mkdir -p "$build"

link_is_up=0
if [ "${1:-}" = "--bad" ]; then
  link_is_up=1
fi

cat > "$build/proof.ys" <<YOSYS
read_slang $root/rtl/shebelle_pkg.sv $root/rtl/crc32_word.sv $root/rtl/credit_scheduler.sv $root/rtl/link_tx_framer.sv --top link_tx_framer
hierarchy -top link_tx_framer
proc
flatten
async2sync
opt_clean
sat -seq 1 -set link_is_up $link_is_up -prove pick_replay 0 -show-inputs -show pick_replay
YOSYS

# The first state is left free (no -set-init), so the step covers every state.
if ! timeout 600 yosys -s "$build/proof.ys" > "$build/proof.log" 2>&1; then
  grep -E "ERROR|FAIL" "$build/proof.log" | head -5
  echo "FAIL mutant 11: the proof did not succeed (link_is_up = $link_is_up), see $build/proof.log"
  exit 1
fi
if ! grep -q "^Import set-constraint: \\\\link_is_up = 1'$link_is_up" "$build/proof.log"; then
  echo "FAIL mutant 11: the constraint on link_is_up was not read, see $build/proof.log"
  exit 1
fi
if ! grep -q "SAT proof finished - no model found: SUCCESS!" "$build/proof.log"; then
  echo "FAIL mutant 11: no proof in $build/proof.log"
  exit 1
fi
echo "PASS mutant 11: with link_is_up = 0 the framer's pick_replay is 0 in every state, so holding link_is_up at 1 in replay_take's logic changes no output"
