# TDO LAUNCH
# The tree figures measured on run 16 raised the jtag_tdo budget by 0.16 ns at
# the slow corner, and the slow session then read -0.13 ns on it. Two edits
# shorten the launch. The flop now stands beside the port buffer, so the
# repair buffer between them (run 17: place6432) goes. The jtag_tck port also drove
# the whole tree root across the partition (0.19 pF), which slowed the edge
# at the TDO clock inverter: a buffer at the port now takes the tree, and the
# port drives only that buffer and the inverter. The buffer adds about 0.04 ns
# to the jtag_tck tree, which its tree figures allow for.
set block [ord::get_db_block]

# REPAIR BUFFER
# remove_buffers stops with GRT-0703 inside the incremental global route, so
# the buffer's load moves to the flop's net by hand. The buffer is found by
# its place in the netlist, not by name, since a rebuild names it anew: the
# flop's Q net drives one buffer and nothing else, and that buffer drives
# only the cell whose output is the jtag_tdo port. A netlist without such a
# buffer is left as it is.
proc tdo_port_driver {block} {
  set port_net [[$block findBTerm jtag_tdo] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco tdo: nothing drives the jtag_tdo port"
}
set port_driver [tdo_port_driver $block]
set flop [$block findInst jtag_tdo_reg]
if {$flop eq "NULL"} {
  error "eco tdo: no flop jtag_tdo_reg"
}
set flop_net [[$flop findITerm Q] getNet]
set flop_loads {}
foreach iterm [$flop_net getITerms] {
  if {[$iterm getInst] ne $flop} {
    lappend flop_loads $iterm
  }
}
set removed "no repair buffer between jtag_tdo_reg and [$port_driver getName]"
if {[llength $flop_loads] == 1 && [llength [$flop_net getBTerms]] == 0} {
  set repair_buffer [[lindex $flop_loads 0] getInst]
  set buffer_out [$repair_buffer findITerm X]
  if {$repair_buffer ne $port_driver && $buffer_out ne "NULL"
      && [string match "sg13g2_buf_*" [[$repair_buffer getMaster] getName]]} {
    set buffer_net [$buffer_out getNet]
    set loads {}
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm getInst] ne $repair_buffer} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $port_driver
        && [llength [$buffer_net getBTerms]] == 0} {
      set removed "[$repair_buffer getName] removed"
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $flop_net
      }
      odb::dbInst_destroy $repair_buffer
      odb::dbNet_destroy $buffer_net
    }
  }
}

# JTAG_TCK PORT
set tree_roots {}
foreach iterm [[$block findNet jtag_tck] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] ne "tdo_clock_inv"} {
    lappend tree_roots [$inst getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $tree_roots] == 0} {
  error "eco tdo: jtag_tck drives nothing beside the TDO clock inverter"
}
set port_box [lindex [[lindex [[$block findBTerm jtag_tck] getBPins] 0] getBoxes] 0]
set port_y [expr {[$port_box yMin] / double([$block getDbUnitsPerMicron])}]
insert_buffer -net jtag_tck -load_pins $tree_roots -buffer_cell sg13g2_buf_16 \
  -location [list 12.0 $port_y] -buffer_name tck_tree_buffer -net_name tck_tree
puts "eco tdo: $removed, [llength $tree_roots] tree roots moved behind a buffer at the jtag_tck port"
