set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]
set label "FLAT_TIMING $corner $mode"

proc fail {message} {
  puts "$::label FAIL: $message"
  exit 1
}

# inputs
set top_netlist [setting FLAT_TOP_NETLIST $root/build/saimaa_sdm/results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/saimaa_sdm/results/6_final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $root/build/sdm_tile/results/6_final.v]
set tile_spef [setting FLAT_TILE_SPEF $root/build/sdm_tile/results/6_final.spef]
set sdc $root/constraints/saimaa_sdm.$mode.sdc
set reports [setting FLAT_REPORTS $root/build/flat_timing]/${corner}_$mode

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  ss { set tag SS }
  ff { set tag FF }
  default { fail "unknown corner $corner (ss or ff)" }
}
# the platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for LVT and SLVT, standard cells first for ps and fF
set libraries {}
foreach vt {L SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_256x32.lib

foreach file [list {*}$libraries $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
  if {![file readable $file]} { fail "missing $file" }
}
file mkdir $reports

try {
  foreach library $libraries { read_liberty $library }

  # The tile's netlist gives the body of the eight sdm_tile instances.
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design saimaa_sdm

  # every leaf cell linked to Liberty
  set unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} { dict incr unlinked [[$inst cell] name] }
  }
  if {[dict size $unlinked]} { fail "cells without Liberty: $unlinked" }

  set tiles [lsort -dictionary [lmap inst [get_cells *] {
    if {[[$inst cell] name] ne "sdm_tile"} continue
    if {[$inst is_leaf]} { fail "[get_full_name $inst] is a leaf, not the tile netlist" }
    get_full_name $inst
  }]]
  set expected [lmap n {0 1 2 3 4 5 6 7} { string cat "carrier\[$n\].tile" }]
  if {$tiles ne $expected} { fail "tile instances are {$tiles}, expected {$expected}" }

  # parasitics
  read_spef $top_spef
  foreach tile $tiles { read_spef -path $tile $tile_spef }
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

  # Drivers that reach no load, such as the dummy loads of the clock tree, carry no delay and are not counted.
  set stream [open $reports/annotation.rpt]
  set section ""
  set missing {}
  set partial {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "unannotated"} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { fail "annotation report names $name, which is not found" }
        set pin [sta::get_port_pin $port]
      }
      set loaded 0
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set loaded 1 }
      }
      $others finish
      if {!$loaded} continue
      lappend missing $name
    } elseif {$section eq "partially unannotated"} {
      lappend partial $name
    }
  }
  close $stream
  if {$section eq ""} { fail "report_parasitic_annotation gave no count" }

  # A handful of drivers may go without parasitics. More means a SPEF that does not match its netlist.
  set tolerance [setting FLAT_ANNOTATION_TOLERANCE 10]
  set unannotated [expr {[llength $missing] + [llength $partial]}]
  puts "$label annotation: [llength $missing] loaded drivers unannotated, [llength $partial] partially, tolerance $tolerance"
  foreach name [lrange [concat $missing $partial] 0 19] { puts "  $name" }
  if {$unannotated > $tolerance} {
    fail "$unannotated drivers without complete parasitics (see $reports/annotation.rpt)"
  }

  # constraints with the tree built, so that every clock is propagated
  # The flow's own sessions free scan_en, which sign-off holds at 0 in the functional mode.
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  set ::clock_tree_built 1
  # In the shift mode the SDC holds the scan_en port at 1. Carried to an ICG's SE, that constant makes
  # OpenSTA pass no clock edge through the gate, so every register behind a clock gate went unclocked, and the
  # mean arrival that the port budgets count from was taken over the ungated registers alone (2,372 of
  # 24,132 at FF, 18 ps early). The constant is therefore put on the scan registers' SE pins only; an ICG
  # whose SE is 1 passes every edge, as it does with its SE left free.
  set scan_enables {}
  if {$mode eq "shift"} {
    foreach inst [get_cells -hierarchical *] {
      if {[$inst is_leaf] && [string match SDF* [get_name [$inst liberty_cell]]]} {
        lappend scan_enables [get_pins [get_full_name $inst]/SE]
      }
    }
    if {![llength $scan_enables]} { fail "no scan registers found" }
    rename ::set_case_analysis ::flat_set_case_analysis
    proc ::set_case_analysis {value objects} {
      if {[llength $objects] == 1 && [get_name $objects] eq "scan_en"} {
        puts "$::label scan_en = $value on [llength $::scan_enables] scan register SE pins"
        return [::flat_set_case_analysis $value $::scan_enables]
      }
      return [::flat_set_case_analysis $value $objects]
    }
  }
  read_sdc $sdc
  if {[llength $scan_enables]} {
    rename ::set_case_analysis {}
    rename ::flat_set_case_analysis ::set_case_analysis
  }

  # every register clocked: a register without a clock arrival is untimed and drops out of the mean
  set registers [llength [all_registers -clock_pins]]
  lassign [::clock_arrival::measure clk] name pins means
  set clocked [dict size $pins]
  lassign [::clock_arrival::measure pclk] name pins means
  incr clocked [dict size $pins]
  puts "$label clocked registers: $clocked of $registers"
  if {$clocked != $registers} { fail "[expr {$registers - $clocked}] register clock pins have no clock arrival" }
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "clock [get_name $clock] is not propagated" }
  }

  # slack by capture clock
  set summary {}
  foreach {check side} {setup max hold min} {
    set worst Inf
    set total 0.0
    set count 0
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set clock_worst Inf
      foreach end [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -endpoint_path_count 1] {
        set clock_worst [expr {min($clock_worst, [get_property $end slack])}]
      }
      if {$clock_worst == Inf} {
        puts "$label $check $name: no paths"
        continue
      }
      set clock_total 0.0
      set clock_count 0
      foreach end [find_timing_paths -path_delay $side -to $clock -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_total [expr {$clock_total + [get_property $end slack]}]
        incr clock_count
      }
      puts [format "%s %s %s: wns=%.1f tns=%.1f violating=%d" $label $check $name $clock_worst $clock_total $clock_count]
      set worst [expr {min($worst, $clock_worst)}]
      set total [expr {$total + $clock_total}]
      incr count $clock_count
    }
    if {$worst == Inf} { fail "no $check paths at all" }
    append summary [format " %s_wns=%.1f %s_tns=%.1f %s_violating=%d" $check $worst $check $total $check $count]
    dict set violations $check $count

    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance input_pin fanout} -digits 1 > $reports/$check.rpt
    puts "$label worst $check paths:"
    foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "  %8.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
} on error {message} {
  fail $message
}

puts "$label$summary"
set failing [expr {[dict get $violations setup] + [dict get $violations hold]}]
if {$failing} { fail "$failing violating endpoints (reports in $reports)" }
puts "$label PASS"
