#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/tests/mutant_proof
mkdir -p "$build"

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi

failed=0

# MUTANT 11
# The mutant holds link_is_up at 1 in the logic of the framer's replay_take
# (rtl/link_tx_framer.sv, the branch 'else if (!link_is_up)'), so that with
# the link down the branch chain goes on to 'else if (pick_replay)'. Both
# versions take a replay only with pick_replay set. The credit scheduler sets
# pick_replay only with replay_room, which the framer gives as data_room, and
# data_room holds link_is_up. The proof shows, for any register state and any
# inputs of the framer in one cycle, that link_is_up = 0 leaves pick_replay
# at 0, so the two versions of replay_take never differ. --bad proves the
# same claim with link_is_up = 1.

proof_11() {
  local link_is_up=$bad
  local log=$build/proof_11.log

  cat > "$build/proof_11.ys" <<YOSYS
read_slang $root/rtl/shebelle_pkg.sv $root/rtl/crc32_word.sv $root/rtl/credit_scheduler.sv $root/rtl/link_tx_framer.sv --top link_tx_framer
hierarchy -top link_tx_framer
proc
flatten
async2sync
opt_clean
sat -seq 1 -set link_is_up $link_is_up -prove pick_replay 0 -show-inputs -show pick_replay
YOSYS

  # The first state is left free (no -set-init), so the step covers every state.
  if ! timeout 600 yosys -s "$build/proof_11.ys" > "$log" 2>&1; then
    grep -E "ERROR|FAIL" "$log" | head -5
    echo "FAIL mutant 11: the proof did not succeed (link_is_up = $link_is_up), see $log"
    return 1
  fi
  if ! grep -q "^Import set-constraint: \\\\link_is_up = 1'$link_is_up" "$log"; then
    echo "FAIL mutant 11: the constraint on link_is_up was not read, see $log"
    return 1
  fi
  if ! grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
    echo "FAIL mutant 11: no proof in $log"
    return 1
  fi
  echo "PASS mutant 11: with link_is_up = 0 the framer's pick_replay is 0 in every state, so holding link_is_up at 1 in replay_take's logic changes no output"
}

# K-INDUCTION RUNS
# Runs one SymbiYosys proof by k-induction from reset. Undriven wires, such
# as the stand-ins' free_ wires, take any value in every cycle. A failed,
# undecided or timed-out run is a failure.

run_sby() {
  local name=$1
  local top=$2
  local depth=$3
  local parameters=$4
  shift 4
  local files=("$@")

  cat > "$build/$name.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang ${files[*]} --top $top $parameters
hierarchy -top $top
flatten
setundef -undriven -anyseq
SBY

  rm -rf "${build:?}/$name"
  (cd "$build" && timeout 600 sby -f "$name.sby") > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "successful proof by k-induction" "$build/$name.log"; then
    grep -E "failed assertion|ERROR|Unknown|timeout" "$build/$name.log" | head -3
    return 1
  fi
}

# MUTANT 99
# The mutant inverts rd_valid in the logic of the reader's received counter
# (rtl/usb_record_reader.sv, 'if (rd_valid)' in READ_HEADER), so that
# received is cleared in a READ_HEADER cycle without rd_valid instead of the
# one with it. The copy below clears received under !rd_valid and keeps the
# other assignments under rd_valid. The proof runs the original and the
# mutated reader side by side on one USB TX FIFO (packet_fifo, with its SRAM
# data and clock-domain synchronizers left free), and shows that their
# outputs agree in every reachable state. It assumes exactly this of the
# packet sender, which shares the FIFO read port: a sender read falls only
# while the reader is idle and not fetching, and the reader does not fetch in
# the next cycle either. --bad drops the second half of the assumption and
# the helper invariants.

