# ECO on the routed top, between detailed routing (5_3_fillcell.odb) and the final stage (5_route.odb).
# The flow's repairs work on estimated wires; the routed wires are longer on the long nets of the spine,
# which then miss slew and setup by a few tens of ps (run top-3), and sign-off's clock-pin slew and port
# register skew are not in the flow at all. Each pass extracts the routed parasitics, reads them for each
# corner, repairs the clock pins, the port registers' clock, slew, capacitance, setup and hold against
# them, moves only the new and resized cells, and routes again the nets whose pins changed or moved. The
# nets that a pass changes are timed without wires until the next extraction, so a second pass mends what
# the first one misjudged.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_START resumes from another routed database of this build, such as an earlier pass's
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_3_fillcell.odb"}]
load_design $start_db 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set passes 2

proc read_routed_parasitics {spef} {
  # No placement estimate goes first: with one, insert_buffer stopped (EST-0104, inconsistent parasitics
  # state). Nets that the repairs change are therefore timed without wires until the next extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # one read for each corner, or the fast corner keeps the estimate
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

source [file join [file dirname [info script]] clock_fix.tcl]
# The slow corner is held to 55 ps of clock-pin slew, for sign-off's 60 ps at the typical corner.
set clock_slew_limit 55

proc eco_report {label} {
  global clock_slew_limit
  utl::report "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  utl::report "slew misses [sta::max_slew_violation_count],\
capacitance misses [sta::max_capacitance_violation_count],\
clock pins over $clock_slew_limit ps [llength [concat {*}[dict values [clock_misses $clock_slew_limit]]]]"
}

proc eco_clean {} {
  global clock_slew_limit
  return [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
    [dict size [clock_misses $clock_slew_limit]] == 0}]
}

proc eco_pass {pass} {
  global block clock_slew_limit
  # instances as routed: master and origin
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  remove_fillers
  # The global router records what the edits change, to route only those nets again.
  global_route -start_incremental
  # Only new and resized cells may move: the others are locked through the repairs' legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  fix_clock_slew $clock_slew_limit eco$pass
  balance_egress eco$pass

  # Data paths. The margins cover the nets that the pass changes, which are timed without wires; 10 ps
  # of hold margin also covers the paths into the tiles, which flat timing saw 5 to 6 ps worse than the
  # tile's timing view (carrier[3].feeder to the tile's feed_config_q, -5.4 ps at FF, run top-3).
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 10 -skip_last_gasp
  repair_timing -hold -hold_margin 12

  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # locked again, so that the legalizer moves only what the repairs touched
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  utl::report "pass $pass: $changed cells new or resized"

  # Routing again. The detailed router does not repair a routed database in place: with only the touched
  # nets' wires removed, its first pass counted 316,000 violations at 40% (run top-3). So every signal
  # wire is removed and the detailed router routes the whole top again, along the database's guides with
  # the incremental global route's for the touched nets, so that the others keep close to their earlier
  # routes. A test pass that routed everything from a new global route ended 21 ps worse in setup than
  # it began (run top-3).
  set dirty 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr dirty }
  }
  utl::report "pass $pass: $dirty cells new, resized or moved"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$pass.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco${pass}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco$pass.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# The extractor drops the router's patches from the database in memory (a database written after it
# failed sign-off's routing check with 21,767 M2 minimum-area markers, run top-3), so the stage's result
# is the last database written before an extraction: the start, or the last pass's.
set result $::env(RESULTS_DIR)/$start_db
read_routed_parasitics $spef
eco_report "routed"
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {[eco_clean]} {
    utl::report "clean before pass $pass"
    break
  }
  eco_pass $pass
  set result $::env(RESULTS_DIR)/5_4_eco_pass$pass.odb
  write_db $result
  read_routed_parasitics $spef
  eco_report "after pass $pass"
}
file copy -force $result $::env(RESULTS_DIR)/5_route.odb
utl::report "ECO result: [file tail $result]"
