lassign $argv stem corner source target commit
if {$commit eq ""} {
  puts stderr "usage: tclsh views_sdc.tcl WORK_STEM CORNER SOURCE_SDC TARGET_SDC COMMIT"
  exit 2
}
lassign [split [file tail $stem] .] design mode

# mean clock arrival at the registers, by clock
set arrivals {}
set stream [open $stem.$corner.arrival]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) [0-9.]+ [0-9]+$} $line -> clock mean early late]} {
    error "$stem.$corner.arrival: unparsed line '$line'"
  }
  dict set arrivals $clock [dict create mean $mean min $early max $late]
}
close $stream
if {![dict size $arrivals]} {
  error "$stem.$corner.arrival holds no arrival"
}

set input [open $stem.$corner.sdc]
set lines {}
set rewritten 0
set scan_enable 0
while {[gets $input line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[string match *reference_pin* $line]} {
    set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
    if {![regexp $pattern $line -> command delay clock before after]} {
      error "unparsed delay: $line"
    }
    if {![dict exists $arrivals $clock]} {
      error "no mean arrival of $clock for: $line"
    }
    set options [string trim "$before$after"]
    set sides {}
    foreach side {max min} {
      if {[regexp "(^| )-${side}( |\$)" $options]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    regsub -all {(^| )-(min|max)(?= |$)} $options "" options
    foreach side $sides {
      set arrival [dict get $arrivals $clock $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "%s %.1f -clock \[get_clocks {%s}\] -%s %s" $command $value $clock $side [string trim $options]]
    }
    incr rewritten
    continue
  }
  # The session put the shift mode's scan_en case on the scan registers' SE pins (scan_enable.tcl), which
  # the file gives back to the port.
  if {[regexp {^set_case_analysis 1 \[get_pins \{(.*)\}\]$} $line -> pins] && $mode eq "shift"} {
    if {[llength [lsearch -all -inline -not -glob $pins */SE]]} {
      error "case on pins other than scan enables: $line"
    }
    if {!$scan_enable} {
      lappend lines "set_case_analysis 1 \[get_ports {scan_en}\]"
    }
    incr scan_enable [llength $pins]
    continue
  }
  if {[regexp {reference_pin|at_mean_arrival|mean_clock_arrival|^source } $line]} {
    error "left in place: $line"
  }
  lappend lines $line
}
close $input
if {$mode eq "shift" && !$scan_enable} {
  error "$stem.$corner.sdc holds no scan enable case"
}
if {!$rewritten} {
  error "$stem.$corner.sdc has no port delay against a reference pin"
}

set figures [join [lmap clock [lsort [dict keys $arrivals]] {
  format "%s %.1f ps (early %.1f, late %.1f)" $clock {*}[dict values [dict get $arrivals $clock]]
}] ", "]
set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set corner_name [dict get {slow "SS corner" typical "TT corner" fast "FF corner"} $corner]

set output [open $target.part w]
puts $output "# $mode_name of $design at the $corner_name, times in ps and loads in fF"
puts $output "# Written by scripts/views_sdc.tcl from $source as read on the final database (commit $commit)."
puts $output "# Port delays are plain numbers against the clock port, so no sign-off installation is needed to read"
puts $output "# this file. Each budget counts from the mean clock arrival at the registers, which sign-off's"
puts $output "# mean_clock_arrival measured at this corner on the final database, its parasitics and the port drivers"
puts $output "# below: $figures."
puts $output "# The -max delays count from the mean late arrival and the -min delays from the mean early arrival, as a"
puts $output "# reference pin at the mean would. An input delay is its budget plus that arrival, an output delay its"
puts $output "# budget less it, so the numbers hold at this corner only."
puts $output [join $lines \n]
close $output
file rename -force $target.part $target
puts "VIEWS [file tail $target]: $rewritten port delays, $figures"
