read_db $::env(DATABASE)

# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# CONSTRAINTS
# Clocks stay ideal before the tree. Once it is built, the port delays take their reference
# pins from the propagated arrivals.
set built [expr {$::env(STAGE) ne "place"}]
set ::clock_tree_built $built
read_sdc $::env(PROJECT_ROOT)/constraints/tia_channel/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Wires are estimated from placement, then from the global routes. The routed database is
# timed from the flow's own extraction, since extract_parasitics in a session with two
# corners left most wire capacitance out.
switch $::env(STAGE) {
  routed {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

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

# CLOCK ARRIVAL
# Latency of every register and SRAM clock pin, midway between early and late, without the
# derates' spread. The spread is the nominal one that the tree is held to.
if {$built} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend arrivals "$clock $corner" [sta::time_sta_ui $time]
      }
    }
  }
  dict for {key times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock %s: %d sinks, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $key [llength $times] $low $mean $high [expr {$high - $low}]]
    puts $report $line
    puts $line
  }
}

# HOLD BUFFERS
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set line [format "hold buffers: %d cells, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report $line
puts $line
close $report

# WORST PATHS
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)

# TDC PORT REGISTERS
report_checks -scenes fast -path_delay min -from [get_ports {tdc_valid tdc_edge tdc_code[*]}] -group_path_count 3 -digits 3 >> $::env(REPORT)
report_checks -scenes slow -path_delay max -from [get_ports {tdc_valid tdc_edge tdc_code[*]}] -group_path_count 3 -digits 3 >> $::env(REPORT)
