# Metal and netlist ECO on a routed partition: the edits in ECO_EDITS, with
# no repair. Only the nets whose pins change lose their wires.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PINS BEFORE THE EDITS
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# EDITS
global_route -start_incremental
remove_fillers
foreach edits $::env(ECO_EDITS) {
  source $edits
}

# WIRES OF THE CHANGED NETS
# An edit destroys the wires of the nets it touches before it changes them,
# since the global router stops (GRT-0703) on a routed net whose pins move.
# Any other net whose pins changed loses its wires here.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {[dict exists $net_pins $name] && [lsort $pins] eq [dict get $net_pins $name]} {
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco edit: $changed nets changed"
if {$changed == 0} {
  error "eco edit: the edits changed no net"
}
global_route -end_incremental -congestion_report_file $out_dir/eco_edit_congestion.rpt

# DECAP AND ROUTING
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $out_dir/eco_edit_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(FLOW_DIR)/antenna_rounds.tcl

write_db $out_dir/eco_edit.odb
