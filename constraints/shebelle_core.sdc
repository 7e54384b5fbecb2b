set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
}

# CLOCKS
if {$mode in {func bist}} {
  set core_period 8.695
  set ref_period 20.0
  set ulpi_period 16.666
} else {
  set core_period 40.0
  set ref_period 40.0
  set ulpi_period 40.0
}
set tck_period 100.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]
create_clock -name ulpi_clk -period $ulpi_period [get_ports ulpi_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

# Setup uncertainty is 3% of each period, rounded up to the picosecond.
foreach clock {clk_core clk_ref ulpi_clk jtag_tck} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONFIGURATION
# test_mode is static in every mode. scan_en is held in func, bist and shift,
# and left free in jtag, where the clocks run at the shift period: the tester
# switches it between the last shift and the capture clock, so its network to
# the scan flops and the clock gates' test enables is timed there against the
# test clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "jtag"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
# Top-level buffers drive the partition's inputs, and its outputs drive the
# top wire to a pad.
set clock_ports [get_ports {clk_core clk_ref ulpi_clk jtag_tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.08 [all_outputs]

# CHIP FIGURES
# Partition budgets are the chip's budgets moved to the partition's ports.
# Chip pins are timed from the clock pin, the partition from the mean clock
# arrival at its registers, so a partition input delay is the chip's input delay
# plus the pad and top wire, less the clock's insertion up to those registers
# (clock pad, top clock wire, partition tree). An output delay adds the
# insertion, the top wire and the pad. A setup budget takes the slow end of
# each figure that delays the data and the fast end of each that delays the
# clock, and a hold budget the reverse.
#
# The pad figures are the sg13g2_io Liberty's. Input pads are taken at the
# chip's 1 ns input transition into up to 0.15 pF inside. Output pads are
# taken at up to 0.2 ns on their core pin (chip run C8 reads 0.04 ns), into
# 10 pF outside (output_pad), or 11.5 pF for the ULPI, JTAG and scan outputs
# (output_pad_board, doc/interface.rst), each with the pad's own 0.3 pF. The input pad is
# slow on a falling edge (about 1.3 ns at the slow corner against 0.1 ns
# rising), which also delays the falling TCK edge that launches TDO. The top
# wires are those of the chip floorplan, where each pad stands within 100 um
# of its partition pin. The tree figures are the mean register arrivals of the
# repaired tree, fixed here so that placement and sign-off read one budget.
# They are measured from the clock port's driving cell by flow/tree_figures.tcl
# on a finished database (make tree-figures): the figures below are run 19's,
# rounded to 10 ps. The driving cell's own delay stays in: flat timing of
# run 16 showed the clock pad's slower edge adding about as much to the
# partition's first clock buffer. jtag_tck's figures hold the buffer that the
# ECO puts at its port (flow/eco_tdo.tcl).
if {$role eq "fast"} {
  set input_pad {0.04 1.00}
  set clock_pad {0.09 0.12}
  set clock_pad_fall {0.75 1.05}
  set output_pad {1.50 1.90}
  set output_pad_board {1.50 2.05}
  set top_wire {0.0 0.05}
  set tree {clk_core 1.34 clk_ref 0.86 ulpi_clk 0.60 jtag_tck 0.45}
} elseif {$role eq "typical"} {
  set input_pad {0.06 1.00}
  set clock_pad {0.10 0.17}
  set clock_pad_fall {0.86 1.00}
  set output_pad {2.26 2.65}
  set output_pad_board {2.26 2.85}
  set top_wire {0.0 0.07}
  set tree {clk_core 2.01 clk_ref 1.29 ulpi_clk 0.89 jtag_tck 0.66}
} else {
  set input_pad {0.10 1.50}
  set clock_pad {0.22 0.32}
  set clock_pad_fall {1.10 1.50}
  set output_pad {4.00 4.35}
  set output_pad_board {4.00 4.65}
  set top_wire {0.0 0.10}
  set tree {clk_core 3.22 clk_ref 2.04 ulpi_clk 1.41 jtag_tck 1.04}
}
set top_clock_wire $top_wire

source /opt/signoff/sdc.tcl

set outside [dict create]
foreach clock {clk_core clk_ref ulpi_clk jtag_tck} {
  dict set outside $clock [at_mean_arrival $clock]
}

# Chip input budget to the partition's budget, for setup (max) or hold (min)
proc partition_input {clock bound chip_delay} {
  global input_pad clock_pad top_wire top_clock_wire tree
  set data [expr {$bound eq "max" ? 1 : 0}]
  set early [expr {1 - $data}]
  set arrival [expr {$chip_delay + [lindex $input_pad $data] + [lindex $top_wire $data]}]
  set insertion [expr {[lindex $clock_pad $early] + [lindex $top_clock_wire $early] + [dict get $tree $clock]}]
  return [expr {$arrival - $insertion}]
}

# Chip output budget to the partition's budget. TDO passes the clock pad's
# falling-edge figures, since it leaves on the falling edge.
proc partition_output {clock bound chip_delay {launch_pad {}} {pad {}}} {
  global output_pad clock_pad top_wire top_clock_wire tree
  set late [expr {$bound eq "max" ? 1 : 0}]
  if {$launch_pad eq ""} {
    set launch_pad $clock_pad
  }
  if {$pad eq ""} {
    set pad $output_pad
  }
  set insertion [expr {[lindex $launch_pad $late] + [lindex $top_clock_wire $late] + [dict get $tree $clock]}]
  return [expr {$chip_delay + $insertion + [lindex $top_wire $late] + [lindex $pad $late]}]
}

# RMII AND LINK PHY INTERFACE (clk_ref)
# Inputs arrive by 9 ns and hold 2 ns; outputs are valid 12 ns after the clock,
# so the far side has 8 ns of the 20 ns period.
set ref_inputs [get_ports {eth_rxd[*] eth_crs_dv eth_rx_er link_rx_data[*] link_rx_valid link_rx_start link_rx_err}]
set ref_outputs [get_ports {eth_txd[*] eth_tx_en link_tx_data[*] link_tx_valid link_tx_start}]
set_input_delay {*}[dict get $outside clk_ref] -max [partition_input clk_ref max 9.0] $ref_inputs
set_input_delay {*}[dict get $outside clk_ref] -min [partition_input clk_ref min 2.0] $ref_inputs
set_output_delay {*}[dict get $outside clk_ref] -max [partition_output clk_ref max 8.0] $ref_outputs
set_output_delay {*}[dict get $outside clk_ref] -min [partition_output clk_ref min 0.0] $ref_outputs

# ULPI (ulpi_clk)
# The output enable of the data pads is timed like the data.
set ulpi_inputs [get_ports {ulpi_data_i[*] ulpi_dir ulpi_nxt}]
set ulpi_outputs [get_ports {ulpi_data_o[*] ulpi_data_oe ulpi_stp}]
set_input_delay {*}[dict get $outside ulpi_clk] -max [partition_input ulpi_clk max 8.0] $ulpi_inputs
set_input_delay {*}[dict get $outside ulpi_clk] -min [partition_input ulpi_clk min 0.0] $ulpi_inputs
set_output_delay {*}[dict get $outside ulpi_clk] -max [partition_output ulpi_clk max 6.0 $clock_pad $output_pad_board] $ulpi_outputs
set_output_delay {*}[dict get $outside ulpi_clk] -min [partition_output ulpi_clk min 0.0 $clock_pad $output_pad_board] $ulpi_outputs

# JTAG (jtag_tck)
# 40% of the TCK period each way. TDO is launched on the falling edge.
set jtag_budget [expr {0.4 * $tck_period}]
set_input_delay {*}[dict get $outside jtag_tck] -max [partition_input jtag_tck max $jtag_budget] [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}[dict get $outside jtag_tck] -min [partition_input jtag_tck min 0.0] [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}[dict get $outside jtag_tck] -max [partition_output jtag_tck max $jtag_budget $clock_pad_fall $output_pad_board] [get_ports jtag_tdo]
set_output_delay {*}[dict get $outside jtag_tck] -min [partition_output jtag_tck min 0.0 $clock_pad_fall $output_pad_board] [get_ports jtag_tdo]

# SCAN (clk_core)
# The tester gets 40% of the period each way, as on JTAG, moved to the
# partition's ports like the other budgets. scan_en is timed like scan_in in
# the jtag mode, the only one that leaves it free.
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}[dict get $outside clk_core] -max [partition_input clk_core max $scan_budget] $scan_inputs
set_input_delay {*}[dict get $outside clk_core] -min [partition_input clk_core min 0.0] $scan_inputs
set_output_delay {*}[dict get $outside clk_core] -max [partition_output clk_core max $scan_budget $clock_pad $output_pad_board] [get_ports {scan_out[*]}]
set_output_delay {*}[dict get $outside clk_core] -min [partition_output clk_core min 0.0 $clock_pad $output_pad_board] [get_ports {scan_out[*]}]

# SCAN ENABLE TO THE TAP
# The TAP is on no chain, and jtag_tck stands still while scan_en switches
# for a capture, so scan_en reaches the TAP's clock gates as a crossing. It
# is bounded by one shift period, within which it settles at the scan flops
# too, and has no hold check. JTAG access holds scan_en at 0.
if {$mode eq "jtag"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks jtag_tck]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks jtag_tck]
}

