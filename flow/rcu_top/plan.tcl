# BANDS, SOUTH TO NORTH
# The die is 420 x 216 um at the planned partition size. The partition row
# stands on the south strip, the SRAM band hangs from the north strip, and
# the routing band is what lies between them.
set ::plan(south_strip) 63.552          ;# partition bottom, on the M5 and M7 grid
set ::plan(north_strip) 8.0
set ::plan(sram_height) 84.0
set ::plan(routing_band_min) 24.0

# PARTITION ROW
set ::plan(partition_master) rcu_port
set ::plan(partition_channel) 9.6

# SRAM COLUMNS, WEST TO EAST
# Each line-buffer column is one client's pair, each rate-buffer column two
# pairs stacked, decoder to the north. A pair holds the client's set A macro
# (MY, pins east) and set B macro (R0, pins west) around a shared channel.
set ::plan(columns) {
  {lb 0 dec}
  {lb 0 enc}
  {rb 0 {dec enc}}
  {rb 1 {dec enc}}
  {lb 1 dec}
  {lb 1 enc}
}
set ::plan(lb_master) fakeram7_256x256
set ::plan(rb_master) fakeram_256x64
set ::plan(lb_channel) 12.0
set ::plan(rb_channel) 10.0
set ::plan(column_gap) 2.4

# Snap a coordinate in um down to a multiple of step.
proc plan_snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Width and height in um of a master by name.
proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "master $name is not loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Die width and height in um.
proc plan_die {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# Bottom and top in um of the SRAM band, below the north strip and on the
# M4 pin grid. The routing band under it must keep its minimum height.
proc plan_sram_band {} {
  lassign [plan_die] die_width die_height
  lassign [plan_master_size $::plan(partition_master)] width height
  set bottom [plan_snap [expr {$die_height - $::plan(north_strip) - $::plan(sram_height)}] 0.048]
  set routing_band [expr {$bottom - $::plan(south_strip) - $height}]
  if {$routing_band < $::plan(routing_band_min)} {
    utl::error FLW 10 [format "routing band of %.1f um under the SRAM band; the die is too low for a %.1f um partition" \
      $routing_band $height]
  }
  return [list $bottom [expr {$bottom + $::plan(sram_height)}]]
}

# Lower-left corner in um of partition index, the row centred on the die.
proc plan_partition_origin {index} {
  lassign [plan_die] die_width
  lassign [plan_master_size $::plan(partition_master)] width
  set pitch [expr {$width + $::plan(partition_channel)}]
  set row_width [expr {4 * $width + 3 * $::plan(partition_channel)}]
  if {$row_width > $die_width - 20.0} {
    utl::error FLW 11 [format "partition row of %.1f um leaves no west edge on a %.1f um die" $row_width $die_width]
  }
  set first [expr {($die_width - $row_width) / 2}]
  return [list [plan_snap [expr {$first + $index * $pitch}] 0.192] $::plan(south_strip)]
}

# Width in um of each SRAM column, in the order of the plan.
proc plan_column_widths {} {
  lassign [plan_master_size $::plan(lb_master)] lb_width
  lassign [plan_master_size $::plan(rb_master)] rb_width
  set widths {}
  foreach column $::plan(columns) {
    if {[lindex $column 0] eq "lb"} {
      lappend widths [expr {2 * $lb_width + $::plan(lb_channel)}]
    } else {
      lappend widths [expr {2 * $rb_width + $::plan(rb_channel)}]
    }
  }
  return $widths
}

# West edge in um of each SRAM column, the band centred on the die.
proc plan_column_origins {} {
  lassign [plan_die] die_width
  set widths [plan_column_widths]
  set band_width [expr {[tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * $::plan(column_gap)}]
  set x [expr {($die_width - $band_width) / 2}]
  set origins {}
  foreach width $widths {
    lappend origins [plan_snap $x 0.048]
    set x [expr {$x + $width + $::plan(column_gap)}]
  }
  return $origins
}

# Fix a cell on the free site nearest to a point in um, searching outwards
# along its row and then in the rows above and below. Only cells within
# reach of the point are collected as obstacles.
proc place_near {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 8 "no instance $name to place"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set reach [expr {30 * $dbu}]

  set obstacles {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $target_x - $reach || [$box xMin] > $target_x + $reach ||
        [$box yMax] < $target_y - $reach || [$box yMin] > $target_y + $reach} {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Rows under the point come first, nearest first. A point at the end of a
  # short row (a channel between partitions) may have none under it that
  # can hold the cell, so the rows that end within reach follow, searched
  # from their nearest end.
  set rows {}
  set side_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $target_y)}]
    if {$dy >= $reach || [$box xMax] - [$box xMin] < $width} {
      continue
    }
    if {[$box xMin] <= $target_x && $target_x + $width <= [$box xMax]} {
      lappend rows [list $dy $row $target_x]
      continue
    }
    set start [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
    set dx [expr {abs($start - $target_x)}]
    if {$dx < $reach} {
      lappend side_rows [list [expr {$dx + $dy}] $row $start]
    }
  }
  foreach entry [concat [lsort -integer -index 0 $rows] [lsort -integer -index 0 $side_rows]] {
    lassign $entry distance row start
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set first [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set cell_x [expr {$first + $shift}]
      if {$cell_x < [$box xMin] || $cell_x + $width > [$box xMax]} {
        continue
      }
      set taken 0
      foreach obstacle $obstacles {
        lassign $obstacle x_min y_min x_max y_max
        if {$x_min < $cell_x + $width && $cell_x < $x_max && $y_min < $row_y + $height && $row_y < $y_max} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus LOCKED
        return
      }
    }
  }
  utl::error FLW 9 "no free site for $name near $x $y"
}

