# port names of a bus, lowest bit first
proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports $name\[*\]] {get_full_name $port}]]
}

# Spread the pins evenly between from_um and to_um along one edge of the die, in the given
# order (west to east, or south to north), each on a track of the layer.
proc place_edge_pins {edge layer names from_um to_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
    set fixed [expr {($edge eq "south" ? [$die yMin] : [$die yMax]) / double($dbu)}]
    set size [list $width [expr {10 * $width}]]
  } else {
    set tracks [$grid getGridY]
    set fixed [expr {($edge eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
    set size [list [expr {10 * $width}] $width]
  }

  set count [llength $names]
  set step [expr {($to_um - $from_um) / max($count - 1, 1)}]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set wanted [expr {round(($from_um + $i * $step) * $dbu)}]
    set track [nearest_free $tracks $wanted $used]
    lappend used $track
    set along [expr {$track / double($dbu)}]
    if {$edge in {south north}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc nearest_free {tracks wanted used} {
  set best ""
  foreach track $tracks {
    if {$track in $used} {
      continue
    }
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
  }
  return $best
}
