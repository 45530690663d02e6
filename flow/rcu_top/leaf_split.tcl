# LONG CLOCK NETS SPLIT
# The tree builder left leaf nets whose sinks spread along the routing band
# well past its cluster diameter: on run E (runs/top_route4.rst) a BUFx24
# drove 24 request registers of set A over 192 um, and 236 clock pins came
# out over the 60 ps transition limit at TT, 216 ps at worst. The wire's own
# resistance sets that transition, so a bigger driver does not mend it.
#
# Each leaf net of a tree buffer (its sinks registers, latches and clock
# gates) whose sinks span more than
# plan(leaf_span) is cut along its longer side into groups no wider than
# that. The group nearest the driver keeps it; every other group gets a
# copy of the driver, fed from the same net and fixed on the free site
# nearest the group's centre. The copies add no level, so the sinks keep
# their place in the tree, and the padding that follows sees them.

source [file join [file dirname [info script]] plan.tcl]

proc leaf_sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Groups of sink points along one axis (1 for x, 2 for y), each at most
# span dbu wide.
proc leaf_groups {points axis span} {
  set groups {}
  set group {}
  set start ""
  foreach point [lsort -integer -index $axis $points] {
    set at [lindex $point $axis]
    if {$start ne "" && $at - $start > $span} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $at
    }
    lappend group $point
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

proc leaf_split_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($::plan(leaf_span) * $dbu)}]
  set split 0
  set copies 0
  set kept 0
  set candidates {}
  foreach net [$block getNets] {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[lsearch -exact $::plan(tree_buffers) [$master getName]] < 0} {
      continue
    }
    # Only nets of the tree builder's own buffers; pads, trunk and lines
    # are placed by plan and left as they are.
    if {![string match clkbuf_* [[$driver getInst] getName]] && ![string match max_length* [[$driver getInst] getName]]} {
      continue
    }
    set points [leaf_sink_points $net]
    if {[llength $points] < 2} {
      continue
    }
    # Leaves alone: a net that feeds a buffer, an inverter or a macro is a
    # level of the tree, and its copies would only lengthen the net above.
    set leaf 1
    foreach point $points {
      set sink_master [[[lindex $point 0] getInst] getMaster]
      if {[$sink_master isBlock] || [regexp {^(BUF|INV|HB)} [$sink_master getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} {
      continue
    }
    lappend candidates [list $net $driver $points [expr {$width >= $height ? 1 : 2}]]
  }
  foreach candidate $candidates {
    lassign $candidate net driver points axis
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set feed NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
    if {$feed eq "NULL"} {
      utl::error FLW 82 "clock buffer [$driver_inst getName] has no input net"
    }
    set box [$driver_inst getBBox]
    set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set groups [leaf_groups $points $axis $span]
    # The group whose centre lies nearest the driver keeps it.
    set keep 0
    set best ""
    set index 0
    foreach group $groups {
      set centre [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p $axis}]] / [llength $group]}]
      if {$best eq "" || abs($centre - $driver_at) < $best} {
        set best [expr {abs($centre - $driver_at)}]
        set keep $index
      }
      incr index
    }
    set index 0
    foreach group $groups {
      if {$index != $keep} {
        set name "[$driver_inst getName]_split$index"
        set inst [odb::dbInst_create $block $master $name]
        # The group's centre first; where the rows there are full, points on
        # the way back to the driver. A group with no free site on the way
        # stays on the driver.
        set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group] / double($dbu)}]
        set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group] / double($dbu)}]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set placed 0
        foreach share {0.0 0.25 0.5 0.75} {
          if {![catch {place_near $name [expr {$cx + $share * ($dx - $cx)}] [expr {$cy + $share * ($dy - $cy)}]}]} {
            set placed 1
            break
          }
        }
        if {!$placed} {
          odb::dbInst_destroy $inst
          incr kept
          utl::warn FLW 83 "no free site for $name between its group and [$driver_inst getName]; the group stays on the driver"
          incr index
          continue
        }
        set out_net [odb::dbNet_create $block "[$net getName]_split$index"]
        $out_net setSigType CLOCK
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $feed
          } elseif {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $out_net
          }
        }
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $out_net
        }
        incr copies
      }
      incr index
    }
    incr split
    utl::info FLW 80 [format "clock net %s: %d sinks over %.1f um cut into %d" [$net getName] [llength $points] \
      [expr {([tcl::mathfunc::max {*}[lmap p $points {lindex $p $axis}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p $axis}]]) / double($dbu)}] \
      [llength $groups]]
  }
  utl::info FLW 81 "long clock nets: $split cut, $copies driver copies added, $kept groups left on their driver for want of a site"
  return $copies
}
