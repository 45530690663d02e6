source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins of the sinks under a net, through buffers, inverters and
# clock gates, with the gates' own output nets in gate_nets.
proc tree_sinks {net sinks_name gate_nets_name} {
  upvar $sinks_name sinks
  upvar $gate_nets_name gate_nets
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend gate_nets $gated
      tree_sinks $gated sinks gate_nets
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      tree_sinks [[$inst findITerm Y] getNet] sinks gate_nets
    } elseif {[string match ICG* $master]} {
      continue
    } else {
      lappend sinks [get_pins [$inst getName]/$pin]
    }
  }
}

# Earliest and latest clock arrival in ps over pins.
proc arrival_range {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [plan_clock_arrival [list $pin]]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

# Middle of the arrival range.
proc arrival_middle {pins} {
  lassign [arrival_range $pins] earliest latest
  return [expr {($earliest + $latest) / 2}]
}

# Mean arrival, which padding brings to the target, since the port budgets
# and the port-register skew count from it.
proc arrival_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [plan_clock_arrival [list $pin]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The cell behind a chain of buffers and inverters, found from its last one.
proc driving_source {inst} {
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set upstream [[$inst findITerm A] getNet]
    if {$upstream eq "NULL"} {
      break
    }
    set previous ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq ""} {
      break
    }
    set inst $previous
  }
  return $inst
}

# Whether one list of numbers sorts before another, element by element.
proc key_before {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

# Location in um of the driver of a net.
proc driver_location {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  utl::error FLW 41 "net [$net getName] has no driver"
}

set_wire_rc -clock -layer M6
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each macro hangs on an ungated net of its set tree, chosen against the
# request registers that drive its inputs (below), so that those registers
# are clocked after the macro.
set set_gates {}
foreach inst [$block getInsts] {
  if {[string match u_pool.*u_icg [$inst getName]]} {
    lappend set_gates $inst
  }
}
foreach entry $::trunk_macros {
  lassign $entry macro_name set_net_name
  set macro [$block findInst $macro_name]
  set gate ""
  foreach candidate $set_gates {
    if {[[[$candidate findITerm GCLK] getNet] getName] eq $set_net_name ||
        [string match "[string range [$candidate getName] 0 [string first .u_set_gate [$candidate getName]]]*" $macro_name]} {
      set gate $candidate
    }
  }
  if {$gate eq ""} {
    utl::error FLW 42 "no set gate for $macro_name"
  }

  set tree_nets {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }

  # The request registers are the flops that drive the macro's inputs. The
  # macro's 50 ps hold is met by its clock, not by buffers on some 500
  # inputs: of the tree's nets (buffer outputs at any level) within reach,
  # it takes the latest that still leads the earliest of them by the hold
  # lead, else the earliest within reach, else the nearest net.
  set request_clocks {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set register [driving_source [$driver getInst]]
      if {[$register findITerm CLK] ne "NULL"} {
        lappend request_clocks [get_pins [$register getName]/CLK]
      }
    }
  }
  set limit ""
  if {[llength $request_clocks] > 0} {
    lassign [arrival_range $request_clocks] earliest
    set limit [expr {$earliest - $::plan(macro_hold_lead)}]
  }

  set clock_pin [$macro findITerm $::plan(macro_clock_pin)]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_key ""
  foreach net $tree_nets {
    set driver_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [driver_location $net] x y
    set distance [expr {(abs($x * $dbu - $pin_x) + abs($y * $dbu - $pin_y)) / $dbu}]
    set far [expr {$distance > $::plan(macro_leaf_reach)}]
    if {$limit ne "" && !$far} {
      set arrival [plan_clock_arrival [list $driver_pin]]
      set late [expr {$arrival > $limit}]
      set key [list 0 $late [expr {$late ? $arrival : -$arrival}] $distance]
    } else {
      set key [list $far 0 0 $distance]
    }
    if {$best eq "" || [key_before $key $best_key]} {
      set best $net
      set best_key $key
    }
  }
  $clock_pin connect $best
  utl::info FLW 43 [format "%s clk on %s (request registers from %s ps)" $macro_name [$best getName] \
    [expr {$limit eq "" ? "none" : [format %.1f [expr {$limit + $::plan(macro_hold_lead)}]]}]]
}

