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

# tile clock lead
# The tiles hang on the trunk, ahead of the registers by their tap and its subtree. The lead is reported at
# the slow corner against the tile's own latency (TILE_CLOCK_LATENCY_PS, from its timing view).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SAIMAA_SDM_SDC)
set registers [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_tile"} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  utl::report [format "tile %s clock lead %.1f ps over the registers, tile latency %s ps" [$inst getName] \
    [expr {$registers - [sta::time_sta_ui $arrival]}] $::env(TILE_CLOCK_LATENCY_PS)]
}

# port budgets count from the tree's mean arrival, so timing is repaired only now
repair_timing_helper
detailed_placement
check_placement -verbose
