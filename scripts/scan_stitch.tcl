set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  error "scan stitch: $chains scan_in ports and [llength $flops] scan flops"
}

# A chain must not end on a synchronizer's first stage. Such flops are named in SCAN_FIRST_STAGES.
set first_stages {}
if {[info exists ::env(SCAN_FIRST_STAGES)]} {
  set first_stages $::env(SCAN_FIRST_STAGES)
}
proc scan_first_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ORDER
# The flops are cut into vertical stripes of equal count, one a chain. Each chain runs north
# through the west half of its stripe and back south through the east half, so that it starts
# and ends near the south edge, where its pins are.
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set order [concat $north $south]

  set moves 0
  while {[scan_first_stage [[lindex $order end 2] getName] $first_stages] && $moves < $length} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr moves
  }
  lappend orders $order
  incr start $length
}

# CONNECT
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # The RTL ties scan_out low. A tie cell left without a load goes with its net.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous

  set order [lindex $orders $chain]
  puts $report "chain $chain length [llength $order] first [[lindex $order 0 2] getName] last [[lindex $order end 2] getName]"
}
close $report
puts "scan stitch: $count flops in $chains chains"
