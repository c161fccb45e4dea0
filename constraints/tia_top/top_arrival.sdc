source /opt/signoff/sdc.tcl

# TEST-MODE REFERENCE
# A test-mode budget counts from the mean arrival of its clock over the top's registers, which
# are all that the top's sign-off sees with the partitions as macros. Flat timing reads the
# partitions as netlists, so their registers are left out of the mean here, and the register
# nearest it is chosen as at_mean_arrival chooses. A clock that reaches no register of the top
# (clk_shift1 to clk_shift3) gives no reference pin, and its budgets count from its edge.
proc at_top_mean_arrival {clock} {
  set partitions {}
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[[$child cell] name] eq "tia_channel" && ![$child is_leaf]} {
      lappend partitions "[sta::get_full_name $child]/"
    }
  }
  $children finish
  if {![llength $partitions]} {
    return [at_mean_arrival $clock]
  }

  lassign [::clock_arrival::measure $clock] name pins
  set top_pins {}
  set times {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set inside 0
    foreach prefix $partitions {
      if {[string first $prefix $label] == 0} {
        set inside 1
      }
    }
    if {$inside} continue
    dict set top_pins $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $times]} {
    return [list -clock $name]
  }

  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "at_top_mean_arrival: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  return [list -clock $name -reference_pin $pin]
}