# SCAN LOCKUPS
# A lockup latch joins two clock domains in a chain and feeds only a scan data
# input, which the Liberty times whatever the scan enable is. Outside shift the
# path carries no data, so it gets the crossing bound instead of a timing check
# between unrelated clocks. In shift the tester drives the clocks in phase and
# the path is timed as it stands.
if {$mode ne "shift"} {
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs] > 0} {
    set_max_delay 8.695 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}

# CLOCK DOMAIN CROSSINGS
# Every crossing enters the first stage of a sync_2ff, or the asynchronous
# clear of a far-side reset_sync. The bound is the shortest period (clk_core),
# so a Gray pointer has settled before its next step.
set crossing_bound 8.695

set sync_first_stages [list]
set reset_sync_stages [lmap flop [get_cells -quiet {*.stage2_reg}] {get_full_name $flop}]
foreach flop [get_cells -quiet {*.stage1_reg}] {
  set name [get_full_name $flop]
  set base [string range $name 0 end-[string length stage1_reg]]
  if {"${base}stage2_reg" ni $reset_sync_stages} {
    lappend sync_first_stages $name/D
  }
}
set sync_inputs [get_pins $sync_first_stages]
set far_reset_clears [get_pins {u_reset.*.u_far_sync.stage*_reg/RESET_B}]

# Synchronizer inputs from the other clock domains are bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Soft resets are asserted asynchronously into the far clock domains.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $far_reset_clears
set_false_path -hold -from [get_clocks clk_core] -to $far_reset_clears

# ASYNCHRONOUS INPUTS AND OUTPUTS
# rst_n asserts asynchronously everywhere and is released through a reset_sync
# in each domain, or straight from the pin when test_mode bypasses them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# link_up and the SPI inputs have no clock and go straight into sync_2ff
# first stages. SCLK is oversampled on clk_core at up to 10 MHz. The zero input
# delays only make the ports startpoints of the bounds below.
set async_inputs [get_ports {link_up spi_sclk spi_cs_n spi_mosi}]
set_input_delay {*}[dict get $outside clk_core] 0.0 [get_ports rst_n]
set_input_delay {*}[dict get $outside clk_core] 0.0 $async_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# MISO changes some clk_core cycles after the SCLK falling edge is seen, and
# the master samples it 50 ns after that edge, so it gets a bound of its own.
set_output_delay {*}[dict get $outside clk_core] 0.0 [get_ports spi_miso]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
