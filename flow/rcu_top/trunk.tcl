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

# The top's own registers, latches and fine-grained gates hang on one tap
# at the centre, from which the tree builder makes the register tree.
# STREAM REGISTERS
# The streams' first register stage is the top's port registers and lies in
# the north strip across the die's width. On the register tree, which starts
# in the routing band and climbs over the SRAM band, it arrived 95 ps after
# the mean on the third routed top. It hangs on a tap of its own at the
# trunk's root, just under the north strip: its flops, and the fine-grained
# gates whose every register is one of them.
proc stream_register {name} {
  return [string match {u_strm*_fanout.gen_stage\[0\].*} [string map {\\ {}} $name]]
}
proc stream_gate {inst} {
  set found 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![stream_register [[$iterm getInst] getName]]} {
      return 0
    }
    incr found
  }
  return [expr {$found > 0}]
}
set stream_sinks {}
set other_sinks {}
foreach iterm $register_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] ? [stream_gate $inst] : [stream_register [$inst getName]]} {
    lappend stream_sinks $iterm
  } else {
    lappend other_sinks $iterm
  }
}
if {[llength $stream_sinks] == 0} {
  utl::error FLW 51 "no stream register found on the core clock root"
}
set ::stream_tap [trunk_buffer clock_tap_streams $::plan(trunk_master) $centre [expr {$sram_top + 4.0}] $spine]
foreach iterm $stream_sinks {
  $iterm disconnect
  $iterm connect $::stream_tap
}

set ::register_tap [trunk_buffer clock_tap_registers $::plan(trunk_master) $centre [expr {$trunk_y - 3.0}] $centre_net]
foreach iterm $other_sinks {
  $iterm disconnect
  $iterm connect $::register_tap
}
utl::info FLW 36 "trunk: [llength $partitions] partition taps, [llength $set_gates] set gates, [llength $stream_sinks] stream tap sinks, [llength $other_sinks] register tree sinks, [llength $::trunk_macros] SRAM clock pins held back"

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
# each set gate's output, every fine-grained gate's output under them, and
# the ring clock. Left out, a gated net would get no tree at all.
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
set tree_nets [concat [gated_nets $::register_tap] [gated_nets $::stream_tap]]
foreach gate $set_gates {
  lappend tree_nets {*}[gated_nets [[$gate findITerm GCLK] getNet]]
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
