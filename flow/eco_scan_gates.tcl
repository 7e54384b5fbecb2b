# Edits of run 27's routed partition (flow/eco_edit.tcl).

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# SCAN OUTPUT GATES ON TEST_MODE
# Each scan output gate leaves the scan enable net for test_mode's net behind
# its input buffer. Gated by scan_en, which the tester switches, the gates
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
unroute $test_mode_net
set gates 0
foreach inst [$block getInsts] {
  if {![string match scan_out_gate_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm B]
  unroute [$pin getNet]
  $pin disconnect
  $pin connect $test_mode_net
  incr gates
}
if {$gates != 4} {
  error "eco edit: $gates scan output gates found, 4 expected"
}
puts "eco edit: $gates scan output gates on [$test_mode_net getName]"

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
