# Holds the top's flow settings and its placed database to the floorplan targets of the specification.
# Run from the project root:
#   openroad -exit -no_init scripts/check_floorplan_top.tcl
# TOP_CONFIG, TOP_HOOKS and TOP_ODB point it at other settings or another database.

set config [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "flow/saimaa_sdm/config.mk"}]
set hooks [expr {[info exists ::env(TOP_HOOKS)] ? $::env(TOP_HOOKS) : "flow/saimaa_sdm"}]
set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/saimaa_sdm/results/3_place.odb"}]
set channel_limit 10.0
set passed 0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc check {condition message} {
  global passed
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
    incr passed
  } else {
    fail $message
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
set settings [dict create]
foreach line [split [read_text $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach {name wanted} {PLATFORM asap7 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $config"
  } else {
    check {[dict get $settings $name] eq $wanted} "setting $name = [dict get $settings $name] (wanted $wanted)"
  }
}
set fastroute [read_text $hooks/fastroute.tcl]
check {[regexp -line {^set_routing_layers -signal M\d-M7 -clock M\d-M7$} $fastroute]} \
  "global route layers end at M7 for signals and clocks"
set pdn [read_text $hooks/pdn.tcl]
foreach layer {M8 M9} {
  check {[regexp -line "^add_pdn_stripe .*-layer $layer " $pdn]} "the power grid has $layer straps"
}

# database
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

# mean position of an instance's signal pins
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# tiles: two rows of four about the spine
set tiles [instances_of sdm_tile]
check {[llength $tiles] == 8} "tile instances: [llength $tiles] (8)"
set by_height [lsort -integer -index 1 [lmap tile $tiles {list $tile [[$tile getBBox] yMin]}]]
set south [lmap entry [lrange $by_height 0 3] {lindex $entry 0}]
set north [lmap entry [lrange $by_height 4 end] {lindex $entry 0}]
foreach tile $tiles {
  check {[placed $tile]} "[$tile getName] is placed"
}
foreach tile $north {
  set box [$tile getBBox]
  lassign [pin_centre $tile] x y
  check {[$tile getOrient] eq "R0"} "north tile [$tile getName] orientation [$tile getOrient] (R0)"
  check {$y - [$box yMin] < 1000} "north tile [$tile getName] pins on its south edge, facing the spine"
}
foreach tile $south {
  set box [$tile getBBox]
  lassign [pin_centre $tile] x y
  check {[$tile getOrient] eq "MX"} "south tile [$tile getName] orientation [$tile getOrient] (MX)"
  check {[$box yMax] - $y < 1000} "south tile [$tile getName] pins on its north edge, facing the spine"
}

# channels
set south_top [tcl::mathfunc::max {*}[lmap tile $south {[$tile getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap tile $north {[$tile getBBox] yMin}]]
set spine [um [expr {$north_bottom - $south_top}]]
check {$spine > 0 && $spine <= $channel_limit} [format "spine %.3f um (0 to %.1f)" $spine $channel_limit]
foreach row [list $north $south] side {north south} {
  set ordered [lsort -integer -index 1 [lmap tile $row {list $tile [[$tile getBBox] xMin]}]]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set west [[lindex $ordered [expr {$i - 1}] 0] getBBox]
    set east [[lindex $ordered $i 0] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    check {$gap >= 0 && $gap <= $channel_limit} [format "%s channel %d %.3f um (0 to %.1f)" $side $i $gap $channel_limit]
  }
}
foreach top $north {
  set column [lsearch -inline -all -exact [lmap bottom $south {expr {[[$bottom getBBox] xMin] == [[$top getBBox] xMin]}}] 1]
  check {[llength $column] == 1} "north tile [$top getName] has a south tile in its column"
}
set tiles_west [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
set tiles_east [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]

# srams: west bank, two rows of four, pins east
set srams [instances_of fakeram7_256x32]
check {[llength $srams] == 8} "sram instances: [llength $srams] (8)"
set columns {}
set rows {}
foreach sram $srams {
  set box [$sram getBBox]
  lassign [pin_centre $sram] x y
  lappend columns [$box xMin]
  lappend rows [$box yMin]
  check {[placed $sram]} "[$sram getName] is placed"
  check {$x > ([$box xMin] + [$box xMax]) / 2} "[$sram getName] ([$sram getOrient]) has its pins on the east side"
  check {[$box xMax] < $tiles_west} "[$sram getName] lies west of the tiles"
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set off 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y ni $tracks} {
      incr off
    }
  }
  check {$off == 0} "[$sram getName] ([$sram getOrient]): $off signal pins off the M4 tracks"
}
check {[llength [lsort -unique $rows]] == 2 && [llength [lsort -unique $columns]] == 4} \
  "srams stand in two rows of four"

# modulator fence at the east end of the spine
# Before global placement the fence is an exclusive region whose group holds the modulator. The flow
# dissolves it after global placement and keeps its box as the block property modulator_fence; from then
# on the modulator's cells (named under modulator/) are counted against that box, widened by 2.16 um for
# the legalizer's moves. Every loop register must lie inside, and the centre of the modulator's cell area.
# The share of its area outside is reported: the detailed placer's wirelength passes draw some input and
# scan registers towards the sum band and their chain neighbours.
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    lappend fences $region
  }
}
set recorded [odb::dbStringProperty_find $block modulator_fence]
check {([llength $fences] == 1) != ($recorded ne "NULL")} \
  "modulator fence: [llength $fences] exclusive regions, [expr {$recorded ne "NULL" ? "a" : "no"}] recorded box (one of the two)"
set spine_centre [expr {($south_top + $north_bottom) / 2.0}]
proc outside_box {inst x0 y0 x1 y1} {
  set location [$inst getBBox]
  return [expr {[$location xMin] < $x0 || [$location xMax] > $x1 || [$location yMin] < $y0 || [$location yMax] > $y1}]
}
set fence_boxes {}
foreach region $fences {
  set box [lindex [$region getBoundaries] 0]
  set members 0
  set outside 0
  set unplaced 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      if {![placed $inst]} {
        incr unplaced
        continue
      }
      if {[outside_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr outside
      }
    }
  }
  check {$members > 0} "fence [$region getName] holds $members cells"
  check {$outside == 0} "fence [$region getName]: $outside placed cells outside it ($unplaced not placed yet)"
  lappend fence_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$recorded ne "NULL"} {
  set value [$recorded getValue]
  check {[llength $value] == 4 && [llength [lmap v $value {expr {[string is entier -strict $v] ? $v : [continue]}}]] == 4} \
    "recorded fence box: $value"
  lassign $value x0 y0 x1 y1
  set widen [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set members 0
  set area 0.0
  set outside_area 0.0
  set sum_x 0.0
  set sum_y 0.0
  # the modulator's loop state, as in the loop-path report: held coordinates, base sums and carries, the
  # decision register (out_bits) and its one-hot copy
  # (the database escapes the brackets)
  set loop_pattern {^modulator/(held_[1-4]|base_sum\\?\[[0-3]\\?\]|base_carry\\?\[[0-3]\\?\]|decision_select|out_bits)\\?\[([0-9]+)\\?\]}
  set loop_registers 0
  set loop_outside 0
  foreach inst [$block getInsts] {
    if {![string match "modulator/*" [$inst getName]] || ![placed $inst]} continue
    incr members
    set location [$inst getBBox]
    set cell_area [expr {[$location getDX] * double([$location getDY])}]
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $cell_area * ([$location xMin] + [$location xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $cell_area * ([$location yMin] + [$location yMax]) / 2.0}]
    if {[outside_box $inst [expr {$x0 - $widen}] [expr {$y0 - $widen}] [expr {$x1 + $widen}] [expr {$y1 + $widen}]]} {
      set outside_area [expr {$outside_area + $cell_area}]
      if {[regexp $loop_pattern [$inst getName]]} {
        incr loop_outside
      }
    }
    if {[regexp $loop_pattern [$inst getName]]} {
      incr loop_registers
    }
  }
  check {$members > 0} "modulator: $members placed cells"
  check {$loop_registers == 396} "modulator: $loop_registers loop registers (396)"
  check {$loop_outside == 0} "modulator: $loop_outside loop registers outside the recorded fence"
  if {$members > 0} {
    puts [format "info modulator: %.1f%% of its cell area outside the recorded fence" \
      [expr {100.0 * $outside_area / $area}]]
    set centre_x [expr {$sum_x / $area}]
    set centre_y [expr {$sum_y / $area}]
    check {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} \
      [format "modulator: centre of its cell area (%.2f, %.2f) inside the recorded fence" [um $centre_x] [um $centre_y]]
  }
  lappend fence_boxes [list recorded $x0 $y0 $x1 $y1]
}
foreach fence $fence_boxes {
  lassign $fence name x0 y0 x1 y1
  check {$x0 >= $tiles_east} "fence $name lies east of the tiles"
  check {$y0 < $spine_centre && $y1 > $spine_centre} "fence $name spans the spine"
  check {[um [expr {[$core xMax] - $x1}]] <= $channel_limit} "fence $name sits at the east end"
}

# pins: sides and layers
proc side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set wanted_sides {in_* west apb_* west pclk west presetn west clk west rst_n west out_* east scan_* north}
set layer_numbers [dict create]
set number 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_numbers [$layer getName] [incr number]
  }
}
set misplaced {}
set too_high {}
set checked 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[dict get $layer_numbers [[$box getTechLayer] getName]] > [dict get $layer_numbers M7]} {
        lappend too_high $name
      }
      foreach {pattern wanted} $wanted_sides {
        if {[string match $pattern $name]} {
          incr checked
          if {[side $box] ne $wanted} {
            lappend misplaced "$name ([side $box], wanted $wanted)"
          }
          break
        }
      }
    }
  }
}
check {$checked > 0 && [llength $misplaced] == 0} "pin sides of $checked pins, misplaced: [lrange $misplaced 0 9]"
check {[llength $too_high] == 0} "signal pins above M7: [lrange $too_high 0 9]"
if {[info exists fence_box]} {
  set beside 0
  foreach port [$block getBTerms] {
    if {![string match out_* [$port getName]]} continue
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] >= [$fence_box yMin] && [$box yMax] <= [$fence_box yMax]} {
        incr beside
      }
    }
  }
  check {$beside > 0 && $beside == [llength [lsearch -all [lmap port [$block getBTerms] {$port getName}] out_*]]} \
    "out_* pins beside the modulator fence: $beside"
}

# M8 and M9 carry supply only
set supply_layers {}
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend supply_layers [[$wire getTechLayer] getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
          incr signal_high
        }
      }
    }
  }
}
foreach layer {M7 M8 M9} {
  check {$layer in $supply_layers} "supply straps on $layer"
}
check {$signal_high == 0} "signal shapes on M8 or M9: $signal_high"

puts "$passed passed, $failures failed"
if {$failures > 0} {
  exit 1
}
