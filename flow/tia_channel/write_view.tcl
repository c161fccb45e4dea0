read_db $::env(DATABASE)

# ONE CORNER
# Each view is written in a session that loads only its own corner. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses at the top.
foreach library $::env([string toupper $::env(CORNER)]_LIB_FILES) {
  read_liberty $library
}

read_sdc $::env(PROJECT_ROOT)/constraints/tia_channel/views.sdc
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tia_channel_$::env(CORNER) $::env(VIEW)
