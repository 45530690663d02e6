source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

# ORPHANED SCAN OUTPUT NETS
# Chains stitched before commit 4c35810 took each scan_out port away from its
# output buffer, which was left driving a net of the port's name with no
# load. The netlist writer then joins that net to the port, and the port
# gets two drivers. The net is renamed, which changes no geometry. The
# buffer stays in place with its output unused.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_out*} $name]} {
    continue
  }
  set orphan [$block findNet $name]
  if {$orphan eq "NULL" || $orphan eq [$bterm getNet]} {
    continue
  }
  foreach iterm [$orphan getITerms] {
    if {[$iterm isInputSignal]} {
      utl::error FLW 853 "$name: the net of the port's name has a load, [[$iterm getInst] getName]"
    }
  }
  set new_name [string map {[ _ ] {}} $name]_unused
  $orphan rename $new_name
  incr renamed
  utl::info FLW 851 "$name: net of the old port buffer renamed $new_name"
}
utl::info FLW 852 "eco: $renamed orphaned scan output nets renamed"

# PARASITICS
# The extractor writes every wire it reads back in its own order and drops
# the detailed router's patch rectangles (69,005 on 34,242 nets of the
# top). Routed again, those nets read as violations everywhere, and a
# database written afterwards keeps the damage. Each wire is copied aside
# as the net's global wire for the extraction and put back after it. The
# timer takes extracted parasitics only from a SPEF.
proc eco_extract {spef} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[$net getGlobalWire] ne "NULL"} {
      utl::error FLW 872 "eco: net [$net getName] already has a global wire"
    }
    [odb::dbWire_create $net 1] append $wire
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # The extracted networks refer to the reordered wires.
  foreach net [$block getNets] {
    $net destroyParasitics
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}

# Clearing the timer also drops the parasitics, and the scan constraints
# measure the tree's arrivals as they are read, so the SPEF is read again
# first.
proc eco_read_sdc {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_spef $::eco_spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
set eco_spef $::env(OBJECTS_DIR)/5_4_eco.spef
eco_extract $eco_spef

# ROUND
# One incremental round on the routed database: hold under the scan
# constraints, setup and hold under the functional ones, and the cells next
# to the detailed router's remaining violations moved clear of them. Unchanged
# cells are LOCKED around legalization, so that only new, resized and moved
# cells move, and only their nets and the nets named by the violations are
# routed again, in one detailed route.
proc eco_slack {} {
  return [format "setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Repairs under the constraints loaded; returns 1 if it ran.
proc eco_repair {label setup_margin hold_margin hold_only} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 854 "eco $label before: [eco_slack]"
  if {!(($setup < $setup_margin && !$hold_only) || $hold < $hold_margin)} {
    return 0
  }
  if {$hold_only} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  } else {
    # Pin swaps, cloning and buffer removal change connections on cells
    # that stay in place, whose old wires the round would not find.
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  return 1
}

# A wire as its encoded opcodes and values, which name layers and vias by
# their database ids, and the same for every routed net
proc eco_wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set digest {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend digest [$wire getOpcode $i] [$wire getData $i]
  }
  return $digest
}

proc eco_wire_digests {} {
  set digests [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set digests [$net getName] [eco_wire_digest $net]
    }
  }
  return $digests
}

# The detailed router's report: each violation is a type line, a line of
# sources (net:NAME, inst:NAME, obstruction...) and a bbox line. A line of
# any other form stops the script.
proc eco_read_markers {file} {
  set markers {}
  if {![file exists $file]} {
    utl::error FLW 859 "eco: no detailed route report $file"
  }
  set fh [open $file]
  set type ""
  set srcs {}
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set srcs [string trim $list]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      close $fh
      utl::error FLW 860 "eco: unparsed line in $file: $line"
    }
  }
  close $fh
  return $markers
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set scan_repair [expr {[info exists ::env(RCU_SCAN_HOLD_REPAIR)] && $::env(RCU_SCAN_HOLD_REPAIR) eq "1"}]
set dbu [$block getDbUnitsPerMicron]
set markers [eco_read_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
utl::info FLW 861 "eco: [llength $markers] detailed route violations in the routed database"

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
# The filled database has no free site, so the fill comes out first and goes
# back once the new cells are placed and routed. The kit's fill list holds
# decap cells, which remove_fillers leaves in place (they are not spacers),
# so every cell of the list is deleted here by its master (none carries a
# signal).
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        utl::error FLW 868 "eco: fill cell [$inst getName] has a signal on [[$iterm getMTerm] getName]"
      }
    }
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info FLW 869 "eco: $fill_removed fill cells removed"
global_route -start_incremental

# Scripted changes, when given, come before the repairs and are counted as
# one of them.
set repaired 0
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
  incr repaired
}
if {$scan_repair} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  incr repaired [eco_repair scan $setup_margin $hold_margin 1]
}
eco_read_sdc $::env(RCU_SDC)
incr repaired [eco_repair func $setup_margin $hold_margin 0]

