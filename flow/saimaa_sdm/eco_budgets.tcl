# Sourced by eco_extract.tcl and eco.tcl once the extracted parasitics are read. The project's SDC counts
# the port budgets from the register nearest the clock's mean arrival (at_mean_arrival), and sign-off
# chooses that register again on the extracted layout. 5_route.sdc, which load_design reads, keeps the
# register that the tree's hook chose on estimated wires (column[1].column_sum/column[0], 599.9 ps late at
# the slow corner on run signoff-6's final database, where sign-off chose modulator/input_stage/
# term[0][165] at 605.2 ps): the ECO read +9.0 ps of setup and +12.0 ps of hold where sign-off read
# +3.7 and +10.5. Read again here, the SDC gave +2.2 and +10.5 on that database.
#
# With both corners loaded, at_mean_arrival picks the register nearest the mean at both corners together,
# while sign-off picks it in a session of each corner alone. Registers equally near the mean can differ by
# several ps in their late or early arrival alone, and the budgets count from those. On release 1.4's final
# database the pick for both was carrier[2].feeder/feed_config (0.27 ps after the slow mean, 605.6 ps late)
# and sign-off's at SS carrier[2].buffer/hold_data[21] (on the mean, 609.9 ps late), so the ECO read the
# input paths 4.3 ps above sign-off (+16.3 against +12.0 ps). FLOW_BUDGET_CORNER makes the SDC take the
# register from port_reference instead, the one that sign-off picks at the named corner. OpenSTA keeps one
# reference pin for a port's -max and -min delays, so setup is read with the slow corner's register and
# hold with the fast corner's.
proc port_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [at_mean_arrival $clock]
  }
  if {![dict exists $means $corner]} {
    utl::error FLW 937 "no corner $corner among [dict keys $means]"
  }
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set offset [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    utl::error FLW 936 "no register of $name is clocked upright at the $corner corner"
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $name -reference_pin $pin]
}

proc count_port_budgets {{corner slow}} {
  set ::clock_tree_built 1
  set ::env(FLOW_BUDGET_CORNER) $corner
  read_sdc $::env(SAIMAA_SDM_SDC)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
}
