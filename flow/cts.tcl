source $::env(FLOW_DIR)/kit.tcl

set out_dir $::env(OUT_DIR)
read_db $out_dir/place.odb

# CONSTRAINTS
# The tree is built and repaired at the slow corner. The fast corner's hold
# repair follows in a session of its own, because the port budgets take the
# measured clock arrival of one corner at a time.
set SIGNOFF_MODE func
set SIGNOFF_ROLE slow
read_sdc $::env(SDC_FILE)

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The macros' clock pins are taken off the clock nets before the tree is
# built, so the tree builder does not balance them with the registers. They
# are fed from an earlier point of the same tree further down.
set port_clock [dict create]
set port_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([AB])_(BIST_)?CLK$} $pin -> port]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [list [$inst getName] $port]
    dict set port_clock $key [$net getName]
    dict lappend port_pins $key $pin
    $iterm disconnect
  }
}
puts "cts: [dict size $port_clock] SRAM ports taken off the tree"

# CLOCK TREES
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks and the trunk is buffered every 100 um.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# CLOCK FANOUT
# The tree builder gives some gated nets a first buffer with 16 loads. Their
# loads are split into groups of 8 behind new buffers.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -command compare_x $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master clock_split_buf_$count]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block clock_split_$count]
      $group_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      incr count
    }
  }
  return $count
}

