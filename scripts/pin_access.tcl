proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# libraries
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
  if {![file exists $lef]} {
    fail "$lef not found"
  }
  read_lef $lef
}
set db [ord::get_db]

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# masters
# By default every cell below x1 (xp, x1p) of the LVT and SLVT libraries, and every x1 or
# larger cell of the same functions. PIN_ACCESS_MASTERS names the masters instead.
set masters {}
if {[info exists ::env(PIN_ACCESS_MASTERS)]} {
  foreach name $::env(PIN_ACCESS_MASTERS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "master $name not found"
    }
    if {[signal_pins $master] eq {}} {
      fail "master $name has no signal pins"
    }
    lappend masters $name
  }
} else {
  set bases {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+?)x(p\d+|1p\d+)_ASAP7_75t_(L|SL)$} $name -> base]
          && [signal_pins $master] ne {}} {
        lappend masters $name
        lappend bases $base
      }
    }
  }
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+?)x([1-9]\d*)f?_ASAP7_75t_(L|SL)$} $name -> base]
          && $base in $bases} {
        lappend masters $name
      }
    }
  }
}
if {$masters eq {}} {
  fail "no masters to measure"
}
puts "masters [llength $masters]"

# rows
# Rows start 1.08 um from the die corner and alternate R0 and MX, as in the tile, so that the
# cells see the same track offsets.
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip pin_access]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin 1080
set row_sites 160
set row_count [expr {4 * [llength $masters]}]
set die [odb::Rect die_area 0 0 [expr {2 * $margin + $row_sites * $site_width}] \
  [expr {2 * $margin + $row_count * $row_height}]]
$block setDieArea $die
for {set row 0} {$row < $row_count} {incr row} {
  odb::dbRow_create $block ROW_$row $site $margin [expr {$margin + $row * $row_height}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $row_sites $site_width
}
set rows [$block getRows]

source $platform/openRoad/make_tracks.tcl

# supplies and rails
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
pdngen

set_routing_layers -signal M2-M6
set cell_count 0
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

proc place {name row site_index} {
  set block [ord::get_db_block]
  set row [lindex $::rows $row]
  set inst [odb::dbInst_create $block [$::db findMaster $name] c[incr ::cell_count]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[lindex [$row getOrigin] 0] + $site_index * $::site_width}] \
    [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  if {[[$inst getBBox] xMax] > [[$row getBBox] xMax]} {
    fail "[$inst getName] ($name) runs past the end of [$row getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $iterm connect [odb::dbNet_create $block [$inst getName]_[[$iterm getMTerm] getName]]
    }
  }
  return [expr {$site_index + [[$inst getMaster] getWidth] / $::site_width}]
}

proc clear {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      odb::dbNet_destroy $net
    }
  }
}

# unique-instance class of a placed cell: orientation and x offset on the 36 nm M1 and M3 tracks
proc class_of {inst} {
  return [$inst getOrient]/[expr {[lindex [$inst getLocation] 0] % 36}]
}

# Access points are counted per pin of each master placed in this run. The router writes the
# points of every master it has seen in the session, so masters of earlier runs are skipped.
proc count_access {label} {
  set block [ord::get_db_block]
  global_connect
  puts "pin_access run $label: [llength [$block getInsts]] cells"
  if {[catch {pin_access -verbose 1} message]} {
    fail "pin_access in run $label: $message"
  }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [[$inst getMaster] getName] 1
  }
  set counts {}
  set total 0
  foreach point [$block getAccessPoints] {
    set mterm [[$point getMPin] getMTerm]
    set master [[$mterm getMaster] getName]
    if {[dict exists $placed $master]} {
      dict incr counts "$master [$mterm getName]"
      incr total
    }
  }
  if {$total == 0} {
    fail "no access points counted in run $label"
  }
  return $counts
}

# isolated copies
# One copy of each master in each of the four classes, one run per class, so that every
# access point in the database belongs to that class.
set classes {R0/0 R0/18 MX/0 MX/18}
set isolated {}
foreach orient {R0 MX} {
  foreach offset {0 18} {
    clear
    set index 0
    foreach name $masters {
      place $name [expr {2 * $index + ($orient eq "MX")}] [expr {$offset ? 3 : 2}]
      incr index
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[class_of $inst] ne "$orient/$offset"} {
        fail "[$inst getName] placed as [class_of $inst], not $orient/$offset"
      }
    }
    dict set isolated $orient/$offset [count_access $orient/$offset]
  }
}

# abutted rows
# Five copies of each master in a row of other small cells and of itself, in four rows: R0 and
# MX, starting on an even and on an odd site.
clear
set index 0
foreach name $masters {
  regexp {_ASAP7_75t_(L|SL)$} $name -> vt
  foreach row_offset {0 1 2 3} {
    set site_index [expr {2 + $row_offset / 2}]
    foreach cell [list DFFHQNx1 $name $name INVxp67 $name XNOR2xp5 $name NOR2xp33 $name NAND2xp5] {
      if {$cell ne $name} {
        set cell ${cell}_ASAP7_75t_$vt
      }
      set site_index [place $cell [expr {4 * $index + $row_offset}] $site_index]
    }
  }
  incr index
}
set abutted [count_access abutted]

# cross-check and missing patterns
set copies {}
set missing {}
set present {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict set present $name [class_of $inst] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set key "$name [[$iterm getMTerm] getName]"
    dict incr copies $key
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      dict incr missing $key
    }
  }
}
foreach key [dict keys $copies] {
  set name [lindex $key 0]
  if {$name ni $masters} continue
  set expected 0
  foreach class [dict keys [dict get $present $name]] {
    if {[dict exists $isolated $class $key]} {
      incr expected [dict get $isolated $class $key]
    }
  }
  set found [expr {[dict exists $abutted $key] ? [dict get $abutted $key] : 0}]
  if {$found != $expected} {
    fail "$key has $found access points in abutted rows against $expected from the isolated copies"
  }
}

# report
puts [format "%-26s %-4s %6s %6s %6s %6s %4s %10s" master pin {*}$classes min unpatterned]
set pins 0
set zero 0
set single 0
foreach name $masters {
  foreach pin [signal_pins [$db findMaster $name]] {
    set key "$name $pin"
    set row {}
    foreach class $classes {
      lappend row [expr {[dict exists $isolated $class $key] ? [dict get $isolated $class $key] : 0}]
    }
    set least [tcl::mathfunc::min {*}$row]
    set unpatterned [expr {[dict exists $missing $key] ? [dict get $missing $key] : 0}]
    puts [format "%-26s %-4s %6d %6d %6d %6d %4d %6d/%-3d" $name $pin {*}$row $least \
      $unpatterned [dict get $copies $key]]
    incr pins
    if {$least == 0} {
      incr zero
    } elseif {$least == 1} {
      incr single
    }
  }
}
puts "pins $pins on [llength $masters] masters, $zero with no access point, $single with one"
if {$pins == 0} {
  fail "no pins counted"
}
puts "PASS"
