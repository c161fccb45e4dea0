# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# The partitions repeat at a fixed pitch, and the gaps at the ends and between them line up
# with that pitch, so one stripe definition puts a VDD and a VSS strap in every gap.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tia_channel"} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "pdn: expected four partitions, found [llength $partitions]"
}
lassign [lindex $partitions 0] first_x first_x_max
set second_x [lindex $partitions 1 0]
set gap_pitch [expr {double($second_x - $first_x) / $units}]
set gap_width [expr {double($second_x - $first_x_max) / $units}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $units}]

# Each rail gets a 14 um strap in a gap, 1.7 um apart, centred in the gap. A stripe's offset
# is taken to the centre line of its first strap.
set gap_strap 14.0
set gap_spacing 1.7
set pair_width [expr {2 * $gap_strap + $gap_spacing}]
set gap_offset [expr {double($first_x) / $units - $gap_width + ($gap_width - $pair_width + $gap_strap) / 2 - $core_x}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2} -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 north-south in the end gaps and the channels, over the full height.
add_pdn_stripe -grid core -layer TopMetal1 -width $gap_strap -spacing $gap_spacing -pitch $gap_pitch \
  -offset $gap_offset -extend_to_boundary

# TopMetal2 east-west over the whole die, a third of the area for each rail. The last pair
# lies under the north edge and the first over the south edge, where the taps are.
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch 60.0 -offset 12.0 -extend_to_boundary

# A via stack from Metal1 to TopMetal1 blocks Metal2 to Metal5 under it. Across a full 14 um
# strap the stacks left shorts that the router could not clear beside the host pins, so each
# stack is held to four columns of cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SOUTH STRIP
# Below the partitions TopMetal1 belongs to the top, so narrower straps at a short pitch
# carry the current north-south there and feed the cell rails. pdngen cuts them at the
# partitions' TopMetal1 obstruction, so they stay in the south strip and the north row.
define_pdn_grid -name strip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid strip -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid strip -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partition's supply pins are its TopMetal1 straps. The top only drops vias onto them
# from its TopMetal2 straps.
define_pdn_grid -name partition -macro -cells tia_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
