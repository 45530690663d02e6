set check flat_clocks
set corner $::env(FLAT_CORNER)
set tag "corner $corner"
# Functional mode with scan_mode and scan_en held at 0, whatever the caller's
# environment says, so that every clock mux passes its own clock.
set ::env(RCU_MODE_PINS_FREE) 0
source [file join [file dirname [info script]] flat_design.tcl]

set partitions $::env(FLAT_PART_INSTANCES)
set figures [dict create]

proc fail {message} {
  puts "FAIL $message"
  lappend ::problems $message
}

# Arrival of core_clk or a port clock, late and rising, as the timer
# propagates it. A pin without one is a failure, never a skip.
set missing_arrivals 0
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    incr ::missing_arrivals
    if {$::missing_arrivals <= 20} {
      puts "FAIL no arrival at [get_full_name $pin]"
    }
    return ""
  }
  return $arrival
}

# The timer keeps no arrival on a hierarchical pin, so a partition pin is
# given the arrival at the output of the top's cell that drives it. The
# boundary net's wire then counts into the partition's insertion.
proc partition_pin_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "no partition pin $pin_name"
    return ""
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "partition pin $pin_name has [llength $drivers] drivers"
    return ""
  }
  return [clock_arrival $drivers]
}

proc report_arrivals {label arrivals} {
  if {[llength $arrivals] == 0} {
    fail "$label: no clock pins"
    return {}
  }
  set latest [lindex $arrivals 0]
  set earliest [lindex $arrivals 0]
  set sum 0.0
  set bins [dict create]
  foreach item $arrivals {
    set arrival [lindex $item 1]
    set sum [expr {$sum + $arrival}]
    if {$arrival > [lindex $latest 1]} {
      set latest $item
    }
    if {$arrival < [lindex $earliest 1]} {
      set earliest $item
    }
    dict incr bins [expr {int(floor($arrival / 20.0)) * 20}]
  }
  set max [lindex $latest 1]
  set min [lindex $earliest 1]
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$max - $min}]
  puts [format "%s sinks %d insertion_max %.1f insertion_min %.1f mean %.1f skew %.1f" \
    $label [llength $arrivals] $max $min $mean $skew]
  puts "  latest   [lindex $latest 0]"
  puts "  earliest [lindex $earliest 0]"
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d-%4d ps %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
  }
  return [list $max $min $mean $skew]
}

# PARASITICS
# A net that neither SPEF annotates would be timed as an ideal wire, and on
# the clock network that hides insertion. A driver without parasitics passes
# only when nothing else is on its net, as with the trees' dummy loads,
# spare cells and unused SRAM outputs.
set unannotated_drivers 0
set bare_nets 0
if {![info exists ::parasitics_missing]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_report [sta::redirect_string_end]
  # A dangling output has no net, and get_nets warns of it even with -quiet.
  suppress_msg 101
  foreach line [split $annotation_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated_drivers
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      set driver [get_pins -quiet [string map {\\ {}} $name]]
    }
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] != 1} {
      fail "unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
    incr bare_nets
    if {$bare_nets <= 20} {
      puts "FAIL net of $name has loads and no parasitics"
    }
  }
  unsuppress_msg 101
  if {$bare_nets > 0} {
    fail "$bare_nets nets with loads and no parasitics"
  }
}
puts "PARASITICS unannotated_drivers $unannotated_drivers with_loads $bare_nets"

# OTHER CLOCKS' REGISTERS
# all_registers -clock also follows a clock through the scan inputs of the
# port and ring clock muxes, which case analysis has shut, so it cannot
# select core_clk's registers. Each register of a port or ring clock is
# confirmed by the clocks the timer finds at its pin, and every other
# register must then be a core_clk sink.
set other_registers [dict create]
set other_pins [dict create]
foreach clock_name [concat [lmap partition $partitions {
    regexp {(\d+)$} $partition -> index
    format "port%s_clk" $index
  }] ring_clk] {
  set pins [all_registers -clock $clock_name -clock_pins]
  if {[llength $pins] == 0} {
    fail "$clock_name: no registers"
  }
  foreach pin $pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne [list $clock_name]} {
      fail "[get_full_name $pin] is clocked by [join $clocks {, }], not $clock_name alone"
    }
    dict set other_registers [get_full_name $pin] $clock_name
    dict lappend other_pins $clock_name $pin
  }
}

# CORE_CLK SINKS
# Every register, latch and SRAM clock pin of the flat design, the
# partitions' own included. Clock gates are tree cells, not sinks.
set flat {}
set groups [dict create top {} u_pool.u_set_a {} u_pool.u_set_b {}]
foreach partition $partitions {
  dict set groups $partition {}
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $other_registers $name]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  lappend flat [list $name $arrival]
  if {[regexp {^(u_port\d+)/} $name -> group] || [regexp {^(u_pool\.u_set_[ab])\.} $name -> group]} {
    dict lappend groups $group [list $name $arrival]
  } else {
    dict lappend groups top [list $name $arrival]
  }
}
if {$missing_arrivals > 0} {
  fail "$missing_arrivals clock pins without an arrival"
}

