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
source [file join [file dirname [info script]] eco_budgets.tcl]
count_port_budgets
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

# taps to the tiles' registers and port registers to the clock's mean, with names of this pass's own
regexp {pass(\d+)} [file tail $::env(ECO_OUT)] -> pass_number
source [file join [file dirname [info script]] eco_ports.tcl]
balance_taps eco_pass$pass_number
count_port_budgets
balance_ports eco_pass$pass_number 15

# tile chain scan links
# The links keep the buffers that they have (pre_global_route.tcl), so repair leaves them. A link whose
# driver lies across the tile row, more than 10 um from the tile's scan pin, gets a buffer at the pin, in
# the spine, since the wire over the row sets the slew there and the driver's size does not. In run
# signoff-11 a BUFx24 reached carrier[6].tile/scan_in[1] with 129.4 ps against the pin's 100 ps, and a
# threshold of 90 ps in each pass left carrier[6].tile/scan_in[0] at 103.4 ps after the last pass.
set scan_pins 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sdm_tile" *] -filter "direction == input"] {
  if {![string match *scan_in* [get_full_name $pin]]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set driver_y ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [$other getAvgXY] found driver_x driver_y
    }
  }
  foreach port [$net getBTerms] {
    set driver_y [[$port getBBox] yMin]
  }
  if {$driver_y eq "" || abs($driver_y - $y) <= 10 * $dbu} continue
  set tile [[$iterm getInst] getBBox]
  set inward [expr {$y - [$tile yMin] < [$tile yMax] - $y ? -1.5 : 1.5}]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $inward}]] \
    -buffer_name eco_pass${pass_number}_scan_pin$scan_pins
  $net setDoNotTouch 1
  [$iterm getNet] setDoNotTouch 1
  incr scan_pins
}
utl::report "eco: $scan_pins tile scan pins buffered"

# The same from the other end: a scan input port whose input buffer lies across the tile row, more than
# 10 um from the port, gets a buffer beside the port, in the rows under the north edge that hold the scan
# ports' buffers, since the port's wire over the row sets the slew at the input buffer. In run signoff-12
# the input buffer of scan_in[5], 139 um from its port, read 391.5 ps against its 320 ps limit after the
# ECO's second pass.
set scan_ports 0
set core_top [[$block getCoreArea] yMax]
foreach port [get_ports scan_in*] {
  set bterm [sta::sta_to_db_port $port]
  set net [$bterm getNet]
  set port_net [get_nets -quiet [$net getName]]
  if {[llength $port_net] != 1} {
    error "eco: no single net for port [get_full_name $port]"
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [$box yMin]
  set far {}
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {abs($port_y - $y) > 10 * $dbu} {
      lappend far $pin
    }
  }
  if {$far eq ""} continue
  set y [expr {min($port_y, $core_top) - 1.5 * $dbu}]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $port_net -load_pins $far \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_pass${pass_number}_scan_port$scan_ports
  $net setDoNotTouch 1
  foreach pin $far {
    [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch 1
  }
  incr scan_ports
}
utl::report "eco: $scan_ports scan input ports buffered"

# data paths, with the budgets counted again from the mean that the clock steps left
count_port_budgets
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
count_port_budgets fast
# Hold repair keeps the setup margin too, as the flow's own repairs do (SETUP_SLACK_MARGIN). Without it, run
# signoff-8's second pass put a hold buffer between in_tag[2] and its input buffer, ahead of all ten loads,
# and took the path to the clock gate carrier[0].buffer/count_gate from +29.4 to +9.2 ps in the pass's own
# view (+2.1 ps at sign-off); with it, the same pass on the same database buffered the late loads only and
# the worst setup stayed at +12.0 ps, with the same hold (+12.2 ps).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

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

# Nets whose own wire runs along one of their pins across a gcell line are routed again from the guides.
# A later iteration's worker that ends on that line takes the pin in from the wire's end but keeps only the
# access points inside its own box, and stops with DRT-1231 when they all lie beyond the line.
set grid [$block getGCellGrid]
set lines(x) [$grid getGridX]
set lines(y) [$grid getGridY]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  $paths begin [$net getWire]
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} continue
      set layer [$segment getTechLayer]
      set half [expr {[$layer getWidth] / 2}]
      set box [$segment getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set axis [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
      foreach pin $pins {
        lassign $pin pin_layer px0 py0 px1 py1
        if {$pin_layer ne $layer || $px0 > $x1 || $px1 < $x0 || $py0 > $y1 || $py1 < $y0} continue
        if {$axis eq "x"} {
          set low [expr {max($x0, $px0 - $half)}]
          set high [expr {min($x1, $px1 + $half)}]
        } else {
          set low [expr {max($y0, $py0 - $half)}]
          set high [expr {min($y1, $py1 + $half)}]
        }
        set index [lsearch -integer -sorted -bisect $lines($axis) $high]
        if {$index >= 0 && [lindex $lines($axis) $index] >= $low} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    lappend crossing $net
  }
}
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
}
utl::report "eco: wires of [llength $crossing] more nets removed, along their own pins across a gcell line"

# Should the router still stop with DRT-1231, the driver runs the pass again in a new session with the
# named pins' nets unrouted too (ECO_PINS, a file of pin names), and at last with every signal wire removed
# (ECO_ALL). A retry in the stopped session left 386 spacing violations that no later iteration removed.
set extra 0
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
  set stream [open $::env(ECO_PINS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr extra
    }
  }
  close $stream
  utl::report "eco: wires of $extra more nets removed, on the pins in $::env(ECO_PINS)"
}
if {[info exists ::env(ECO_ALL)] && $::env(ECO_ALL)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr extra
  }
  utl::report "eco: every signal wire removed, $extra more"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5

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
