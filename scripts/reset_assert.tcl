# RESET ASSERTION OF THE CLK_MEAS DOMAIN
# In functional mode the domain's reset leaves the last stage of u_scan_ctrl.u_meas_reset_sync
# at a clk_meas edge E, and every effect that the reset cuts must be decided at E+1 alike
# across the top and the partitions (specification, Host bridge across the two resets). This
# check times the fall with the kit's clear arcs enabled, which sign-off leaves out: from that
# stage through each register's clear to Q, setup at E+1 and hold at E at every SRAM input of
# the domain and at every top register of the domain that the reset does not clear. It fails
# when a clear pin of the domain is reached from anything but that stage, or when the stage
# itself can be cleared by a port in this mode.
proc fail {message} {
  puts "FAIL reset_assert: $message"
  exit 1
}

foreach name {NETLISTS SPEFS SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] corner.tcl]

# DESIGN
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist not found"
  }
  read_verilog $netlist
}
link_design tia_top
foreach entry $::env(SPEFS) {
  set parts [split $entry =]
  set file [lindex $parts end]
  if {![file exists $file]} {
    fail "$file not found"
  }
  if {[llength $parts] == 2} {
    read_corner_spef $file -path [lindex $parts 0]
  } else {
    read_corner_spef $file
  }
}
remove_scaled_spefs
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints tia_top top_arrival.sdc]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_preset_clr_arcs_enabled 1

# SOURCE
# SOURCE names another stage only to show the check on an older layout.
set pattern [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "u_scan_ctrl.u_meas_reset_sync.stage3"}]
set source [get_cells -quiet "$pattern*"]
if {[llength $source] != 1} {
  fail "no single register $pattern"
}
set source_name [get_full_name $source]
set source_clock [get_pins -quiet "$source_name/CLK"]
if {$source_clock eq ""} {
  fail "$source_name has no CLK pin"
}

# The last stage must change only at a clock edge, so no timed path may reach its own clear.
foreach pin [get_pins -quiet "$source_name/RESET_B $source_name/SET_B"] {
  set found [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $found] > 0} {
    fail "$source_name is cleared by [get_full_name [get_property [lindex $found 0] startpoint]] in this mode"
  }
}