set core_insertion_limit $::env(FLAT_CORE_INSERTION)
set core_skew_limit $::env(FLAT_CORE_SKEW)
set core [report_arrivals "CLOCK core_clk flat" $flat]
if {[llength $core] > 0} {
  lassign $core max min mean skew
  dict set figures insertion_max_ps [format %.1f $max]
  dict set figures insertion_min_ps [format %.1f $min]
  dict set figures skew_ps [format %.1f $skew]
  if {$max > $core_insertion_limit} {
    fail [format "core_clk insertion %.1f ps over %s" $max $core_insertion_limit]
  }
  if {$skew > $core_skew_limit} {
    fail [format "core_clk skew %.1f ps over %s" $skew $core_skew_limit]
  }
}
dict for {group arrivals} $groups {
  report_arrivals "GROUP $group" $arrivals
}

# REGIONAL GATES
# The engine gate of every partition copy and the two set gates at the top
# must see core_clk within one window.
set gate_cells [lmap partition $partitions {format "%s/u_engine_gate.u_icg" $partition}]
lappend gate_cells u_pool.u_set_a.u_set_gate.u_icg u_pool.u_set_b.u_set_gate.u_icg
set gate_arrivals {}
foreach gate $gate_cells {
  set clock_pin [get_pins -quiet -of_objects [get_cells -quiet $gate] -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1} {
    fail "regional gate $gate: no clock pin"
    continue
  }
  set arrival [clock_arrival $clock_pin]
  if {$arrival eq ""} {
    fail "regional gate $gate: no arrival"
    continue
  }
  lappend gate_arrivals $arrival
  puts [format "GATE %s %.1f" [get_full_name $clock_pin] $arrival]
}
set gate_window_limit $::env(FLAT_GATE_WINDOW)
if {[llength $gate_arrivals] == [llength $gate_cells]} {
  set sorted [lsort -real $gate_arrivals]
  set window [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "GATE window %.1f ps (%.1f to %.1f)" $window [lindex $sorted 0] [lindex $sorted end]]
  dict set figures gate_window_ps [format %.1f $window]
  if {$window > $gate_window_limit} {
    fail [format "regional gate window %.1f ps over %s" $window $gate_window_limit]
  }
}

# PORT CLOCKS
# Insertion of each copy's port clock from its partition pin.
set port_insertion_limit $::env(FLAT_PORT_INSERTION)
set port_skew_limit $::env(FLAT_PORT_SKEW)
set port_insertion_worst ""
set port_skew_worst ""
foreach partition $partitions {
  regexp {(\d+)$} $partition -> index
  set clock_name port${index}_clk
  set pin_arrival [partition_pin_arrival $partition/port_clk]
  if {$pin_arrival eq ""} {
    continue
  }
  set insertions {}
  foreach pin [expr {[dict exists $other_pins $clock_name] ? [dict get $other_pins $clock_name] : {}}] {
    set name [get_full_name $pin]
    if {![string match $partition/* $name]} {
      fail "$clock_name register $name lies outside $partition"
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend insertions [list $name [expr {$arrival - $pin_arrival}]]
    }
  }
  set port [report_arrivals [format "PORT %s from %s/port_clk at %.1f," $clock_name $partition $pin_arrival] $insertions]
  if {[llength $port] == 0} {
    continue
  }
  lassign $port max min mean skew
  if {$port_insertion_worst eq "" || $max > $port_insertion_worst} {
    set port_insertion_worst $max
  }
  if {$port_skew_worst eq "" || $skew > $port_skew_worst} {
    set port_skew_worst $skew
  }
  if {$max > $port_insertion_limit} {
    fail [format "%s insertion %.1f ps over %s" $clock_name $max $port_insertion_limit]
  }
  if {$skew > $port_skew_limit} {
    fail [format "%s skew %.1f ps over %s" $clock_name $skew $port_skew_limit]
  }
}
if {$port_insertion_worst ne ""} {
  dict set figures port_insertion_max_ps [format %.1f $port_insertion_worst]
  dict set figures port_skew_ps [format %.1f $port_skew_worst]
}

# TRUNK
# Trunk, tap and pad buffer outputs, then each partition's core_clk pin,
# given as its driver's arrival and as the first load behind it.
set trunk_cells [get_cells -quiet {clock_trunk_* clock_tap_*}]
if {[llength $trunk_cells] == 0} {
  fail "no trunk or tap buffers"
}
set branches {}
foreach cell $trunk_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      fail "trunk [get_full_name $pin]: no arrival"
      continue
    }
    lappend branches [list [get_full_name $pin] $arrival]
  }
}
foreach branch [lsort -real -index 1 $branches] {
  puts [format "BRANCH %s %.1f" {*}$branch]
}
foreach partition $partitions {
  set pin_arrival [partition_pin_arrival $partition/core_clk]
  set first_load ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/core_clk] -filter "direction == input"] {
    set arrival [clock_arrival $load]
    if {$arrival ne "" && ($first_load eq "" || $arrival < $first_load)} {
      set first_load $arrival
    }
  }
  if {$pin_arrival eq "" || $first_load eq ""} {
    fail "partition pin $partition/core_clk: no arrival"
    continue
  }
  puts [format "BRANCH %s/core_clk %.1f (first load inside %.1f)" $partition $pin_arrival $first_load]
}

# RESULT
set text ""
foreach key {insertion_max_ps insertion_min_ps skew_ps gate_window_ps port_insertion_max_ps port_skew_ps} {
  append text " $key [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "CHECK flat_clocks $verdict $tag$text[expr {[llength $problems] ? " ([join $problems {, }])" : ""}]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
