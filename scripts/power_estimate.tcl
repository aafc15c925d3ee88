# Power of a flow stage's database at the typical corner, with the workload activity of a sign-off run
# applied by pin name. Pins that the stage does not share with that run (new buffers) take the activity
# that OpenSTA propagates. Used to judge a change before routing; sign-off's figure stays the measure.
# Environment: ODB, ACTIVITY (sign-off's activity/activity.tcl), PORTS (sign-off's power/ports.sdc),
# PARASITICS (placement, global_routing, or a SPEF file), LIBS (Liberty files, space separated),
# TABLE (optional: per-instance power, as sign-off's instances.tsv).

foreach name {ODB ACTIVITY PORTS PARASITICS LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "power_estimate: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(ACTIVITY) $::env(PORTS) {*}$::env(LIBS)] {
  if {![file readable $file]} {
    puts stderr "power_estimate: cannot read $file"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow common rc.tcl]

switch -- $::env(PARASITICS) {
  none {}
  placement -
  global_routing {
    estimate_parasitics -$::env(PARASITICS)
  }
  default {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PARASITICS)] 1]
    read_spef $::env(PARASITICS)
    sta::set_path_divider /
  }
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
namespace eval ::so {}

# ANNOTATE=registers keeps only the ports' and the sequential cells' pins, so that two netlists of
# different synthesis runs are judged alike: the logic between registers takes propagated activity.
set ::so::keep_all [expr {![info exists ::env(ANNOTATE)] || $::env(ANNOTATE) ne "registers"}]
proc ::so::applies {setter object} {
  if {$::so::keep_all || $setter eq "sta::set_power_input_port_activity"} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property [$object instance] ref_name]]
}
set lines [split [exec cat $::env(ACTIVITY)] \n]
set loop [lsearch -glob $lines "foreach *"]
if {$loop < 0} {
  puts stderr "power_estimate: no annotation loop in $::env(ACTIVITY)"
  exit 1
}
eval [join [lrange $lines 0 $loop-1] \n]
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] \
  sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)] && [::so::applies $setter $object]} {
      $setter $object {*}$::so::activity($name)
    }
  }
}

set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
puts [format "power_estimate: %d of %d pins annotated (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]

report_power -digits 4

if {[info exists ::env(TABLE)]} {
  set table [open $::env(TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
