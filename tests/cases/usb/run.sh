#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/tests}/usb
tests="host_out host_full host_refuse host_in host_crc host_reset host_flush device_out device_in device_stall device_silent device_out_silent device_flush"
# -b adds one run of each test on a broken input, which must fail
break_runs=0
[ "$1" = "-b" ] && break_runs=1

. tests/cases/usb/ulpi_bench.sh
build_bench ulpi_adapter_tb tests/cases/usb/ulpi_adapter_tb.sv

for test in $tests; do
  for stall in 0 1; do
    result=$("$bench" +test=$test +stall=$stall | grep "^BENCH" | tail -1)
    echo "$test stall=$stall: $result"
    [ "$result" = "BENCH PASS" ] || failed=1
  done
  if [ $break_runs = 1 ]; then
    result=$("$bench" +test=$test +break=1 | grep "^BENCH" | tail -1)
    echo "$test break=1: $result (must fail)"
    [ "$result" = "BENCH FAIL" ] || failed=1
  fi
done

# Full-rate bulk OUT toward a device: 13 transactions a microframe
output=$("$bench" +test=device_rate)
echo "device_rate: $(echo "$output" | grep "^FIGURE") $(echo "$output" | grep "^BENCH" | tail -1)"
echo "$output" | grep -q "^BENCH PASS" || failed=1
if [ $break_runs = 1 ]; then
  output=$("$bench" +test=device_rate +break=1)
  echo "device_rate break=1: $(echo "$output" | grep "^FIGURE") $(echo "$output" | grep "^BENCH" | tail -1) (must fail)"
  echo "$output" | grep -q "^BENCH FAIL" || failed=1
fi

# The answer bound check must catch a 13-cycle answer when the bound is 8
if [ $break_runs = 1 ]; then
  result=$("$bench" +test=host_out +bound=8 | grep "^BENCH" | tail -1)
  echo "host_out bound=8: $result (must fail)"
  [ "$result" = "BENCH FAIL" ] || failed=1
fi

verdict
