# Mean register clock arrival of each partition clock at one corner, measured
# on a finished database and its extraction, for the tree figures of the
# partition's SDC (CHIP FIGURES). It reads the SDC in the functional mode, as
# sign-off does, and prints one line for each clock:
#   tree: CORNER CLOCK MEAN_NS REGISTERS
# A clock that reaches no register fails the session.
source $::env(FLOW_DIR)/views.tcl

read_spef $::env(SPEF)

set SIGNOFF_MODE func
set SIGNOFF_CORNER [dict get $corner_files cells]
set SIGNOFF_ROLE [dict get $corner_files role]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach clock {clk_core clk_ref ulpi_clk jtag_tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "tree figures: $clock reaches no register at the $corner corner"
  }
  puts [format "tree: %s %s %.3f %d" $corner $clock [mean_clock_arrival $clock] [dict size $pins]]
}
