# DIODES FOR THE STRICTER ANTENNA STEP
# OpenROAD's checker, which every antenna repair of the flow reads, counts
# less metal than the kit's deck for some gates. Its cumulative ratio at a
# layer carries the lower layers of the gate's own branch only, where the
# deck adds every lower shape that the layer joins, and the SRAMs' LEFs give
# less of their own Metal2 than their layouts hold. In run 29e one SRAM
# address pin's net (net21301, B_BIST_ADDR[0] of the USB TX FIFO's SRAM) read
# 190.67 at Metal3 in OpenROAD and 216.5 in the stricter copy of the deck,
# against 200, with its driver joined on Metal4 only.
#
# The stricter step (scripts/strict_antenna.sh) therefore reads the GDS of
# the session's input, and flow/antenna_markers.py writes each marked gate
# with the Metal1 and Metal2 shapes that lead from it to its pin
# (STRICT_MARKERS). Here each gate's pin is found among the input pins of the
# instances under the marker, as the pin whose shapes its wiring covers, and
# a diode goes onto the pin's net at the pin, where the router joins it by
# the net's lowest wiring. A marker whose pin is not found stops the session.
set strict_markers $::env(STRICT_MARKERS)
if {![file exists $strict_markers]} {
  puts "eco strict antenna: FAIL missing $strict_markers"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set strict_gates [dict create]
set strict_shapes [dict create]
set marker_file [open $strict_markers]
while {[gets $marker_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split [regsub -all {\s+} [string trim $line] " "]]
  switch -- [lindex $fields 0] {
    gate {
      lassign $fields - id layer ratio x0 y0 x1 y1
      dict set strict_gates $id [list $layer $ratio $x0 $y0 $x1 $y1]
    }
    shape {
      lassign $fields - id layer x0 y0 x1 y1
      dict lappend strict_shapes $id [list $layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    default {
      puts "eco strict antenna: FAIL unparsed line in $strict_markers: $line"
      exit 1
    }
  }
}
close $marker_file

# Whether any of a pin's shapes overlaps a shape of the gate's wiring.
proc strict_pin_matches {iterm shapes} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set name [$layer getName]
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $name && [$rect xMin] < $x1 && [$rect xMax] > $x0 &&
          [$rect yMin] < $y1 && [$rect yMax] > $y0} {
        return 1
      }
    }
  }
  return 0
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set strict_diodes 0
set strict_done [dict create]
dict for {id gate} $strict_gates {
  lassign $gate layer ratio x0 y0 x1 y1
  set gate_x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set gate_y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  if {![dict exists $strict_shapes $id]} {
    puts "eco strict antenna: FAIL gate $id has no wiring in $strict_markers"
    exit 1
  }
  set shapes [dict get $strict_shapes $id]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$gate_x < [$box xMin] || $gate_x > [$box xMax] || $gate_y < [$box yMin] || $gate_y > [$box yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[strict_pin_matches $iterm $shapes]} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] != 1} {
    puts "eco strict antenna: FAIL gate $id at ($x0, $y0) matches [llength $found] input pins"
    exit 1
  }
  set iterm [lindex $found 0]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[dict exists $strict_done $pin_name]} {
    continue
  }
  dict set strict_done $pin_name 1
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master strict_antenna_$strict_diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  puts "eco strict antenna: [$diode getName] on [$net getName] at $pin_name (gate at $x0 $y0, ratio $ratio from $layer up)"
  incr strict_diodes
}
puts "eco strict antenna: [dict size $strict_gates] marked gates, $strict_diodes diodes"
