# CLOCK ROUTING RULES
# Only the planned trunk keeps a non-default rule (double width and
# spacing, trunk.tcl). The tree builder gives its own root nets one as well;
# at the band's centre, where the trunk, the set gates, the register tap and
# their pads meet, those nets left the global router oscillating at about
# ten overflowed cells with two-layer clock routing, and once it dropped
# some of the rules itself it stopped on GRT-0183 (heap underflow in 3D maze
# routing) on a scan clock line. The tree's own rules come off here.
set block [ord::get_db_block]
set kept 0
set dropped 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] eq "clock_trunk"} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
if {$kept == 0} {
  utl::error FLW 91 "no net carries the trunk's rule clock_trunk"
}
# The trunk's rule keeps double spacing on M6 and M7 and takes each layer's
# own width everywhere. Doubled on every layer (create_ndr's {*2}), the via
# stacks from the trunk buffers' pins left 42 of the first routed top's 46
# violations, all 'Rect Only' on M4 and M5 on the trunk nets. Doubled on
# M6 and M7, the width broke the kit's rules M6.W.3 and M7.W.3, which allow
# only odd multiples of the minimum width across a wire (a 64 nm M6 wire
# fails wherever it ends or turns), and its vias must be as wide as the
# wire they land on; so the trunk keeps the minimum width, and its double
# spacing, which leaves a free track on either side of it on both layers.
set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    continue
  }
  $layer_rule setWidth [$layer getWidth]
  if {$name ni {M6 M7}} {
    $layer_rule setSpacing [$layer getSpacing]
  } elseif {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
    utl::error FLW 101 "the trunk's rule has [$layer_rule getSpacing] dbu of spacing on $name, less than double"
  }
}
utl::info FLW 92 "clock routing rules: $kept trunk nets keep clock_trunk, $dropped tree nets lose their rule"

# CROSSINGS
# The abstract blocks M1 to M6 over the partitions, and M7 runs upright, so
# no wire can cross a partition sideways, nor upright below M7. The
# resizer's buffers are placed on estimates that do not see this: on the
# tree database a buffer in the channel between the second and third
# partitions drove u_port0/scan_in[7] and the scan clock line to the core
# clock mux on the west edge, and another drove the core reset pins of the
# first two partitions, each straight across one or two partitions. The
# global router then spent its extra iterations on them without a way round
# (576 cells over for each of the first two). Each such connection gets a
# line of locked repeaters round the partitions: from the driver along its
# channel to the routing band or the south strip, whichever is nearer,
# along it, and back to the load. Clock nets are reported and left to the
# router, since a repeater there would move a tree's arrival.
source [file join [file dirname [info script]] plan.tcl]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_sram_band] sram_bottom
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::plan(partition_master)} {
    set box [$inst getBBox]
    lappend partitions [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 93 "[llength $partitions] partitions found, 4 expected"
}
set row_top [lindex [lindex $partitions 0] 3]
set detour_band [expr {($row_top + $sram_bottom) / 2 + 4.0}]
set detour_strip [expr {$::plan(south_strip) / 2}]

# Whether a straight connection between two points crosses a partition.
proc crossing_partition {partitions x0 y0 x1 y1} {
  foreach box $partitions {
    lassign $box px0 py0 px1 py1
    set h [expr {$y0 > $py0 + 1 && $y0 < $py1 - 1 && $y1 > $py0 + 1 && $y1 < $py1 - 1 &&
                 min($x0, $x1) < $px0 + 1 && max($x0, $x1) > $px1 - 1}]
    set v [expr {$x0 > $px0 + 1 && $x0 < $px1 - 1 && $x1 > $px0 + 1 && $x1 < $px1 - 1 &&
                 min($y0, $y1) < $py0 + 1 && max($y0, $y1) > $py1 - 1}]
    if {$h || $v} {
      return [expr {$h ? "H" : "V"}]
    }
  }
  return ""
}

# The lane beside a point: its own x outside the partitions, or 2 um
# outside the partition edge that it sits on.
proc crossing_lane {partitions x} {
  foreach box $partitions {
    lassign $box px0 py0 px1 py1
    if {$x >= $px0 - 0.5 && $x <= $px1 + 0.5} {
      return [expr {abs($x - $px0) <= abs($x - $px1) ? $px0 - 2.0 : $px1 + 2.0}]
    }
  }
  return $x
}

# Points every spacing um along a straight leg, the leg's end included.
proc crossing_points {from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length == 0} {
    return {}
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $points
}

set crossings {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } elseif {[$iterm isInputSignal]} {
      lappend loads $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign $driver dx dy
  foreach load $loads {
    lassign $load lx ly
    set kind [crossing_partition $partitions $dx $dy $lx $ly]
    if {$kind eq ""} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      utl::warn FLW 94 [format "%s crosses a partition (%s) from (%.1f, %.1f) to (%.1f, %.1f); left to the router" \
        [$net getName] $kind $dx $dy $lx $ly]
      continue
    }
    if {$kind eq "V" || [string match "*BTerm*" [lindex $load 2]]} {
      utl::error FLW 95 [format "%s crosses a partition upright or ends on a port, (%.1f, %.1f) to (%.1f, %.1f)" \
        [$net getName] $dx $dy $lx $ly]
    }
    lappend crossings [list $net $driver $load]
  }
}

