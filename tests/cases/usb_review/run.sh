#!/bin/sh
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/tests}/usb_review_${1:-answers}
. tests/cases/usb/ulpi_bench.sh
build_bench ulpi_review_tb tests/cases/usb_review/ulpi_review_tb.sv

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

verdict
