# One ECO pass on the routed top, against the parasitics that eco_extract.tcl wrote for its database.
# The repairs aim above zero (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN), since the nets that a pass changes are
# timed without wires until the next extraction. Only new and resized cells move, and only the nets on
# their pins are routed again, so the untouched wires keep their extracted delays.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source [file join [file dirname [info script]] clock_fix.tcl]
set block [ord::get_db_block]

# instances as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# clock pins and port registers
fix_clock_slew $::env(ECO_CLOCK_SLEW) eco
balance_egress eco

# data paths
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# legalize what changed
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# New and resized cells keep a site clear either side, since the router's pin access of the routed cells
# beside them is not made again (DRT-1231 on two scan pins beside new hold buffers, run top-3's database).
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
set changed [llength $changed]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on the pins of new, resized or moved cells lose their wires
proc touch_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $nets] $destroyed]
}

set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend dirty $inst
  }
}
lassign [touch_nets $dirty] touched destroyed
utl::report "eco: $changed cells new or resized, [llength $dirty] new, resized or moved;\
$touched nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router can stop on a pin that has no access point left (DRT-1231): on run top-3's database and on
# that of the next run it did so on a scan flop's SE or SI pin with only the touched nets' wires removed,
# and again with those of every cell within 2 um, but not with every signal wire removed. The top is then
# routed again along the guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5]
foreach attempt {touched all} {
  if {$attempt eq "all"} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    utl::report "eco: every signal wire removed, $destroyed more"
  }
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt eq "all" || ![string match *DRT-1231* $message]} {
    error "eco: detailed route stopped: $message"
  }
}
utl::report "eco: routed with the wires of the $attempt nets removed"

# a pass that leaves routing violations is written, but not taken as the stage's result
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set stream [open $::env(ECO_OUT).violations w]
puts $stream $violations
close $stream
utl::report "eco: $violations routing violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
