read_db $::env(DATABASE)

# ONE CORNER
# Each view is written in a session that loads only its own corner. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses at the top.
foreach library $::env([string toupper $::env(CORNER)]_LIB_FILES) {
  read_liberty $library
}

read_sdc $::env(PROJECT_ROOT)/constraints/tia_channel/views.sdc

# CORNER PARASITICS
# Sign-off times the slow corner with maximum and the fast one with minimum RC, the extracted
# capacitance scaled by 1.12 and 0.88. Each view is written from a copy scaled alike, so that
# the top's timing through the partition matches flat timing.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
set channel [open $::env(SPEF)]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
  error "write_view: no C_UNIT line of 1 PF in $::env(SPEF)"
}
set scaled [file rootname $::env(VIEW)].spef
set channel [open $scaled w]
puts -nonewline $channel $text
close $channel
read_spef $scaled
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tia_channel_$::env(CORNER) $::env(VIEW).model

# CORRECTED VIEW
source $::env(PROJECT_ROOT)/scripts/port_requirements.tcl
correct_view $::env(VIEW).model $::env(VIEW) "" [list read_spef $scaled]
