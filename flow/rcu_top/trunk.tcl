source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_die] die_width
lassign [plan_sram_band] sram_bottom sram_top
set centre [expr {$die_width / 2}]
set trunk_y [plan_trunk_y]

# Buffer of the trunk, fixed near a point in um and driven from a net.
# Returns the new net on its output.
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $name $x $y
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}


# ROOT AND SINKS
# The root is the clock mux output that feeds every partition's core_clk.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::plan(partition_master)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 33 "found [llength $partitions] partitions, the top has 4"
}
set root_net [[[lindex $partitions 0] findITerm core_clk] getNet]
foreach partition $partitions {
  if {[[$partition findITerm core_clk] getNet] ne $root_net} {
    utl::error FLW 34 "[$partition getName] core_clk is not on [$root_net getName]"
  }
}

set set_gates {}
foreach inst [$block getInsts] {
  if {[string match u_pool.*u_icg [$inst getName]]} {
    lappend set_gates $inst
  }
}
if {[llength $set_gates] != 2} {
  utl::error FLW 35 "found [llength $set_gates] set gates, the pool has 2"
}

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked
# well ahead of the slices' request registers. Their clock pins are taken
# off here and hung on the set trees' leaves once the trees are built.
set ::trunk_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $::plan(lb_master) $::plan(rb_master)]} {
    continue
  }
  set clock_pin [$inst findITerm $::plan(macro_clock_pin)]
  lappend ::trunk_macros [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

set register_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst in $partitions || $inst in $set_gates} {
    continue
  }
  lappend register_sinks $iterm
}

# TRUNK
# One buffer under the root mux drives the spine down the centre on M7. In
# the routing band the centre buffer drives the east and west branches on
# M6, each ending halfway between its two partitions, so that all four
# partition taps sit at the same wire length from the centre.
set spine [trunk_buffer clock_trunk_root $::plan(trunk_master) $centre [expr {$sram_top + 2.0}] $root_net]
set centre_net [trunk_buffer clock_trunk_centre $::plan(trunk_master) $centre $trunk_y $spine]

set partition_pins {}
foreach partition $partitions {
  set box [[$partition findITerm core_clk] getBBox]
  regexp {(\d)$} [$partition getName] -> index
  dict set partition_pins $index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set branch_nets {}
foreach side {west east} indices {{0 1} {2 3}} {
  lassign [dict get $partition_pins [lindex $indices 0]] first_x
  lassign [dict get $partition_pins [lindex $indices 1]] second_x
  set branch_x [expr {($first_x + $second_x) / 2}]
  set branch_net [trunk_buffer clock_trunk_$side $::plan(trunk_master) $branch_x $trunk_y $centre_net]
  foreach index $indices {
    dict set branch_nets $index $branch_net
  }
}

set trunk_ndr_nets [list $spine $centre_net {*}[lsort -unique [dict values $branch_nets]]]

# TAPS
# Each partition tap stands just above its partition's core_clk pin. The
# set tap drives both set gates from one point, so that they open in step.
set tap_nets {}
foreach partition $partitions {
  regexp {(\d)$} [$partition getName] -> index
  lassign [dict get $partition_pins $index] pin_x pin_y
  set tap_net [trunk_buffer clock_tap_port$index $::plan(trunk_master) $pin_x [expr {$pin_y + 1.5}] \
    [dict get $branch_nets $index]]
  set clock_pin [$partition findITerm core_clk]
  $clock_pin disconnect
  $clock_pin connect $tap_net
  dict set tap_nets [$tap_net getName] [list [get_pins [$partition getName]/core_clk] $::plan(partition_pin_ps) \
    [list $pin_x [expr {$pin_y + 3.0}]]]
}

set gate_box [[lindex $set_gates 0] getBBox]
set gate_y [expr {double([$gate_box yMin]) / $dbu}]
set set_tap [trunk_buffer clock_tap_sets $::plan(trunk_master) $centre [expr {$gate_y - 1.0}] $centre_net]
set gate_pins {}
foreach gate $set_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $set_tap
  lappend gate_pins [get_pins [$gate getName]/CLK]
}
dict set tap_nets [$set_tap getName] [list $gate_pins $::plan(set_gate_ps) [list $centre [expr {$gate_y - 2.0}]]]

