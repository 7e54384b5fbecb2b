#!/bin/sh
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/tests}/usb_rules
. tests/cases/usb/ulpi_bench.sh
build_bench usb_rules_tb tests/cases/usb_rules/usb_rules_tb.sv

# Transmit to transmit facing a device
run device_gaps PASS +test=device_gaps
run device_gaps_stall PASS +test=device_gaps +stall=1
run device_gaps_min_break FAIL +test=device_gaps +gap_min=25
run device_gaps_max_break FAIL +test=device_gaps +gap_max=14

# Bulk IN answers facing a host
run host_in_meet PASS +test=host_in_meet
run host_in_meet_loss_break FAIL +test=host_in_meet +break=1
run host_in_rate PASS +test=host_in_rate
run host_in_rate_bound_break FAIL +test=host_in_rate +answer_bound=5
run host_in_rate_slow_break FAIL +test=host_in_rate +break=2

# Repeated IN data facing a device
run device_in_repeat PASS +test=device_in_repeat
run device_in_repeat_break FAIL +test=device_in_repeat +break=1

# Toggle resets by standard requests
for test in host_clear_halt host_set_configuration device_clear_halt device_set_configuration; do
  run $test PASS +test=$test
  run ${test}_break FAIL +test=$test +break=1
done

# A STALL returned for an OUT
run host_out_stall PASS +test=host_out_stall
run host_out_stall_in2_break FAIL +test=host_out_stall +break=1
run host_out_stall_nak_break FAIL +test=host_out_stall +break=2

verdict
