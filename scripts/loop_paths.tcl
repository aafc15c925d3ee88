set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "LOOP_PATHS FAIL: $message"
  exit 1
}

# inputs
set netlist [setting LOOP_NETLIST $root/build/saimaa_sdm/results/6_final.v]
set spef [setting LOOP_SPEF $root/build/saimaa_sdm/results/6_final.spef]
set tile_lib [setting LOOP_TILE_LIB $root/build/sdm_tile/results/sdm_tile_slow.lib]
set sdc [setting LOOP_SDC $root/constraints/saimaa_sdm.func.sdc]
set reports [setting LOOP_REPORTS $root/build/flat_timing/loop]

# the platform's WC_NLDM_LIB_FILES for LVT and SLVT, standard cells first for ps and fF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_256x32.lib $tile_lib

foreach file [list {*}$libraries $netlist $spef $sdc] {
  if {![file readable $file]} { fail "missing $file" }
}
file mkdir $reports
file delete $reports/loop_paths.rpt

# Loop state of sdm_modulator: the held coordinates, the base sums and carries, and the decisions with
# their one-hot copy that selects the tables. The decision register takes the netlist name out_bits. No
# table reads it, but it captures the same decision chain. Widths are WIDTH_1 to WIDTH_4 and BASE_WIDTH
# as elaborated.
set group_widths {
  held_1 27 held_2 29 held_3 32 held_4 32
  base_sum[0] 32 base_sum[1] 32 base_sum[2] 32 base_sum[3] 32
  base_carry[0] 32 base_carry[1] 32 base_carry[2] 32 base_carry[3] 32
  decision_select 16 decision 4
}
set loop_pattern {^modulator/(held_[1-4]|base_sum\[[0-3]\]|base_carry\[[0-3]\]|decision_select|out_bits)\[([0-9]+)\]}

