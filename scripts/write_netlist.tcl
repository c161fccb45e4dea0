read_db $::env(DATABASE)

# Cells without a signal pin (fill, decap) are left out. Antenna diodes stay, since their
# gate load is part of every net that has one.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