# Violations: the signal nets named are routed again, and a standard cell
# with a pin on such a net within 0.3 um of the marker is moved 1 um away
# from it (along the row, away from the marker's centre), to be legalized
# with the new cells. Supply and clock-tree structures are not moved.
set reroute [dict create]
set moved 0
foreach marker $markers {
  lassign $marker type srcs x0 y0 x1 y1 layer
  set mx [expr {($x0 + $x1) / 2.0}]
  # Names keep the backslashes of their escaped brackets, which a list
  # would take out.
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {![regexp {^net:(.+)$} $src -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set reroute $name $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "LOCKED"} {
        continue
      }
      set box [$inst getBBox]
      set gap [expr {max(max([$box xMin] / double($dbu) - $x1, $x0 - [$box xMax] / double($dbu)),
                         max([$box yMin] / double($dbu) - $y1, $y0 - [$box yMax] / double($dbu)))}]
      if {$gap > 0.3} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set dx [expr {$cx >= $mx ? 1.0 : -1.0}]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + int($dx * $dbu)}] [$box yMin]
      incr moved
      utl::info FLW 862 [format "eco: %s moved %+.1f um from the %s violation at (%.3f, %.3f) on %s" \
        [$inst getName] $dx $type $x0 $y0 $layer]
    }
  }
}
utl::info FLW 863 "eco: $repaired repair passes ran, $moved cells moved, [dict size $reroute] nets named by violations"

set changed [expr {$renamed > 0}]
if {$repaired > 0 || [llength $markers] > 0} {
  # Resized cells may grow, so they are legalized too.
  dict for {name was} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $was 0]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set touched $reroute
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      $inst setPlacementStatus PLACED
      if {[dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
      }
    } elseif {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} {
      continue
    }
    # A moved or resized flop's clock pin moves too, so clock nets count.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 855 "eco: [dict size $touched] nets to route again"
  # The incremental global route counts the detailed wires already in place
  # and reported congestion (GRT-0116) round the 189 new and moved cells of
  # the first round; the detailed router, which works on the real tracks,
  # takes the few overflowing edges.
  global_route -end_incremental -allow_congestion

  # Every other net keeps its wires. The detailed router leaves nets that
  # have wires alone in its first three passes and routes only the nets
  # without; from the fourth pass on it may rip up any net next to a
  # violation that is left. Its first two passes still visit every tile,
  # at a full route's memory (17 GB on the top).
  set kept [eco_wire_digests]
  # The timer is read again after the route; cleared, it leaves the router
  # about 0.25 GB more.
  sta::clear_sta
  set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 64}]
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $passes -verbose 1]
  # A pin without an access point (DRT-1231) can stop the router on a net
  # that was not touched: that net's wires are destroyed as well, and the
  # route runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$drt_args} message]} {
      break
    }
    if {$attempt >= 3 || ![string match {*DRT-1231*} $message]} {
      utl::error FLW 864 "eco: detailed route stopped: $message"
    }
    # The error carries only its code; the pin is named in the session's
    # log, which the flow writes as the session runs.
    set log_text ""
    set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {[file exists $log_file]} {
      set log_channel [open $log_file]
      set log_text [read $log_channel]
      close $log_channel
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$message\n$log_text"]
    set found 0
    foreach {line token} $pins {
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        set net [$iterm getNet]
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 865 "eco: DRT-1231 names no pin this script can find: $message"
    }
    utl::info FLW 866 "eco: DRT-1231, $found more nets destroyed, route attempt [expr {$attempt + 1}]"
  }

  # Nets the router changed besides those handed to it
  set compared 0
  set others {}
  dict for {name digest} $kept {
    if {[dict exists $touched $name]} {
      continue
    }
    incr compared
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_wire_digest $net] ne $digest} {
      lappend others $name
    }
  }
  utl::info FLW 873 "eco: $compared other routed nets compared, [llength $others] changed by the router"
  foreach name [lrange $others 0 19] {
    utl::info FLW 874 "eco: $name changed by the router"
  }

  if {![design_is_routed]} {
    utl::error FLW 856 "eco: nets are left unrouted"
  }
  set remaining [llength [eco_read_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]]
  utl::info FLW 867 "eco: $remaining detailed route violations after the round"
  filler_placement $::env(FILL_CELLS)
  global_connect
  set changed 1
  # The routed database's report now stands for the new wiring.
  file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  eco_extract $eco_spef
}

if {$scan_repair} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  utl::info FLW 857 "eco scan after the round: [eco_slack]"
}
eco_read_sdc $::env(RCU_SDC)
utl::info FLW 858 "eco func after the round: [eco_slack]"

# The database is written only when it changed, so that the stages after
# it stay up to date otherwise.
if {$changed} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
