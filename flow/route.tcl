source $::env(FLOW_DIR)/kit.tcl

set out_dir $::env(OUT_DIR)
read_db $out_dir/grt.odb

# CONSTRAINTS
set SIGNOFF_MODE func
set SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna misses that detailed routing leaves are repaired in the ECO stage,
# whose routing pass follows anyway: run 14 spent about 70 minutes here on
# two rounds of repair, each with a pass of the router over the whole die.

# REPORTS
check_antennas
estimate_parasitics -global_routing
puts "route: timing after detailed routing, global-route parasitics"
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

write_db $out_dir/route.odb
