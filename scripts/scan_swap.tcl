set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set plain_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# Each flop becomes its scan twin with the same name and nets. SCD stays open until the stitch.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_masters} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # The old cell gives up its name before the new one takes it.
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by [$scan_master getName]"
