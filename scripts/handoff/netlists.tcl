foreach name {DATABASE LOGICAL PHYSICAL} {
  if {![info exists ::env($name)]} {
    puts "FAIL netlists: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)

# PHYSICAL CELLS
# Cells with no signal pin (fill, taps, decaps) and antenna diodes
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    lappend physical $name
  }
}
puts "netlists: physical cells [lsort $physical]"

# The physical netlist leaves the supplies out, since with them a timer takes VDD and VSS for
# inputs. It is the one that times the SPEF as sign-off does, because the diodes' loads count.
write_verilog -remove_cells $physical $::env(LOGICAL)
write_verilog $::env(PHYSICAL)
