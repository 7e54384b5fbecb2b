# Edits of run 27's routed partition (flow/eco_edit.tcl).

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# SCAN OUTPUT GATES ON TEST_MODE
# Each scan output gate leaves the scan enable net for test_mode's net behind
# its input buffer and a buffer of their own. Gated by scan_en, which the tester switches, the gates
# made a path from the scan_en port to scan_out within one shift period, which
# the port budgets cannot hold (-8.92 ns in the jtag mode). test_mode is
# static in every mode and keeps the pads low in func and bist as before.
set test_mode_net [[$block findBTerm test_mode] getNet]
set port_loads [$test_mode_net getITerms]
if {[llength $port_loads] == 1} {
  set buffer [[lindex $port_loads 0] getInst]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set test_mode_net [[$buffer findITerm X] getNet]
  }
}
# The gates sit at the chains' ends, far apart and far from the port. Fed
# straight from test_mode's input buffer (buf_1), they left 5.16 ns of slew
# on that net, so they get a buf_8 of their own at their centre.
unroute $test_mode_net
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_out_gate_buffer]
set branch_net [odb::dbNet_create $block scan_out_gate_enable]
[$branch_buffer findITerm A] connect $test_mode_net
[$branch_buffer findITerm X] connect $branch_net
set gates 0
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![string match scan_out_gate_? [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm B]
  unroute [$pin getNet]
  $pin disconnect
  $pin connect $branch_net
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr gates
}
if {$gates != 4} {
  error "eco edit: $gates scan output gates found, 4 expected"
}
$branch_buffer setLocation [expr {$sum_x / $gates}] [expr {$sum_y / $gates}]
$branch_buffer setPlacementStatus PLACED
puts "eco edit: $gates scan output gates on [$branch_net getName], a buf_8 from [$test_mode_net getName]"

# FANOUT BUFFER FOR A DIODE
# repair_design counts an antenna diode as a load, where the sign-off counts
# it as capacitance only. In the third slow ECO session it put fanout21687 in
# front of the eight gates and the diode of fanout21685's net, which serves
# nothing and costs 0.44 ns on the three paths that missed setup at
# sign-off. It is removed if its input net still holds only diodes besides.
set inst [$block findInst fanout21687]
if {$inst eq "NULL"} {
  error "eco edit: fanout21687 not found"
}
set input_net [[$inst findITerm A] getNet]
foreach iterm [$input_net getITerms] {
  set other [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && $other ne "fanout21687" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
    error "eco edit: fanout21687's input net also drives $other"
  }
}
unroute $input_net
unroute [[$inst findITerm X] getNet]
remove_buffers fanout21687
puts "eco edit: fanout21687 removed"

# LEGALIZATION OF THE NEW BUFFER
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $branch_buffer && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco edit: scan_out_gate_buffer at [$branch_buffer getLocation]"