# LONG LEAVES
# Leaf nets spread along the band are cut before the padding measures the
# trees (leaf_split.tcl).
source [file join [file dirname [info script]] leaf_split.tcl]
leaf_split_nets
estimate_parasitics -placement

# TREE DELAYS
# The register tree and each set tree are padded at their heads until the
# mean of their sinks' arrivals reaches the target. A fine-grained gate's
# branch that still arrives early is then padded below its gate.
set heads [list [$block findNet [$::register_tap getName]] [$block findNet [$::stream_tap getName]]]
foreach gate $set_gates {
  lappend heads [[$gate findITerm GCLK] getNet]
}
foreach head $heads {
  set sinks {}
  set gate_nets {}
  tree_sinks $head sinks gate_nets
  set target $::plan(sink_ps)
  if {[$head getName] eq [$::register_tap getName]} {
    set target [expr {$target - $::plan(register_tree_lead)}]
  } elseif {[$head getName] eq [$::stream_tap getName]} {
    set target [expr {$target - $::plan(stream_tree_lead)}]
  }
  plan_pad_net [$head getName] $sinks $target [driver_location $head] arrival_mean

  foreach gate_net $gate_nets {
    set branch_sinks {}
    set branch_gates {}
    tree_sinks $gate_net branch_sinks branch_gates
    if {[llength $branch_sinks] == 0} {
      continue
    }
    set early_target [expr {$target - 30}]
    if {[plan_clock_arrival $branch_sinks] < $early_target} {
      plan_pad_net [$gate_net getName] $branch_sinks $early_target [driver_location $gate_net]
    }
  }

  estimate_parasitics -placement
  lassign [arrival_range $sinks] earliest latest
  utl::info FLW 44 [format "tree under %s: %d sinks from %.1f to %.1f ps, mean %.1f" [$head getName] [llength $sinks] \
    $earliest $latest [arrival_mean $sinks]]
}

# RING RETURN CAPTURE
# The ring comes back from the east partition through about 800 um of
# locked repeaters, and the bridge registers that take it missed setup by
# 63 ps at SS on the register tree (runs/top_route3.rst). Their clock is
# taken off the tree's leaves onto branches of their own and padded to
# ring_capture_lag after the set trees' target: a lag from their own tree
# came to nothing once the register tree was moved 157 ps earlier. The paths
# these registers launch had over 900 ps of slack, and the return itself
# holds by several hundred picoseconds.
set ring_capture_lag 120
set capture_pins [get_pins -quiet {u_ring_bridge.core_in_*/CLK}]
if {[llength $capture_pins] != 18} {
  utl::error FLW 48 "ring return capture: [llength $capture_pins] clock pins, 18 expected"
}
set capture_groups [dict create]
foreach pin $capture_pins {
  dict lappend capture_groups [[sta::sta_to_db_pin $pin] getNet] $pin
}
set branch 0
dict for {leaf_net pins} $capture_groups {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
    set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
  }
  set target [expr {$::plan(sink_ps) + $ring_capture_lag}]
  set name ring_capture_clock_$branch
  insert_buffer -buffer_cell $::plan(pad_master) -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name
  set branch_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {$branch_net eq $leaf_net} {
    utl::error FLW 50 "ring return capture: no branch in front of [$leaf_net getName]"
  }
  plan_pad_net [$branch_net getName] $pins $target [list $x $y]
  incr branch
}
estimate_parasitics -placement
utl::info FLW 49 [format "ring return capture: %d branches, registers at %.1f ps" $branch [plan_clock_arrival $capture_pins]]

