# Reserved M6 tracks of the tile, as {low high} extents in dbu of the wires that the top will
# route on them. Of every TILE_M6_PERIOD tracks, counted from the die's first track, the
# TILE_M6_RESERVED tracks from TILE_M6_FIRST on are reserved, over the whole die.
proc m6_stripes {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set half [expr {[$layer getWidth] / 2}]
  set period $::env(TILE_M6_PERIOD)
  set stripes {}
  for {set first $::env(TILE_M6_FIRST)} {$first < [llength $tracks]} {incr first $period} {
    set last [expr {min($first + $::env(TILE_M6_RESERVED), [llength $tracks]) - 1}]
    lappend stripes [list [expr {[lindex $tracks $first] - $half}] \
      [expr {[lindex $tracks $last] + $half}]]
  }
  return $stripes
}

# centre of the open tracks above a stripe, in dbu
proc m6_open_centre {stripe} {
  set layer [[ord::get_db_tech] findLayer M6]
  set last_reserved [expr {[lindex $stripe 1] - [$layer getWidth] / 2}]
  set open [expr {$::env(TILE_M6_PERIOD) - $::env(TILE_M6_RESERVED)}]
  return [expr {$last_reserved + ($open + 1) * [$layer getPitch] / 2}]
}
