source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  # Clock nets are routed on M4 to M6, so the estimate takes M5 for them
  # rather than the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Clock arrival at every register and macro clock pin, and at the regional
# gates, against the limits given as CLOCK_LIMITS: a list of clock name,
# insertion cap in ps and skew limit in ps. Only one corner may be loaded,
# because the pin properties take the worst over every loaded corner.
set failures 0
set corner_count [llength [sta::scenes]]
if {$corner_count != 1} {
  puts "FAIL corners: $corner_count loaded, need exactly one"
  incr failures
}

foreach {clock_name cap skew_limit} $::env(CLOCK_LIMITS) {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    puts "FAIL $clock_name: no such clock"
    incr failures
    continue
  }
  set arrivals {}
  set latest ""
  set earliest ""
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock_name] -filter "is_clock"] {
    # Hardened partitions are reported from their own level.
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rcu_port"} {
      continue
    }
    # The timer's register query returns registers of every clock, so each
    # pin is kept only if the clock reaches it.
    if {$clock_name ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "FAIL $clock_name: [get_full_name $pin] has no arrival"
      incr failures
      continue
    }
    lappend arrivals $arrival
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $clock_name: no clock pins"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  puts [format "CLOCK %s sinks %d insertion_max %.1f insertion_min %.1f mean %.1f skew %.1f" \
    $clock_name [llength $arrivals] [lindex $latest 1] [lindex $earliest 1] $mean $skew]
  puts "  latest   [lindex $latest 0]"
  puts "  earliest [lindex $earliest 0]"

  # HISTOGRAM
  set bins [dict create]
  foreach arrival $arrivals {
    dict incr bins [expr {int($arrival / 20) * 20}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d-%4d ps %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
  }

  if {[lindex $latest 1] > $cap} {
    puts [format "FAIL %s insertion %.1f ps over %d" $clock_name [lindex $latest 1] $cap]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s skew %.1f ps over %d" $clock_name $skew $skew_limit]
    incr failures
  }
}

# TRUNK
# Arrival at every trunk, tap and tap pad buffer's output and at each
# hardened partition's clock pin: the measured latency of each branch.
foreach inst [get_cells -quiet {clock_trunk_* clock_tap_*}] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    puts [format "BRANCH %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
foreach inst [get_cells -quiet *] {
  if {[get_property $inst ref_name] eq "rcu_port"} {
    set pin [get_pins [get_full_name $inst]/core_clk]
    puts [format "BRANCH %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# REGIONAL GATES
# Engine and set gates are the cells named *u_icg under a clock gate wrapper.
# Their clock pins must arrive within GATE_WINDOW ps of each other.
set gate_arrivals {}
foreach inst [get_cells -hierarchical *u_icg] {
  set pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
  foreach clock_pin $pin {
    set arrival [get_property $clock_pin arrival_max_rise]
    lappend gate_arrivals $arrival
    puts [format "GATE %s %.1f" [get_full_name $clock_pin] $arrival]
  }
}
if {[llength $gate_arrivals] > 0 && [info exists ::env(GATE_WINDOW)]} {
  set sorted [lsort -real $gate_arrivals]
  set window [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "GATE window %.1f ps" $window]
  if {$window > $::env(GATE_WINDOW)} {
    puts [format "FAIL gate window %.1f ps over %d" $window $::env(GATE_WINDOW)]
    incr failures
  }
}

puts "clock_report failures $failures"
if {$failures > 0} {
  exit 1
}
exit 0