# SCAN CLOCK BRANCHES
# In shift every register of the top and the partitions takes scan_clk, so
# the branches must stay balanced at both corners. scan_clk enters on the
# west edge and reaches the core clock mux through a line of repeaters. The
# ring and port clock muxes take their scan input from the root of the
# top's register tree instead, through lines of their own, so that their
# trees follow the trunk at every corner; a separate chain of pad buffers
# from the pin tracked it badly (800 ps apart at the fast corner).
proc plan_repeat_line {load_pin source_x source_y step prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split [get_full_name $load_pin] /] inst_name pin_name
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found load_x load_y
  set load_x [expr {double($load_x) / $dbu}]
  set load_y [expr {double($load_y) / $dbu}]

  # The line runs east or west from the source, then north or south to the
  # mux, and its repeaters are set from the mux end back to the source.
  set horizontal [expr {abs($load_x - $source_x)}]
  set vertical [expr {abs($load_y - $source_y)}]
  set length [expr {$horizontal + $vertical}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length - $index * $step - 2.0}]
    if {$along > $horizontal} {
      set x $load_x
      set y [expr {$load_y + ($source_y - $load_y) * ($length - $along) / $vertical}]
    } else {
      set x [expr {$source_x + ($load_x - $source_x) * $along / max($horizontal, 1.0)}]
      set y $source_y
    }
    set name ${prefix}_$index
    insert_buffer -buffer_cell $::plan(trunk_master) -load_pins $load_pin -location [list $x $y] \
      -buffer_name $name -net_name $name

    # The tool may number the name it was given, so the new repeater is
    # found as the driver of the pin just buffered.
    lassign [split [get_full_name $load_pin] /] inst_name pin_name
    set repeater ""
    foreach iterm [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq "" || ![string match ${name}* [$repeater getName]]} {
      utl::error FLW 46 "no repeater $name in front of [get_full_name $load_pin]"
    }
    set load_pin [get_pins [$repeater getName]/A]
  }
  return $count
}

# A line of repeaters along a path of corners, from the source (first
# corner) to the load pin, with a repeater every step from the load end.
proc plan_repeat_path {load_pin corners step prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split [get_full_name $load_pin] /] inst_name pin_name
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found load_x load_y
  set path [list {*}$corners [list [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}]]]
  # Legs from the load back to the source, with their lengths.
  set legs {}
  set length 0.0
  for {set i [expr {[llength $path] - 1}]} {$i > 0} {incr i -1} {
    lassign [lindex $path $i] x1 y1
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x1 $y1 $x0 $y0 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    # Distance back from the load along the path.
    set back [expr {min($length, $index * $step + 2.0)}]
    foreach leg $legs {
      lassign $leg x1 y1 x0 y0 span
      if {$back <= $span || $leg eq [lindex $legs end]} {
        set fraction [expr {$span > 0 ? min(1.0, $back / $span) : 0.0}]
        set x [expr {$x1 + ($x0 - $x1) * $fraction}]
        set y [expr {$y1 + ($y0 - $y1) * $fraction}]
        break
      }
      set back [expr {$back - $span}]
    }
    set name ${prefix}_$index
    insert_buffer -buffer_cell $::plan(trunk_master) -load_pins $load_pin -location [list $x $y] \
      -buffer_name $name -net_name $name
    lassign [split [get_full_name $load_pin] /] inst_name pin_name
    set repeater ""
    foreach iterm [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq "" || ![string match ${name}* [$repeater getName]]} {
      utl::error FLW 46 "no repeater $name in front of [get_full_name $load_pin]"
    }
    set load_pin [get_pins [$repeater getName]/A]
  }
  return $count
}