# CORE CLOCK TRUNK
# Arrival targets in ps from the core_clk pin at the slow corner, and the
# cells that build the trunk and pad its taps.
set ::plan(partition_pin_ps) 260
set ::plan(set_gate_ps) 280
set ::plan(sink_ps) 540
# The top's registers and SRAMs meet the partitions' registers, which lie
# the partition's own insertion behind its pin. The view's arcs carry no
# derate, so the late 5% is added here.
if {[info exists ::env(RCU_PARTITION_CORE_PS)] && $::env(RCU_PARTITION_CORE_PS) ne ""} {
  set ::plan(sink_ps) [expr {round($::plan(partition_pin_ps) + 1.05 * $::env(RCU_PARTITION_CORE_PS))}]
}
# The register tree runs from the routing band up over the SRAM band to the
# stream registers in the north strip. On the third routed top it came out
# 31 to 130 ps later than the tree stage's estimate, while the set trees
# came out 33 to 50 ps earlier (runs/top_route4.rst), so its head is padded
# to a target this much earlier.
set ::plan(register_tree_lead) 60
# The stream registers are padded to the set trees' own target. A later
# target (60 ps, from run E's input setup miss) made the scan-mode hold of
# every stream input longer than the clock lead itself: tester inputs
# change at the mean scan_clk arrival, the stream registers took it 155 ps
# later at FF, and the tree stage's chain of about 15 hold buffers then cost
# 44 ps of functional setup at SS (runs/top_set_trees.rst).
set ::plan(stream_tree_lead) 0
set ::plan(trunk_master) BUFx12f_ASAP7_75t_L
set ::plan(pad_master) BUFx4_ASAP7_75t_L
set ::plan(tree_buffers) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::plan(leaf_span) 40.0                    ;# um, widest spread of one tree leaf's sinks
set ::plan(macro_clock_pin) clk
set ::plan(macro_leaf_reach) 60.0             ;# um from a tree net's driver to a macro clock pin
set ::plan(macro_hold_lead) 80.0              ;# ps the macro clock leads its request registers

# Height in um of the routing band's middle, where the trunk turns.
proc plan_trunk_y {} {
  lassign [plan_master_size $::plan(partition_master)] width height
  lassign [plan_sram_band] sram_bottom
  return [expr {($::plan(south_strip) + $height + $sram_bottom) / 2}]
}

# Latest rising clock arrival in ps at the slow corner over a list of pins,
# from clock paths alone: with the mode pins left free in the flow, an
# unclocked path from scan_mode also reaches every clock pin.
proc plan_clock_arrival {pins} {
  # The property brings arrivals up to date; the paths below do not.
  get_property [lindex $pins 0] arrival_max_rise
  set latest ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* slow *(clock prop)*" [$path tag]]} {
          set arrival [expr {[$path arrival] * 1e12}]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
      }
      $paths finish
    }
  }
  if {$latest eq ""} {
    utl::error FLW 31 "no clock arrival at [get_full_name [lindex $pins 0]]"
  }
  return $latest
}

# Pad buffers inserted one by one at the head of a net until the arrival
# given by a command prefix (called with the sink pins) comes within half
# a buffer of the target. Returns the count.
proc plan_pad_net {net_name sink_pins target location {measure plan_clock_arrival} {limit 24}} {
  set pads 0
  set step 30.0
  while {1} {
    estimate_parasitics -placement
    set arrival [{*}$measure $sink_pins]
    if {$arrival + $step / 2 >= $target || $pads >= $limit} {
      break
    }
    incr pads
    set name [string map {\\ "" [ _ ] _ . _} $net_name]_pad$pads
    insert_buffer -net $net_name -buffer_cell $::plan(pad_master) -location $location \
      -buffer_name $name -net_name $name
  }
  utl::info FLW 32 [format "%s: %d pad buffers, sinks at %.1f ps against %d" $net_name $pads $arrival $target]
  return $pads
}
