#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tests}/transmit
here=$root/tests/cases/transmit

# --break runs each test on its deliberately bad stimulus, which must fail
plusargs=""
if [ "${1:-}" = "--break" ]; then
  plusargs="+break"
  shift
fi
tests=${*:-"nak_bound credit_limit window_full ack_via_credit timeout round_robin idle_pad close_pad link_start start_wait request_down reply_down request_repeat request_taken reply_first request_phase reply_phase stop reports scrub build_rate lossy_link flush_in_flight"}

sources="$root/rtl/shebelle_pkg.sv $root/rtl/crc32_word.sv $root/rtl/segment_packer.sv \
  $root/rtl/encapsulator.sv $root/rtl/retry_buffer_port.sv $root/rtl/retry_manager.sv \
  $root/rtl/credit_scheduler.sv $root/rtl/link_tx_framer.sv $root/rtl/link_state.sv \
  $root/rtl/link_transmit.sv $here/ingress_fifo_model.sv $here/retry_ram_model.sv \
  $here/link_fifo_model.sv $here/tb_link_transmit.sv"

failed=0
for window in 256 128; do
  mkdir -p "$build/w$window"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -GWINDOW=$window --top-module tb_link_transmit \
    --Mdir "$build/w$window" -o tb $sources > "$build/w$window/build.log" 2>&1 || {
      echo "FAIL build (window $window), see $build/w$window/build.log"
      failed=1
      continue
    }
  for test in $tests; do
    "$build/w$window/tb" +test=$test $plusargs > "$build/w$window/$test.log" 2>&1
    grep -E "^(PASS|FAIL)" "$build/w$window/$test.log" || { echo "FAIL $test (no verdict)"; failed=1; }
    grep -q "^PASS" "$build/w$window/$test.log" || failed=1
  done
done
exit $failed
