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
# first. It is read once for each corner: read once with both corners
# loaded, the fast corner's clock nets came out without their wire delay,
# and a hold miss of -8.2 ps behind a fine-grained gate read +23.2 ps.
proc eco_read_sdc {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::eco_spef
    }
  } else {
    read_spef $::eco_spef
  }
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

# Repairs under the constraints loaded; returns 1 if it ran. A repair runs
# only on a violation, and then works to the margins.
proc eco_violated {hold_only} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [expr {($setup < 0 && !$hold_only) || $hold < 0}]
}

proc eco_repair {label setup_margin hold_margin hold_only} {
  utl::info FLW 854 "eco $label before: [eco_slack]"
  if {![eco_violated $hold_only]} {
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

set dbu [$block getDbUnitsPerMicron]
set markers [eco_read_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
utl::info FLW 861 "eco: [llength $markers] detailed route violations in the routed database"

# THRESHOLD SWAPS
# A hold miss is first taken by a slower threshold twin of a cell on its
# data path, the launching register included, which changes no wire. A
# swap stays only while every path through the cell keeps the setup margin
# under the functional constraints. Scan mode goes first, and its swaps are
# judged again under the functional constraints before that mode's own.
source [file join [file dirname [info script]] vt_twins.tcl]
set twins [vt_twins]
set swapped [dict create]
set swap_tried [dict create]

# Worst setup slack over a cell's signal pins and the drivers of its
# inputs, whose load the new master changes. Cells are handled as timer
# objects throughout, since the database escapes the brackets in register
# names and the timer does not.
proc eco_setup_slack {inst} {
  set worst 1e30
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::is_clock $pin]} {
      continue
    }
    set pins [list $pin]
    if {[sta::pin_direction $pin] eq "input" && [$pin net] ne "NULL"} {
      lappend pins {*}[get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
    }
    foreach other $pins {
      set value [get_property $other slack_max]
      if {[string is double -strict $value]} {
        set worst [expr {min($worst, $value)}]
      }
    }
  }
  $iterator finish
  return $worst
}

proc eco_master {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

# Cells of a path's data part with a slower twin, from the launch onwards,
# without cells that drive a clock. The capturing register comes last: its
# twin changes the hold time and the load on its data pin, which can help
# or hurt, so its swap stays only where the path gains.
proc eco_path_cells {end} {
  global twins
  set capture [[get_property $end endpoint] instance]
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq $capture || $inst in $cells || ![dict exists $twins [eco_master $inst]]} {
      continue
    }
    set drives_clock 0
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
        set drives_clock 1
      }
    }
    $iterator finish
    if {!$drives_clock} {
      lappend cells $inst
    }
  }
  if {[dict exists $twins [eco_master $capture]]} {
    lappend cells $capture
  }
  return $cells
}

proc eco_swap {inst master} {
  if {![replace_cell $inst $master]} {
    utl::error FLW 875 "eco: [sta::get_full_name $inst] cannot take $master"
  }
}

# Rounds of one swap on each failing path, at most 12. A cell whose swap
# costs setup, or gains its path no hold, goes back to its old master and is
# not tried again.
proc eco_hold_swaps {label margin setup_margin check_setup} {
  global twins swapped swap_tried
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set chosen {}
    set ends [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                   -slack_max $margin] {
      if {[$end slack] * 1e12 >= $margin} {
        continue
      }
      foreach inst [eco_path_cells $end] {
        if {![dict exists $swap_tried $inst]} {
          if {$inst ni $chosen} {
            lappend chosen $inst
            dict set ends $inst [get_property $end endpoint]
          }
          break
        }
      }
    }
    if {[llength $chosen] == 0} {
      break
    }
    set before [dict create]
    foreach inst $chosen {
      set master [eco_master $inst]
      dict set before $inst [list $master [eco_setup_slack $inst] [get_property [dict get $ends $inst] slack_min]]
      eco_swap $inst [dict get $twins $master]
    }
    set kept 0
    foreach inst $chosen {
      lassign [dict get $before $inst] master setup hold
      if {($check_setup && [eco_setup_slack $inst] < min($setup_margin, $setup))
          || [get_property [dict get $ends $inst] slack_min] <= $hold} {
        eco_swap $inst $master
        dict set swap_tried $inst 1
        continue
      }
      if {![dict exists $swapped $inst]} {
        dict set swapped $inst $master
      }
      utl::info FLW 886 "eco: [sta::get_full_name $inst] $master to [eco_master $inst]"
      incr kept
    }
    incr count $kept
    utl::info FLW 876 "eco $label swap round $round: [llength $chosen] tried, $kept kept, [eco_slack]"
  }
  return $count
}

