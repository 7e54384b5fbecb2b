# Sourced by the ulpi_adapter runners from the repository root, after build
# is set

# build_bench TOP BENCH_FILE
build_bench() {
  mkdir -p "$build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$1" --Mdir "$build" -o "$1" +incdir+tests/cases/usb \
    rtl/shebelle_pkg.sv rtl/usb_crc5.sv rtl/usb_crc16.sv rtl/ulpi_link.sv \
    rtl/usb_rx_packet.sv rtl/usb_endpoint_table.sv \
    rtl/usb_record_writer.sv rtl/usb_record_reader.sv rtl/usb_tx_packet.sv \
    rtl/usb_host_side.sv rtl/usb_device_side.sv rtl/ulpi_adapter.sv \
    tests/cases/usb/usb_bench_pkg.sv tests/cases/usb/ulpi_phy_model.sv \
    tests/cases/usb/usb_fifo_models.sv "$2" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
  bench=$build/$1
}

failed=0

# run NAME EXPECTED ARGS: EXPECTED is PASS, or FAIL for a broken input
run() {
  name=$1
  expected=$2
  shift 2
  "$bench" "$@" > "$build/$name.log" 2>&1
  result=$(grep "^BENCH" "$build/$name.log" | tail -1 | cut -d' ' -f2)
  [ -n "$result" ] || result=FAIL
  if [ "$expected" = PASS ]; then
    echo "$result $name"
  else
    echo "$result $name (broken input, must fail)"
  fi
  [ "$result" = "$expected" ] || { failed=1; grep -m 5 "^ERROR\|^device_\|watchdog" "$build/$name.log" | sed 's/^/    /'; }
}

verdict() {
  [ $failed = 0 ] && echo "ALL PASS" || { echo "SOME FAILED"; exit 1; }
}
