# PARTITION EDGE ANTENNAS
# The partition's abstract carries no antenna values, so check_antennas cannot see the gates
# behind its pins. A diode goes beside each partition input and beside each top gate that a
# partition output drives, before the router sees the nets.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set units [$block getDbUnitsPerMicron]
set diodes 0

proc place_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tia_channel"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, in the row strip on the pin's side of the partition.
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "antennas: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {$y + 4 * $units}]
      } else {
        set y [expr {$y - 8 * $units}]
      }
      place_diode $block $diode_master $net $x $y "partition_antenna_$diodes"
      incr diodes
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} {
        continue
      }
      lassign [$cell getLocation] x y
      place_diode $block $diode_master $net $x $y "partition_antenna_$diodes"
      incr diodes
    }
  }
}
puts "antennas: $diodes diodes at the partitions' pins and loads"

global_connect
detailed_placement
