# CLOCK GATES FAR FROM THEIR TREES
# The placer can put a clock gate between two clusters of its registers, and
# the tree builder then puts the gated tree's root buffer at one of them. In
# run 29 the link TX FIFO's write-port gate (sg13g2_slgcp_1) drove 351 um of
# wire to its root buffer with 0.95 ns of slew, and its 40 registers reached
# the jtag mode's port skew limit (1.57 ns from the mean against 1.2). Each
# such gate gets a buf_16 beside it, which drives the long wire.
set far_gate_um 100
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $far_gate_um * [$block getDbUnitsPerMicron]} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_gate_buffer_$gate_buffers]
  set branch_net [odb::dbNet_create $block clock_gate_net_$gate_buffers]
  $branch_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch_net
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $branch_net
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  puts "eco clock gates: [$buffer getName] beside [$inst getName] drives [llength $loads] loads"
  incr gate_buffers
}
puts "eco clock gates: $gate_buffers gates far from their loads"
