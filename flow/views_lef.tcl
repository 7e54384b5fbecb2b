set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# SUPPLY PINS
# The partition's supply pins are the TopMetal1 straps of its grid, and the
# chip joins them from TopMetal2. A supply pin on any other layer, or none at
# all, stops the view.
set supply_layer $::env(SUPPLY_LAYER)
if {$supply_layer ne ""} {
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "views: no $net_name pin"
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $supply_layer} {
          error "views: $net_name has a pin shape on $layer"
        }
        incr shapes
      }
    }
    if {$shapes == 0} {
      error "views: $net_name has no pin shape"
    }
    puts "views: $net_name has $shapes pin shapes on $supply_layer"
  }
}

# ABSTRACT
write_abstract_lef $::env(LEF)

# ANTENNA AREAS OF THE PINS
# The chip's antenna check and its router judge each top-level net by the gate
# and diffusion areas that the partition's pins present, and an abstract
# written without them leaves the check nothing to judge. Each signal pin
# gets the sum of the ANTENNAGATEAREA of the cell inputs on its net inside the
# partition, and of the ANTENNADIFFAREA of the cell outputs and antenna diodes
# there, from the kit's cell LEF (the largest figure where a pin gives one for
# several layers). The chip's own abstract, whose pins lie on bond pads, is
# written without them (CELL_LEF empty).
if {$::env(CELL_LEF) eq ""} {
  puts "views: no antenna areas written"
  exit 0
}

proc lef_antenna_areas {path} {
  set areas [dict create]
  set file [open $path]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key $macro/$pin/$kind
      if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
        dict set areas $key $value
      }
    }
  }
  close $file
  return $areas
}

set cell_areas [lef_antenna_areas $::env(CELL_LEF)]
set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cell_areas $key/ANTENNAGATEAREA]} {
      set gate [expr {$gate + [dict get $cell_areas $key/ANTENNAGATEAREA]}]
    }
    if {[dict exists $cell_areas $key/ANTENNADIFFAREA]} {
      set diff [expr {$diff + [dict get $cell_areas $key/ANTENNADIFFAREA]}]
    }
  }
  if {$gate == 0 && $diff == 0} {
    error "views: signal pin [$bterm getName] reaches no cell pin with an antenna area"
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# The figures go into the abstract after each pin's USE line, where the kit's
# cell LEF has them.
set file [open $::env(LEF)]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set with_gate 0
set with_diff 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s+USE\s} $line] && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$gate > 0} {
      lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate]
      incr with_gate
    }
    if {$diff > 0} {
      lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
      incr with_diff
    }
    set pin ""
  }
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $out "\n"]
close $file
puts "views: antenna areas on [dict size $pin_areas] signal pins, $with_gate with gate area, $with_diff with diffusion area"
if {$with_gate + $with_diff < [dict size $pin_areas]} {
  error "views: antenna areas placed on [expr {$with_gate + $with_diff}] of [dict size $pin_areas] signal pins"
}
