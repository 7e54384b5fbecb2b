set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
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

# The partition ANDs each scan output with test_mode, so its scan_out pins are
# 0 where test_mode is held at 0. Its timing model cannot carry that condition,
# so the constant is set on the pins themselves.
if {$mode in {func bist}} {
  set_case_analysis 0 [get_pins {u_core/scan_out[*]}]
}

# BOARD
# Pins are driven by the board with a 1 ns edge. The 50 MHz outputs see the
# 10 pF of the requirements. Every other output sees one receiver of up to
# 5 pF at the end of up to 50 mm of 50 ohm trace (doc/interface.rst).
set_input_transition 1.0 [all_inputs]
set_load 11.5 [all_outputs]
set_load 10.0 [get_ports {eth_txd[*] eth_tx_en link_tx_data[*] link_tx_valid link_tx_start}]

# RMII AND LINK PHY INTERFACE (clk_ref)
# Inputs arrive by 9 ns and hold 2 ns; outputs are valid 12 ns after the clock,
# so the far side has 8 ns of the 20 ns period.
set ref_inputs [get_ports {eth_rxd[*] eth_crs_dv eth_rx_er link_rx_data[*] link_rx_valid link_rx_start link_rx_err}]
set ref_outputs [get_ports {eth_txd[*] eth_tx_en link_tx_data[*] link_tx_valid link_tx_start}]
set_input_delay -clock clk_ref -max 9.0 $ref_inputs
set_input_delay -clock clk_ref -min 2.0 $ref_inputs
set_output_delay -clock clk_ref -max 8.0 $ref_outputs
set_output_delay -clock clk_ref -min 0.0 $ref_outputs

# ULPI (ulpi_clk)
# ulpi_data is bidirectional: its input and output budgets both apply.
set_input_delay -clock ulpi_clk -max 8.0 [get_ports {ulpi_data[*] ulpi_dir ulpi_nxt}]
set_input_delay -clock ulpi_clk -min 0.0 [get_ports {ulpi_data[*] ulpi_dir ulpi_nxt}]
set_output_delay -clock ulpi_clk -max 6.0 [get_ports {ulpi_data[*] ulpi_stp}]
set_output_delay -clock ulpi_clk -min 0.0 [get_ports {ulpi_data[*] ulpi_stp}]

# JTAG (jtag_tck)
# 40% of the TCK period each way.
set jtag_budget [expr {0.4 * $tck_period}]
set_input_delay -clock jtag_tck -max $jtag_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max $jtag_budget [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# SCAN (clk_core)
# The tester gets 40% of the shift period each way. scan_en is timed like
# scan_in in the jtag mode, the only one that leaves it free.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay -clock clk_core -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay -clock clk_core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# SCAN ENABLE TO THE TAP
# The TAP is on no chain, and jtag_tck stands still while scan_en switches
# for a capture, so scan_en reaches the TAP's clock gates as a crossing. It
# is bounded by one shift period, within which it settles at the scan flops
# too, and has no hold check. JTAG access holds scan_en at 0.
if {$mode eq "jtag"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks jtag_tck]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks jtag_tck]
}

# ASYNCHRONOUS INPUTS AND OUTPUTS
# rst_n, link_up and the SPI inputs have no clock; inside the core each goes
# into a reset synchronizer or a sync_2ff first stage. The zero input delays
# only make the ports startpoints of the bounds below.
set crossing_bound 8.695
set async_inputs [get_ports {rst_n link_up spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk_core 0.0 $async_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# MISO changes some clk_core cycles after the SCLK falling edge is seen, and
# the master samples it 50 ns after that edge, so it gets a bound of its own.
set_output_delay -clock clk_core 0.0 [get_ports spi_miso]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
