# SRAM PIN LIMITS
# The kit's SRAM views limit the slew at each input (0.5952 ns at the slow
# corner) and the load on each output (64 fF). The resizer's repair_design
# leaves the nets at an SRAM's pins alone: in run 15 both slow-corner ECO
# sessions listed g_reorder_ram[0] A_ADDR[1] (0.5995 ns) and u_eth_tx_fifo
# A_DOUT[30] (66 fF) before and after their repair_design, and the sign-off
# found them, with u_usb_tx_fifo A_DOUT[15], in every mode.
#
# This procedure reads the timer's own slew and capacitance checks for the
# worst pins, keeps the SRAM pins within margin (a fraction) of their limit,
# and puts a buffer beside each of them, just outside the SRAM's pin edge:
# after an output pin, so that the SRAM drives only the buffer, or before an
# input pin, so that the buffer's short wire sets the edge. The new buffers
# are placed, not legalized: the caller legalizes. Returns the number of
# buffers added. Parasitics must be estimated or read.

# Parses the table of report_check_types for one check into a list of
# {pin limit value}. A row that is neither a table row nor a known header
# line stops the flow, so that a changed report can never read as clean.
proc macro_pins_check_rows {check} {
  set file [file join $::env(OUT_DIR) macro_pins_check.txt]
  report_check_types $check -max_count 2000 -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set rows {}
  set in_table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line]} {
      continue
    }
    if {[string match "---*" $line]} {
      set in_table 1
      continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if {!$in_table || [llength $fields] < 4 || ![string is double [lindex $fields 1]] \
          || ![string is double [lindex $fields 2]]} {
      error "macro pins: unread line of report_check_types $check: $line"
    }
    lappend rows [lrange $fields 0 2]
  }
  if {!$in_table} {
    error "macro pins: report_check_types $check gave no table"
  }
  return $rows
}

proc repair_macro_pins {margin stage} {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set count 0
  foreach {check kind} {-max_slew slew -max_capacitance capacitance} {
    foreach row [macro_pins_check_rows $check] {
      lassign $row pin_name limit value
      if {$value <= (1.0 - $margin) * $limit} {
        continue
      }
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      if {![dict exists $macros $inst_name]} {
        continue
      }
      set inst [dict get $macros $inst_name]
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      # The buffer stands 4 um outside the edge that carries the pin.
      set pin_box [$iterm getBBox]
      set inst_box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$pin_y - [$inst_box yMin] < [$inst_box yMax] - $pin_y} {
        set y [expr {[ord::dbu_to_microns [$inst_box yMin]] - 4.0}]
      } else {
        set y [expr {[ord::dbu_to_microns [$inst_box yMax]] + 4.0}]
      }
      # Each stage names its buffers after itself.
      set name macro_pin_${stage}_$count
      if {[sta::Pin_is_driver $pin]} {
        insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
      }
      # insert_buffer appends a number to the name; the buffer is found
      # beside the pin, and a pin without one stops the flow.
      set buffer NULL
      set net_after [$iterm getNet]
      if {[sta::Pin_is_driver $pin]} {
        set loads {}
        foreach load [$net_after getITerms] {
          if {$load ne $iterm} {
            lappend loads $load
          }
        }
        if {[llength $loads] == 1} {
          set buffer [[lindex $loads 0] getInst]
        }
      } else {
        set driver [$net_after getFirstOutput]
        if {$driver ne "NULL"} {
          set buffer [$driver getInst]
        }
      }
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_4"
          || [string first $name [$buffer getName]] != 0} {
        error "macro pins: no buffer beside $pin_name after insert_buffer"
      }
      set name [$buffer getName]
      puts [format "macro pins: %s %s %.4f of %.4f, buffer %s" $pin_name $kind $value $limit $name]
      incr count
    }
  }
  return $count
}
