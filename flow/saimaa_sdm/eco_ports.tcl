# Sourced by eco.tcl after the clock fixes of clock_fix.tcl: the taps to the tiles' registers, then the port
# registers to the clock's mean.
# Port registers to the clock's mean. Sign-off holds every register on a clk port path to within 5% of the
# period (44.4 ps) of the mean register arrival, and the port budgets count from that mean. Once each tap's
# registers were brought to the tiles' mean after the tree, the ingress registers, in the shallow part of
# the bank tap's subtree, came out 52 ps before the mean (55 of 100 port registers over, run signoff-4), and
# balance_egress had brought the egress registers to them. Every port register more than 15 ps before the
# mean gets BUFx2 stages ahead of its clock pin.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc slow_clock_arrival {pin} {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  return [sta::time_sta_ui $arrival]
}
# Taps to the tiles' registers, on extracted wires. The tree's hook brings each tap's registers to the
# tiles' mean on estimated wires; routed and extracted, the top's registers came out at a mean of 559.2 ps
# and the tiles' at 572.5 ps (flat timing at the slow corner, run signoff-5). Flat timing counts the port
# budgets from the mean of all registers, the tiles' nine in ten of them, and sign-off from the top's own,
# so an input path that met sign-off by 12.4 ps missed flat timing by 0.1 ps. Each tap whose registers'
# mean is more than half a stage before the tiles' (tile_registers_mean) gets BUFx12f stages ahead of it,
# one at a time, up to three.
proc tap_registers_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_clock_arrival [get_pins $pin]]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc balance_taps {label} {
  set stage_delay 16.5
  sta::worst_slack_cmd max
  set target [tile_registers_mean]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_\d+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {![llength $taps]} {
    utl::error FLW 933 "no clock_tap instance found"
  }
  utl::report [format "%s: tiles' registers at %.1f ps, %d taps" $label $target [llength $taps]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
    set name [$inst getName]
    set pins [registers_below [[$inst findITerm Y] getNet]]
    if {![llength $pins]} {
      utl::error FLW 934 "no register below $name"
    }
    set before [tap_registers_mean $pins]
    set mean $before
    set stages 0
    while {$target - $mean > $stage_delay / 2 && $stages < 3} {
      incr stages
      set input [get_pins $name/A]
      set buffer "${label}_${name}_delay_$stages"
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
        -location [centre_of [list $input]] -buffer_name $buffer -net_name ${buffer}_net
      sta::worst_slack_cmd max
      set mean [tap_registers_mean $pins]
    }
    utl::report [format "%s: %s, %d registers at %.1f ps, %d stages, now %.1f ps" $label $name \
      [llength $pins] $before $stages $mean]
  }
}

# the clk data ports: in_data, in_tag and in_valid in, in_ready, out_bits and out_valid out (a list of
# port objects built in a loop crashed get_fanin)
proc port_register_clock_pins {} {
  set pins [dict create]
  foreach cell [concat [get_fanout -from [get_ports in_*] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {out_* in_ready}] -startpoints_only -only_cells]] {
    # flip-flops only: a clock gate's CLK held back delays every register behind it (ingress/next_slot
    # went from 554 to 609 ps)
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    set pin [clock_pin $cell]
    if {[llength $pin] == 1} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}
proc balance_ports {label window} {
  set mean [mean_clock_arrival clk slow]
  set pins [port_register_clock_pins]
  if {[llength $pins] < 50} {
    utl::error FLW 931 "only [llength $pins] port registers found"
  }
  set early {}
  set late 0
  foreach pin $pins {
    set arrival [slow_clock_arrival $pin]
    if {$arrival < $mean - $window} {
      lappend early $pin
    } elseif {$arrival > $mean + $window} {
      incr late
    }
  }
  utl::report [format "%s: clk mean arrival %.1f ps, %d port registers, %d more than %s ps before it, %d after" \
    $label $mean [llength $pins] [llength $early] $window $late]
  for {set stage 1} {[llength $early] && $stage <= 6} {incr stage} {
    sta::worst_slack_cmd max
    set still {}
    foreach pin $early {
      if {[slow_clock_arrival $pin] < $mean - $window} {
        lappend still $pin
      }
    }
    set early $still
    if {![llength $early]} break
    utl::report [format "  stage %d: %d port registers, earliest at %.1f ps" $stage [llength $early] \
      [tcl::mathfunc::min {*}[lmap pin $early {slow_clock_arrival $pin}]]]
    set by_net [dict create]
    foreach pin $early {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    # at most four registers a buffer: one BUFx2 for a whole net's early registers overshot the mean by
    # 47 ps on this database
    set index 0
    dict for {net all} $by_net {
      for {set first 0} {$first < [llength $all]} {incr first 4} {
        set group [lrange $all $first [expr {$first + 3}]]
        set name "${label}_port_clock_${stage}_[incr index]"
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net] -load_pins $group \
          -location [centre_of $group] -buffer_name $name -net_name ${name}_net
      }
    }
  }
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins {slow_clock_arrival $pin}]
  utl::report [format "%s: port registers after, %.1f to %.1f ps against the mean %.1f ps" $label \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival clk slow]]
}
