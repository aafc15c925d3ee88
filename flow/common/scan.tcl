# scan twin of a plain flop master, or "" where there is none
proc scan_master {master} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  return $twin
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each plain flop by its scan twin under the same name and tie SE to the enable port.
# SDFHx has the same QN polarity as DFFHQNx on the D path, so the logic is unchanged.
# An instance is rebuilt rather than swapped because odb only swaps masters with equal pins.
proc scan_swap {enable_port {skip {}}} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set twin [scan_master [$inst getMaster]]
    if {$twin eq "" || [matches_any $name $skip]} {
      continue
    }
    set scan [odb::dbInst_create $block $twin "$name.scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    # The twin takes the flop's place in its placement group, or a fence would lose every register.
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Names of the cells and nets that scan adds carry no brackets or dots, which parasitics
# readers take for buses and hierarchy.
proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [plain_name "scan_[$inst getName]_$pin"]]
    $iterm connect $net
  }
  return $net
}

# a BUFx2 between a port and its net, placed at the pin
proc buffer_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block [plain_name "${port_name}_buffered"]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    [plain_name "${port_name}_buffer"]]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm connect $inner
    }
  } else {
    $port connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
}

# Stitch the flops into one chain per input port, by location. The flops are cut into bands
# of equal count from south to north, and each band is walked in columns of column_um,
# alternately north and south, from west to east. Chain i runs from inputs[i] to outputs[i].
# With fold set, the north half of each band is walked back from east to west, so that a chain
# ends near its start. With cuts (x in um), the core is split into regions at those x, and each
# chain takes a band and its halves in every region, so that it passes through each region on its
# way east and back.
proc scan_stitch {flops inputs outputs column_um {fold 0} {cuts {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_um * $dbu)}]
  set chains [llength $inputs]

  set regions [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set region 0
    foreach cut $cuts {
      if {$x >= round($cut * $dbu)} {
        incr region
      }
    }
    dict lappend regions $region [list $flop $y]
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set out {}
    set home {}
    foreach region [lsort -integer [dict keys $regions]] {
      set by_height [lsort -integer -index 1 [dict get $regions $region]]
      set count [llength $by_height]
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set band [lrange $by_height $first $last]
      set turn [expr {$fold ? [llength $band] / 2 : [llength $band]}]
      lappend out {*}[lrange $band 0 $turn-1]
      lappend home {*}[lrange $band $turn end]
    }
    set walk {}
    foreach entry $out {
      set flop [lindex $entry 0]
      lassign [$flop getLocation] x y
      set index [expr {$x / $column}]
      set height [expr {$index % 2 ? -$y : $y}]
      lappend walk [list $flop $index $height]
    }
    set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
    set back {}
    foreach entry $home {
      set flop [lindex $entry 0]
      lassign [$flop getLocation] x y
      set index [expr {-($x / $column)}]
      set height [expr {$index % 2 ? -$y : $y}]
      lappend back [list $flop $index $height]
    }
    set walk [concat $walk [lsort -integer -index 1 [lsort -integer -index 2 $back]]]
    set walk [away_from_end $walk]

    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    foreach entry $walk {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    set port [$block findBTerm [lindex $outputs $chain]]
    set stale [$port getNet]
    $port connect $previous
    remove_undriven_tie $stale
    lappend lengths [llength $walk]
  }
  return $lengths
}

# The RTL ties scan outputs low. Once the port has left that net, drop the tie with it.
proc remove_undriven_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
        odb::dbNet_destroy $net
      }
      return
    }
  }
}

# A chain must not end on a synchronizer's first stage, which would then drive the scan output
# straight from a flop that can go metastable. Such a flop changes places with the one before it.
proc away_from_end {walk} {
  for {set last [expr {[llength $walk] - 1}]} {$last > 0} {incr last -1} {
    set name [[lindex $walk $last 0] getName]
    if {![string match *_sync*first* $name]} {
      break
    }
  }
  if {$last == [llength $walk] - 1} {
    return $walk
  }
  set tail [lrange $walk $last end]
  return [concat [lrange $walk 0 $last-1] [lrange $tail 1 end] [list [lindex $tail 0]]]
}

# the clock port that a flop's clock pin traces back to, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver on [$net getName]"
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  error "clock of [$inst getName] not traced to a port"
}
