# tile chain scan links
# Every link between a tile chain's port on the north edge and the tile's pins at the spine crosses the
# north tile row on M7, where no buffer can be placed. The repair after global routing split one such link
# of 110 um over a tile, and the buffer found no row (DPL-0036), so the links keep the buffers that they
# have. Their slews are judged at sign-off.
set block [ord::get_db_block]
set links 0
set kept 0
for {set chain 0} {$chain < 32} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set net [[$block findBTerm $name] getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match scan_in* $name] && [$iterm isInputSignal]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {[string match scan_out* $name] && [$iterm isOutputSignal]} {
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
    incr links
  }
}
utl::report "tile chain scan links: $kept nets on $links links kept from repair"