try {
  foreach library $libraries { read_liberty $library }
  read_verilog $netlist
  link_design saimaa_sdm
  set unlinked {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} { dict incr unlinked [[$inst cell] name] }
  }
  if {[dict size $unlinked]} { fail "cells without Liberty: $unlinked" }

  # parasitics
  read_spef $spef
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set stream [open $reports/annotation.rpt]
  set section ""
  set incomplete {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "partially unannotated"} {
      lappend incomplete $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $name]] }
    # drivers that reach no load carry no delay
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend incomplete $name
        break
      }
    }
    $others finish
  }
  close $stream
  if {$section eq ""} { fail "report_parasitic_annotation gave no count" }
  set tolerance [setting LOOP_ANNOTATION_TOLERANCE 10]
  if {[llength $incomplete] > $tolerance} {
    fail "[llength $incomplete] loaded drivers without complete parasitics, tolerance $tolerance, first: [lrange $incomplete 0 4]"
  }

  # The flow's own sessions free scan_en, which sign-off holds at 0.
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
  set clock [get_clocks clk]
  set period [get_property $clock period]

  # loop registers by name, checked against the widths
  set loop {}
  set group_of {}
  set bits {}
  foreach reg [all_registers -cells] {
    set name [get_full_name $reg]
    if {![regexp $loop_pattern $name -> group bit]} continue
    if {$group eq "out_bits"} { set group decision }
    dict lappend loop $group $reg
    dict set group_of $name $group
    dict set bits $group $bit 1
  }
  set counts {}
  foreach {group width} $group_widths {
    set found [expr {[dict exists $loop $group] ? [llength [dict get $loop $group]] : 0}]
    lappend counts "$group $found"
    if {$found != $width} { fail "$group has $found registers, expected $width" }
    for {set bit 0} {$bit < $width} {incr bit} {
      if {![dict exists $bits $group $bit]} { fail "$group has no bit $bit" }
    }
  }
  if {[dict size $loop] != [dict size $group_widths]} { fail "unexpected groups: [dict keys $loop]" }
  set registers [concat {*}[dict values $loop]]
  puts "LOOP_PATHS registers: [join $counts {, }]; [llength $registers] in all"

  # exceptions
  # The constraints are written back and their exceptions read in a scratch interpreter, so that every
  # object list arrives expanded by name.
  write_sdc -no_timestamp $reports/constraints.sdc
  set reader [interp create]
  foreach kind {clocks ports pins cells nets} {
    $reader eval [list proc get_$kind {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
  }
  $reader eval {
    set found {}
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
      proc $command {args} "lappend ::found \[list $command \$args\]"
    }
  }
  set stream [open $reports/constraints.sdc]
  set text ""
  while {[gets $stream line] >= 0} {
    append text $line \n
    if {![info complete $text]} continue
    if {[lindex [split [string trim $text] " \\\n"] 0] in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
      $reader eval $text
    }
    set text ""
  }
  close $stream
  set exceptions [$reader eval {set found}]
  interp delete $reader

  set cone {}
  set touching {}
  foreach exception $exceptions {
    lassign $exception command arguments
    set from {}
    set to {}
    set throughs {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set option [lindex $arguments $index]
      if {![regexp {^-(rise_|fall_)?(from|to|through)$} $option -> edge side]} continue
      set objects {}
      foreach item [lindex $arguments [incr index]] { lappend objects {*}$item }
      switch $side {
        from { lappend from {*}$objects }
        to { lappend to {*}$objects }
        through { lappend throughs $objects }
      }
    }
    set ends {}
    foreach objects [list $from $to] {
      set hit [expr {![llength $objects]}]
      foreach object $objects {
        regexp {^(\w+):(.*)$} $object -> kind name
        if {$kind eq "pins"} { set name [file dirname $name] }
        if {($kind eq "clocks" && $name eq "clk") || ($kind in {pins cells} && [dict exists $group_of $name])} {
          set hit 1
        }
      }
      lappend ends $hit
    }
    set hit [expr {[lindex $ends 0] && [lindex $ends 1]}]
    foreach objects $throughs {
      if {!$hit} break
      if {![dict size $cone]} {
        set outputs [lmap reg $registers { get_pins -of_objects $reg -filter "direction == output" }]
        set inputs [lmap reg $registers { $reg find_pin D }]
        set forward {}
        foreach pin [get_fanout -from [concat {*}$outputs] -flat] { dict set forward [get_full_name $pin] 1 }
        foreach pin [get_fanin -to $inputs -flat] {
          if {[dict exists $forward [get_full_name $pin]]} { dict set cone [get_full_name $pin] 1 }
        }
      }
      set on_loop 0
      foreach object $objects {
        regexp {^(\w+):(.*)$} $object -> kind name
        switch $kind {
          pins { set pins [list $name] }
          nets { set pins [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name]] { get_full_name $pin }] }
          cells { set pins [lmap pin [get_pins -quiet -of_objects [get_cells -quiet $name]] { get_full_name $pin }] }
          default { set pins {} }
        }
        # an object that cannot be found is taken to be on the loop
        if {$kind in {pins nets cells} && ![llength $pins] || $kind eq "pins" && [get_pins -quiet $name] eq ""} {
          set on_loop 1
        }
        foreach pin $pins { if {[dict exists $cone $pin]} { set on_loop 1 } }
      }
      set hit $on_loop
    }
    if {$hit} { lappend touching [string range "$command $arguments" 0 160] }
  }
  puts "LOOP_PATHS exceptions: [llength $exceptions] in the constraints, [llength $touching] on the loop"
  foreach exception $touching { puts "  $exception" }

  # loop paths, the worst to every loop register
  set inputs [lmap reg $registers {
    set pin [$reg find_pin D]
    if {$pin eq "NULL"} { fail "[get_full_name $reg] has no D pin" }
    set pin
  }]
  set path_ends [find_timing_paths -from $registers -to $inputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set reached {}
  set worst {}
  set endpoints {}
  set slacks {}
  set problems {}
  foreach end $path_ends {
    set endpoint [get_full_name [$end pin]]
    set name [file dirname $endpoint]
    set group [dict get $group_of $name]
    set slack [get_property $end slack]
    dict set reached $name 1
    lappend slacks $slack
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
    }
    dict incr endpoints $group
  }

  # The JSON form of the same paths names a multicycle or path delay that applies to them.
  report_checks -from $registers -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format json > $reports/loop_paths.json
  set stream [open $reports/loop_paths.json]
  set checked 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*"type": "(\w+)"} $line -> type]} {
      set exception [expr {$type eq "check" ? "" : $type}]
    }
    regexp {^\s*"endpoint": "(.*)",} $line -> endpoint
    if {[regexp {^\s*"(multi_cycle_path|path_delay)": (\S+),} $line -> key value]} {
      set exception "$key $value"
    }
    if {[regexp {^\s*"slack":} $line]} {
      incr checked
      if {$exception ne ""} { lappend problems "$endpoint is timed under $exception" }
    }
  }
  close $stream
  if {$checked != [llength $path_ends]} {
    fail "the JSON report holds $checked loop paths, the path search [llength $path_ends]"
  }

  # registers that no loop path reaches must hold a constant
  set constant {}
  foreach reg $registers {
    set name [get_full_name $reg]
    if {[dict exists $reached $name]} continue
    if {[sta::pin_sim_logic_value [$reg find_pin D]] in {0 1}} {
      lappend constant $name
    } else {
      lappend problems "$name is reached by no timed loop path"
    }
  }
  puts "LOOP_PATHS endpoints: [dict size $reached] with loop paths, [llength $constant] with a constant input"
  foreach name $constant { puts "  constant $name" }
  if {![dict size $reached]} { fail "no loop paths found" }

  # report
  puts [format "LOOP_PATHS %-14s %9s %9s  %s" group endpoints "worst ps" "startpoint -> endpoint"]
  foreach {group width} $group_widths {
    if {![dict exists $worst $group]} {
      puts [format "LOOP_PATHS %-14s %9d %9s" $group 0 -]
      continue
    }
    lassign [dict get $worst $group] slack start endpoint
    puts [format "LOOP_PATHS %-14s %9d %9.1f  %s -> %s" $group [dict get $endpoints $group] $slack $start $endpoint]
    report_checks -from $registers -to [lmap reg [dict get $loop $group] { $reg find_pin D }] -path_delay max \
      -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1 >> $reports/loop_paths.rpt
  }

  set least [tcl::mathfunc::min {*}$slacks]
  set most [tcl::mathfunc::max {*}$slacks]
  set bin 50.0
  puts "LOOP_PATHS slack histogram (ps, endpoints):"
  for {set low [expr {floor($least / $bin) * $bin}]} {$low <= $most} {set low [expr {$low + $bin}]} {
    set count [llength [lmap slack $slacks { if {$slack < $low || $slack >= $low + $bin} continue; set slack }]]
    puts [format "  %7.1f .. %7.1f  %4d %s" $low [expr {$low + $bin}] $count [string repeat # [expr {($count + 3) / 4}]]]
  }
  set violating [llength [lmap slack $slacks { if {$slack >= 0} continue; set slack }]]
  puts [format "LOOP_PATHS worst=%.1f ps violating=%d of %d endpoints at SS with 5%% OCV (report %s)" \
    $least $violating [llength $slacks] $reports/loop_paths.rpt]
} on error {message} {
  fail $message
}

foreach problem [lrange $problems 0 9] { puts "  $problem" }
if {[llength $problems] > 10} { puts "  and [expr {[llength $problems] - 10}] more" }
if {[llength $touching]} { fail "[llength $touching] exceptions touch the loop paths" }
if {[llength $problems]} { fail "[llength $problems] loop endpoints not timed as plain one-cycle paths" }
if {$violating} { fail "$violating loop endpoints violate setup" }
puts "LOOP_PATHS PASS"
