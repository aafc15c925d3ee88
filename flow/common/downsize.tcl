# Every logic cell off the clock network set to the smallest cell of the same function and threshold
# voltage that is not on the don't-use list, once cells has been taken off it. Of equal areas the smaller
# size is taken. Flip-flops, clock gates, ties, buffers and delay cells keep their size. Returns the number
# of cells changed.
proc downsize_logic {cells} {
  unset_dont_use $cells
  # the delay cells stay with the hold repair's buffers
  set_dont_use [get_lib_cells -quiet */HB*_ASAP7_75t_*]
  set changed 0
  foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell in {"" NULL}} continue
    set name [get_name $cell]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TIE|BUF|HB)} $name]} continue
    if {![regexp {^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(L|SL|R)$} $name -> base - - vt]} continue
    set clocked 0
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set best $cell
    foreach other [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
      if {[get_property $other dont_use] || ![sta::equiv_cells $cell $other]} continue
      set area [get_property $other area]
      set best_area [get_property $best area]
      if {$area < $best_area || ($area == $best_area && [string match *xp* [get_name $other]])} {
        set best $other
      }
    }
    if {$best ne $cell} {
      replace_cell $inst $best
      incr changed
    }
  }
  return $changed
}
