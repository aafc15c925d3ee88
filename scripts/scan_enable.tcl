# In the shift mode the constraints hold the scan_en port at 1. Carried to an ICG's SE, that constant makes
# OpenSTA pass no clock edge through the gate, so every register behind a clock gate goes unclocked and
# untimed, and the mean arrival that the port budgets count from is taken over the ungated registers alone
# (2,387 of 24,915 flat, run top-3). While these procs are in place, a case on scan_en goes to the scan
# registers' SE pins only; an ICG whose SE is 1 passes every edge, as it does with its SE left free.
proc scan_enable_on_registers {} {
  set ::scan_enable_pins {}
  foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {[$inst is_leaf] && $cell ne "NULL" && [string match SDF* [get_name $cell]]} {
      lappend ::scan_enable_pins [get_pins [get_full_name $inst]/SE]
    }
  }
  if {![llength $::scan_enable_pins]} {
    error "no scan registers found"
  }
  rename ::set_case_analysis ::scan_enable_set_case_analysis
  proc ::set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_name $objects] eq "scan_en"} {
      puts "scan_en = $value on [llength $::scan_enable_pins] scan register SE pins"
      return [::scan_enable_set_case_analysis $value $::scan_enable_pins]
    }
    return [::scan_enable_set_case_analysis $value $objects]
  }
  return [llength $::scan_enable_pins]
}

proc scan_enable_restore {} {
  rename ::set_case_analysis {}
  rename ::scan_enable_set_case_analysis ::set_case_analysis
}
