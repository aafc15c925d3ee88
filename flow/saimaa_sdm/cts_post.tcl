set block [ord::get_db_block]

# nets of the clk tree above the clock gates, found from the port through buffers and inverters
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# sram clock pins onto the register tree
# Each joins the leaf net of the nearest ungated clk register, so that it is clocked with the registers
# around it.
set leaves {}
foreach net [ungated_clock_nets clk] {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
      lappend leaves [list {*}[$iterm getAvgXY] $net]
    }
  }
}
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance Inf
  foreach leaf $leaves {
    lassign $leaf found leaf_x leaf_y net
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "no register on the clk tree for [[$pin getInst] getName]"
  }
  $pin connect $best
}
utl::report "sram clock pins on the register tree: [llength $::sram_clock_pins]"

# clock balance along the spine
# The tiles hang on the trunk, and their registers sit behind the tile's own tree, whose mean latency
# TILE_CLOCK_LATENCY_PS comes from the tile's timing view session. In run top-3 the west half of the trunk
# took two more repair buffers than the east half, so the west tiles were clocked 78 ps after the east
# ones, and the taps' subtrees differ in depth, so the taps' registers spread over 90 ps (tap 4 at 462 ps,
# tap 0 at 552 ps, slow corner). The sum tree's paths across the spine lost that skew (0.3 ps of setup
# slack). Each stop's tiles are therefore held back by a buffer chain until they are clocked with the
# latest tiles, and each tap by a chain until its registers arrive with the tiles' registers. A BUFx12f
# stage driving the next one takes about 16.5 ps at the slow corner.
set stage_ps 16.5

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc slow_arrival {pin} {
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
}

# the tap above a register clock pin, through buffers and clock gates
proc tap_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[regexp {^clknet_tap_(\d+)$} [$net getName] -> tap]} { return $tap }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
}

# a chain of stages between a net and some of its sinks
proc delay_chain {net sinks stages name x y} {
  set block [ord::get_db_block]
  set stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach iterm $sinks { $iterm disconnect }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $stage_master "${name}_delay_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_${name}_delay_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $sinks { $iterm connect $net }
}

proc tile_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_tile"} { lappend pins [$inst findITerm clk] }
  }
  return $pins
}

proc tap_means {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set tap [tap_of $iterm]
    if {$tap eq ""} continue
    dict lappend arrivals $tap [slow_arrival $pin]
  }
  return [dict map {tap values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc balance_report {label} {
  estimate_parasitics -placement
  read_sdc $::env(SAIMAA_SDM_SDC)
  sta::worst_slack_cmd max
  set tiles [lmap iterm [tile_pins] { slow_arrival [sta_pin $iterm] }]
  utl::report [format "$label: tile clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$tiles] \
    [tcl::mathfunc::max {*}$tiles]]
  dict for {tap mean} [tap_means] {
    utl::report [format "$label: tap %d registers at %.1f ps" $tap $mean]
  }
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SAIMAA_SDM_SDC)
balance_report "before balancing"

# tiles, by stop
set latest_tile 0.0
set stop_tiles [dict create]
foreach iterm [tile_pins] {
  set arrival [slow_arrival [sta_pin $iterm]]
  set latest_tile [expr {max($latest_tile, $arrival)}]
  dict lappend stop_tiles [[$iterm getNet] getName] [list $iterm $arrival]
}
dict for {net_name members} $stop_tiles {
  set arrival [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
  set stages [expr {round(($latest_tile - $arrival) / $stage_ps)}]
  if {$stages <= 0} continue
  set net [$block findNet $net_name]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  lassign [$driver getLocation] x y
  delay_chain $net [lmap member $members { lindex $member 0 }] $stages "[$driver getName]_tiles" $x $y
  utl::report [format "%s: tiles at %.1f ps, %d stages" $net_name $arrival $stages]
}
estimate_parasitics -placement
read_sdc $::env(SAIMAA_SDM_SDC)
sta::worst_slack_cmd max

# taps, to the tiles' registers
set tile_registers [expr {[tcl::mathfunc::max {*}[lmap iterm [tile_pins] {
  slow_arrival [sta_pin $iterm] }]] + $::env(TILE_CLOCK_LATENCY_PS)}]
utl::report [format "tile registers at %.1f ps (tile latency %s ps)" $tile_registers $::env(TILE_CLOCK_LATENCY_PS)]
dict for {tap mean} [tap_means] {
  set stages [expr {round(($tile_registers - $mean) / $stage_ps)}]
  if {$stages <= 0} continue
  set inst [$block findInst "clock_tap_$tap"]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  delay_chain [$input getNet] [list $input] $stages "clock_tap_$tap" $x $y
  utl::report [format "tap %d: registers at %.1f ps, %d stages" $tap $mean $stages]
}
detailed_placement
balance_report "after balancing"

# Clock pins and port registers, on estimated wires: clock-pin slew held to 45 ps at the slow corner
# (sign-off's limit is 60 ps at the typical corner; routed leaves came out up to 40 ps slower than their
# estimate in run top-3), and the egress registers' clock brought to the ingress registers' mean.
source [file join [file dirname [info script]] clock_fix.tcl]
fix_clock_slew 45 cts 1
balance_egress cts 1
detailed_placement
estimate_parasitics -placement

# port budgets count from the tree's mean arrival, so timing is repaired only now
repair_timing_helper
detailed_placement
check_placement -verbose
