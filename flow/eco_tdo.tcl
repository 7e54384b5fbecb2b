# TDO LAUNCH
# The tree figures measured on run 16 raised the jtag_tdo budget by 0.16 ns at
# the slow corner, and the slow session then read -0.13 ns on it. Two edits
# shorten the launch. The flop now stands beside the port buffer, so the
# repair buffer between them (place6432) goes. The jtag_tck port also drove
# the whole tree root across the partition (0.19 pF), which slowed the edge
# at the TDO clock inverter: a buffer at the port now takes the tree, and the
# port drives only that buffer and the inverter. The buffer adds about 0.04 ns
# to the jtag_tck tree, which its tree figures allow for.
set block [ord::get_db_block]

# REPAIR BUFFER
# remove_buffers stops with GRT-0703 inside the incremental global route, so
# the buffer's load moves to the flop's net by hand.
set repair_buffer [$block findInst place6432]
if {$repair_buffer eq "NULL"} {
  error "eco tdo: no buffer place6432"
}
set flop_net [[[$block findInst jtag_tdo_reg] findITerm Q] getNet]
set buffer_net [[$repair_buffer findITerm X] getNet]
if {[[$repair_buffer findITerm A] getNet] ne $flop_net} {
  error "eco tdo: place6432 is not driven by jtag_tdo_reg"
}
set loads {}
foreach iterm [$buffer_net getITerms] {
  if {[$iterm getInst] ne $repair_buffer} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "output17946"
    || [llength [$buffer_net getBTerms]] != 0} {
  error "eco tdo: place6432 drives more than the port buffer output17946"
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $flop_net
}
odb::dbInst_destroy $repair_buffer
odb::dbNet_destroy $buffer_net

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
puts "eco tdo: place6432 removed, [llength $tree_roots] tree roots moved behind a buffer at the jtag_tck port"
