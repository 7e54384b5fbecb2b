# Hold of the partition alone at the fast corner, in one mode, with the cell
# Liberty of either source: the kit's (libs.ref, which the flow, the views and
# flat timing read) or the OpenROAD flow platform's copy (which the sign-off
# command reads). Everything else is the same: the database and the fast
# parasitics that the partition's sign-off run extracted, and the partition's
# SDC. It shows how much of a difference in hold between flat timing and the
# partition's sign-off comes from the cell Liberty alone.
#
# Environment: LIBRARIES (kit or platform), MODE, DATABASE, SPEF, SDC_FILE,
# MACROS.
set sources {kit platform}
set libraries $::env(LIBRARIES)
if {$libraries ni $sources} {
  puts "hold-libraries: FAIL unknown LIBRARIES $libraries"
  exit 1
}
foreach name {DATABASE SPEF SDC_FILE} {
  if {![file isfile $::env($name)]} {
    puts "hold-libraries: FAIL missing $name $::env($name)"
    exit 1
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {$libraries eq "kit"} {
  set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set sram_dir $kit/sg13g2_sram/lib
} else {
  set cell_lib $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
  set sram_dir $platform
}
read_liberty $cell_lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $::env(MACROS) {
  set lib $sram_dir/${macro}_fast_1p32V_m55C.lib
  if {![file isfile $lib]} {
    set lib $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
  puts "hold-libraries: $libraries reads $lib"
  read_liberty $lib
}
puts "hold-libraries: $libraries reads $cell_lib"

read_db $::env(DATABASE)
read_spef $::env(SPEF)

set SIGNOFF_MODE $::env(MODE)
set SIGNOFF_CORNER fast_1p32V_m40C
set SIGNOFF_ROLE fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
with_output_to_variable worst {report_worst_slack -min -digits 3}
if {![regexp {^worst slack min (-?[0-9]+\.[0-9]+)$} [string trim $worst] -> slack]} {
  puts "hold-libraries: FAIL unparsed result: [string trim $worst]"
  exit 1
}
puts "hold-libraries: $::env(MODE) fast $libraries worst hold $slack"
