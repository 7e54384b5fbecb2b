source $::env(FLOW_DIR)/kit.tcl

set out_dir $::env(OUT_DIR)
read_db $out_dir/cts.odb

# CONSTRAINTS
set SIGNOFF_MODE func
set SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GLOBAL ROUTE
# Signals stay on Metal2 to Metal5, with Metal1 for pin access only. Metal2
# and Metal3 keep back the most capacity, so that the detailed router finds
# free tracks for pin access next to the cells. With the channels relieved
# these settle without overflow in about half a minute, at 43% usage on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set congested [catch {
  global_route -critical_nets_percentage 0 -verbose -congestion_report_file $out_dir/route_congestion.rpt
} message]

# CONGESTION PICTURE
# The heat map is drawn in this session, because it reads the global router's
# own grid, which the database does not keep.
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 800 -display_option {"Heat Maps/Routing Congestion" true} $out_dir/route_congestion.bmp
exec convert $out_dir/route_congestion.bmp $out_dir/route_congestion.png
file delete $out_dir/route_congestion.bmp

# A congested result stops the stage here, with the database kept for the
# picture of the hot spots, since detailed routing would not converge on it.
if {$congested} {
  puts "route: global route left overflow: $message"
  write_db $out_dir/route_congested.odb
  exit 1
}
puts "route: global route without overflow"

estimate_parasitics -global_routing
puts "route: timing at global route"
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The routes now show the detours around the SRAMs that placement estimates
# miss. Slew, capacitance and setup are repaired at the slow corner on them,
# and the nets that the repair touches are routed again incrementally.
# Slew and capacitance keep a 10% margin, because detailed routing lengthens
# some nets past their global routes (run 14's extraction found 3 slew and 7
# capacitance misses on nets repaired here without a margin).
# The test-mode reset is repaired first, in the shift mode, because run 15
# repaired it last and its buffers left the functional mode at -0.08 ns.
global_route -start_incremental
source $::env(FLOW_DIR)/test_reset.tcl
repair_test_reset -global_routing
repair_design -slew_margin 10 -cap_margin 10
source $::env(FLOW_DIR)/macro_pins.tcl
puts "route: [repair_macro_pins 0.10 grt] buffers at SRAM pins within 10% of their limits"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: timing after repair at global route"
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# ANTENNAS
# A margin of 30% keeps the nets that detailed routing lengthens under the
# ratio, since each repair after detailed routing costs another routing pass
# (three passes of about 40 minutes each in run 12, margin 10%).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas

# DECAP
# Decap goes into the free row space now, before detailed routing, because
# decap cells placed after routing can break Metal1 spacing to the wires.
# The plain fill cells close what is left of each gap, because the placer
# stops with DPL-0002 on a gap that the decap widths alone cannot fill.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $out_dir/grt.odb
