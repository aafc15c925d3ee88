# Repair buffers join no group, so the legalizer would push those on the modulator's nets out of its fence,
# lengthening the loop's path. Each buffer or inverter driven from the modulator, or from such a buffer, is
# added to the modulator's group before it is legalized.
set block [ord::get_db_block]
set region [$block findRegion modulator]
if {$region eq "NULL"} {
  utl::error FLW 920 "no modulator region"
}
set group [lindex [$region getGroups] 0]

proc driven_from_group {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set owner_group [[$other getInst] getGroup]
      return [expr {$owner_group ne "NULL" && [$owner_group getName] eq [$group getName]}]
    }
  }
  return 0
}

set added 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {[driven_from_group $inst $group]} {
      $group addInst $inst
      incr added
      set changed 1
    }
  }
}
utl::report "buffers added to the modulator fence: $added"
