# Repeaters on the top's slow data nets, an edit of the ECO round
# (ECO_EDIT_TCL of flow/common/eco.tcl), which legalizes and routes the
# new cells and nets afterwards.

source [file join [file dirname [info script]] leaf_split.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit $::env(ECO_DATA_SLEW)
set step [expr {$::env(ECO_REPEATER_STEP) * $dbu}]

proc slew_pin_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SLOW NETS
# The partitions' views give their pins no transition limit, so the
# resizer left long nets into them (the scan hops, the pool grants) and
# out of them unrepaired, and routed wire made some top pins miss the
# Liberty limit. Every load pin off the clock network is judged here, the
# partitions' included, against ECO_DATA_SLEW at the slow corner.
set mode_pins_free $::env(RCU_MODE_PINS_FREE)
set ::env(RCU_MODE_PINS_FREE) 0
eco_read_sdc $::env(RCU_SDC)
set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [sta::sta_to_db_net [$pin net]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set slow_nets [$net getName] [expr {max($slew, [dict exists $slow_nets [$net getName]] ?
    [dict get $slow_nets [$net getName]] : 0)}]
}
set ::env(RCU_MODE_PINS_FREE) $mode_pins_free

# REPEATERS
# Repeaters stand every ECO_REPEATER_STEP um along an L from the driver to
# the loads' centre, the first half a step out, along the row first. A
# point with no free site within reach tries the other L, then points on
# the way back to the driver.
set added 0
dict for {net_name slew} $slow_nets {
  set net [$block findNet $net_name]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    utl::warn FLW 921 "slew eco: $net_name has no driver or no load; left as it is"
    continue
  }
  lassign [slew_pin_point $driver] x0 y0
  set x1 0
  set y1 0
  foreach load $loads {
    lassign [slew_pin_point $load] x y
    set x1 [expr {$x1 + $x / double([llength $loads])}]
    set y1 [expr {$y1 + $y / double([llength $loads])}]
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, round($length / $step))}]
  set feed $net
  set repeaters 0
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {min(($index + 0.5) * $step, $length)}]
    set name [string map {\\ {} [ _ ] _ / _ . _} "slew_${net_name}_$index"]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_REPEATER)] $name]
    set done 0
    foreach share {1.0 0.75 0.5} {
      set distance [expr {$along * $share}]
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      set row_first [list \
        [expr {$x0 + ($distance <= abs($dx) ? $distance : abs($dx)) * ($dx < 0 ? -1 : 1)}] \
        [expr {$y0 + ($distance <= abs($dx) ? 0 : $distance - abs($dx)) * ($dy < 0 ? -1 : 1)}]]
      set column_first [list \
        [expr {$x0 + ($distance <= abs($dy) ? 0 : $distance - abs($dy)) * ($dx < 0 ? -1 : 1)}] \
        [expr {$y0 + ($distance <= abs($dy) ? $distance : abs($dy)) * ($dy < 0 ? -1 : 1)}]]
      foreach point [list $row_first $column_first] {
        lassign $point px py
        if {![catch {place_near $name [expr {$px / $dbu}] [expr {$py / $dbu}]}]} {
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      odb::dbInst_destroy $inst
      utl::warn FLW 922 "slew eco: no free site for repeater $index of $net_name"
      break
    }
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $out
    set feed $out
    incr repeaters
    incr added
  }
  if {$repeaters == 0} {
    continue
  }
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 923 [format "slew eco: %s (%.1f ps, %.1f um) gets %d repeaters" $net_name $slew \
    [expr {$length / $dbu}] $repeaters]
}
utl::info FLW 924 "slew eco: [dict size $slow_nets] slow nets, $added repeaters added"
