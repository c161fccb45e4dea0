set findings {}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The flow reads the SDC once, in the synthesis database step. Its log keeps the timer's warnings.
set log [open [file join $::env(LOG_DIR) 1_synth.log]]
foreach line [split [read $log] "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend findings "sdc: $line"
  }
}
close $log

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend findings "timing: $message"
  }
}

# MACRO PLACEMENT
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macro: $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macro: $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
        && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend findings "macro: $name covers row [$row getName]"
      break
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Port and repair buffers from placement join the supply nets first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend findings "supply: $net_name has no block pin"
    continue
  }
  # Only fixed instances are judged, since cells are not yet on their rows.
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend findings "supply: $net_name: $message"
  }
}

# REPORT
# Any finding stops the flow.
set report [open [file join $::env(REPORTS_DIR) 3_3_place_checks.rpt] w]
puts $report $setup_report
foreach finding $findings {
  puts $report $finding
}
close $report
if {[llength $findings]} {
  foreach finding [lrange $findings 0 19] {
    puts "check: $finding"
  }
  error "placement checks: [llength $findings] findings, see 3_3_place_checks.rpt"
}
puts "placement checks: constraints, macros and supplies are clean"
