# Clock fixes that sign-off asks for and the tree builder does not make, shared by the clock-tree hook
# (cts_post.tcl, on estimated wires) and the ECO stage (eco.tcl, on extracted wires).

proc on_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# register clock pins over the slew limit (ps) at the slow corner, by clock net
proc clock_misses {limit} {
  set misses [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[on_macro $pin]} continue
    if {[get_property $pin slew_max] > $limit} {
      dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $misses
}

proc centre_of {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

# sinks in groups whose members lie within reach (um, Manhattan) of another member of the group
proc sink_groups {pins reach} {
  set groups {}
  foreach pin $pins {
    lassign [centre_of [list $pin]] x y
    set joined [list $pin]
    set apart {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [centre_of [list $member]] member_x member_y
        if {abs($member_x - $x) + abs($member_y - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend apart $group
      }
    }
    set groups [linsert $apart end $joined]
  }
  return $groups
}

# register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The tiles' registers' mean clock arrival at the slow corner: each tile's clock pin plus the tile's own
# mean latency for the transition at that pin, from TILE_CLOCK_LATENCY_TABLE (pairs of transition and
# latency in ps, from the tile's view session), interpolated and held at the table's ends.
proc tile_clock_latency {slew} {
  set table $::env(TILE_CLOCK_LATENCY_TABLE)
  if {[llength $table] < 2 || [llength $table] % 2} {
    utl::error FLW 935 "TILE_CLOCK_LATENCY_TABLE is not pairs of transition and latency: $table"
  }
  lassign $table low_slew low_latency
  if {$slew <= $low_slew} {
    return $low_latency
  }
  foreach {high_slew high_latency} [lrange $table 2 end] {
    if {$slew <= $high_slew} {
      return [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    set low_slew $high_slew
    set low_latency $high_latency
  }
  return $low_latency
}
proc tile_registers_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_tile"} continue
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set total [expr {$total + [sta::time_sta_ui $arrival] + [tile_clock_latency [get_property $pin slew_max]]}]
    incr count
  }
  if {$count != 8} {
    utl::error FLW 932 "found $count tile clock pins, expected 8"
  }
  return [expr {$total / $count}]
}

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "name==CLK"]
}

# Clock-pin slew. Sign-off holds register clock pins to 60 ps at the typical corner, where slew is
# smaller than at the slow one. A leaf whose sinks miss the limit gets a stronger driver, and sinks that
# still miss get a buffer of their own among them. With estimated wires (estimate = 1) the estimate is
# made again before each insertion, or insert_buffer stops (EST-0104, inconsistent parasitics state).
proc refresh_estimate {estimate} {
  if {$estimate} {
    estimate_parasitics -placement
  }
}
proc fix_clock_slew {limit label {estimate 0}} {
  set stronger {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set misses [clock_misses $limit]
  utl::report "$label: clock pins over $limit ps at the slow corner:\
[llength [concat {*}[dict values $misses]]] on [dict size $misses] nets"
  dict for {net pins} $misses {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    set cell [get_property [$driver instance] ref_name]
    if {[dict exists $stronger $cell]} {
      replace_cell [$driver instance] [dict get $stronger $cell]
      utl::report "  $net: driver [get_full_name [$driver instance]] $cell to [dict get $stronger $cell]"
    }
  }
  set count 0
  refresh_estimate $estimate
  dict for {net pins} [clock_misses $limit] {
    # One buffer for each group of nearby sinks. A single buffer at the centre of all of a leaf's misses
    # left carrier[2].feeder/feed_data[12] 96 um from it, and that pin routed to 73.6 ps at SS (run
    # signoff-2's routed database, six of the seven sinks 96 to 121 um east of it).
    foreach group [sink_groups $pins 20] {
      refresh_estimate $estimate
      set name "${label}_clock_split_[incr count]"
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net] -load_pins $group \
        -location [centre_of $group] -buffer_name $name -net_name ${name}_net
      utl::report "  $net: [llength $group] sinks on a buffer of their own ($name)"
    }
  }
  # The new buffers' nets have no extracted parasitics, so on extracted wires the pass's own extraction
  # counts the misses that remain.
  if {!$estimate} return
  refresh_estimate $estimate
  set left [clock_misses $limit]
  utl::report "$label: clock pins over $limit ps after the fix, estimated again:\
[llength [concat {*}[dict values $left]]] on [dict size $left] nets"
  dict for {net pins} $left {
    foreach pin $pins {
      utl::report [format "  %s: %s at %.1f ps" $net [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}

# Port registers. Sign-off holds every register on a port path to within 5% of the period of the mean
# clock arrival of its clock's port registers. The egress registers sit at the east end of the spine,
# whose trunk reaches them about 60 ps before the west end's ingress registers (run top-3): they get
# BUFx2 stages ahead of their clock pins until they are within 15 ps of the ingress registers' mean.
proc balance_egress {label {estimate 0}} {
  refresh_estimate $estimate
  set ingress_arrivals {}
  foreach cell [get_fanout -from [get_ports in_*] -endpoints_only -only_cells] {
    set pin [clock_pin $cell]
    if {[llength $pin] == 1} { lappend ingress_arrivals [get_property $pin arrival_max_rise] }
  }
  if {![llength $ingress_arrivals]} {
    utl::error FLW 930 "no ingress register found behind the in_* ports"
  }
  set mean [expr {[tcl::mathop::+ {*}$ingress_arrivals] / double([llength $ingress_arrivals])}]
  set early {}
  foreach cell [get_fanin -to [get_ports out_*] -startpoints_only -only_cells] {
    set pin [clock_pin $cell]
    if {[llength $pin] == 1 && [get_property $pin arrival_max_rise] < $mean - 15} { lappend early $pin }
  }
  utl::report [format "%s: ingress mean clock arrival %.1f ps, %d egress registers more than 15 ps earlier" \
    $label $mean [llength $early]]
  for {set stage 1} {[llength $early] && $stage <= 6} {incr stage} {
    refresh_estimate $estimate
    set arrival [tcl::mathfunc::max {*}[lmap pin $early {get_property $pin arrival_max_rise}]]
    utl::report [format "  egress clock at %.1f ps" $arrival]
    if {$arrival >= $mean - 15} break
    # one buffer a stage for each clock net that the early registers hang on
    set by_net [dict create]
    foreach pin $early {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net pins} $by_net {
      refresh_estimate $estimate
      set name "${label}_egress_clock_${stage}_[incr index]"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
        -location [centre_of $pins] -buffer_name $name -net_name ${name}_net
    }
  }
}
