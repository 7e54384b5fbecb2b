# LOAD REPAIR ON THE EXTRACTION
# repair_design finds the nets whose extracted load breaks its margin, but
# after global_route -start_incremental it sizes their fix on wire load
# models (EST-0027) and judges them repaired: in run 17 the net of _31556_
# (a mux4_1 driving one mux2_1 544 um away) read 296.9 fF against a limit of
# 300 fF at the slow corner's RC, 20% over the margin, and kept its wire.
# This step reads the load of every net from the extraction that the session
# has read (read_spef), compares it with the driver's limit in the Liberty
# file, and puts a buffer in front of each net that breaks the margin: at the
# middle of the wire for one load, or in front of the loads farther from the
# driver than the median for several.

# Output pin limits of every cell in a Liberty file, as a dict of
# cell/pin -> pF. A file that gives none stops the session.
proc load_repair_limits {lib_file} {
  set chan [open $lib_file]
  set default_limit ""
  set cell ""
  set pin ""
  set output 0
  set limits [dict create]
  while {[gets $chan line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default_limit $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set pin $name
      set output 0
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
      set output 1
      if {$default_limit ne "" && ![dict exists $limits $cell/$pin]} {
        dict set limits $cell/$pin $default_limit
      }
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $chan
  if {[dict size $limits] == 0} {
    error "load repair: no output pin limits read from $lib_file"
  }
  return $limits
}

# Buffers in front of the nets whose extracted load exceeds (100 - margin)%
# of the driver's limit. Returns the number of buffers inserted.
proc repair_loads_on_extraction {lib_file margin buffer_cell} {
  set limits [load_repair_limits $lib_file]
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [$driver getInst]
    set key [[$inst getMaster] getName]/[[$driver getMTerm] getName]
    if {![dict exists $limits $key]} {
      continue
    }
    set limit [expr {[dict get $limits $key] * 1e-12}]
    set sta_net [get_nets [$net getName]]
    set load [sta::Net_capacitance $sta_net $scene max]
    if {$load > (100.0 - $margin) / 100.0 * $limit} {
      lappend over [list $net $driver $loads $load $limit]
    }
  }
  foreach entry $over {
    lassign $entry net driver loads load limit
    lassign [$driver getAvgXY] ok dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {[llength $ranked] == 1} {
      lassign [lindex $ranked 0] distance iterm x y
      set far [list $iterm]
      set bx [expr {($x + $dx) / 2}]
      set by [expr {($y + $dy) / 2}]
    } else {
      set half [expr {[llength $ranked] / 2}]
      set far {}
      set sx 0
      set sy 0
      foreach item [lrange $ranked $half end] {
        lassign $item distance iterm x y
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set bx [expr {$sx / [llength $far]}]
      set by [expr {$sy / [llength $far]}]
    }
    set pins {}
    foreach iterm $far {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name [$net getName]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins \
      -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
      -buffer_name load_repair -net_name load_repair_net
    puts [format "load repair: %s (%s) %.1f fF against %.1f fF, buffer in front of %d of %d loads" \
      $name [[[$driver getInst] getMaster] getName] [expr {$load * 1e15}] [expr {$limit * 1e15}] \
      [llength $far] [llength $loads]]
    incr inserted
  }
  return $inserted
}
