# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry the cells' pin access, so the router plans less on them and the
# detailed router has room to reach the pins. Placement keeps the floorplan's even 0.3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# REPAIR MARGINS
# The repairs after global routing see slews and hold slack that the extracted layout does
# not keep. A weak driver on a 1 mm net reached an SRAM DIN at 0.66 ns against its 0.595 ns
# limit, so every net is held to 0.6 ns here. The SRAM input hold at the fast corner lost
# 73 ps between the global-route estimate and sign-off, so hold is repaired to 0.12 ns.
set_max_transition 0.6 [current_design]
set ::env(HOLD_SLACK_MARGIN) 0.12

# SRAM INPUT ANTENNAS
# Each SRAM enable and address input fans out inside the macro on wiring that its LEF does
# not declare, and the check here credits the driver's diffusion however high the driver is
# joined. The kit's stricter antenna deck, which gives no such credit, marked the gates
# behind BIST_WEN at ratios of 217.1 to 219.8 in release 1.2, and a gate behind the address
# inputs, 52 um inside the sum SRAM, at 221.8. With diodes on the enables alone such a gate
# still read 217.5. A diode joined beside each of these pins covers every layer above it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set units [$block getDbUnitsPerMicron]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^[AB]_(BIST_)?(MEN|WEN|REN|EN|ADDR\[[0-9]+\])$} $name] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "antennas: [$inst getName]/$name has no pin shape"
    }
    # Just outside the SRAM's 20 um halo, on the pin's side.
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + 22 * $units}]
    } else {
      set y [expr {[$box yMin] - 22 * $units}]
    }
    set diode [odb::dbInst_create $block $diode_master "sram_antenna_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "antennas: $diodes diodes beside the SRAM enables and addresses"

global_connect
detailed_placement
