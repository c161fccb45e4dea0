proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

foreach name {DESIGN NETLISTS SPEFS SDC MODE CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES
# One corner a session, since a generated clock's latency mixes corners when several are loaded.
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    # The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
read_liberty $kit_lib/$cell_view.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}

# NETLISTS OF BOTH LEVELS
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist not found"
  }
  read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
# SPEFS holds the top's file and PATH=FILE for each partition instance. SPEFS=none leaves
# the wires out, which serves trials only.
set parasitics "no parasitics"
set extracted {}
if {$::env(SPEFS) ne "none"} {
  foreach entry $::env(SPEFS) {
    set parts [split $entry =]
    set file [lindex $parts end]
    if {![file exists $file]} {
      fail "$file not found"
    }
      if {[llength $parts] == 2} {
      read_spef -path [lindex $parts 0] $file
      lappend extracted [lindex $parts 0]
    } else {
      read_spef $file
      lappend extracted $::env(DESIGN)
    }
  }
}

if {$extracted ne ""} {
  set parasitics "SPEF of [join $extracted {, }]"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which the constraints
# measure on the built tree only when clock_tree_built is set before they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
}

set setup_ns [expr {$setup * 1e9}]
set hold_ns [expr {$hold * 1e9}]
set passed [expr {$setup_ns >= 0.0 && $hold_ns >= 0.0}]
puts [format "%s flat_timing: %s %s, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup_ns [expr {$setup_total * 1e9}] $hold_ns \
  [expr {$hold_total * 1e9}] $parasitics]
exit [expr {$passed ? 0 : 1}]
