# Clock edits of the top's ECO round (ECO_EDIT_TCL of flow/common/eco.tcl).
# The round has already removed the fill, locked every placed cell and
# opened the incremental global route, and it legalizes, routes and
# extracts afterwards. Every cell added or moved here is left PLACED, and
# every net whose pins change loses its wire, so that the round routes it.

source [file join [file dirname [info script]] leaf_split.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_unwire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc clock_is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Nets above a clock net through buffers and inverters, nearest first
proc clock_ancestors {net} {
  set found {}
  while {$net ne "NULL" && [llength $found] < 64} {
    lappend found [$net getName]
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
      break
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $found
}

# A buffer left without a load goes, and so does the chain above it that
# served only it. Its input net loses the wire.
proc clock_prune {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      clock_unwire $net
      return $removed
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
      return $removed
    }
    set inst [$driver getInst]
    set feed NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feed [$iterm getNet]
      }
    }
    utl::info FLW 901 "clock eco: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $feed
  }
  return $removed
}

# A buffer fed from net, placed near a point in dbu, on a new net of its
# own, which is returned. The cell is left PLACED for the legalizer.
proc clock_add_buffer {master_name feed name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place_near $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $out
  clock_unwire $feed
  return $out
}

# Clock pins of the top's registers and latches as timer pins
proc clock_sink_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_limit $::env(ECO_CLOCK_SLEW)
set reach [expr {round($::env(ECO_CLOCK_REACH) * $dbu)}]
set port_early $::env(ECO_PORT_EARLY)
set port_target $::env(ECO_PORT_TARGET)

# PORT REGISTERS
# Registers that an input port reaches or that reach an output port, with
# their clock arrival under the functional constraints. The mode pins are
# held here as sign-off holds them: left free, scan_clk reaches every
# register through the clock muxes. The timer's figures are the worst of
# the corners loaded.
set mode_pins_free $::env(RCU_MODE_PINS_FREE)
set ::env(RCU_MODE_PINS_FREE) 0
eco_read_sdc $::env(RCU_SDC)
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 20000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set port_registers [get_full_name [$pin instance]] [$pin instance]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set port_registers [get_full_name [$pin instance]] [$pin instance]
  }
}
set port_arrivals [dict create]
set port_pins [dict create]
dict for {name cell} $port_registers {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      dict set port_arrivals $name [get_property $pin arrival_max_rise]
      dict set port_pins $name $pin
    }
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
utl::info FLW 902 [format "clock eco: %d core_clk port registers, mean arrival %.1f ps" \
  [dict size $port_arrivals] $port_mean]

# SLOW CLOCK PINS
# Collected before any edit, while every net still has its parasitics.
# A long wire from a leaf driver to a distant group of sinks sets their
# transition, so a bigger driver would not help.
set slow_nets [dict create]
foreach pin [clock_sink_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [sta::sta_to_db_net [$pin net]]
  dict lappend slow_nets [$net getName] [sta::sta_to_db_pin $pin]
  utl::info FLW 903 [format "clock eco: %s transition %.1f ps" [get_full_name $pin] $slew]
}

