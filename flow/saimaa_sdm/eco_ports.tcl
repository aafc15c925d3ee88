# Port registers on extracted wires. Sign-off holds every register on a clk port path, the scan ports'
# included, to within 5% of the period (44.4 ps) of their mean clock arrival. The taps are balanced on
# estimated wires once the tree is built, but the routed trunk's west half came out up to 80 ps slower
# than its estimate, and 56 of the 100 port registers were then further from their mean than that (run
# signoff-1's preview). The latest cannot be made earlier, so every register more than 40 ps before the
# latest gets BUFx2 stages ahead of its clock pin, one buffer a stage for each leaf net, until none is.

proc port_registers {} {
  # chain 35 is on pclk
  set scan_in {}
  set scan_out {}
  for {set chain 0} {$chain < 35} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  set inputs [get_ports [concat {in_*} $scan_in]]
  set outputs [get_ports [concat {out_* in_ready} $scan_out]]
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set pin [clock_pin $cell]
    if {[llength $pin] == 1} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {![dict size $pins]} {
    utl::error FLW 931 "no register found on the clk ports"
  }
  return [dict values $pins]
}

proc port_mean {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# port registers further from their mean than the limit (ps), at the slow corner
proc port_misses {limit} {
  set pins [port_registers]
  set mean [port_mean $pins]
  return [lmap pin $pins {
    if {abs([get_property $pin arrival_max_rise] - $mean) <= $limit} continue
    set pin
  }]
}

# The stages are counted once, from the extracted arrivals: timed again with the new nets unextracted,
# the buffered registers came out later at every stage and the count ran away (run signoff-1's preview).
proc balance_ports {label} {
  set stage_ps 18.0
  set pins [port_registers]
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set groups [dict create]
  foreach pin $pins arrival $arrivals {
    set stages [expr {int(ceil(($latest - 40 - $arrival) / $stage_ps))}]
    if {$stages <= 0} continue
    dict lappend groups [list [get_full_name [get_nets -of_objects $pin]] $stages] $pin
  }
  utl::report [format "%s: %d port registers, mean clock arrival %.1f ps, latest %.1f ps, %d more than 40 ps before it" \
    $label [llength $pins] [port_mean $pins] $latest [llength [concat {*}[dict values $groups]]]]
  set index 0
  dict for {key loads} $groups {
    lassign $key net stages
    incr index
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set name "${label}_port_clock_${index}_$stage"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net] -load_pins $loads \
        -location [centre_of $loads] -buffer_name $name -net_name ${name}_net
      set net ${name}_net
    }
  }
  utl::report "$label: [dict size $groups] port clock chains"
}
