# PARTITION OUTPUT BUFFERS
# The partition drives its outputs through the flow's port buffers (sg13g2_buf_1, 300 fF at
# most), and the wire to a boundary register in the south strip holds more than that. Each
# partition output gets a buffer beside its pin, which then drives the top's wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffers 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tia_channel"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "partition outputs: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units + ($y > $middle ? 6.0 : -6.0)}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name partition_output -net_name partition_output_net
    incr buffers
  }
}
puts "partition outputs: $buffers buffers beside the partitions' output pins"
estimate_parasitics -placement