# A line of repeaters in front of a load pin, one at each point from the
# driver's end to the load's, placed near its point. Returns the repeaters.
proc repeater_line {iterm points prefix master} {
  set block [ord::get_db_block]
  set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set line {}
  foreach point [lreverse $points] {
    set name ${prefix}_[incr ::repeaters_made($prefix)]
    insert_buffer -buffer_cell $master -load_pins $load_pin -buffer_name $name -net_name ${name}_net
    set repeater ""
    foreach other [[[[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set repeater [$other getInst]
      }
    }
    if {$repeater eq "" || ![string match ${name}* [$repeater getName]]} {
      utl::error FLW 96 "no repeater $name in front of [get_full_name $load_pin]"
    }
    place_near [$repeater getName] {*}$point
    lappend line $repeater
    set load_pin [get_pins [$repeater getName]/A]
    set iterm [$repeater findITerm A]
  }
  return $line
}

set ::repeaters_made(crossing) 0
foreach crossing $crossings {
  lassign $crossing net driver load
  lassign $driver dx dy
  lassign $load lx ly iterm
  set y [expr {abs($dy - $detour_band) + abs($ly - $detour_band) <= abs($dy - $detour_strip) + abs($ly - $detour_strip) ?
               $detour_band : $detour_strip}]
  set driver_lane [crossing_lane $partitions $dx]
  set load_lane [crossing_lane $partitions $lx]
  set corners [list [list $driver_lane $dy] [list $driver_lane $y] [list $load_lane $y] [list $load_lane $ly]]
  set points [list [lindex $corners 0]]
  for {set leg 1} {$leg < [llength $corners]} {incr leg} {
    lappend points {*}[crossing_points [lindex $corners [expr {$leg - 1}]] [lindex $corners $leg] 60.0]
  }
  set line [repeater_line $iterm $points crossing BUFx8_ASAP7_75t_L]

  # Locked against the repair after the route once the line is whole (the
  # resizer cannot insert in front of a pin of a cell it may not touch).
  foreach repeater $line {
    $repeater setDoNotTouch 1
  }
  utl::info FLW 97 [format "%s: %d repeaters round the partitions at y %.1f um" [$net getName] [llength $points] $y]
}
utl::info FLW 98 "crossings: [llength $crossings] connections led round the partitions"

# READ DATA REPEATERS
# The pool's read data leave the selector of the set that serves the port
# and run down through the band to the partition's north pins, up to about
# 500 um when the serving slice sits at the far end of the band. On run F
# four such drivers ended over the 0.32 ns slew limit at SS after routing
# (0.357 ns worst), above what the global route's estimate had shown. Each
# read-data connection longer than 120 um gets a line of BUFx4 repeaters
# every 60 um, down its driver's column to the routing band, along the band
# and down to the pin, so that no stretch of wire depends on the estimate.
# They stay free for the repair, which may still resize them.
set ::repeaters_made(read_data) 0
set read_lines 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::plan(partition_master)} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(lb|rb)_(dec|enc)_rdata} $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found lx ly
    set dx [expr {double($dx) / $dbu}]
    set dy [expr {double($dy) / $dbu}]
    set lx [expr {double($lx) / $dbu}]
    set ly [expr {double($ly) / $dbu}]
    if {abs($dx - $lx) + abs($dy - $ly) <= 120.0} {
      continue
    }
    set corners [list [list $dx $dy] [list $dx $detour_band] [list $lx $detour_band] [list $lx $ly]]
    set points {}
    for {set leg 1} {$leg < [llength $corners]} {incr leg} {
      lappend points {*}[crossing_points [lindex $corners [expr {$leg - 1}]] [lindex $corners $leg] 60.0]
    }
    # The last point is the pin itself, whose partition is no place for a cell.
    set points [lrange $points 0 end-1]
    if {[llength $points] == 0} {
      continue
    }
    repeater_line $iterm $points read_data BUFx4_ASAP7_75t_R
    incr read_lines
  }
}
utl::info FLW 103 "read data: $read_lines connections over 120 um, $::repeaters_made(read_data) repeaters"

# CONSTRAINTS FOR THE REPAIR
# The stage loads the constraints as the tree stage wrote them; they are
# read again from the source, so that a change to the constraints after the
# tree reaches the repair here (the chain-end exception, for one), with the
# port budgets measured again on the tree as it is.
# The port budgets count from the built tree's mean arrival only once the
# tree is declared built; a new session has to declare it again.
set ::clock_tree_built 1
sta::clear_sta
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}
estimate_parasitics -placement
read_sdc $::env(RCU_SDC)
set_propagated_clock [all_clocks]

# HOLD MARGIN
# The repair after global routing keeps the tree stage's hold margin. On the
# second routed top, functional hold that read +14.3 ps on the global
# route's estimate ended at -15.6 ps at FF after detailed routing (SRAM read
# data, six endpoints); a 45 ps margin here put 10,379 endpoints under
# repair, at about 70 a minute on global-route parasitics, which does not
# fit a run, so the few endpoints that routing moves are left to the repair
# of the routed database.

# SLEW MARGIN
# The second routed top had 186 pins over the 0.32 ns slew limit at SS in
# sign-off (worst 0.487 ns, the pool's read-data drivers into the
# partitions' pins), all of which the repair after global routing had passed
# with its 10% margin. The flow's own extraction of that routed database
# reads the same 0.487 ns, so it is the global route's estimate that fell
# short on those nets. The repair here keeps 30%.
set ::env(SLEW_MARGIN) 30
utl::info FLW 102 "repair after global routing: hold margin $::env(HOLD_SLACK_MARGIN) ps, slew margin $::env(SLEW_MARGIN)%"
