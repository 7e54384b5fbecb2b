set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The floorplan reads the SRAMs' LEFs from the run-time copies that
# flow/sram_antenna.py writes (MACRO_LEF_DIR), whose gate areas count the
# macros' own wiring for the antenna checker; every later stage takes the
# masters from the database that it reads.
foreach macro $::env(MACROS) {
  if {[info exists ::env(MACRO_LEF_DIR)]} {
    read_lef $::env(MACRO_LEF_DIR)/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

set_thread_count $::env(THREADS)
