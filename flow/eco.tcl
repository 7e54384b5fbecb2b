set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set eco_corner $::env(ECO_CORNER)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# The kit has fast SRAM views at -55 C only.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $eco_corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $eco_corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
read_db $::env(ECO_INPUT)

# PARASITICS
# The routed database was extracted in a session of its own, because
# extraction drops the router's patches from the database that is written.
# They are read before the constraints: the SDC's port budgets count from the
# register whose clock arrival is nearest the clock's mean (at_mean_arrival),
# chosen when the SDC is read. Read after the SDC, the parasitics left that
# choice to unannotated arrivals: the release run's fast session counted
# scan_in[1]'s budget from a register clocked 0.088 ns later than the one
# that the sign-off chose, so it read the port's hold path to
# u_link_rx_fifo.rd_position[8]_reg at +0.112 ns, and left it unrepaired;
# with the sign-off's choice, the same parasitics read +0.023 ns.
read_spef $::env(ECO_SPEF)

# CONSTRAINTS
set SIGNOFF_MODE func
set SIGNOFF_ROLE $eco_corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

puts "eco: $eco_corner corner before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# PLACEMENT BEFORE REPAIR
# Every cell's master, location and pins are noted, so that afterwards only
# new and resized cells are legalized, and only the nets whose pins changed
# lose their wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# REPAIR
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
  foreach edits $::env(ECO_EDITS) {
    source $edits
  }
}
# The margins cover the nets that the ECO's own routing lengthens: run 14's
# slow session repaired with none and left 5 slew and 6 capacitance misses
# and one setup endpoint at -0.16 ns after its routing.
# The test-mode reset is repaired at placement and global route only: in
# run 15 the shift mode, read here on the extraction, met by 0.03 ns (jtag_tdo)
# and the rst_n bound by 1.12 ns, and repair_design after that shift-mode
# pass stopped with RSZ-0074 on a net's global routes.
# ECO_CAP_MARGIN raises the load margin of a later session: run 16 left one
# net over its load limit at sign-off (302.2 fF against 300 fF) after a
# session at 10%, since the fill that the finish stage inserts adds coupling.
set cap_margin 10
if {[info exists ::env(ECO_CAP_MARGIN)]} {
  set cap_margin $::env(ECO_CAP_MARGIN)
}
# ECO_LOAD_MARGIN adds the load repair on the extraction (flow/load_repair.tcl)
# at that margin in percent, and ECO_LOADS_ONLY makes it the session's only
# repair: run 17 met setup and hold at sign-off, where the flow's own timing
# read jtag_tdo at -0.06 ns and hold at the slow corner under its 0.05 ns
# margin, so a session for one load repairs nothing else.
# repair_design counts an antenna diode as a load, where the sign-off counts
# it as capacitance only. A net with eight gates and a diode then breaks the
# fanout limit of 8, and the resizer puts a buffer in front of all nine loads,
# which serves nothing (run 27: fanout21687 in the third slow session, 0.44 ns
# on a path that missed setup by 0.127 ns at sign-off). The diodes leave
# their nets for repair_design and return to the same nets after it.
set loads_only [expr {[info exists ::env(ECO_LOADS_ONLY)] && $::env(ECO_LOADS_ONLY)}]
if {$eco_corner eq "slow" && !$loads_only} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend diodes $iterm $net
      $iterm disconnect
    }
  }
  puts "eco: [expr {[llength $diodes] / 2}] antenna diodes off their nets for repair_design"
  repair_design -slew_margin 10 -cap_margin $cap_margin
  foreach {iterm net} $diodes {
    $iterm connect $net
  }
}
if {$eco_corner eq "slow" && [info exists ::env(ECO_LOAD_MARGIN)]} {
  source $::env(FLOW_DIR)/load_repair.tcl
  set load_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  puts "eco: [repair_loads_on_extraction $load_lib $::env(ECO_LOAD_MARGIN) sg13g2_buf_4] buffers for loads over [expr {100 - $::env(ECO_LOAD_MARGIN)}]% of their limits on the extraction"
}
if {$eco_corner eq "slow" && !$loads_only} {
  source $::env(FLOW_DIR)/macro_pins.tcl
  puts "eco: [repair_macro_pins 0.10 eco] buffers at SRAM pins within 10% of their limits"
  repair_timing -setup -setup_margin 0.10 -repair_tns 100
}
# ECO_HOLD_MARGIN sets the fast session's hold margin in ns (0.05 unless
# given). The sessions read the kit's cell Liberty, on which the partition's
# fast-corner hold reads about 0.03 ns less than on the flow platform's copy
# that the sign-off command reads (make hold-libraries).
set hold_margin 0.05
if {$eco_corner eq "fast" && [info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {!$loads_only} {
  puts "eco: hold margin $hold_margin ns"
  repair_timing -hold -hold_margin $hold_margin
}
if {$eco_corner eq "fast" && !$loads_only} {
  source $::env(FLOW_DIR)/test_reset.tcl
  repair_scan_enable_hold "" $hold_margin
}

# ANTENNA ROUNDS
# A round after routing reruns the router over the whole die (about 30
# minutes in run 19 for one diode), so sessions that another follows leave
# their misses to it with ECO_ANTENNA_ROUNDS=0. The next session adds the
# diodes among its own changes below, before its one routing pass.
set antenna_rounds 1
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}

# ANTENNAS LEFT BY THE ROUTE STAGE
# Diodes for the antenna misses already in the database join this session's
# changes, so that one routing pass serves both: run 15's first session spent
# a second pass of about 30 minutes on the 26 nets that the route stage left.
if {[check_antennas]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 20
}

# Without a new or resized cell the routing stays, and only antenna misses
# that detailed routing left are repaired.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
if {$changed_cells == 0} {
  global_route -end_incremental
  puts "eco: nothing to repair at the $eco_corner corner"
  if {!$antenna_rounds || ![check_antennas]} {
    exit 0
  }
  source $::env(FLOW_DIR)/antenna_rounds.tcl
  write_db $out_dir/eco_$eco_corner.odb
  exit 0
}

# LEGALIZATION OF THE CHANGED CELLS
# Decap and fill make room for the new cells and are placed again after.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF THE CHANGED NETS
set changed_insts 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr changed_insts
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    incr changed_insts
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    lappend pins $name/[[$iterm getMTerm] getName]
    if {[dict exists $moved $name]} {
      set touched 1
    }
  }
  set name [$net getName]
  if {$touched || ![dict exists $net_pins $name] || [lsort $pins] ne [dict get $net_pins $name]} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed_insts cells new, resized or moved, $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $out_dir/eco_${eco_corner}_congestion.rpt

# DECAP AND ROUTING
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $out_dir/eco_${eco_corner}_drc.rpt -droute_end_iter 64 -verbose 1
if {$antenna_rounds} {
  source $::env(FLOW_DIR)/antenna_rounds.tcl
} else {
  puts "antenna: [check_antennas] violations left to the next session"
}

write_db $out_dir/eco_$eco_corner.odb
