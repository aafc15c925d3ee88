# SLVT share of the logic cells of a placed or routed database, at most 35%
#   ODB=build/sdm_tile/results/6_final.odb openroad -exit -no_init scripts/check_vt_share.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "VT_SHARE FAIL: no database (set ODB)"
  exit 1
}
read_db $::env(ODB)

set counts [dict create L 0 SL 0 R 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [$master isBlock]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {[llength $unknown]} {
  puts "VT_SHARE FAIL: cells of no known threshold voltage: [lsort -unique $unknown]"
  exit 1
}
if {$total == 0} {
  puts "VT_SHARE FAIL: no logic cells in $::env(ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, SLVT %d, RVT %d; SLVT share %.1f%%" $total [dict get $counts L] \
  [dict get $counts SL] [dict get $counts R] $share]
if {$share > 35.0} {
  puts [format "VT_SHARE FAIL: SLVT share %.1f%% is above 35%%" $share]
  exit 1
}
puts "VT_SHARE PASS"