# CHAIN-END FLOPS
# The chain-end flops stand at the west pins, far from every leaf of the
# register tree, and a chain of wire repeaters brought them their clock up
# to 94 ps after the port registers' mean. Each one that lies beyond reach
# of its leaf's driver moves next to the nearest leaf driver of the same
# ungated tree and hangs on that leaf. Only its output buffer stays at the
# pin.
set leaves {}
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
}
set moved 0
set pruned 0
foreach inst [$block getInsts] {
  if {![regexp "^[string map {%d {[0-9]+}} $::env(ECO_CHAIN_END)]\$" [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  lassign [clock_centre $inst] x y
  lassign [clock_centre [[clock_driver $old_net] getInst]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
    continue
  }
  set ancestry [clock_ancestors $old_net]
  set best NULL
  set best_distance ""
  foreach leaf $leaves {
    set shared 0
    foreach name [clock_ancestors $leaf] {
      set above [clock_driver [$block findNet $name]]
      if {$name in $ancestry && $above ne "NULL" && [string match clkbuf_* [[$above getInst] getName]]} {
        set shared 1
        break
      }
    }
    if {!$shared} {
      continue
    }
    lassign [clock_centre [[clock_driver $leaf] getInst]] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
      set best_at [list $leaf_x $leaf_y]
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 904 "clock eco: no leaf of [$inst getName]'s tree found; the flop stays"
    continue
  }
  lassign $best_at leaf_x leaf_y
  $inst setPlacementStatus PLACED
  place_near [$inst getName] [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]
  $inst setPlacementStatus PLACED
  $clock_pin disconnect
  $clock_pin connect $best
  clock_unwire $best
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      clock_unwire [$iterm getNet]
    }
  }
  dict unset slow_nets [$old_net getName]
  incr pruned [clock_prune $old_net]
  incr moved
  utl::info FLW 905 [format "clock eco: %s moved %.1f um to leaf %s" [$inst getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}
utl::info FLW 906 "clock eco: $moved chain-end flops moved, $pruned repeaters removed"

# LOCAL LEAF BUFFERS
# The slow pins of a net are grouped along its longer side, and each group
# that lies beyond reach of the driver gets a buffer of its own at its
# centre, fed from the net. The long wire then ends at one buffer input.
set added 0
dict for {net_name iterms} $slow_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  lassign [clock_centre [[clock_driver $net] getInst]] driver_x driver_y
  set points {}
  foreach iterm $iterms {
    lassign [clock_centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend points [list $iterm $x $y]
    }
  }
  if {[llength $points] == 0} {
    utl::warn FLW 907 "clock eco: $net_name has slow pins within reach of its driver; left as it is"
    continue
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set index 0
  foreach group [leaf_groups $points $axis $reach] {
    set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
    set name "clock_local_${net_name}_$index"
    set out [clock_add_buffer $::env(ECO_CLOCK_BUFFER) $net [string map {\\ {} [ _ ] _ / _} $name] $cx $cy]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $out
    }
    incr added
    incr index
    utl::info FLW 908 "clock eco: [llength $group] sinks of $net_name on a local buffer"
  }
}
utl::info FLW 909 "clock eco: $added local leaf buffers added"

# EARLY PORT REGISTERS
# A leaf whose every sink is a port register clocked well ahead of the
# port registers' mean gets buffers in front of its sinks, one at a time,
# until its sinks reach the target. The new nets have no wire yet, so each
# step is judged on pin loads only.
set delayed 0
set early_pins [dict create]
set early_nets [dict create]
dict for {name arrival} $port_arrivals {
  if {$arrival < $port_mean - $port_early} {
    set pin [dict get $port_pins $name]
    dict set early_pins [sta::sta_to_db_pin $pin] $pin
    dict set early_nets [[sta::sta_to_db_net [$pin net]] getName] 1
  }
}
foreach net_name [dict keys $early_nets] {
  set net [$block findNet $net_name]
  set sinks {}
  set all_early 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![dict exists $early_pins $iterm]} {
      set all_early 0
    }
    lappend sinks $iterm
  }
  if {!$all_early} {
    utl::warn FLW 910 "clock eco: $net_name also clocks pins that are not early; left as it is"
    continue
  }
  lassign [clock_centre [[clock_driver $net] getInst]] driver_x driver_y
  set feed $net
  for {set step 0} {$step < 4} {incr step} {
    set out [clock_add_buffer $::env(ECO_CLOCK_BUFFER) $feed "clock_delay_[string map {\\ {} [ _ ] _ / _} $net_name]_$step" \
      $driver_x $driver_y]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $out
    }
    set feed $out
    incr delayed
    set total 0.0
    foreach iterm $sinks {
      set total [expr {$total + [get_property [dict get $early_pins $iterm] arrival_max_rise]}]
    }
    set arrival [expr {$total / [llength $sinks]}]
    utl::info FLW 911 [format "clock eco: %s sinks at %.1f ps after %d delay buffers" $net_name $arrival [expr {$step + 1}]]
    if {$arrival >= $port_mean - $port_target} {
      break
    }
  }
}
utl::info FLW 912 "clock eco: $delayed delay buffers added"

set ::env(RCU_MODE_PINS_FREE) $mode_pins_free
