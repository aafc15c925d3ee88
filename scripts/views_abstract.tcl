read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

write_abstract_lef $::env(VIEWS_WORK)/$design.written.lef

# supply straps above the signal layers
# write_abstract_lef gives the supplies only their pin shapes (the M9 straps) and obstructs the M8 straps.
# The pins are written again from the nets' straps on every layer above the signal layers.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] <= $top_signal} continue
      dict lappend straps [$net getName] [list [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
if {[lsort [dict keys $straps]] ne {VDD VSS}} {
  error "straps above $::env(MAX_ROUTING_LAYER) found for [dict keys $straps], expected VDD and VSS"
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set source [open $::env(VIEWS_WORK)/$design.written.lef]
set target [open $::env(VIEWS_WORK)/$design.lef.part w]
set section ""
set supply ""
set keep 1
set written {}
set obstructed {}
while {[gets $source line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  set first [lindex $words 0]

  # supply pins
  if {$first eq "PIN" && [dict exists $straps [lindex $words 1]]} {
    set supply [lindex $words 1]
  }
  if {$supply ne "" && $section eq "" && $first eq "PORT"} {
    set section port
    puts $target $line
    foreach layer [lsort -unique [lmap strap [dict get $straps $supply] { lindex $strap 0 }]] {
      puts $target "      LAYER $layer ;"
      foreach strap [dict get $straps $supply] {
        lassign $strap name x0 y0 x1 y1
        if {$name ne $layer} continue
        puts $target "        RECT  [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] ;"
      }
    }
    continue
  }
  if {$section eq "port"} {
    if {$first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$first eq "RECT"} {
      dict lappend written $supply [list $layer {*}[lmap value [lrange $words 1 4] { to_dbu $value }]]
    } elseif {$first eq "END"} {
      set section ""
      set supply ""
      puts $target $line
    } else {
      error "unexpected line in a supply port: $line"
    }
    continue
  }

  # obstructions: routing layers up to the top signal layer only
  if {$section eq "" && $first eq "OBS"} {
    set section obstructions
  } elseif {$section eq "obstructions" && $first eq "LAYER"} {
    set layer [$tech findLayer [lindex $words 1]]
    set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal}]
    if {$keep} {
      lappend obstructed [$layer getName]
    }
  } elseif {$section eq "obstructions" && $first eq "END"} {
    set section done
    set keep 1
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target

# every pin shape that write_abstract_lef gave must be among the straps
dict for {net shapes} $written {
  foreach shape $shapes {
    if {$shape ni [dict get $straps $net]} {
      error "$net pin shape $shape is not one of its straps"
    }
  }
}
if {[dict size $written] != 2} {
  error "supply ports found for [dict keys $written], expected VDD and VSS"
}

# every signal layer obstructed
set expected {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal} {
    lappend expected [$layer getName]
  }
}
if {[lsort $obstructed] ne [lsort $expected]} {
  error "obstructions on {$obstructed}, expected {$expected}"
}

file rename -force $::env(VIEWS_WORK)/$design.lef.part $::env(VIEWS_DIR)/$design.lef
foreach net {VDD VSS} {
  set counts {}
  foreach strap [dict get $straps $net] { dict incr counts [lindex $strap 0] }
  puts "VIEWS $design.lef: $net pins [join [lmap {layer count} $counts { string cat "$count on $layer" }] {, }]"
}
puts "VIEWS $design.lef: obstructions on [join $obstructed {, }]"
