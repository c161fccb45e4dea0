set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set plain_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# UNSCANNED FLOPS
# The shift clock divider, the test_mode synchronizer and the scan_phase flop make the shift
# clocks themselves, so they stay plain flops.
set unscanned {
  u_scan_ctrl.phase0* u_scan_ctrl.phase1* u_scan_ctrl.phase_marker* u_scan_ctrl.u_test_sync.*
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "top scan swap: port scan_en has no net"
}

# Each other flop becomes its scan twin with the same name and nets. SCD stays open until the stitch.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_masters} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $kept] != 5} {
  error "top scan swap: expected 5 unscanned flops, found [llength $kept]: $kept"
}
puts "top scan swap: $swapped flip-flops replaced by [$scan_master getName], [llength $kept] kept: $kept"
