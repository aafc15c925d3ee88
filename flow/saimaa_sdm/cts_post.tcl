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

# sram clock gates onto the register tree
# Each gate joins the net that drives the leaf buffer of the nearest ungated clk register, one stage ahead
# of the leaf, so that the gate's own delay stands in for the leaf's and the SRAM is clocked with the
# registers around it.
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
  set driver [$best getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 914 "no driver on the leaf net [$best getName]"
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL"} {
    utl::error FLW 915 "no net ahead of the leaf buffer [[$driver getInst] getName]"
  }
  $pin connect $upper
  utl::report "sram clock gate [[$pin getInst] getName] on [$upper getName], ahead of [[$driver getInst] getName]"
}
utl::report "sram clock gates on the register tree: [llength $::sram_clock_pins]"

# clock balance
# The tiles hang on the trunk, and their registers sit behind the tile's own tree, whose mean latency
# for the transition at the tile's clock pin comes from the tile's timing view session (tile_registers_mean
# in clock_fix.tcl). A BUFx12f stage driving the next one takes about 16.5 ps at the slow corner.
#
# One chain of equal length ahead of every tap left the groups of registers far apart: the repeaters
# that the tree builder put on the two halves of the spine differ, so the stops' drivers arrived 326 to
# 358 ps, and the taps' subtrees differ in depth, so the taps' registers arrived at means of 461 ps (the
# sum tree's) to 595 ps (the 1,812 registers by the SRAM bank), against about 560 ps for the tiles'
# registers (CTS database of the build of the tile-view slew limit). The path from a column sum to the
# sum tree then lost 72 ps to skew, and flat timing missed setup there by 10.1 ps. So each stop's driver
# is first held back to the latest stop, and each tap's registers are then brought to the tiles' mean by
# a chain of its own.
set ::stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
source [file join [file dirname [info script]] clock_fix.tcl]
set stage_delay 16.5

proc slow_arrival {name} {
  set pin [get_pins $name]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  return [sta::time_sta_ui $arrival]
}

proc clock_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc mean_slow_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# a chain of stages ahead of an instance's input A, placed on it
proc hold_back {inst stages} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $::stage_master "[$inst getName]_delay_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_[$inst getName]_delay_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $input connect $net
}

proc refresh_timing {} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SAIMAA_SDM_SDC)
  sta::worst_slack_cmd max
}

refresh_timing
set trunks [clock_instances {^clock_trunk_\d+$}]
set arrivals [lmap inst $trunks {slow_arrival [$inst getName]/Y}]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach inst $trunks arrival $arrivals {
  set stages [expr {round(($latest - $arrival) / $stage_delay)}]
  utl::report [format "clock balance: %s at %.1f ps, %d stages" [$inst getName] $arrival $stages]
  hold_back $inst $stages
}
detailed_placement

refresh_timing
set target [tile_registers_mean]
utl::report [format "clock balance: tiles' registers at %.1f ps" $target]
set taps [clock_instances {^clock_tap_\d+$}]
set groups {}
foreach inst $taps {
  set pins [registers_below [[$inst findITerm Y] getNet]]
  if {![llength $pins]} {
    utl::error FLW 912 "no register below [$inst getName]"
  }
  set mean [mean_slow_arrival $pins]
  set stages [expr {max(0, round(($target - $mean) / $stage_delay))}]
  utl::report [format "clock balance: %s, %d registers at %.1f ps, %d stages" [$inst getName] [llength $pins] \
    $mean $stages]
  hold_back $inst $stages
  lappend groups $inst $pins
}
detailed_placement

refresh_timing
utl::report [format "clock balance after: tiles' registers at %.1f ps" [tile_registers_mean]]
foreach {inst pins} $groups {
  utl::report [format "clock balance after: %s at %.1f ps" [$inst getName] [mean_slow_arrival $pins]]
}

# Clock pins and port registers, on estimated wires: clock-pin slew held to 45 ps at the slow corner
# (sign-off's limit is 60 ps at the typical corner; routed leaves came out up to 40 ps slower than their
# estimate in run top-3), and the egress registers' clock brought to the ingress registers' mean.
fix_clock_slew 45 cts 1
balance_egress cts 1
detailed_placement
estimate_parasitics -placement

# port budgets count from the tree's mean arrival, so timing is repaired only now
repair_timing_helper
detailed_placement
check_placement -verbose
