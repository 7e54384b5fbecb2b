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

# limit: slew in ns at a register clock pin; span: in um. Returns the number
# of buffers added. Parasitics must be estimated and clocks propagated.
proc split_long_clock_leaves {limit span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set span_dbu [ord::microns_to_dbu $span]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set clusters [clock_leaf_clusters $sinks $span_dbu]
    puts "clock leaves: $name, [llength $sinks] sinks in [llength $clusters] clusters"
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
