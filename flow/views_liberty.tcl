source $::env(FLOW_DIR)/views.tcl

read_spef $::env(SPEF)

# CONSTRAINTS
# The model is written in the functional mode from the SDC without its
# set_driving_cell lines, because write_timing_model counts a port's driving
# cell into every arc from that port, and the level above drives the port
# with its own cells.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints {} constraints]
puts "views: $dropped set_driving_cell lines left out of the model's constraints"

set model_sdc $::env(WORK_DIR)/${top}_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file

set SIGNOFF_MODE func
set SIGNOFF_CORNER [dict get $corner_files cells]
set SIGNOFF_ROLE [dict get $corner_files role]
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Functional case analysis holds scan_en and test_mode at 0, which gates the
# scan outputs off and leaves them without an arc. Both are released, so the
# model also holds the scan paths and the test-mode reset bypass from rst_n,
# and the level above sets both in each mode at its own pins.
unset_case_analysis [get_ports {scan_en test_mode}]

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(LIBERTY)
