#!/bin/sh
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/tests}/usb_review_${1:-answers}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ulpi_review_tb --Mdir "$build" -o ulpi_review_tb \
  rtl/shebelle_pkg.sv rtl/usb_crc5.sv rtl/usb_crc16.sv rtl/ulpi_link.sv \
  rtl/usb_rx_packet.sv rtl/usb_endpoint_table.sv \
  rtl/usb_record_writer.sv rtl/usb_record_reader.sv rtl/usb_tx_packet.sv \
  rtl/usb_host_side.sv rtl/usb_device_side.sv rtl/ulpi_adapter.sv \
  tests/cases/usb/usb_bench_pkg.sv tests/cases/usb/ulpi_phy_model.sv \
  tests/cases/usb/usb_fifo_models.sv tests/cases/usb_review/ulpi_review_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

failed=0

# run NAME EXPECTED ARGS: EXPECTED is PASS, or FAIL for a broken input
run() {
  name=$1
  expected=$2
  shift 2
  "$build/ulpi_review_tb" "$@" > "$build/$name.log" 2>&1
  result=$(grep "^BENCH" "$build/$name.log" | tail -1 | cut -d' ' -f2)
  [ -n "$result" ] || result=FAIL
  if [ "$expected" = PASS ]; then
    echo "$result $name"
  else
    echo "$result $name (broken input, must fail)"
  fi
  [ "$result" = "$expected" ] || { failed=1; grep -m 5 "^ERROR\|^device_\|watchdog" "$build/$name.log" | sed 's/^/    /'; }
}

suite=${1:-answers}

# Forwarded IN answered with NAK, STALL or nothing
[ "$suite" = answers ] && for test in host_stall host_nak_record host_no_response host_flush host_in_flight \
            device_in_late device_stall device_nak_behind device_flush; do
  run $test PASS +test=$test
  run ${test}_stall PASS +test=$test +stall=1
  run ${test}_break FAIL +test=$test +break=1
done

# NAKed OUT at the head of the USB TX FIFO
if [ "$suite" = blocking ]; then
  run device_blocked_out PASS +test=device_blocked_out
  run device_blocked_out_relax PASS +test=device_blocked_out +relax=1
  run device_blocked_out_relax_break FAIL +test=device_blocked_out +relax=1 +break=1
  run device_blocked_stream PASS +test=device_blocked_stream
  run device_blocked_stream_stall PASS +test=device_blocked_stream +stall=1
  run device_blocked_stream_break FAIL +test=device_blocked_stream +break=1
  run device_slots_full PASS +test=device_slots_full
  run device_slots_full_stall PASS +test=device_slots_full +stall=1
  run device_slots_full_break FAIL +test=device_slots_full +break=1
  run device_slot_address PASS +test=device_slot_address
  run device_slot_address_stall PASS +test=device_slot_address +stall=1
  run device_slot_address_break FAIL +test=device_slot_address +break=1
fi

[ $failed = 0 ] && echo "ALL PASS" || { echo "SOME FAILED"; exit 1; }