# CLEAR PINS
# A pin tied off by the netlist has no path. The synchronizer's own stages are cleared by
# rst_meas_n and by their test-mode clear, which case analysis holds. Every other clear pin of
# the domain must be reached from the last stage only.
proc tied {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match "sg13g2_tie*" [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

set clear_pins [all_registers -clock clk_meas -async_pins]
set paths [find_timing_paths -to $clear_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set reached [dict create]
set foreign 0
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  dict set reached $pin 1
  if {[string first $source_name $start] != 0} {
    if {[string first "u_scan_ctrl.u_meas_reset_sync." $pin] == 0} {
      continue
    }
    if {$foreign < 10} {
      puts "foreign clear: $pin from $start"
    }
    incr foreign
  }
}
set cleared 0
set unreached 0
set unreset {}
foreach pin $clear_pins {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    incr cleared
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[tied $pin]} {
    lappend unreset $cell
  } elseif {[string first "u_scan_ctrl.u_meas_reset_sync." $name] == 0} {
    continue
  } else {
    if {$unreached < 10} {
      puts "clear pin without a timed path: $name"
    }
    incr unreached
  }
}
puts [format "clear pins: %d reached from %s, %d tied off, %d from elsewhere, %d without a path" \
  $cleared $source_name [llength $unreset] $foreign $unreached]
if {$cleared == 0} {
  fail "no clear pin is reached from $source_name"
}
if {$foreign > 0 || $unreached > 0} {
  fail "the domain's clear pins are not all driven from $source_name"
}

# ENDPOINTS
# The enables of the domain's SRAMs, and the data pins of the top's registers that the reset
# leaves (the bridge's refusal and response registers and the synchronizers). Every SRAM
# enable is driven from registers that the reset clears to 0, so once the fall has passed them
# no SRAM access starts at E+1, and the address and data pins do not matter there. The
# partitions' registers without reset are pipeline stages whose contents are used only under a
# valid flag that the reset clears, so a value taken at E+1 is never used.
set endpoints {}
set memories 0
foreach cell [get_cells -hierarchical *] {
  if {[string match "RM_IHPSG13_*" [get_property $cell ref_name]]} {
    incr memories
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {_(MEN|WEN|REN|BIST_EN)$} [get_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
}
# refusing, which the fall of ready sets at E+1, holds the response toggle from E+2 until the
# wake has ended, so a value that answer takes at E+1 never acts, nor do response_rdata and
# response_error, which load with it. Their data pins are left out, and refusing's is timed.
set top_registers 0
foreach cell [lsort -unique $unreset] {
  if {[string match "u_channel*" $cell] || [string first "u_scan_ctrl.u_meas_reset_sync." $cell] == 0} {
    continue
  }
  if {[regexp {^u_bridge_meas\.(answer|response_rdata|response_error)[\[$]} $cell]} {
    continue
  }
  set data [get_pins -quiet "$cell/D"]
  if {$data ne ""} {
    lappend endpoints $data
    incr top_registers
  }
}
puts [format "endpoints: %d SRAM enables of %d SRAMs, %d top registers without reset" \
  [expr {[llength $endpoints] - $top_registers}] $memories $top_registers]
if {$memories != 12} {
  fail "$memories SRAMs found, not 12"
}

# TIMING
# Paths from the stage's clock pin through any clear pin. Paths that do not pass a clear pin
# are ordinary register paths of the stage and are left to sign-off.
set worst {}
foreach delay {max min} {
  set found [find_timing_paths -from $source_clock -through $clear_pins -to $endpoints -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    fail "no $delay path from $source_name through a clear pin to an endpoint"
  }
  set first [lindex $found 0]
  set slack [get_property $first slack]
  if {![string is double -strict $slack]} {
    fail "no $delay slack at [get_full_name [get_property $first endpoint]]"
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "slack %s: %.3f ns at %s, %d endpoints timed" $kind $slack \
    [get_full_name [get_property $first endpoint]] [llength $found]]
  foreach path [lrange $found 1 4] {
    puts [format "  %.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  dict set worst $kind $slack
  if {[info exists ::env(REPORT)]} {
    set report [open $::env(REPORT) [expr {$delay eq "max" ? "w" : "a"}]]
    close $report
    report_checks -from $source_clock -through $clear_pins -to $endpoints -path_delay $delay \
      -format full_clock_expanded >> $::env(REPORT)
  }
}

# DECIDING PAIR
# The bridge's refusal and each partition's table commit, which decide one table write.
set pairs [list [list "u_bridge_meas.ready*" "u_bridge_meas.refusing*/D"]]
foreach channel {0 1 2 3} {
  foreach table {hist sum count} {
    lappend pairs [list "u_channel$channel/u_regs.${table}_write*" "u_channel$channel/u_${table}_ram.u_macro/B_MEN"]
  }
}
foreach pair $pairs {
  lassign $pair flop target
  set through [get_pins -quiet "$flop/RESET_B"]
  set to [get_pins -quiet $target -filter "direction == input"]
  if {$through eq "" || $to eq ""} {
    fail "no pins for $flop to $target"
  }
  set line {}
  foreach delay {max min} {
    set found [find_timing_paths -from $source_clock -through $through -to $to -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      fail "no $delay path from $source_name through $flop"
    }
    lappend line [get_property [lindex $found 0] slack]
  }
  puts [format "pair %s: setup %.3f ns, hold %.3f ns" [string trimright [lindex $pair 0] *] {*}$line]
}

set setup [dict get $worst setup]
set hold [dict get $worst hold]
if {$setup < 0.0 || $hold < 0.0} {
  fail [format "%s corner, the reset's fall misses its edge: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
}
puts [format "PASS reset_assert: %s corner, the reset's fall from %s clears the domain between two edges, setup %.3f ns, hold %.3f ns" \
  $corner $source_name $setup $hold]
