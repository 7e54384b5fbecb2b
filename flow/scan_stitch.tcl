source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN PLAN
# Chains start and end on clk_core, the clock of the scan ports. Each other
# domain stays whole on one chain, between two lockup latches.
set chain_count 4
set home_domain clk_core
set guest_chain {clk_ref 1 ulpi_clk 3}  ;# domain and the chain that carries it

# ORDER BY LOCATION
# Flops are ordered along a Hilbert curve over the core. Its axes are swapped,
# so the curve runs from the south-west corner through the south-east and
# north-east to the north-west.
set core [$block getCoreArea]
set curve_size 1024
set curve_step [expr {max([$core dx], [$core dy]) / double($curve_size)}]
proc curve_position {inst} {
  global core curve_size curve_step
  lassign [$inst getLocation] x y
  set curve_x [expr {min($curve_size - 1, int(($y - [$core yMin]) / $curve_step))}]
  set curve_y [expr {min($curve_size - 1, int(($x - [$core xMin]) / $curve_step))}]
  set position 0
  for {set half [expr {$curve_size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set high_x [expr {($curve_x & $half) > 0}]
    set high_y [expr {($curve_y & $half) > 0}]
    incr position [expr {$half * $half * ((3 * $high_x) ^ $high_y)}]
    if {!$high_y} {
      if {$high_x} {
        set curve_x [expr {$curve_size - 1 - $curve_x}]
        set curve_y [expr {$curve_size - 1 - $curve_y}]
      }
      lassign [list $curve_y $curve_x] curve_x curve_y
    }
  }
  return $position
}

# SCAN UNITS
# A synchronizer's first stage is followed at once by its own second stage,
# so its output feeds no other flop and no chain can end on it.
set paired [dict create]
foreach inst [$block getInsts] {
  if {[string match *stage1_reg [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set paired [second_stage $inst] $inst
  }
}

set units [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $paired $inst]} {
    continue
  }
  set unit [list $inst]
  if {[string match *stage1_reg [$inst getName]]} {
    lappend unit [second_stage $inst]
  }
  set domain [driving_port [$inst findITerm CLK]]
  foreach flop $unit {
    if {[driving_port [$flop findITerm CLK]] ne $domain} {
      error "scan: synchronizer [$inst getName] has its stages on two clocks"
    }
  }
  if {$domain ne $home_domain && ![dict exists $guest_chain $domain]} {
    error "scan: no chain plan for flops on $domain"
  }
  dict lappend units $domain [list [curve_position $inst] $unit]
  incr total [llength $unit]
}
dict for {domain entries} $units {
  dict set units $domain [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
}

# Takes units from the front of a list until they hold the given number of
# flops. A pair that would overshoot by one trades places with the next single.
proc take_units {list_name count} {
  upvar $list_name units
  set flops 0
  set position 0
  while {$flops < $count} {
    if {$position >= [llength $units]} {
      error "scan: [expr {$count - $flops}] flops short"
    }
    if {[llength [lindex $units $position]] > $count - $flops} {
      set single [expr {$position + 1}]
      while {[llength [lindex $units $single]] == 2} {
        incr single
      }
      if {$single >= [llength $units]} {
        error "scan: no single flop left to even out a chain"
      }
      set swap [lindex $units $single]
      lset units $single [lindex $units $position]
      lset units $position $swap
    }
    incr flops [llength [lindex $units $position]]
    incr position
  }
  set taken [lrange $units 0 $position-1]
  set units [lrange $units $position end]
  return $taken
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# CHAIN ORDER
# Lengths differ by one flop at most. A guest domain runs in the direction
# that starts it closer to the clk_core flop before it.
set home_units [dict get $units $home_domain]
set chains [list]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set guest {}
  dict for {domain host} $guest_chain {
    if {$host == $chain && [dict exists $units $domain]} {
      set guest $domain
    }
  }
  if {$guest eq ""} {
    lappend chains [concat {*}[take_units home_units $length]]
    continue
  }
  set guest_units [dict get $units $guest]
  set home_part [expr {$length - [llength [concat {*}$guest_units]]}]
  set before [concat {*}[take_units home_units [expr {$home_part / 2}]]]
  set after [concat {*}[take_units home_units [expr {$home_part - $home_part / 2}]]]
  set first [lindex $guest_units 0 0]
  set last [lindex $guest_units end 0]
  if {[distance [lindex $before end] $last] < [distance [lindex $before end] $first]} {
    set guest_units [lreverse $guest_units]
  }
  set guest_flops [concat {*}$guest_units]
  lappend chains [concat $before lockup $guest_flops lockup $after]
}

# STITCHING
# A lockup latch is clocked by the domain that launches into it and is open
# while that clock is low, so the next domain captures the data half a cycle
# later whatever the skew between the trees. RESET_B is tied high.
set tie_high "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    set tie_high [[$inst findITerm L_HI] getNet]
    break
  }
}
if {$tie_high eq "NULL"} {
  error "scan: no tie-high cell for the lockup latches"
}
set latch_master [$db findMaster sg13g2_dllrq_1]
set and_master [$db findMaster sg13g2_and2_1]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  error "scan: test_mode has no net for the scan output gates"
}

set lengths [list]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  set lockups 0
  foreach item [lindex $chains $chain] {
    if {$item eq "lockup"} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      set clock_port [driving_port [$previous findITerm CLK]]
      [$latch findITerm GATE_N] connect [[$block findBTerm $clock_port] getNet]
      [$latch findITerm RESET_B] connect $tie_high
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      continue
    }
    [$item findITerm SCD] connect $net
    set output [$item findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$item getName]_scan"]
      $output connect $net
    }
    set previous $item
  }

  # The scan output leaves the tie-low net that the RTL gave it. That net keeps
  # the port's name, so it and the buffer and tie cell behind it are removed:
  # left in place, a written netlist shows them as a second driver of the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect

  # SCAN OUTPUT GATE
  # The chain's end leaves through an AND with test_mode, so the 16 mA scan
  # output pads stay low in the functional and MBIST modes instead of following
  # a functional register at the core clock's rate. test_mode is static in
  # every mode. Gated by scan_en, which the tester switches, the gate made a
  # path from the scan_en pad to the scan_out pads within one shift period,
  # which the port budgets cannot hold (run 27: -8.92 ns in the jtag mode).
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $net
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  $scan_out connect $net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers [list]
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  lappend lengths [expr {[llength [lindex $chains $chain]] - $lockups}]
  puts "scan: chain $chain, [lindex $lengths end] flops, $lockups lockup latches, ends on [[lindex [lindex $chains $chain] end] getName]"
}
puts "scan: chain lengths [join $lengths { }], $total flops"
