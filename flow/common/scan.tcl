# Clock name of a register, from the constraints read so far.
proc scan_clock_of {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 801 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  return [get_full_name [lindex $clocks 0]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a flop counts for the chain order. Once the tree is built, flops on
# one leaf net share their leaf driver's place, so that neighbours in a chain
# share a clock buffer and the shift path needs no hold buffer; before it, the
# flop's own place.
set ::scan_by_leaf 0
proc scan_position {inst} {
  if {$::scan_by_leaf} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        return [scan_center [$driver getInst]]
      }
    }
  }
  return [scan_center $inst]
}

# Flops on one leaf keep their own snake order among themselves.
proc scan_leaf_name {inst} {
  if {$::scan_by_leaf} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      return [$net getName]
    }
  }
  return ""
}

# Flops sorted west to east, turning north and south in columns of width
# step, so that a chain snakes along its band.
proc scan_snake {flops step} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_position $inst] x y
    set column [expr {$x / $step}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lassign [scan_center $inst] own_x own_y
    set own_column [expr {$own_x / $step}]
    set own_rank [expr {$own_column % 2 ? -$own_y : $own_y}]
    lappend keyed [list $column $rank [scan_leaf_name $inst] $own_column $own_rank [$inst getName] $inst]
  }
  set keyed [lsort -index 5 $keyed]
  foreach index {4 3} {
    set keyed [lsort -integer -index $index $keyed]
  }
  set keyed [lsort -index 2 $keyed]
  foreach index {1 0} {
    set keyed [lsort -integer -index $index $keyed]
  }
  return [lmap entry $keyed { lindex $entry 6 }]
}

proc scan_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch every scan flop into SCAN_CHAINS chains from scan_in[i] to
# scan_out[i], each starting and ending on a SCAN_CLOCK flop. With placed,
# chains are horizontal bands ordered by location, otherwise runs of flops
# sorted by name. Flops of another clock sit in the middle of one chain
# between two lockup latches, each clocked by the flop that launches into it,
# so that shift tolerates the skew between the two trees.
proc scan_stitch {placed} {
  set ::scan_old_nets {}
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count $::env(SCAN_CHAINS)
  set main $::env(SCAN_CLOCK)
  set dbu [$block getDbUnitsPerMicron]

  # FLOPS BY CLOCK
  set domains [dict create $main {}]
  set lockups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict lappend domains [scan_clock_of $inst] $inst
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      dict set lockups [$inst getName] $inst
    }
  }

  # MAIN CLOCK BANDS
  set flops [dict get $domains $main]
  if {$placed} {
    set flops [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_position $inst] 1] $inst }]] { lindex $entry 1 }]
  } else {
    set flops [lmap entry [lsort -index 0 [lmap inst $flops { list [$inst getName] $inst }]] { lindex $entry 1 }]
  }
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    if {$placed} {
      set band [scan_snake $band [expr {3 * $dbu}]]
    }
    lappend chains $band
  }

  # OTHER CLOCKS
  # Each goes into the chain whose band lies nearest, at the flop nearest to
  # its own centre, or into the middle of the last chains before placement.
  set host [expr {$count - 1}]
  foreach clock [lsort [dict keys $domains]] {
    if {$clock eq $main} {
      continue
    }
    set segment [dict get $domains $clock]
    if {$placed} {
      set segment [scan_snake $segment [expr {3 * $dbu}]]
      set xs [lmap inst $segment { lindex [scan_center $inst] 0 }]
      set ys [lmap inst $segment { lindex [scan_center $inst] 1 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set best ""
      for {set chain 0} {$chain < $count} {incr chain} {
        set band [lindex $chains $chain]
        set middle [lindex [scan_center [lindex $band [expr {[llength $band] / 2}]]] 1]
        if {$best eq "" || abs($middle - $y) < $distance} {
          set best $chain
          set distance [expr {abs($middle - $y)}]
        }
      }
      set host $best
      set band [lindex $chains $host]
      set split [expr {[llength $band] - 1}]
      for {set index 1} {$index < [llength $band] - 1} {incr index} {
        if {[lindex [scan_center [lindex $band $index]] 0] >= $x} {
          set split $index
          break
        }
      }
    } else {
      set segment [lmap entry [lsort -index 0 [lmap inst $segment { list [$inst getName] $inst }]] { lindex $entry 1 }]
      set band [lindex $chains $host]
      set split [expr {[llength $band] / 2}]
    }
    set tag [string map {_clk ""} $clock]
    set chain_items [concat \
      [lrange $band 0 [expr {$split - 1}]] \
      [list "lockup scan_lockup_${tag}_in"] \
      $segment \
      [list "lockup scan_lockup_${tag}_out"] \
      [lrange $band $split end]]
    lset chains $host $chain_items
    set host [expr {($host + $count - 1) % $count}]
  }

  # WIRING
  set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
  for {set chain 0} {$chain < $count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 802 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous [$scan_in getNet]
    set launcher ""
    foreach item [lindex $chains $chain] {
      if {[llength $item] == 2 && [lindex $item 0] eq "lockup"} {
        set name [lindex $item 1]
        if {[dict exists $lockups $name]} {
          set latch [dict get $lockups $name]
        } else {
          set latch [odb::dbInst_create $block $lockup_master $name]
        }
        [$latch findITerm D] disconnect
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
        if {$placed} {
          $latch setLocation {*}[$launcher getLocation]
          $latch setPlacementStatus PLACED
        }
        set previous [scan_net $block $latch Q]
        continue
      }
      set si [$item findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        lappend ::scan_old_nets $old
      }
      $si disconnect
      $si connect $previous
      set previous [scan_net $block $item QN]
      set launcher $item
    }

    # The chain end takes the port from the tie that held it low in the
    # netlist. Where the port already has its output buffer, the chain end
    # drives that buffer's input, so the port keeps its buffer. A tie left
    # with no load goes too.
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
    } else {
      set sink ""
    }
    set tied [expr {$sink eq "" ? $port_net : [$sink getNet]}]
    if {$tied ne $previous} {
      if {$sink eq ""} {
        $scan_out connect $previous
      } else {
        $sink disconnect
        $sink connect $previous
      }
      set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm isInputSignal }] 0]
      if {[llength [$tied getBTerms]] == 0 && [llength $loads] == 0} {
        foreach iterm [$tied getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
    }
    utl::info FLW 803 "scan chain $chain: [llength [lindex $chains $chain]] cells"
  }
}

# After a second stitching, buffers that repair put on the old shift paths
# may drive nothing. Each such buffer goes, and then its input net is looked
# at in turn.
proc scan_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set pending $::scan_old_nets
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set id [$net getId]
    if {[dict exists $seen $id]} {
      continue
    }
    dict set seen $id 1
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      dict unset seen [$input getId]
      lappend pending $input
    }
  }
  utl::info FLW 804 "scan sweep: $removed buffers without a load removed"
}
