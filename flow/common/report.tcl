# logic cells by threshold voltage, taps and fill aside
proc vt_share {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# The worst setup paths, one line each: slack, logic stages, start and end. Paths from the
# ports in skip are left out.
proc report_worst_paths {count {skip {}}} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack -scenes slow]
  puts [format "%9s %6s  %s" slack stages "startpoint -> endpoint"]
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] in $skip} {
      continue
    }
    if {[incr count -1] < 0} {
      break
    }
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr stages
      }
    }
    puts [format "%9.1f %6d  %s -> %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $::env(REPORTS_DIR)/${stage}_summary.rpt
  sta::redirect_file_begin $file

  set core [$block getCoreArea]
  set cell_area 0.0
  set cells 0
  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
    if {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts [format "cells %d (flops %d, clock gates %d), cell area %.1f um2, utilization %.1f%%" \
    $cells $flops $gates $cell_area [expr {100 * $cell_area / $core_area}]]
  set vt [vt_share]
  set total [expr {[dict get $vt L] + [dict get $vt SL] + [dict get $vt R]}]
  puts [format "threshold voltage: LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $vt L] \
    [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / max($total, 1)}] [dict get $vt R]]

  report_wns
  report_tns
  report_checks -path_delay min -group_path_count 3 -scenes fast -format end
  puts ""
  report_worst_paths 10
  puts "\nscan_en aside, as it is held at 0 in func at sign-off"
  report_worst_paths 30 scan_en
  puts ""
  report_checks -path_delay max -group_path_count 3 -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout}
  sta::redirect_file_end
  utl::report "summary written to $file"
}
