foreach name {DATABASE LIBRARIES SDC SPEF VIEW LIBRARY_NAME} {
  if {![info exists ::env($name)]} {
    puts "FAIL write_view: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)

# ONE CORNER
# Each view is written in a session that loads only its own corner. With several corners
# loaded, the fast view takes the slow clock-to-output.
foreach library $::env(LIBRARIES) {
  read_liberty $library
}

read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(VIEW)
