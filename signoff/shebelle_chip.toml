include = "signoff/shebelle_chip.limits.toml"
design = "designs/shebelle_chip.json"

[files]
synth = "build/shebelle_chip/synth.v"
odb = "build/shebelle_chip/final.odb"
gds = "build/shebelle_chip/final.gds"

[[macro]]
name = "shebelle_core"
lef = "build/shebelle_core/views/shebelle_core.lef"
gds = "build/shebelle_core/final.gds"
lib = { slow = "build/shebelle_core/views/shebelle_core_slow.lib", typical = "build/shebelle_core/views/shebelle_core_typ.lib", fast = "build/shebelle_core/views/shebelle_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORT BUDGETS OF THE TEST MODES
# The locked budgets of the functional interfaces hold in func and bist; the
# same pins keep them in shift and jtag. Scan pins get 40% of the shift
# clock's period each way, as the JTAG pins do.
[[timing.port]]
name = ["eth_rxd", "eth_crs_dv", "eth_rx_er", "link_rx_data", "link_rx_valid", "link_rx_start", "link_rx_err"]
modes = ["shift", "jtag"]
input_ns = [2.0, 9.0]

[[timing.port]]
name = ["eth_txd", "eth_tx_en", "link_tx_data", "link_tx_valid", "link_tx_start"]
modes = ["shift", "jtag"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["ulpi_data", "ulpi_dir", "ulpi_nxt"]
modes = ["shift", "jtag"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["ulpi_data", "ulpi_stp"]
modes = ["shift", "jtag"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_en"]
modes = ["jtag"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 40.0]

# BOARD LOADS
# The 50 MHz outputs' 10 pF is the locked limit. Every other output drives one
# receiver of up to 5 pF over up to 50 mm of trace (doc/interface.rst).
[[timing.port]]
name = ["ulpi_data", "ulpi_stp", "spi_miso", "jtag_tdo", "scan_out"]
modes = ["func", "shift", "bist", "jtag"]
load_ff = 11500.0

[[mode]]
name = "func"
sdc = ["constraints/shebelle_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shebelle_chip.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/shebelle_chip.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/shebelle_chip.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the partition's flow after placement"

# CLOCK DOMAIN CROSSINGS
# The partition's own configuration lists the synchronizers behind these pins.
[[crossing]]
scheme = "other"
from = ["scan_en"]
to = ["u_core.scan_en"]
reason = "In the jtag mode the tester switches scan_en between the last shift clock and the capture clock. The SDC times it like scan_in against the test clock at every scan register, and bounds it to the TAP's clock gates on jtag_tck by one shift period with no hold check, since jtag_tck stands still meanwhile. Every other mode holds it by case analysis."

[[crossing]]
scheme = "other"
from = ["spi_sclk", "spi_mosi", "spi_cs_n"]
to = ["u_core.spi_sclk", "u_core.spi_mosi", "u_core.spi_cs_n"]
reason = "The SPI pins have no clock. Inside the partition each enters a sync_2ff on clk_core."

[[crossing]]
scheme = "other"
from = ["link_up"]
to = ["u_core.link_up"]
reason = "link_up has no clock. Inside the partition it enters one sync_2ff in each domain that reads it."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "rst_n asserts asynchronously. Inside the partition it clears a reset_sync in each domain, which releases it on that domain's clock."

# PAD PINS
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "The board loads that the specification sets (10 pF on the 50 MHz outputs, 11.5 pF on every other output, doc/interface.rst) lie above the output pads' Liberty limits (2.2 to 6.5 pF, 1.2 ns). The 16 mA output pad's delay tables reach 15 pF."

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
