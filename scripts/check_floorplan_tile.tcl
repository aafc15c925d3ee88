# Holds the tile's flow settings, its floorplan and its placed database to the floorplan and
# scan targets of the specification. Run from the project root:
#   openroad -exit -no_init scripts/check_floorplan_tile.tcl
# TILE_CONFIG and TILE_RESULTS point it at other settings or another build. With TILE_ABSTRACT
# set, the tile's LEF abstract is checked too, and must exist.

set config [expr {[info exists ::env(TILE_CONFIG)] ? $::env(TILE_CONFIG) : "flow/sdm_tile/config.mk"}]
set results [expr {[info exists ::env(TILE_RESULTS)] ? $::env(TILE_RESULTS) : "build/sdm_tile/results"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach {name wanted} {TILE_UTILIZATION 56 TILE_ASPECT_RATIO 1.5 MAX_ROUTING_LAYER M6
  TILE_M6_PERIOD 12 TILE_M6_RESERVED 4 PLATFORM asap7} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $config"
  } else {
    check {[dict get $settings $name] eq $wanted} "setting $name = [dict get $settings $name] (wanted $wanted)"
  }
}

# utilization at the floorplan, scan flops included
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
check {abs($utilization - 56) <= 1} [format "utilization at floorplan %.2f%% (56 +-1)" $utilization]
check {$plain_flops == 0} "flops left without scan at floorplan: $plain_flops"
odb::dbDatabase_destroy $floorplan

# placed database
read_db $results/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set ratio [expr {[$die dx] / double([$die dy])}]
check {abs($ratio - 1.5) <= 0.015} [format "outline %.3f x %.3f um, width:height %.4f (3:2)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]

# pins: south edge, M5, data-flow order
set positions [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [[lindex [$port getBPins] 0] getBoxes]
  if {[llength [$port getBPins]] != 1 || [llength $boxes] != 1} {
    fail "pin $name has [llength [$port getBPins]] pins or several shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne "M5" || [$box yMin] != [$die yMin]} {
    fail "pin $name is on $layer at y [$box yMin], not on the south edge on M5"
  }
  dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
pass "[dict size $positions] signal pins checked for edge and layer"

proc bits {positions pattern} {
  set found {}
  dict for {name x} $positions {
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

set inputs [concat scan_en [bits $positions {scan_in\[*}] rst_n feed_valid feed_config \
  [bits $positions {feed_data\[*}]]
set outputs [concat [bits $positions {tile_out\[*}] [bits $positions {scan_out\[*}]]
check {[llength [bits $positions {feed_data\[*}]] == 32 && [llength [bits $positions {tile_out\[*}]] == 56} \
  "feed_data and tile_out pins present"
set order [concat $inputs clk $outputs]
set sorted 1
for {set i 1} {$i < [llength $order]} {incr i} {
  if {[dict get $positions [lindex $order $i]] <= [dict get $positions [lindex $order [expr {$i - 1}]]]} {
    fail "pin [lindex $order $i] lies west of [lindex $order [expr {$i - 1}]]"
    set sorted 0
  }
}
check {$sorted && [llength $order] == [dict size $positions]} \
  "pins west to east: feed inputs, clk, tile_out and scan_out, buses lowest bit first"

# routing layers
set m6 [$tech findLayer M6]
set top_level [$m6 getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
check {[llength $high] == 0} "no supply shapes above M6 ([llength [lsort -unique $high]] nets)"

# M6 reservation
set tracks [[$block findTrackGrid $m6] getGridY]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    fail "M6 stripe at y [$box yMin] does not span the die"
  }
  lappend stripes [list [$box yMin] [$box yMax]]
}
set stripes [lsort -integer -index 0 $stripes]
set reserved 0
foreach track $tracks {
  foreach stripe $stripes {
    if {$track > [lindex $stripe 0] && $track < [lindex $stripe 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {$reserved / double([llength $tracks])}]
check {abs($share - 1.0 / 3) <= 0.01} [format "reserved M6 tracks %d of %d (%.1f%%, a third)" \
  $reserved [llength $tracks] [expr {100 * $share}]]
set pitches [lsort -unique [lmap this [lrange $stripes 1 end] previous [lrange $stripes 0 end-1] {
  expr {[lindex $this 0] - [lindex $previous 0]}
}]]
check {[llength $pitches] == 1} "M6 stripes at one pitch: [lmap pitch $pitches {expr {$pitch / double($dbu)}}] um"
set period [lindex $pitches 0]
check {[lindex $stripes 0 0] - [$die yMin] < $period && [$die yMax] - [lindex $stripes end 1] < $period} \
  "M6 stripes cover the tile from south to north edge"

set clashes 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      foreach stripe $stripes {
        if {[$box yMax] > [lindex $stripe 0] && [$box yMin] < [lindex $stripe 1]} {
          incr clashes
        }
      }
    }
  }
}
check {$clashes == 0} "M6 supply straps stay outside the stripes ($clashes overlaps)"

# scan: every flop on a chain from scan_in[i] to scan_out[i], chains balanced and on clk
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend loads {*}[driven_loads [[$inst findITerm Y] getNet]]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads $port
    }
  }
  return $loads
}

# the port that drives a pin, back through buffers and clock gates
proc root_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    if {![string match {[BI][UC][FG]*} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm $input] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set flops [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell] || [string match DFF* $cell]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
foreach input [bits $positions {scan_in\[*}] output [bits $positions {scan_out\[*}] {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set scan_loads {}
    set ports {}
    foreach load [driven_loads $net] {
      if {[string match *BTerm* $load]} {
        lappend ports [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend scan_loads [$load getInst]
      }
    }
    if {[llength $scan_loads] + [llength $ports] != 1} {
      fail "$input forks or stops after $length flops"
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    set flop [lindex $scan_loads 0]
    set name [$flop getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fail "$input reaches $name, which is no free scan flop"
      break
    }
    dict set flops $name 1
    if {[root_port [$flop findITerm CLK]] ne "clk"} {
      fail "$name on $input is not clocked from clk"
    }
    if {[root_port [$flop findITerm SE]] ne "scan_en"} {
      fail "$name on $input does not take its SE from scan_en"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  check {$end eq $output} "$input reaches $output after $length flops"
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
check {$unchained == 0} "flops on no chain: $unchained of [dict size $flops]"
check {[llength $lengths] == 4 && [tcl::mathfunc::min {*}$lengths] > 0
  && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
  "four balanced chains: $lengths"

# LEF abstract: the reserved tracks are open on M6
if {[info exists ::env(TILE_ABSTRACT)]} {
  set lef $results/sdm_tile.lef
  if {![file exists $lef]} {
    fail "abstract $lef is missing"
  } else {
    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS" $text]
    set obstructions [string range $text $start [string first "\n  END" $text $start]]
    set covered 0
    set rectangles 0
    set section ""
    foreach line [split $obstructions "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> section]} {
        continue
      }
      if {$section eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        incr rectangles
        foreach stripe $stripes {
          if {$y1 * $dbu > [lindex $stripe 0] && $y0 * $dbu < [lindex $stripe 1]} {
            incr covered
          }
        }
      }
    }
    check {$start >= 0 && $rectangles > 0 && $covered == 0} \
      "abstract keeps the reserved M6 tracks open ($covered overlaps, $rectangles M6 obstructions)"
  }
} else {
  puts "note abstract not checked (set TILE_ABSTRACT once it is built)"
}

if {$failures > 0} {
  puts "check_floorplan_tile: $failures failed"
  exit 1
}
puts "check_floorplan_tile: all passed"
