read_db $::env(DATABASE)

# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# CONSTRAINTS
# Clocks stay ideal before the tree, and wires are estimated from placement.
read_sdc $::env(PROJECT_ROOT)/constraints/tia_channel/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]

# SUMMARY
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set line [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $::env(MODE) $corner $setup $total $hold]
  puts $report $line
  puts $line
}
close $report

# WORST PATHS
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)

# TDC PORT REGISTERS
report_checks -scenes fast -path_delay min -from [get_ports {tdc_valid tdc_edge tdc_code[*]}] -group_path_count 3 -digits 3 >> $::env(REPORT)
report_checks -scenes slow -path_delay max -from [get_ports {tdc_valid tdc_edge tdc_code[*]}] -group_path_count 3 -digits 3 >> $::env(REPORT)
