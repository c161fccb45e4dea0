set block [ord::get_db_block]

# TOP CHAINS
# Chains 32 to 34 hold the top's own flops. The partitions' chains pass from pin to port.
set first_chain 32
set chain_count 3

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] == 0} {
  error "top scan stitch: no scan flops"
}

# ORDER
# The flops are cut into stripes of equal count from west to east, one a chain. Each chain
# leaves its pin along the south half of its stripe and comes back along the north half.
# The clk_fab flops of a chain come first, as one block, so that a chain crosses between the
# functional domains once. The block never ends on a bridge request register or a
# synchronizer's first stage, whose crossing checks would see the scan link as a load. A chain
# must not end on a synchronizer's first stage either, whose output would then reach a pin.
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set start 0
set orders {}
set block_ends {u_bridge_fab.request_* *sync.stage1*}
proc top_scan_match {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[[expr {$first_chain + $chain}]\]"]
  if {$port eq "NULL"} {
    error "top scan stitch: no port scan_in\[[expr {$first_chain + $chain}]\]"
  }
  set pin_x [lindex [$port getFirstPinLocation] 1]

  set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  set middle [lindex [lsort -integer [lmap flop $stripe {lindex $flop 1}]] [expr {$length / 2}]]
  set out {}
  set back {}
  foreach flop $stripe {
    set distance [expr {abs([lindex $flop 0] - $pin_x)}]
    if {[lindex $flop 1] < $middle} {
      lappend out [linsert $flop end $distance]
    } else {
      lappend back [linsert $flop end $distance]
    }
  }
  set route [concat [lsort -integer -index 3 $out] [lsort -integer -decreasing -index 3 $back]]

  set fabric {}
  set order {}
  foreach flop $route {
    if {[[[[lindex $flop 2] findITerm CLK] getNet] getName] eq "fab_clock"} {
      lappend fabric $flop
    } else {
      lappend order $flop
    }
  }
  set moves 0
  while {[llength $fabric] && [top_scan_match [[lindex $fabric end 2] getName] $block_ends] && $moves < [llength $fabric]} {
    set fabric [linsert [lrange $fabric 0 end-1] 0 [lindex $fabric end]]
    incr moves
  }
  set moves 0
  while {[top_scan_match [[lindex $order end 2] getName] {*sync.stage1*}] && $moves < [llength $order]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr moves
  }
  lappend orders [concat $fabric $order]
  incr start $length
}

# CONNECT
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_chain + $chain}]
  set input [$block findBTerm "scan_in\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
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

  # The RTL ties scan_out low, through a buffer. Cells left without a load go with their nets.
  set out [$block findBTerm "scan_out\[$index\]"]
  set dead [$out getNet]
  $out disconnect
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
    set driver [[lindex [$dead getITerms] 0] getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]] && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set feed "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set feed [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    set dead $feed
  }
  $out connect $previous

  set order [lindex $orders $chain]
  puts $report "chain $index length [llength $order] first [[lindex $order 0 2] getName] last [[lindex $order end 2] getName]"
}
close $report
puts "top scan stitch: $count flops in $chain_count chains"
