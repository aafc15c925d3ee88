source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set stem $::env(VIEWS_WORK)/$::env(DESIGN_NAME).$::env(VIEWS_MODE)
source [file join [file dirname [info script]] scan_enable.tcl]
set standalone [expr {[info exists ::env(VIEWS_STANDALONE)] && $::env(VIEWS_STANDALONE)}]

# worst setup and hold slack of the whole design and through every port
proc slacks {} {
  set found [list all [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    lappend found [get_full_name $port]
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay]
      lappend found [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
    }
  }
  return $found
}

if {$standalone} {
  # The standalone file is read with no sign-off helper defined, and must time the database as the
  # committed constraints did.
  if {[info commands at_mean_arrival] ne ""} {
    error "the sign-off helper is loaded, so the check would not show that the file stands alone"
  }
  if {$::env(VIEWS_MODE) eq "shift"} {
    scan_enable_on_registers
  }
  read_sdc $::env(VIEWS_DIR)/[file tail $stem].$corner.sdc
  set stream [open $stem.$corner.slack]
  set committed [read $stream]
  close $stream
  # The committed constraints count from a register near the mean, this file from the mean itself.
  set tolerance 0.5
  set stream [open $stem.$corner.arrival]
  while {[gets $stream line] >= 0} {
    set tolerance [expr {max($tolerance, [lindex $line 4] + 0.5)}]
  }
  close $stream
  set apart {}
  set own [slacks]
  foreach {name setup hold} $own {committed_name committed_setup committed_hold} $committed {
    if {$name ne $committed_name} {
      error "port $name where the committed constraints' record has $committed_name"
    }
    foreach figure [list $setup $hold] reference [list $committed_setup $committed_hold] {
      if {($figure eq "none") != ($reference eq "none") || ($figure ne "none" && abs($figure - $reference) > $tolerance)} {
        lappend apart "$name $figure against $reference"
      }
    }
  }
  lassign [lrange $own 1 2] setup hold
  puts [format "VIEWS %s.%s.sdc alone: worst setup %.2f ps, hold %.2f ps, %d ports and the whole design %s" \
    [file tail $stem] $corner $setup $hold [expr {[llength $committed] / 3 - 1}] \
    [expr {[llength $apart] ? "[llength $apart] apart" : "within [format %.1f $tolerance] ps of the committed constraints"}]]
  if {[llength $apart]} {
    error "slacks more than [format %.1f $tolerance] ps apart from the committed constraints: [lrange $apart 0 9]"
  }
  exit
}

# the committed constraints as sign-off reads them, with scan_en held and the port drivers on
unset -nocomplain ::env(FLOW_SCAN_EN_FREE) ::env(FLOW_TIMING_VIEW)
set ::clock_tree_built 1
if {$::env(VIEWS_MODE) eq "shift"} {
  scan_enable_on_registers
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# mean clock arrival at the registers, and the means of its early and late halves
# A port delay against a reference pin counts from that pin's early arrival in a hold check and from its
# late arrival in a setup check, so the plain numbers take the early and late means of the registers that
# sign-off's mean_clock_arrival averages. One corner is loaded per session: with two, the fast corner's
# mean came out 8 ps early on the tile.
set arrivals [open $stem.$corner.arrival w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  lassign [::clock_arrival::measure $name] name pins
  if {$mean <= 0 || ![dict size $pins]} {
    error "$name has no measured arrival at its registers"
  }
  set early 0.0
  set late 0.0
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    foreach side {min max} {
      set times {}
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 0] eq $name} {
          lappend times $time
        }
      }
      set time [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
      if {$side eq "min"} {
        set early [expr {$early + $time / [dict size $pins]}]
      } else {
        set late [expr {$late + $time / [dict size $pins]}]
      }
    }
  }
  if {abs(($early + $late) / 2 - $mean) > 0.05} {
    error [format "%s: early %.2f and late %.2f ps do not centre on the mean %.2f ps" $name $early $late $mean]
  }

  # how far the committed constraints' reference register lies from those means
  set offset 0.0
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach side {min max} mean_side [list $early $late] {
      set times {}
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
          lappend times $time
        }
      }
      set time [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
      set offset [expr {max($offset, abs($time - $mean_side))}]
    }
  }
  puts $arrivals [format "%s %.1f %.1f %.1f %.1f %d" $name $mean $early $late $offset [dict size $pins]]
  puts [format "VIEWS %s %s %s mean arrival %.1f ps, early %.1f, late %.1f, %d registers, reference register %.1f ps off" \
    $::env(VIEWS_MODE) $corner $name $mean $early $late [dict size $pins] $offset]
}
close $arrivals

# slacks under the committed constraints, for the check of the standalone file
set record [open $stem.$corner.slack w]
puts $record [slacks]
close $record

write_sdc -no_timestamp -digits 4 $stem.$corner.sdc
