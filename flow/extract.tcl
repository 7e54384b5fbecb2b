source $::env(FLOW_DIR)/kit.tcl
read_db $::env(EXTRACT_INPUT)

# EXTRACTION
# Via1 to Via4 take 20 ohm a cut, as in the sign-off's extraction.
set tech [ord::get_db_tech]
foreach via {Via1 Via2 Via3 Via4} {
  [$tech findLayer $via] setResistance 20.0
}
extract_parasitics -ext_model_file $::env(RC_RULES)

# The slow corner is timed at the rules' RC times 1.12 and the fast corner at
# 0.88, as in the sign-off (RC_FACTOR).
set rc_factor $::env(RC_FACTOR)
adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $::env(SPEF)
