source $::env(FLOW_DIR)/kit.tcl

set out_dir $::env(OUT_DIR)
read_db $out_dir/pdn.odb

# CONSTRAINTS
# Placement is timed in the functional mode at the slow corner.
set SIGNOFF_MODE func
set SIGNOFF_ROLE slow
read_sdc $::env(SDC_FILE)

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
# The constraints are read again once the chains exist, because the bound on
# the lockup latches names cells that the stitch creates.
source $::env(FLOW_DIR)/scan_stitch.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# Synthesis leaves one tie cell of each kind, which drives every byte mask
# and every unused reset pin. Each load gets a tie cell of its own nearby.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# PORT BUFFERS AND ELECTRICAL REPAIR
# The resizer leaves nets under case analysis alone, so scan_en, which reaches
# every scan flop, is freed with test_mode until the repair is done. Outputs
# drive the 80 fF top wire, on which the default buf_1 spends up to 0.75 ns,
# and jtag_tdo, launched on the falling edge, has under 1 ns in all.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_8
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $::env(FLOW_DIR)/macro_pins.tcl
puts "place: [repair_macro_pins 0.10 place] buffers at SRAM pins within 10% of their limits"
source $::env(FLOW_DIR)/test_reset.tcl
repair_test_reset -placement

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3
check_setup -verbose

write_db $out_dir/place.odb
write_def $out_dir/place.def