proc compare_x {a b} {
  return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

puts "cts: [split_clock_fanout 8] buffers added where a tree buffer drove more than 8 loads"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK LEAVES
# 0.15 ns at the slow corner stands for the sign-off's 150 ps at the typical
# one, with room for the routed wires' detours.
source $::env(FLOW_DIR)/clock_leaves.tcl
puts "cts: [count_slow_clock_pins 0.15] register clock pins over 0.15 ns at the slow corner"
puts "cts: [split_long_clock_leaves 0.15 40.0 150.0] buffers added on long clock leaves"
estimate_parasitics -placement
puts "cts: [count_slow_clock_pins 0.15] register clock pins over 0.15 ns after"

# SRAM CLOCK ADVANCE
# Each SRAM port is clocked about 1 ns before the mean arrival at the
# registers of its clock. The new buffer stands at the macro's pin edge and
# is fed from the ungated tree buffer that arrives early enough and lies
# nearest.
set sram_advance 1.0
set buffer_delay 0.25

proc tree_buffers {clock_net} {
  set found {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found $inst
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set mean_arrival [dict create]
set taps [dict create]
foreach clock [lsort -unique [dict values $port_clock]] {
  dict set mean_arrival $clock [mean_clock_arrival $clock]
  set candidates {}
  foreach buffer [tree_buffers [$block findNet $clock]] {
    set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    lappend candidates [list $buffer $arrival]
  }
  dict set taps $clock $candidates
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
dict for {key clock} $port_clock {
  lassign $key inst_name port_name
  set inst [$block findInst $inst_name]
  set pins [dict get $port_pins $key]
  set target [expr {[dict get $mean_arrival $clock] - $sram_advance - $buffer_delay}]
  lassign [pin_center $inst [lindex $pins 0]] pin_x pin_y

  set best {}
  set best_distance 1e12
  foreach candidate [dict get $taps $clock] {
    lassign $candidate buffer arrival
    if {$arrival > $target || $arrival < $target - 0.4} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  # A short tree has no tap that early; the earliest one then gives what
  # advance it can, and hold repair covers the rest of the macro's hold.
  if {$best eq ""} {
    set earliest 1e12
    foreach candidate [dict get $taps $clock] {
      lassign $candidate buffer arrival
      if {$arrival < $earliest} {
        set best $buffer
        set earliest $arrival
      }
    }
    puts "cts: no tree buffer of $clock arrives by [format %.2f $target] ns for $inst_name port $port_name, earliest at [format %.2f $earliest] ns taken"
  }
  if {$best eq ""} {
    error "cts: no tree buffer of $clock for $inst_name port $port_name"
  }

  # The buffer sits 6 um off the pin edge, on the channel side.
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu 6.0]
  if {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])} {
    set buffer_y [expr {[$macro_box yMin] - $offset}]
  } else {
    set buffer_y [expr {[$macro_box yMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buf_$index]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm X] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK REPORT
dict for {key clock} $port_clock {
  lassign $key inst_name port_name
  set pin [get_pins "$inst_name/[lindex [dict get $port_pins $key] 0]"]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "cts: %-48s %s %-8s arrival %.2f ns, %.2f ns before the registers" \
    $inst_name $port_name $clock $arrival [expr {[dict get $mean_arrival $clock] - $arrival}]]
}

# TDO CLOCK
# TDO leaves on the falling TCK edge and must reach the tester 40% of the TCK
# period before the next rising edge, behind the input pad's slow falling
# edge and a 16 mA output pad. Its flop is clocked from the jtag_tck port
# through an inverter of its own, ahead of the tree.
set tdo_flop [$block findInst jtag_tdo_reg]
if {$tdo_flop eq "NULL"} {
  error "cts: no jtag_tdo_reg"
}
set tdo_inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] tdo_clock_inv]
$tdo_inverter setLocation {*}[$tdo_flop getLocation]
$tdo_inverter setPlacementStatus PLACED
set tdo_clock [odb::dbNet_create $block tdo_clock]
$tdo_clock setSigType CLOCK
[$tdo_inverter findITerm A] connect [[$block findBTerm jtag_tck] getNet]
[$tdo_inverter findITerm Y] connect $tdo_clock
set old_clock [[$tdo_flop findITerm CLK] getNet]
[$tdo_flop findITerm CLK] disconnect
[$tdo_flop findITerm CLK] connect $tdo_clock
if {[llength [$old_clock getITerms]] == 1} {
  set old_inverter [[lindex [$old_clock getITerms] 0] getInst]
  odb::dbInst_destroy $old_inverter
  odb::dbNet_destroy $old_clock
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: jtag_tdo_reg clock arrival %.2f ns" [get_property [get_pins jtag_tdo_reg/CLK] arrival_max_rise]]

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {clk_core clk_ref ulpi_clk jtag_tck} {
  puts [format "cts: %s mean register arrival %.3f ns" $clock [mean_clock_arrival $clock]]
}
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

# TIMING REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10

# SPARE CELLS
# Groups of spare gates start at the centres of a 7 by 7 grid over the core.
# Their inputs are tied low, at most 8 pins to a tie cell because the fanout
# limit holds for tie nets too. A point over a macro moves to the nearest spot
# beside it that lies on no other macro, since backs of macros abut. Groups
# are then added at the point farthest from any group until every point of
# a 20 um grid over the core lies within 235 um of one (the specification
# asks for 250 um; legalization moves the cells a few microns).
set spare_group {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_mux2_1
}
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 12.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked_by {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc free_spot {x y} {
  global core
  set box [blocked_by $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best {}
  set best_distance 1e12
  foreach spot [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
    lassign $spot sx sy
    if {$sx < [$core xMin] || $sx > [$core xMax] || $sy < [$core yMin] || $sy > [$core yMax]} {
      continue
    }
    if {[blocked_by $sx $sy] ne {}} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  return $best
}

# The nearest spot beside a macro may already hold a group while the point
# itself is still out of reach (run 18: a point at 430.08 1471.34 um between
# the west column's macros, 7 um apart, where the nearest free row lies
# 227 um north). The search then walks out from the point in rings 2 um
# apart, 64 directions each, up to the reach, and takes the first spot on no
# macro that holds no group, which brings the point itself within reach.
proc free_spot_around {x y reach step} {
  global core spare_spots
  set pi [expr {acos(-1.0)}]
  for {set radius $step} {$radius <= $reach} {incr radius $step} {
    for {set direction 0} {$direction < 64} {incr direction} {
      set angle [expr {$direction * $pi / 32.0}]
      set sx [expr {int($x + $radius * cos($angle))}]
      set sy [expr {int($y + $radius * sin($angle))}]
      if {$sx < [$core xMin] || $sx > [$core xMax] || $sy < [$core yMin] || $sy > [$core yMax]} {
        continue
      }
      if {[blocked_by $sx $sy] ne {}} {
        continue
      }
      set spot [list $sx $sy]
      if {$spot ni $spare_spots} {
        return $spot
      }
    }
  }
  return {}
}

set spare_grid 7
set pitch_x [expr {([$core xMax] - [$core xMin]) / $spare_grid}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $spare_grid}]
set spare_spots {}
for {set column 0} {$column < $spare_grid} {incr column} {
  for {set row 0} {$row < $spare_grid} {incr row} {
    set x [expr {[$core xMin] + ($column * 2 + 1) * $pitch_x / 2}]
    set y [expr {[$core yMin] + ($row * 2 + 1) * $pitch_y / 2}]
    set spot [free_spot $x $y]
    if {$spot ne {}} {
      lappend spare_spots $spot
    }
  }
}

set reach [ord::microns_to_dbu 235.0]
set step [ord::microns_to_dbu 20.0]
while {1} {
  set worst_distance 0
  set worst {}
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      set nearest 1e12
      foreach spot $spare_spots {
        set dx [expr {double([lindex $spot 0] - $x)}]
        set dy [expr {double([lindex $spot 1] - $y)}]
        set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst [list $x $y]
      }
    }
  }
  if {$worst_distance <= $reach} {
    break
  }
  set spot [free_spot {*}$worst]
  if {$spot eq {} || $spot in $spare_spots} {
    set spot [free_spot_around {*}$worst $reach [ord::microns_to_dbu 2.0]]
  }
  if {$spot eq {} || $spot in $spare_spots} {
    error "cts: no free spot for a spare group near [lmap v $worst {ord::dbu_to_microns $v}] um"
  }
  lappend spare_spots $spot
}
puts [format "cts: %d spare groups, every grid point within %.1f um of one" [llength $spare_spots] [ord::dbu_to_microns [expr {int($worst_distance)}]]]

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
set group_index 0
foreach spot $spare_spots {
  lassign $spot x y
  set tie {}
  set tie_loads 8
  set offset 0
  foreach cell $spare_group {
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $cell] spare_${group_index}_$spare_count]
    $spare setLocation [expr {$x + $offset}] $y
    $spare setPlacementStatus PLACED
    incr offset [[$spare getMaster] getWidth]
    foreach iterm [$spare getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tie_loads == 8} {
        set tie [odb::dbInst_create $block $tie_master spare_tie_${group_index}_$spare_count]
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        incr offset [$tie_master getWidth]
        set tie_net [odb::dbNet_create $block spare_low_${group_index}_$spare_count]
        [$tie findITerm L_LO] connect $tie_net
        $tie setDoNotTouch 1
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    $spare setDoNotTouch 1
    incr spare_count
  }
  incr group_index
}
puts "cts: $spare_count spare gates in $group_index groups"

# global_connect skips dont_touch cells, so the spares get their supplies
# with the mark lifted for the moment.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# LEGALIZATION
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $out_dir/cts_slow.odb