# Scan-mode swaps that cost functional setup go back.
proc eco_check_swaps {setup_margin} {
  global swapped swap_tried
  set undone 0
  dict for {inst master} $swapped {
    if {[eco_setup_slack $inst] < $setup_margin} {
      eco_swap $inst $master
      dict unset swapped $inst
      dict set swap_tried $inst 1
      incr undone
    }
  }
  return $undone
}

# SETUP SWAPS
# A setup miss, or a path inside the setup margin, is taken the other way:
# a faster twin (RVT to LVT, LVT to SLVT) of a cell on its data path, kept
# only where the path gains and the hold slack through the cell keeps the
# hold margin. Cells swapped for hold are not taken.
set faster [vt_faster_twins]
set sped [dict create]

# Worst hold slack over a cell's signal pins
proc eco_cell_hold {inst} {
  set worst 1e30
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::is_clock $pin]} {
      continue
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  $iterator finish
  return $worst
}

proc eco_setup_swaps {label margin hold_margin} {
  global faster sped swapped swap_tried
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set chosen {}
    set ends [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                   -slack_max $margin] {
      if {[$end slack] * 1e12 >= $margin} {
        continue
      }
      set capture [[get_property $end endpoint] instance]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::is_clock $pin] || [sta::pin_direction $pin] ne "output"} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq $capture || [dict exists $swap_tried $inst] || [dict exists $swapped $inst]
            || ![dict exists $faster [eco_master $inst]]} {
          continue
        }
        if {$inst ni $chosen} {
          lappend chosen $inst
          dict set ends $inst [get_property $end endpoint]
        }
        break
      }
    }
    if {[llength $chosen] == 0} {
      break
    }
    set before [dict create]
    foreach inst $chosen {
      set master [eco_master $inst]
      dict set before $inst [list $master [eco_cell_hold $inst] [get_property [dict get $ends $inst] slack_max]]
      eco_swap $inst [dict get $faster $master]
    }
    set kept 0
    foreach inst $chosen {
      lassign [dict get $before $inst] master hold setup
      if {[eco_cell_hold $inst] < min($hold_margin, $hold)
          || [get_property [dict get $ends $inst] slack_max] <= $setup} {
        eco_swap $inst $master
        dict set swap_tried $inst 1
        continue
      }
      if {![dict exists $sped $inst]} {
        dict set sped $inst $master
      }
      utl::info FLW 887 "eco: [sta::get_full_name $inst] $master to [eco_master $inst]"
      incr kept
    }
    incr count $kept
    utl::info FLW 883 "eco $label setup swap round $round: [llength $chosen] tried, $kept kept, [eco_slack]"
  }
  return $count
}

# Setup swaps of one mode that cost the other mode's hold margin go back.
proc eco_check_sped {hold_margin} {
  global sped swap_tried
  set undone 0
  dict for {inst master} $sped {
    if {[eco_cell_hold $inst] < $hold_margin} {
      eco_swap $inst $master
      dict unset sped $inst
      dict set swap_tried $inst 1
      incr undone
    }
  }
  return $undone
}

# HOLD CHAIN TRIM
# Hold buffers on a path that misses setup under the functional
# constraints come out where the chain holds more hold slack than it
# needs. The tree stage sizes them for scan shift on placement parasitics,
# and on routed parasitics a chain can hold several times the margin. Each
# chain keeps its buffers nearest the capturing register, and gives up one
# buffer for every ECO_TRIM_STEP ps by which its worst hold slack in either
# mode exceeds the hold margin. A hold miss left is repaired afterwards.
set trim_step [expr {[info exists ::env(ECO_TRIM_STEP)] ? $::env(ECO_TRIM_STEP) : 20.0}]

# Hold buffers on each failing setup path, from its start, each chain once
proc eco_hold_chains {} {
  set chains {}
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] >= 0} {
      continue
    }
    set chain {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [$pin instance]
      set name [sta::get_full_name $inst]
      if {[string match hold* [lindex [split $name /] end]] && [string match BUF* [eco_master $inst]]
          && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend chain $inst
      }
    }
    if {[llength $chain] > 0} {
      lappend chains $chain
    }
  }
  return $chains
}

