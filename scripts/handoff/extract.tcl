foreach name {DATABASE RCX_RULES NOMINAL_SPEF MAX_SPEF MIN_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL extract: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)

# NOMINAL EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NOMINAL_SPEF)

# EXTRACTION CORNERS
# The platform gives one set of rules, at nominal. As in sign-off, the slow corner takes every
# capacitance 12% up and the fast corner 12% down, with the resistance unchanged. Each factor
# applies to the nominal values, not to the last ones written.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(MAX_SPEF)
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(MIN_SPEF)
