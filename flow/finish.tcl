source $::env(FLOW_DIR)/kit.tcl

set out_dir $::env(OUT_DIR)
# The database after the strict antenna session.
read_db $out_dir/eco4.odb

# CONSTRAINTS
set SIGNOFF_MODE func
set SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL CELLS
# Decap already holds every gap of four sites or more.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# SPARE SUPPLIES
# global_connect skips cells marked dont_touch, so the spare gates and their
# tie cells get their supply pins here, with the mark lifted for the moment.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "finish: supplies joined on [llength $held] dont_touch cells"

# METAL FILL
# Fill goes into the partition's own database before its final extraction,
# though extract_parasitics leaves fill shapes out, as the sign-off's
# extraction does. TopMetal2 gets none, since the chip runs its straps there.
# Metal2 fill keeps only the kit's 0.42 um from wires, because the routing
# leaves it the least room. Metal5 fill keeps 1.2 um between shapes, since
# the SRAMs leave that layer bare and a tighter pattern passes the 60% global
# maximum.
density_fill -rules $::env(FLOW_DIR)/fill_rules.json

# FINAL DATABASE AND NETLIST
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out_dir/final.v

# EXTRACTION
# Via1 to Via4 take 20 ohm a cut, as in the sign-off's extraction.
set tech [ord::get_db_tech]
foreach via {Via1 Via2 Via3 Via4} {
  [$tech findLayer $via] setResistance 20.0
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out_dir/final.spef

# The report is at the slow corner, timed at the rules' RC times 1.12 as in
# the sign-off. The timer keeps its estimates until the parasitics are read
# back.
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/final_slow.spef
read_spef $out_dir/final_slow.spef

# REPORTS
puts "finish: timing at the slow corner on extracted parasitics"
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