# SET TREE DISTRIBUTION
# A set has one macro in every SRAM column, so its slices span the band.
# Each set gate drives a root beside it, the root one buffer for the west
# and one for the east half, and each half a buffer at the centre of each
# column's loads, so that every column lies at about the same wire length
# from the gate. Below a column, the registers hang on a root at their
# centre, and the fine-grained gates, each moved to the centre of its own
# registers, are driven in stretches of at most 28 um of the column by one
# buffer each. The tree builder makes only the trees below the register
# roots and the gates.
proc centre_of {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set ::set_column_nets {}
set ::set_gate_nets {}
foreach gate $set_gates {
  set prefix [string range [$gate getName] 0 [expr {[string first .u_set_gate [$gate getName]] - 1}]]
  set stem [string map {. _} $prefix]
  set columns {}
  foreach entry $::trunk_macros {
    set macro [$block findInst [lindex $entry 0]]
    if {[string first $prefix [$macro getName]] != 0} {
      continue
    }
    set box [$macro getBBox]
    lappend columns [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
  }
  set columns [lsort -unique -integer $columns]

  set gate_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  set load_count 0
  set gate_count 0
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr load_count
    set load_inst [$iterm getInst]
    if {[string match ICG* [[$load_inst getMaster] getName]]} {
      set points {}
      foreach register [[[$load_inst findITerm GCLK] getNet] getITerms] {
        if {[$register isInputSignal]} {
          lassign [$register getAvgXY] found x y
          lappend points [list $register [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
      incr gate_count
      if {[llength $points] > 0} {
        lassign [centre_of $points] x y
        place_near [$load_inst getName] $x $y
        # Left free, since the repair may still upsize it.
        $load_inst setPlacementStatus PLACED
      }
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set nearest [lindex $columns 0]
    foreach column $columns {
      if {abs($column - $x) < abs($nearest - $x)} {
        set nearest $column
      }
    }
    dict lappend groups $nearest [list $iterm $x [expr {double($y) / $dbu}]]
  }

  set gate_box [$gate getBBox]
  set set_root_net [trunk_buffer ${stem}_clock_root BUFx24_ASAP7_75t_L \
    [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $dbu}] [expr {double([$gate_box yMin]) / $dbu - 1.0}] $gate_net]
  set set_root [$block findInst ${stem}_clock_root]
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $set_root} {
      $iterm disconnect
    }
  }
  foreach side {west east} {
    set side_columns {}
    foreach column [dict keys $groups] {
      if {($side eq "west") == ($column < $centre)} {
        lappend side_columns $column
      }
    }
    if {[llength $side_columns] == 0} {
      continue
    }
    set half_x [expr {[tcl::mathop::+ {*}$side_columns] / double([llength $side_columns])}]
    set half_net [trunk_buffer ${stem}_clock_$side BUFx24_ASAP7_75t_L $half_x $trunk_y $set_root_net]
    foreach column $side_columns {
      set loads [dict get $groups $column]
      lassign [centre_of $loads] column_x column_y
      set column_net [trunk_buffer ${stem}_clock_column_$column BUFx16f_ASAP7_75t_L $column_x $column_y $half_net]

      set registers {}
      set stretches [dict create]
      foreach load $loads {
        if {[string match ICG* [[[[lindex $load 0] getInst] getMaster] getName]]} {
          lassign [[[lindex $load 0] getInst] getLocation] x y
          dict lappend stretches [expr {int($y / $dbu / 28.0)}] [list [lindex $load 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        } else {
          lappend registers $load
        }
      }
      if {[llength $registers] > 0} {
        lassign [centre_of $registers] register_x register_y
        set register_net [trunk_buffer ${stem}_clock_registers_$column BUFx16f_ASAP7_75t_L \
          $register_x $register_y $column_net]
        foreach load $registers {
          [lindex $load 0] connect $register_net
        }
        lappend ::set_column_nets $register_net
      }
      dict for {stretch stretch_loads} $stretches {
        lassign [centre_of $stretch_loads] x y
        set stretch_net [trunk_buffer ${stem}_clock_gates_${column}_$stretch BUFx12f_ASAP7_75t_L $x $y $column_net]
        foreach load $stretch_loads {
          [lindex $load 0] connect $stretch_net
        }
        lappend ::set_gate_nets $stretch_net
      }
    }
  }
  utl::info FLW 52 [format "%s: %d columns, %d loads of which %d gates" [$gate getName] [llength $columns] \
    $load_count $gate_count]
}

# The top's own registers, latches and fine-grained gates hang on one tap
# at the centre, from which the tree builder makes the register tree.
# STREAM REGISTERS
# Both register stages of each stream are the top's port registers and lie
# above their own partition, some 170 um from the next stream's. Under the
# tree builder's one tree for all four streams the streams' means came out
# 70 ps apart (the first stage on run I's tree stage) and 130 ps apart on
# the register tree (the second). They hang on a distribution of their own
# from a tap at the trunk's root: one buffer for each half of the die and
# one at the centre of each stream's registers, so that the four streams lie
# at about the same wire length from the tap. The tree builder makes the
# trees below the stream buffers. A fine-grained gate joins its stream when
# every register it clocks is one of the stream's.
proc stream_index {name} {
  if {[regexp {^u_strm(\d+)_fanout\.} [string map {\\ {}} $name] -> index]} {
    return $index
  }
  return ""
}
proc stream_gate {inst} {
  set index ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set register_index [stream_index [[$iterm getInst] getName]]
    if {$register_index eq "" || ($index ne "" && $register_index ne $index)} {
      return ""
    }
    set index $register_index
  }
  return $index
}
set stream_groups [dict create]
set other_sinks {}
foreach iterm $register_sinks {
  set inst [$iterm getInst]
  set index [expr {[string match ICG* [[$inst getMaster] getName]] ? [stream_gate $inst] : [stream_index [$inst getName]]}]
  if {$index ne ""} {
    lassign [$iterm getAvgXY] found x y
    dict lappend stream_groups $index [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } else {
    lappend other_sinks $iterm
  }
}
if {[dict size $stream_groups] != 4} {
  utl::error FLW 51 "found registers of [dict size $stream_groups] streams on the core clock root, 4 expected"
}
set ::stream_tap [trunk_buffer clock_tap_streams $::plan(trunk_master) $centre [expr {$trunk_y + 3.0}] $spine]
set ::stream_nets {}
set stream_sink_count 0
foreach side {west east} indices {{0 1} {2 3}} {
  set points {}
  foreach index $indices {
    lappend points [centre_of [dict get $stream_groups $index]]
  }
  lassign [centre_of [lmap point $points {list {} {*}$point}]] half_x half_y
  set half_net [trunk_buffer clock_streams_$side BUFx16f_ASAP7_75t_L $half_x $half_y $::stream_tap]
  foreach index $indices point $points {
    set stream_net [trunk_buffer clock_stream$index BUFx16f_ASAP7_75t_L {*}$point $half_net]
    foreach load [dict get $stream_groups $index] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $stream_net
      incr stream_sink_count
    }
    lappend ::stream_nets $stream_net
  }
}

set ::register_tap [trunk_buffer clock_tap_registers $::plan(trunk_master) $centre [expr {$trunk_y - 3.0}] $centre_net]
foreach iterm $other_sinks {
  $iterm disconnect
  $iterm connect $::register_tap
}
utl::info FLW 36 "trunk: [llength $partitions] partition taps, [llength $set_gates] set gates, $stream_sink_count stream sinks, [llength $other_sinks] register tree sinks, [llength $::trunk_macros] SRAM clock pins held back"

# TRUNK RULE
# Spine and branches get double width and double spacing on M6 and M7,
# and the router keeps clock nets between buffers on those two layers.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_ndr_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TAP DELAYS
# The platform's clock wire estimate is for M2, far above the trunk
# layers, so arrivals are judged with M6 wire.
set_wire_rc -clock -layer M6
set_propagated_clock [get_clocks core_clk]
dict for {net_name tap} $tap_nets {
  lassign $tap sink_pins target location
  plan_pad_net $net_name $sink_pins $target $location
}
estimate_parasitics -placement
foreach partition $partitions {
  utl::info FLW 37 [format "%s core_clk at %.1f ps" [$partition getName] \
    [plan_clock_arrival [get_pins [$partition getName]/core_clk]]]
}
foreach pin $gate_pins {
  utl::info FLW 38 [format "%s at %.1f ps" [get_full_name $pin] [plan_clock_arrival $pin]]
}

# FINE-GRAINED GATES
# Synthesis maps every inferred gate to ICGx1, which is slow under a
# branch of a few hundred flops, so each gets the ICGx3 footprint here.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
utl::info FLW 40 "$swapped fine-grained gates sized up to ICGx3"

# LEAF TREES
# The tree builder gets exactly the nets below the taps: the register tap,
# the set trees' register roots, every fine-grained gate's output under
# them, and the ring clock. Left out, a gated net would get no tree at all.
proc gated_nets {net} {
  set found [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[gated_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}
set tree_nets [gated_nets $::register_tap]
foreach stream_net $::stream_nets {
  lappend tree_nets {*}[gated_nets $stream_net]
}
foreach column_net $::set_column_nets {
  lappend tree_nets {*}[gated_nets $column_net]
}
foreach gate_net $::set_gate_nets {
  lappend tree_nets {*}[lrange [gated_nets $gate_net] 1 end]
}

set ring_root [[[$block findBTerm ring_clk] getNet] getITerms]
foreach iterm $ring_root {
  if {[[$iterm getMTerm] getName] eq "A1"} {
    lappend tree_nets {*}[gated_nets [[[$iterm getInst] findITerm Y] getNet]]
  }
}
utl::info FLW 39 "tree builder gets [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 150 -buf_list $::plan(tree_buffers) -clk_nets [join $tree_nets]]
