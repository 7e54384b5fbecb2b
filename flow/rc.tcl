# WIRE PARASITICS FOR ESTIMATES
# Sourced after read_db in every stage that estimates wire loads.
#
# The kit's technology LEF gives about 0.09 fF/um on Metal3, and timing
# estimated with it read -0.25 ns at global route in run 12, where the
# extracted routing then missed by 4.33 ns. The per-layer figures below were
# fitted by scripts/fit_rc.py to run 12's routed database: routed length per
# layer from its DEF against each net's total capacitance and resistance in
# the extraction that the sign-off made of it (5,091 nets longer than 150 um;
# resistance includes the vias, at 20 ohm a cut as in that extraction).
# The sign-off times the slow corner at the extraction's capacitance times
# 1.12 and the fast corner at 0.88 (its note on run 17; runs up to 17 took
# 1.11 and 0.89), so the figures are scaled for the corner that the stage
# repairs.
set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::SIGNOFF_ROLE]
foreach {layer resistance capacitance} {
  Metal2 1.31e-3 0.111e-3
  Metal3 1.35e-3 0.144e-3
  Metal4 1.05e-3 0.169e-3
  Metal5 0.637e-3 0.175e-3
} {
  set_layer_rc -layer $layer -resistance [expr {$resistance * $rc_scale}] -capacitance [expr {$capacitance * $rc_scale}]
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance [expr {20e-3 * $rc_scale}]
}

# Placement estimates take Steiner trees, which miss the detours that nets
# make around the SRAMs (up to 2.7 times the direct length in run 12). Signal
# wires are estimated at the length-weighted mean of the fit above
# (1.04 ohm/um, 0.158 fF/um) plus 10%; clock wires, which run on Metal4 and
# Metal5, at Metal4's figures.
set_wire_rc -signal -resistance [expr {1.14e-3 * $rc_scale}] -capacitance [expr {0.174e-3 * $rc_scale}]
set_wire_rc -clock -layer Metal4
