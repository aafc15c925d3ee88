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

# tile clock balance
# The tiles hang on the trunk, and their registers sit behind the tile's own tree, whose mean
# latency TILE_CLOCK_LATENCY_PS comes from the tile's timing view session. The registers here are
# held back by a buffer chain ahead of each tap until they arrive with the tile's registers, so
# that the feed and sum paths across the tile edge see no skew. A BUFx12f stage driving the next
# one takes about 16.5 ps at the slow corner.
proc tile_lead {} {
  set registers [mean_clock_arrival clk slow]
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_tile"} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set total [expr {$total + [sta::time_sta_ui $arrival]}]
    incr count
  }
  return [expr {$registers - $total / $count}]
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SAIMAA_SDM_SDC)
set lead [tile_lead]
set stages [expr {max(0, round(($::env(TILE_CLOCK_LATENCY_PS) - $lead) / 16.5))}]
utl::report [format "tile clock lead %.1f ps before balancing, tile latency %s ps: %d stages a tap" \
  $lead $::env(TILE_CLOCK_LATENCY_PS) $stages]

set stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_\d+$} [$inst getName]]} {
    lappend taps $inst
  }
}
foreach inst $taps {
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $stage_master "[$inst getName]_delay_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_[$inst getName]_delay_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $input connect $net
}
detailed_placement

estimate_parasitics -placement
read_sdc $::env(SAIMAA_SDM_SDC)
utl::report [format "tile clock lead %.1f ps after balancing" [tile_lead]]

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
