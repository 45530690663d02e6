# SUPPLY PINS OF LOCKED CELLS
# global_connect skips cells marked do-not-touch (ODB-0383), so the locked
# repeater lines (scan return, ring return, scan enable, crossings: 466
# cells, 932 supply pins on the routed database) kept their supply pins
# unconnected. They are connected here, ahead of the final report's own
# global_connect, with the mark lifted for the call and set again after.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend locked $inst
  }
}
global_connect
set open 0
foreach inst $locked {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 99 "$open supply pins of locked cells are still unconnected"
}
utl::info FLW 100 "supply pins connected on [llength $locked] locked cells"
