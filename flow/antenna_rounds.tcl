# ANTENNAS AFTER ROUTING
# Detailed routing can lengthen a net past the ratio that the global repair
# allowed, so diodes are added and the touched nets routed again. The decap
# and fill cells make way for the diodes and are placed again around them.
# A margin of 20% (10% in run 15, where two of the three sessions needed a
# round after their first) keeps the rerouted nets under the ratio.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 20
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(OUT_DIR)/antenna_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
puts "antenna: $antenna_rounds rounds of repair after detailed routing"
