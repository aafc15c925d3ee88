# ECO on the routed top, between detailed routing (5_3_fillcell.odb) and the final stage (5_route.odb).
# The flow's repairs work on estimated wires; the routed wires are longer on the long nets of the spine,
# which then miss slew and setup by a few tens of ps (run top-3), and sign-off's clock-pin slew and port
# register skew are not in the flow at all. This stage extracts the routed parasitics, reads them for each
# corner, repairs the clock pins, the port registers' clock, slew, capacitance, setup and hold against
# them, moves only the new and resized cells, and routes the top again.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

proc read_routed_parasitics {spef} {
  # No placement estimate goes first: with one, insert_buffer stopped (EST-0104, inconsistent parasitics
  # state). Nets that the repairs change are therefore timed without wires until the final extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # one read for each corner, or the fast corner keeps the estimate
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  utl::report "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  utl::report "slew misses [sta::max_slew_violation_count],\
capacitance misses [sta::max_capacitance_violation_count]"
}

read_routed_parasitics $spef
eco_report "routed"

# instances as routed: master and origin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

remove_fillers
# Only new and resized cells may move: the others are locked through the repairs' legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Clock pins. Sign-off holds register clock pins to 60 ps of slew at the typical corner; the flow has only
# the slow and fast corners, where slew is larger, so the slow corner is held to 55 ps. A leaf whose
# sinks miss gets a stronger driver, and sinks that still miss get a buffer of their own among them.
proc clock_misses {limit} {
  set misses [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[on_macro $pin]} continue
    if {[get_property $pin slew_max] > $limit} {
      set net [get_nets -of_objects $pin]
      dict lappend misses [get_full_name $net] $pin
    }
  }
  return $misses
}
proc on_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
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
set stronger {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_limit 55
set misses [clock_misses $clock_slew_limit]
utl::report "clock pins over $clock_slew_limit ps at the slow corner: [llength [concat {*}[dict values $misses]]] on [dict size $misses] nets"
dict for {net pins} $misses {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  set cell [get_property [$driver instance] ref_name]
  if {[dict exists $stronger $cell]} {
    replace_cell [$driver instance] [dict get $stronger $cell]
    utl::report "  $net: driver [get_full_name [$driver instance]] $cell to [dict get $stronger $cell]"
  }
}
set count 0
dict for {net pins} [clock_misses $clock_slew_limit] {
  set name "eco_clock_split_[incr count]"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -location [centre_of $pins] -buffer_name $name -net_name ${name}_net
  utl::report "  $net: [llength $pins] sinks on a buffer of their own ($name)"
}
set misses [clock_misses $clock_slew_limit]
utl::report "clock pins over $clock_slew_limit ps after the repair: [llength [concat {*}[dict values $misses]]]"

# Port registers. Sign-off holds every register on a port path to within 5% of the period of the mean
# clock arrival of its clock's port registers. The egress registers sit at the east end of the spine,
# whose trunk reaches them about 60 ps before the west end's ingress registers: they get BUFx2 stages ahead
# of their clock pins until they are within 15 ps of the others' mean.
set ingress [get_fanout -from [get_ports in_*] -endpoints_only -only_cells]
set egress [get_fanin -to [get_ports out_*] -startpoints_only -only_cells]
proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "name==CLK"]
}
set ingress_arrivals {}
foreach cell $ingress {
  set pin [clock_pin $cell]
  if {[llength $pin] == 1} { lappend ingress_arrivals [get_property $pin arrival_max_rise] }
}
set mean [expr {[tcl::mathop::+ {*}$ingress_arrivals] / double([llength $ingress_arrivals])}]
set early {}
foreach cell $egress {
  set pin [clock_pin $cell]
  if {[llength $pin] == 1 && [get_property $pin arrival_max_rise] < $mean - 15} { lappend early $pin }
}
utl::report [format "port registers: ingress mean clock arrival %.1f ps, %d egress registers more than 15 ps earlier" \
  $mean [llength $early]]
for {set stage 1} {[llength $early] && $stage <= 4} {incr stage} {
  set arrival [tcl::mathfunc::max {*}[lmap pin $early {get_property $pin arrival_max_rise}]]
  utl::report [format "  stage %d: egress clock at %.1f ps" $stage $arrival]
  if {$arrival >= $mean - 15} break
  # one buffer a stage for each clock net that the early registers hang on
  set by_net [dict create]
  foreach pin $early {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $by_net {
    set name "eco_egress_clock_${stage}_[incr index]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
      -location [centre_of $pins] -buffer_name $name -net_name ${name}_net
  }
}
if {[llength $early]} {
  utl::report [format "  egress clock at %.1f ps" [tcl::mathfunc::max {*}[lmap pin $early {get_property $pin arrival_max_rise}]]]
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
# 10 ps of hold margin: flat timing saw paths into the tiles 5 to 6 ps worse than the tile's timing view
# (carrier[3].feeder to the tile's feed_config_q, -5.4 ps at FF, run top-3 before this stage)
repair_timing -hold -hold_margin 10
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# locked again, so that the legalizer moves only what the repairs touched
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $locked $inst] >= 0} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Routing again. The detailed router does not repair a routed database in place: with the touched nets'
# wires removed and the rest kept, its first pass counted 318,000 violations at 40%. So every signal wire
# is removed and the whole top is routed again from a new global route, as the flow's route stage does.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr touched }
}
utl::report "ECO: $touched cells new, resized or moved ([llength $changed] new or resized)"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_routed_parasitics $spef
eco_report "after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
