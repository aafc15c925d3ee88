source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sram clock gates
# Each SRAM is clocked through a clock gate of its own. The tree builder would balance those gates with the
# registers, so that each SRAM were clocked one gate later than the registers that talk to it. Their clock
# pins leave the net here and are hung on the register tree once it is built.
set ::sram_clock_pins {}
set sram_gate_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set gated [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 913 "no clock gate drives the clock pin of [$inst getName]"
  }
  set pin [$gate findITerm CLK]
  lappend ::sram_clock_pins $pin
  lappend sram_gate_nets [$gated getName]
  $pin disconnect
}

# spine trunk
# The port drives a buffer at the west end of the spine, which feeds a driver at the spine's centre and
# one driver for each half of the spine. These drive a buffer in each column, one at the west end and
# one at the modulator, so that every stop sees the same stages. Each stop drives its column's two tile clock pins
# and a tap buffer, under which the tree builder grows the registers' tree. The tiles are clocked ahead of
# the registers by the tap and its subtree, against the latency inside the tile.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]

set stops [list [expr {$geometry::tile_x0 - $geometry::bank_gap / 2}]]
for {set column 0} {$column < 4} {incr column} {
  lappend stops [expr {$geometry::tile_x0 + $column * $geometry::tile_pitch + $geometry::tile_width / 2}]
}
lappend stops [expr {($geometry::fence_x0 + $geometry::fence_x1) / 2}]

proc place_buffer {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# sinks of the port's net, sorted to the stop nearest to each
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
proc nearest_stop {x stops} {
  set best 0
  for {set i 1} {$i < [llength $stops]} {incr i} {
    if {abs($x - [lindex $stops $i]) < abs($x - [lindex $stops $best])} {
      set best $i
    }
  }
  return $best
}

# A sink is sorted by its pin, not by its instance's origin: by the origin, the first column's tiles
# (origin at the column's west edge, clock pin at its centre) went to the stop in the bank gap, 62 um
# west of their pins, and their clock pins saw 160 ps of slew at the slow corner and arrived about
# 40 ps after the other columns' (run signoff-3 and the database of the tile-view slew limit).
proc sink_x {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {$x / double($dbu)}]
}

set root [odb::dbInst_create $block $trunk_master clock_root]
place_buffer $root [lindex $stops 0] [expr {$geometry::spine_center - 0.54}]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set centre [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_centre]
place_buffer $centre [expr {([lindex $stops 0] + [lindex $stops end]) / 2}] [expr {$geometry::spine_center - 0.54}]
set centre_net [odb::dbNet_create $block clknet_spine]
$centre_net setSigType CLOCK
[$centre findITerm A] connect $root_net
[$centre findITerm Y] connect $centre_net

# One wire along the whole spine left the end stops about 90 ps behind the middle ones, so each
# half of the spine has its own driver, at the middle of its stops.
set half_count [expr {[llength $stops] / 2}]
set half_nets {}
foreach half {0 1} {
  set members [expr {$half ? [lrange $stops $half_count end] : [lrange $stops 0 $half_count-1]}]
  set x [expr {([lindex $members 0] + [lindex $members end]) / 2}]
  set driver [odb::dbInst_create $block $trunk_master "clock_half_$half"]
  place_buffer $driver $x [expr {$geometry::spine_center - 0.54}]
  set net [odb::dbNet_create $block "clknet_half_$half"]
  $net setSigType CLOCK
  [$driver findITerm A] connect $centre_net
  [$driver findITerm Y] connect $net
  lappend half_nets $net
}

set ::clock_taps {}
for {set stop 0} {$stop < [llength $stops]} {incr stop} {
  set x [lindex $stops $stop]
  set trunk [odb::dbInst_create $block $trunk_master "clock_trunk_$stop"]
  place_buffer $trunk $x $geometry::spine_center
  set trunk_net [odb::dbNet_create $block "clknet_trunk_$stop"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect [lindex $half_nets [expr {$stop >= $half_count}]]
  [$trunk findITerm Y] connect $trunk_net

  set tap [odb::dbInst_create $block $tap_master "clock_tap_$stop"]
  place_buffer $tap $x [expr {$geometry::spine_center + 0.54}]
  set tap_net [odb::dbNet_create $block "clknet_tap_$stop"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  lappend ::clock_taps $tap_net

  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[nearest_stop [sink_x $iterm] $stops] != $stop} continue
    $iterm disconnect
    if {[[$inst getMaster] getName] eq "sdm_tile"} {
      $iterm connect $trunk_net
      lappend tile_stops($stop) [$inst getName]
    } else {
      $iterm connect $tap_net
    }
  }
}

for {set stop 0} {$stop < [llength $stops]} {incr stop} {
  set names [expr {[info exists tile_stops($stop)] ? $tile_stops($stop) : {}}]
  utl::report [format "clock stop %d at x %.2f: tile clock pins %s" $stop [lindex $stops $stop] \
    [expr {[llength $names] ? [join $names " "] : "none"}]]
}

# The tree builder then works only on the listed nets: the taps, the gated clocks below the clock gates and
# the APB clock.
set tree_nets [lmap net $::clock_taps {$net getName}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $sram_gate_nets} {
      lappend tree_nets [$gated getName]
    }
  }
}
# The tree builder splits -clk_nets on spaces, so the names go in as plain text, escapes kept.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}]
utl::report "clock trunk: [llength $stops] stops, [llength $tree_nets] nets for the tree builder"
