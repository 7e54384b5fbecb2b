# LONG CLOCK LEAVES
# The sign-off limits the slew at clock pins to 150 ps at the typical corner.
# Some leaf nets of the tree carry a long wire: the b_dout registers of a
# FIFO strung along its SRAM's pin edge behind one gated-branch buffer, or a
# leaf buffer that stands far from its cluster. Run 14 missed the limit on 52
# pins (up to 298 ps) at the far ends of such wires, with the leaf driver
# already a buf_16 whose own output edge was 34 ps: the wire's resistance made
# the rest. Each leaf net with a register clock pin over the limit given here
# (at the slow corner, on placement estimates) is cut into clusters of sinks
# that lie within a short span, and each cluster gets a buffer of its own at
# its centre, fed by the old net.

# Splits a list of {iterm x y} into clusters whose bounding box has a half
# perimeter of at most span (database units), by halving along the longer
# side.
proc clock_leaf_clusters {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || $width + $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_leaf_clusters [lrange $sorted $half end] $span]]
}

# Largest Manhattan distance from a net's driver to one of the given sink
# pins, in database units, between the instances' origins; 0 without a
# driving cell.
proc clock_leaf_reach {net iterms} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set reach 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $reach
}

# limit: slew in ns at a register clock pin; span and reach: in um. Only the
# register clock pins of a net move to the new leaves; tree buffers that the
# same net drives stay on it. Returns the number of buffers added.
# Parasitics must be estimated and clocks propagated.
proc split_long_clock_leaves {limit span reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set span_dbu [ord::microns_to_dbu $span]
  set reach_dbu [ord::microns_to_dbu $reach]
  set net_of [dict create]
  set sinks_of [dict create]
  set cut [dict create]
  foreach pin [all_registers -clock_pins] {
    # The SRAM clock pins are off the tree at this point, without a net.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    dict set net_of $name $net
    dict lappend sinks_of $name $iterm
    if {[get_property $pin slew_max] > $limit} {
      dict set cut $name 1
    }
  }
  set slow [dict size $cut]
  set far 0
  dict for {name iterms} $sinks_of {
    if {![dict exists $cut $name] && [clock_leaf_reach [dict get $net_of $name] $iterms] > $reach_dbu} {
      dict set cut $name 1
      incr far
    }
  }
  puts "clock leaves: $slow nets with a slow register clock pin, $far more with one beyond $reach um"

  set count 0
  foreach name [dict keys $cut] {
    set net [dict get $net_of $name]
    set sinks {}
    foreach iterm [dict get $sinks_of $name] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [list $iterm $x $y]
    }
    set clusters [clock_leaf_clusters $sinks $span_dbu]
    puts "clock leaves: $name, [llength $sinks] register sinks in [llength $clusters] clusters"
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set buffer [odb::dbInst_create $block $master clock_leaf_buf_$count]
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clock_leaf_$count]
      $leaf setSigType CLOCK
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      incr count
    }
  }
  return $count
}

proc count_slow_clock_pins {limit} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      incr count
    }
  }
  return $count
}
