#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tests}/fifo
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources="$root/rtl/sync_2ff.sv $root/rtl/sram_bist_collar.sv $root/rtl/sram_2p_512x32.sv
  $root/rtl/sram_2p_256x32.sv $root/rtl/packet_fifo.sv $root/tests/cases/fifo/packet_fifo_tb.sv
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# -b adds runs on broken inputs, which must fail; other arguments go to
# every run, for example +corrupt=500
break_runs=0
if [ "$1" = "-b" ]; then
  break_runs=1
  shift
fi
extra="$*"
failed=0

# name, ADDR_BITS, CORE_WRITES, write period, read period
for config in \
    "usb_rx 9 0 16.666 8.695" \
    "usb_tx 9 1 8.695 16.666" \
    "eth_rx 9 0 20.0 8.695" \
    "eth_tx 9 1 8.695 20.0" \
    "link_tx 8 1 8.695 20.0" \
    "link_rx 8 0 20.0 8.695"; do
  set -- $config
  name=$1
  dir=$build/$name
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module packet_fifo_tb \
    -GADDR_BITS=$2 -GCORE_WRITES=$3 -GWR_PERIOD=$4 -GRD_PERIOD=$5 \
    --Mdir "$dir" -o sim $sources > "$dir.build.log" 2>&1 || { echo "FAIL $name: build, see $dir.build.log"; failed=1; continue; }

  # reader with rd_release tied high, then one that releases and rewinds
  for mode in "" "+rewind"; do
    log=$dir$mode.log
    if "$dir/sim" $mode $extra > "$log" 2>&1; then
      grep -E "^(entries|releases|seeks|PASS|FAIL)" "$log"
    else
      grep -E "^(ERROR|entries|releases|seeks|PASS|FAIL)" "$log"
      failed=1
    fi
  done
done

if [ $break_runs = 1 ]; then
  for broken in "+corrupt=500" "+jump" "+rewind +corrupt=500" "+rewind +rd_jump" "+rewind +publish_read" "+rewind +seek_off"; do
    if "$build/usb_tx/sim" $broken > "$build/broken.log" 2>&1; then
      echo "$broken: passed, but must fail"
      failed=1
    else
      echo "$broken: fails as it must, $(grep -m1 "^ERROR" "$build/broken.log")"
    fi
  done
fi

if [ $failed -ne 0 ]; then
  echo "FAIL packet_fifo"
  exit 1
fi
echo "PASS packet_fifo"
