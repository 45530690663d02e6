# Cells added after placement (tree buffers, balance pads, hold buffers)
# start beside the pins they serve. The legalizer keeps every cell that is
# not a member out of a region, so those that start inside one end up on
# the rows just beyond its edge. In the partition they raised the rows above
# the link crossing from about 70% to over 100% and left the detailed
# route's last violations there. Such cells join the region's group instead.

namespace eval region_adopt {}

proc region_adopt::inside {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc region_adopt::near {boxes inst reach} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region_box $boxes {
    set dx [expr {max([$region_box xMin] - $x, $x - [$region_box xMax], 0)}]
    set dy [expr {max([$region_box yMin] - $y, $y - [$region_box yMax], 0)}]
    if {max($dx, $dy) <= $reach} {
      return 1
    }
  }
  return 0
}

proc region_adopt::free {inst} {
  return [expr {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"
                && ![[$inst getMaster] isBlock]}]
}

# A free cell of a clock tree (gate, buffer, inverter, pad or tree load) joins
# the group that holds every cell it drives, free tree cells apart, or for
# a tree load, the group of its driver. Data repeaters stay where they are,
# since they serve the whole wire.
proc region_adopt::tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net ne "NULL"}]
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
    }
  }
  return 0
}

proc region_adopt::follower_group {inst} {
  if {![tree_cell $inst]} {
    return NULL
  }
  set output NULL
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal] && $input eq "NULL"} {
      set input [$iterm getNet]
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm CLK] getNet]
  }
  set others {}
  if {$output ne "NULL"} {
    if {[llength [$output getBTerms]] > 0} {
      return NULL
    }
    foreach iterm [$output getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && !([free $other] && [tree_cell $other])} {
        lappend others $other
      }
    }
  } else {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
      set others [list [$driver getInst]]
    }
  }
  set group NULL
  foreach other $others {
    set other_group [$other getGroup]
    if {$other_group eq "NULL" || ($group ne "NULL" && $other_group ne $group)} {
      return NULL
    }
    set group $other_group
  }
  return $group
}

proc region_adopt {{by_net 0}} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {![region_adopt::free $inst]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[region_adopt::inside $boxes $x $y]} {
        $group addInst $inst
        incr joined
      }
    }
  }

  # Cells already legalized out of a region are found by what they drive,
  # in passes, so that a chain of them joins from its member end. Only
# those on the rows next to a region are taken, since a tree cell further
# away stands where its wire needs it.
  set reach [expr {6 * [$block getDefUnits]}]
  if {$by_net} {
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$block getInsts] {
        if {![region_adopt::free $inst]} {
          continue
        }
        set group [region_adopt::follower_group $inst]
        if {$group ne "NULL" && [region_adopt::near [[$group getRegion] getBoundaries] $inst $reach]} {
          $group addInst $inst
          incr joined
          set changed 1
        }
      }
    }
  }
  utl::info FLW 875 "region members added: $joined"
  return $joined
}
