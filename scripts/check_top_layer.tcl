set database build/shebelle_chip/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set top_layer_name Metal5
if {[info exists ::env(TOP_LAYER)]} {
  set top_layer_name $::env(TOP_LAYER)
}

proc fail {reason} {
  puts "FAIL top layer: $reason"
  puts "top layer: FAIL"
  exit 1
}

if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $top_layer_name]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} {
  fail "no routing layer $top_layer_name"
}
set top_level [$top_layer getRoutingLevel]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc above {layer} {
  global top_level
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level}]
}

proc via_above {via} {
  return [expr {$via ne "NULL" && [above [$via getTopLayer]]}]
}

proc place {layer x y} {
  return [format "%s at %.3f %.3f um" [$layer getName] [microns $x] [microns $y]]
}

# BOND PADS
# A signal port may lie above the limit only on the bond pad of its own net,
# where place_bondpad puts it on the pad's top layer for the wire bond.
set bond_pads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "COVER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend bond_pads [$net getName] [$inst getBBox]
    }
  }
}

proc on_bond_pad {net box} {
  global bond_pads
  if {![dict exists $bond_pads [$net getName]]} {
    return 0
  }
  foreach pad [dict get $bond_pads [$net getName]] {
    if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin]
        && [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
      return 1
    }
  }
  return 0
}

# SIGNAL NETS
# A path, junction or patch takes its layer at the points and rectangles that
# follow it, so the layer is read there.
set layer_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
set signal_nets 0
set routed_nets 0
set bond_ports 0
set offenders [dict create]
set decoder [odb::dbWireDecoder]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set name [$net getName]

  # Router wires
  set wire [$net getWire]
  if {$wire ne "NULL" || [llength [$net getSWires]] > 0} {
    incr routed_nets
  }
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op in $layer_ops} {
        set layer [$decoder getLayer]
        if {[above $layer]} {
          set point [$decoder getPoint]
          dict lappend offenders $name "wire on [place $layer {*}[lrange $point 0 1]]"
        }
        continue
      } else {
        continue
      }
      if {[via_above $via]} {
        set point [$decoder getPoint]
        dict lappend offenders $name "via [$via getName] at [place [$via getTopLayer] {*}[lrange $point 0 1]]"
      }
    }
  }

  # Special wires
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
        set high [via_above $via]
      } else {
        set layer [$sbox getTechLayer]
        set high [above $layer]
      }
      if {$high} {
        dict lappend offenders $name "special wire on [place $layer [$sbox xMin] [$sbox yMin]]"
      }
    }
  }

  # Ports
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {![above $layer]} {
          continue
        }
        if {[on_bond_pad $net $box]} {
          incr bond_ports
        } else {
          dict lappend offenders $name "port [$bterm getName] off its bond pad on [place $layer [$box xMin] [$box yMin]]"
        }
      }
    }
  }
}

# RESULT
if {$signal_nets == 0 || $routed_nets == 0} {
  fail "$database has $signal_nets signal nets, $routed_nets of them routed"
}
puts [format "top layer: %d signal nets, %d with wires, %d ports on bond pads above %s" \
  $signal_nets $routed_nets $bond_ports $top_layer_name]
if {[dict size $offenders] > 0} {
  foreach name [lrange [dict keys $offenders] 0 9] {
    puts "FAIL top layer: $name [lindex [dict get $offenders $name] 0]"
  }
  puts [format "top layer: %d signal nets above %s" [dict size $offenders] $top_layer_name]
  puts "top layer: FAIL"
  exit 1
}
puts "top layer: PASS"
