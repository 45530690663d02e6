# In scan shift the top puts scan_clk on both clock pins, so the chains and
# the synchronizers' first stages see the core_clk and port_clk trees as one
# clock. The port_clk tree, a few hundred registers, is far shorter than the
# core_clk tree, so its root gets a chain of buffers that brings its mean
# arrival to the core_clk mean. In functional mode the two clocks are
# asynchronous and port budgets count from each clock's own mean arrival, so
# the chain costs no functional timing.

namespace eval clock_pad {}

proc clock_pad::mean_arrival {clock_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 841 "no register of $clock_name has an arrival"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Buffers go in at the port, one at a time, until the short clock's mean lies
# within half a buffer of the long clock's, with a bound on their number.
proc clock_pad::run {long_clock short_clock port_name cell limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 842 "no port $port_name"
  }
  set target [mean_arrival $long_clock]
  set start [mean_arrival $short_clock]
  set current $start
  set count 0
  set step 0.0
  while {$count < $limit} {
    if {$count == 0 ? $target - $current < 10.0 : $target - $current < $step / 2} {
      break
    }
    set net [$port getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clockpad_${short_clock}_$count -net_name clockpad_${short_clock}_net_$count
    incr count
    estimate_parasitics -placement
    set previous $current
    set current [mean_arrival $short_clock]
    set step [expr {$current - $previous}]
  }
  utl::info FLW 843 [format "clock pad %s: %d buffers, mean %.1f to %.1f ps against %s at %.1f ps" \
    $short_clock $count $start $current $long_clock $target]
}