sta::clear_sta
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}
estimate_parasitics -placement
read_sdc $::env(RCU_SCAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set scan_pin [$block findBTerm scan_clk]
set scan_box [$scan_pin getBBox]
set scan_x [expr {double([$scan_box xCenter]) / $dbu}]
set scan_y [expr {double([$scan_box yCenter]) / $dbu}]
set count [plan_repeat_line [get_pins u_core_clock_mux.u_mux/B1] $scan_x $scan_y 100.0 scan_line_core]
utl::info FLW 45 "scan_clk to u_core_clock_mux: $count repeaters"

# The register tree's root is the net below the head's pad buffers.
set register_root [$block findNet [$::register_tap getName]]
while {1} {
  set loads {}
  foreach iterm [$register_root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set load_inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match *_pad* [$load_inst getName]]} {
    break
  }
  set register_root [[$load_inst findITerm Y] getNet]
}
lassign [driver_location $register_root] root_x root_y
# One buffer at the root drives every scan line, so that their wires stay
# off the register tree, which was padded without them: hung on the root
# directly, they added 92 ps to its last pad buffer on the tree stage's
# estimate and 97 ps on the third routed top.
set scan_root [trunk_buffer scan_branch_root $::plan(trunk_master) $root_x $root_y $register_root]
utl::info FLW 47 "scan branches taken from [$register_root getName] through [$scan_root getName]"
# The port clock muxes stand in the south strip under their partitions,
# which block M1 to M6; the global router found no room for a line straight
# over a partition (1,152 cells over, 288 under each of the four lines), so
# each port line runs along the band to the channel nearest its mux, down the
# channel and along the strip.
lassign [plan_master_size $::plan(partition_master)] partition_width
foreach root {u_ring_clock_mux u_port0_clock_mux u_port1_clock_mux u_port2_clock_mux u_port3_clock_mux} {
  set scan_input [[$block findInst $root.u_mux] findITerm B1]
  $scan_input disconnect
  $scan_input connect $scan_root
  if {[regexp {^u_port(\d)_clock_mux$} $root -> index]} {
    lassign [plan_partition_origin $index] origin_x
    lassign [[[$block findInst $root.u_mux] findITerm Y] getAvgXY] found mux_x mux_y
    set mux_x [expr {double($mux_x) / $dbu}]
    set mux_y [expr {double($mux_y) / $dbu}]
    set west [expr {$origin_x - $::plan(partition_channel) / 2}]
    set east [expr {$origin_x + $partition_width + $::plan(partition_channel) / 2}]
    set channel [expr {abs($mux_x - $west) <= abs($mux_x - $east) ? $west : $east}]
    set count [plan_repeat_path [get_pins $root.u_mux/B1] \
      [list [list $root_x $root_y] [list $channel $root_y] [list $channel $mux_y]] 100.0 scan_line_$root]
    utl::info FLW 45 [format "register tree root to %s: %d repeaters, down the channel at %.1f um" $root $count $channel]
  } else {
    set count [plan_repeat_line [get_pins $root.u_mux/B1] $root_x $root_y 100.0 scan_line_$root]
    utl::info FLW 45 "register tree root to $root: $count repeaters"
  }
}
estimate_parasitics -placement

# PORT CLOCK PINS
# In functional mode each port clock pin stays on its short path, since the
# tx budgets count from the port clock pin. In scan shift both clock pins of
# a partition carry scan_clk, and the partition's scan constraints take its
# port_clk pin later than its core_clk pin by the difference of its two
# trees' insertion. The scan branch into each port clock mux is therefore
# padded until the port_clk pin arrives that much after the same
# partition's core_clk pin. Arrivals are read under the scan constraints,
# which the timing repair below replaces.
set scan_offset [expr {1.05 * ($::env(RCU_PARTITION_CORE_PS) - $::env(RCU_PARTITION_PORT_PS))}]
foreach index {0 1 2 3} {
  set mux u_port${index}_clock_mux.u_mux
  set branch_net [[[$block findInst $mux] findITerm B1] getNet]
  set core_arrival [plan_clock_arrival [get_pins u_port${index}/core_clk]]
  set target [expr {round($core_arrival + $scan_offset)}]
  plan_pad_net [$branch_net getName] [get_pins u_port${index}/port_clk] $target \
    [driver_location $branch_net] plan_clock_arrival 64
}

# RING CLOCK IN SHIFT
# The ring side of the bridge has its own short tree behind the ring clock
# mux, so its branch is padded until the ring registers arrive with the
# top's core_clk registers, and the bridge's crossings, same-clock paths in
# shift, need no hold buffers there.
set core_sinks {}
set core_gate_nets {}
tree_sinks [$block findNet [$::register_tap getName]] core_sinks core_gate_nets
set ring_sinks {}
set ring_gate_nets {}
tree_sinks [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getNet] ring_sinks ring_gate_nets
set ring_branch [[[$block findInst u_ring_clock_mux.u_mux] findITerm B1] getNet]
plan_pad_net [$ring_branch getName] $ring_sinks [expr {round([arrival_middle $core_sinks])}] \
  [driver_location $ring_branch] arrival_middle 64

sta::clear_sta
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}
estimate_parasitics -placement
read_sdc $::env(RCU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# TIMING REPAIR
source flow/common/post_cts.tcl