proof_99() {
  local copy=$build/usb_record_reader_mutant.sv

  awk '
    /^module usb_record_reader / { sub(/usb_record_reader/, "usb_record_reader_mutant") }
    /READ_HEADER: begin/ {
      print
      print "          if (!rd_valid) begin"
      print "            received <= 10'"'"'d0;"
      print "          end"
      in_header = 1
      next
    }
    in_header && /received <= 10.d0;/ { in_header = 0; next }
    { print }
  ' "$root/rtl/usb_record_reader.sv" > "$copy"
  diff "$root/rtl/usb_record_reader.sv" "$copy" > "$build/proof_99.diff"
  if [ "$(grep -c '^[<>]' "$build/proof_99.diff")" -ne 6 ]; then
    echo "FAIL mutant 99: the mutated copy is not as expected, see $build/proof_99.diff"
    return 1
  fi

  local depth=6
  local parameters="-G STRICT=1 -G HELPERS=1"
  if [ $bad -eq 1 ]; then
    depth=16
    parameters="-G STRICT=0 -G HELPERS=0"
  fi
  if ! run_sby proof_99 reader_miter $depth "$parameters" \
      "$root/rtl/shebelle_pkg.sv" "$here/cut_cells.sv" "$root/rtl/packet_fifo.sv" \
      "$root/rtl/usb_record_reader.sv" "$copy" "$here/reader_miter.sv"; then
    echo "FAIL mutant 99: no proof ($parameters), see $build/proof_99.log"
    return 1
  fi
  echo "PASS mutant 99: with the packet sender's reads kept off the reader's fetch, the original and mutated readers on the FIFO give the same outputs in every reachable state"
}

# MUTANT 109
# The mutant holds 'low_valid && header_zero' at 1 in the logic of the
# Ethernet parser's kind (rtl/record_parser.sv, the HEADER branch), so kind
# is never loaded and stays at its reset value 0. The copy below holds kind
# where it was loaded. Kind is read only by wr_patch_data bits 15:12, the
# header entry of each record in the Ethernet TX FIFO, which only the RMII
# transmitter reads. The first proof shows that the two parsers agree on
# every output bit but those four. The second shows that the transmitter's
# outputs do not change when bits 15:12 of its read data are replaced while
# it is in HEADER. The proof assumes exactly this of the FIFO between them:
# an entry that the parser wrote as a header reaches the transmitter only in
# its HEADER state. --bad compares bits 15:12 in the first proof and
# replaces bits 11:8 instead in the second.

proof_109() {
  local copy=$build/record_parser_mutant.sv
  local result=0

  awk '
    /^module record_parser / { sub(/record_parser/, "record_parser_mutant") }
    /kind <= lanes\[7:4\];/ { sub(/lanes\[7:4\]/, "kind") }
    { print }
  ' "$root/rtl/record_parser.sv" > "$copy"
  diff "$root/rtl/record_parser.sv" "$copy" > "$build/proof_109.diff"
  if [ "$(grep -c '^[<>]' "$build/proof_109.diff")" -ne 4 ]; then
    echo "FAIL mutant 109: the mutated copy is not as expected, see $build/proof_109.diff"
    return 1
  fi

  local depth=4
  local parser_hidden="32'h0000F000"
  local transmitter_hidden="32'h0000F000"
  if [ $bad -eq 1 ]; then
    depth=12
    parser_hidden="32'h00000000"
    transmitter_hidden="32'h00000F00"
  fi
  if ! run_sby proof_109_parser parser_miter $depth "-G HIDDEN=$parser_hidden" \
      "$root/rtl/shebelle_pkg.sv" "$root/rtl/record_parser.sv" "$copy" "$here/parser_miter.sv"; then
    echo "FAIL mutant 109: the parsers differ outside the hidden bits $parser_hidden, see $build/proof_109_parser.log"
    result=1
  fi
  if ! run_sby proof_109_transmitter transmitter_miter $depth "-G HIDDEN=$transmitter_hidden" \
      "$root/rtl/shebelle_pkg.sv" "$root/rtl/crc32_byte.sv" "$root/rtl/rmii_tx.sv" "$here/transmitter_miter.sv"; then
    echo "FAIL mutant 109: the transmitter reads the header bits $transmitter_hidden, see $build/proof_109_transmitter.log"
    result=1
  fi
  if [ $result -ne 0 ]; then
    return 1
  fi
  echo "PASS mutant 109: the parsers differ only in bits 15:12 of the record header, which the RMII transmitter ignores in HEADER"
}

# RUN
# Each proof prints PASS or FAIL, and the script fails when any fails. --bad
# gives each proof a false claim, so that every proof is seen to fail.
proof_11 || failed=1
proof_99 || failed=1
proof_109 || failed=1
exit $failed
