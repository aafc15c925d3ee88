set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "LOOP_REPORT FAIL: $message"
  exit 1
}

set report $::env(LOOP_REPORT)
set work $::env(LOOP_REPORT_WORK)
set sdc $::env(LOOP_REPORT_SDC)
file delete $report
file mkdir [file dirname $report] $work
foreach file [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

set commit [exec git -C $root rev-parse --short HEAD]
if {[exec git -C $root status --porcelain] ne ""} {
  append commit " (working tree dirty)"
}

# final database at SS
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints as sign-off reads them
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Loop state of sdm_modulator: the held coordinates, the base sums and carries, and the decisions with
# their one-hot copy. The decision register takes the netlist name out_bits.
set widths {
  held_1 27 held_2 29 held_3 32 held_4 32
  base_sum[0] 32 base_sum[1] 32 base_sum[2] 32 base_sum[3] 32
  base_carry[0] 32 base_carry[1] 32 base_carry[2] 32 base_carry[3] 32
  decision_select 16 out_bits 4
}
set pattern {^modulator/(held_[1-4]|base_sum\[[0-3]\]|base_carry\[[0-3]\]|decision_select|out_bits)\[([0-9]+)\]}
set loop {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp $pattern $name -> group bit]} {
    dict set loop $group $bit $register
  }
}
foreach {group width} $widths {
  if {![dict exists $loop $group] || [dict size [dict get $loop $group]] != $width} {
    fail "$group has [expr {[dict exists $loop $group] ? [dict size [dict get $loop $group]] : 0}] registers, expected $width"
  }
}
if {[dict size $loop] != [dict size $widths]} {
  fail "loop register groups [dict keys $loop], expected [dict keys $widths]"
}
set registers {}
set loop_names {}
foreach {group width} $widths {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $loop $group $bit]} {
      fail "$group has no bit $bit"
    }
    set register [dict get $loop $group $bit]
    lappend registers $register
    dict set loop_names [get_full_name $register] 1
  }
}
set data_pins [lmap register $registers {
  set pin [$register find_pin D]
  if {$pin eq "NULL"} {
    fail "[get_full_name $register] has no D pin"
  }
  set pin
}]

# clocks of the loop registers
set loop_clocks {}
foreach clock [all_clocks] {
  foreach register [all_registers -cells -clock $clock] {
    if {[dict exists $loop_names [get_full_name $register]]} {
      lappend loop_clocks [get_name $clock]
      break
    }
  }
}
if {![llength $loop_clocks]} {
  fail "no clock reaches the loop registers"
}

# pins between the loop registers
set cone {}
set forward {}
set outputs [concat {*}[lmap register $registers { get_pins -of_objects $register -filter "direction == output" }]]
foreach pin [get_fanout -from $outputs -flat] {
  dict set forward [get_full_name $pin] 1
}
foreach pin [get_fanin -to $data_pins -flat] {
  if {[dict exists $forward [get_full_name $pin]]} {
    dict set cone [get_full_name $pin] 1
  }
}

# exceptions in the constraints as read
# They are written back and read in a scratch interpreter, so that every object arrives by name. Any command
# that the interpreter does not know stops the report.
write_sdc -no_timestamp $work/loop_report.sdc
set reader [interp create]
foreach kind {clocks ports pins cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
}
$reader eval {
  set found {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
    proc $command {args} "lappend ::found \[list $command \$args\]"
  }
  foreach command {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay
    set_output_delay set_load set_driving_cell set_drive set_input_transition set_case_analysis
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_fanout_load set_logic_zero
    set_logic_one set_logic_dc group_path set_units set_wire_load_mode set_operating_conditions
    set_ideal_network set_ideal_net set_data_check set_clock_gating_check set_min_pulse_width
    set_max_time_borrow set_port_fanout_number set_max_area} {
    proc $command {args} {}
  }
}
try {
  $reader eval [list source $work/loop_report.sdc]
} on error {message} {
  fail "constraints not read back: $message"
}
set exceptions [$reader eval {set found}]
interp delete $reader

proc on_loop {object side} {
  upvar #0 loop_names loop_names cone cone loop_clocks loop_clocks
  if {![regexp {^(\w+):(.*)$} $object -> kind name]} {
    return 1
  }
  # write_sdc escapes the brackets of a name
  set name [string map {\\ {}} $name]
  switch $kind {
    clocks {
      return [expr {$side ne "through" && $name in $loop_clocks}]
    }
    ports {
      return 0
    }
    cells {
      set instance [sta::find_instance $name]
      if {$instance eq "NULL"} {
        return 1
      }
      if {$side ne "through" && [dict exists $loop_names $name]} {
        return 1
      }
      set pins [get_pins -of_objects $instance]
    }
    pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        return 1
      }
      if {$side ne "through" && [dict exists $loop_names [file dirname $name]]} {
        return 1
      }
      set pins [list $pin]
    }
    nets {
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        return 1
      }
      set pins [get_pins -of_objects $net]
    }
    default {
      return 1
    }
  }
  foreach pin $pins {
    if {[dict exists $cone [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

set touching {}
set counts {}
foreach exception $exceptions {
  lassign $exception command arguments
  dict incr counts $command
  if {$command eq "set_disable_timing"} {
    set objects [concat {*}[lmap argument $arguments { if {[string match *:* $argument]} { set argument } else continue }]]
    foreach object $objects {
      if {[on_loop $object through] || [on_loop $object from]} {
        lappend touching "$command $arguments"
        break
      }
    }
    continue
  }
  set sides {from {} to {} through {}}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $index] -> edge side]} {
      dict lappend sides $side [concat {*}[lindex $arguments [incr index]]]
    }
  }
  set hit 1
  foreach side {from to} {
    if {![llength [dict get $sides $side]]} continue
    set any 0
    foreach object [concat {*}[dict get $sides $side]] {
      if {[on_loop $object $side]} {
        set any 1
        break
      }
    }
    set hit [expr {$hit && $any}]
  }
  foreach objects [dict get $sides through] {
    set any 0
    foreach object $objects {
      if {[on_loop $object through]} {
        set any 1
        break
      }
    }
    set hit [expr {$hit && $any}]
  }
  if {$hit} {
    lappend touching "$command $arguments"
  }
}