proc eco_hold_slack {inst} {
  set worst 1e30
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} {
      set value [get_property $pin slack_min]
      if {[string is double -strict $value]} {
        set worst [expr {min($worst, $value)}]
      }
    }
  }
  $iterator finish
  return $worst
}

# A buffer's loads go to its input net, and the buffer and its output net
# are deleted. Returns the input net, whose wire is destroyed, or NULL for
# a buffer that drives a port.
proc eco_remove_buffer {inst} {
  set buffer [sta::sta_to_db_inst $inst]
  set input NULL
  set output NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return NULL
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  return $input
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set scan_repair [expr {[info exists ::env(RCU_SCAN_HOLD_REPAIR)] && $::env(RCU_SCAN_HOLD_REPAIR) eq "1"}]
set trim {}
eco_read_sdc $::env(RCU_SDC)
set chains [eco_hold_chains]
if {[llength $chains] > 0} {
  set func_hold [dict create]
  foreach chain $chains {
    foreach inst $chain {
      dict set func_hold $inst [eco_hold_slack $inst]
    }
  }
  if {$scan_repair} {
    eco_read_sdc $::env(RCU_SCAN_SDC)
  }
  foreach chain $chains {
    set slack 1e30
    foreach inst $chain {
      set slack [expr {min($slack, [dict get $func_hold $inst])}]
      if {$scan_repair} {
        set slack [expr {min($slack, [eco_hold_slack $inst])}]
      }
    }
    set count [expr {min([llength $chain], int(floor(($slack - $hold_margin) / $trim_step)))}]
    if {$count > 0} {
      lappend trim {*}[lrange $chain 0 [expr {$count - 1}]]
    }
  }
}
utl::info FLW 881 "eco: [llength $chains] hold chains on failing setup paths, [llength $trim] buffers to take out"

if {$scan_repair} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  set scan_swaps [eco_hold_swaps scan $hold_margin $setup_margin 0]
  eco_read_sdc $::env(RCU_SDC)
  set undone [eco_check_swaps $setup_margin]
  utl::info FLW 877 "eco: $scan_swaps scan-mode swaps, $undone of them undone for functional setup"
} else {
  eco_read_sdc $::env(RCU_SDC)
}
eco_hold_swaps func $hold_margin $setup_margin 1
utl::info FLW 878 "eco: [dict size $swapped] cells on a slower threshold"

eco_setup_swaps func $setup_margin $hold_margin
if {$scan_repair} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  set undone [eco_check_sped $hold_margin]
  eco_setup_swaps scan $setup_margin $hold_margin
  eco_read_sdc $::env(RCU_SDC)
  incr undone [eco_check_sped $hold_margin]
  utl::info FLW 884 "eco: $undone setup swaps undone for the other mode's hold"
}
utl::info FLW 885 "eco: [dict size $sped] cells on a faster threshold"

# A round of new cells and routing follows only on a violation left, a
# detailed route violation or a scripted change.
set round_needed [expr {[llength $markers] > 0 || [llength $trim] > 0 || [eco_violated 0] ||
  ([info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne "")}]
if {$scan_repair && !$round_needed} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  set round_needed [eco_violated 1]
}
utl::info FLW 879 "eco: round of new cells [expr {$round_needed ? {needed} : {not needed}}]"
set changed [expr {$renamed > 0 || [dict size $swapped] > 0 || [dict size $sped] > 0}]

if {$round_needed} {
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

  set trimmed [dict create]
  foreach inst $trim {
    set net [eco_remove_buffer $inst]
    if {$net ne "NULL"} {
      dict set trimmed [$net getName] $net
    }
  }
  utl::info FLW 882 "eco: [llength $trim] hold buffers taken out, [dict size $trimmed] input nets to route again"

  # Scripted changes, when given (a list of scripts, run in order), come
  # before the repairs and are counted as one of them. Each runs in a scope
  # of its own, so that its variables cannot overwrite the round's.
  set repaired 0
  if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    foreach edit $::env(ECO_EDIT_TCL) {
      apply {{script} {source $script}} $edit
    }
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

  if {$repaired > 0 || [llength $markers] > 0 || [dict size $trimmed] > 0} {
    # Resized cells may grow, so they are legalized too.
    dict for {name was} $placed {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $was 0]} {
        $inst setPlacementStatus PLACED
      }
    }
    detailed_placement
    set touched [dict merge $reroute $trimmed]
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