# worst setup path into every loop register from the loop registers
# The required time of a one-cycle check lies about one period after the capture clock's latency. A
# multicycle path moves it by whole periods, and a path delay is no register check.
set period [get_property [get_clocks [lindex $loop_clocks 0]] period]
set ends [find_timing_paths -from $registers -to $data_pins -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst {}
set problems {}
foreach end $ends {
  set endpoint [file dirname [get_full_name [$end pin]]]
  set startpoint [file dirname [get_full_name [[[$end path] start_path] pin]]]
  set slack [sta::time_sta_ui [$end slack]]
  dict set worst $endpoint [list $slack $startpoint]
  set capture [sta::time_sta_ui [expr {[$end data_required_time] - [$end target_clk_delay]}]]
  if {![$end is_check] || [$end is_path_delay]} {
    lappend problems "$endpoint is timed by a path delay, not a register check"
  } elseif {abs($capture - $period) > $period / 2} {
    lappend problems [format "%s is required %.1f ps after its capture clock, not one period of %.1f ps" \
      $endpoint $capture $period]
  }
}

# every loop register reached, or its input held constant
set constant {}
foreach register $registers {
  set name [get_full_name $register]
  if {[dict exists $worst $name]} continue
  if {[sta::pin_sim_logic_value [$register find_pin D]] in {0 1}} {
    lappend constant $name
  } else {
    lappend problems "$name is reached by no timed path from the loop registers"
  }
}
if {![dict size $worst]} {
  fail "no loop paths found"
}
set slacks [lmap {name entry} $worst { lindex $entry 0 }]
set least [tcl::mathfunc::min {*}$slacks]
set violating [llength [lmap slack $slacks { if {$slack >= 0} continue; set slack }]]

foreach exception $touching {
  puts "LOOP_REPORT exception on the loop: [string range $exception 0 300]"
}
foreach problem $problems {
  puts "LOOP_REPORT $problem"
}
if {[llength $touching]} {
  fail "[llength $touching] exceptions in $sdc touch the loop paths"
}
if {[llength $problems]} {
  fail "[llength $problems] loop endpoints are not timed as plain one-cycle paths"
}
if {$violating} {
  fail [format "%d loop endpoints miss setup, worst %.1f ps" $violating $least]
}

# report
set summary [join [lmap {command count} $counts { string cat "$count $command" }] " and "]
if {$summary eq ""} {
  set summary "no exception"
}
proc relative {path} {
  return [string map [list $::root/ {}] $path]
}
set output [open $report.part w]
puts $output "Loop paths of sdm_modulator, written by scripts/loop_report.tcl (make loop-report); do not edit."
puts $output "commit $commit"
puts $output "database [relative $::env(RESULTS_DIR)]/6_final.odb with 6_final.spef, constraints [relative $sdc]"
puts $output [format "setup at SS (slow libraries), 5%% OCV derates from the constraints, clock %s at %.1f ps" \
  [join $loop_clocks ", "] $period]
puts $output ""
puts $output "Exceptions: the constraints hold $summary. None of them names a loop register, a pin or net"
puts $output "between the loop registers, or the loop's clock at both ends, and every endpoint below is timed as a"
puts $output "register check one period long, so no multicycle path, false path or path delay covers a loop path."
puts $output ""
puts $output [format "%d loop registers: %d endpoints with loop paths, %d with a constant input" \
  [llength $registers] [dict size $worst] [llength $constant]]
puts $output [format "worst slack %.1f ps, %d endpoints violating" $least $violating]
puts $output ""
puts $output [format "%-44s %10s  %s" endpoint "slack (ps)" startpoint]
foreach register $registers {
  set name [get_full_name $register]
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack startpoint
    puts $output [format "%-44s %10.1f  %s" $name $slack $startpoint]
  } else {
    puts $output [format "%-44s %10s  %s" $name - "constant input"]
  }
}
close $output
file rename -force $report.part $report
puts [format "LOOP_REPORT PASS: worst %.1f ps of %d endpoints, %d constant, no exception on the loop (%s)" \
  $least [dict size $worst] [llength $constant] $report]
