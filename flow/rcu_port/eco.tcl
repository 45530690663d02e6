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

# TIMING
# Routed wires differ from the estimates that repair saw, so the last setup
# and hold misses are repaired on the extracted database. Only new and
# resized cells may move, and only their nets are routed again. With
# RCU_SCAN_HOLD_REPAIR, hold is first repaired under the scan constraints,
# then setup and hold under the functional ones.
set changed [expr {$renamed > 0}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Clearing the timer also drops the parasitics, and the scan constraints
# measure the tree's arrivals as they are read, so the extraction is done
# again first.
proc eco_read_sdc {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc eco_pass {label setup_margin hold_margin hold_only} {
  set block [ord::get_db_block]
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 854 [format "eco %s before: setup %.1f ps, hold %.1f ps" $label $setup_before $hold_before]
  if {!(($setup_before < $setup_margin && !$hold_only) || $hold_before < $hold_margin)} {
    return 0
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  # The filled database has no free site, so the filler cells come out
  # first and go back once the new cells are placed and routed.
  remove_fillers
  global_route -start_incremental
  if {$hold_only} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  } else {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  }
  detailed_placement

  set touched {}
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
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 855 "eco $label: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 856 "eco: nets are left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  utl::info FLW 857 [format "eco %s after: setup %.1f ps, hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return 1
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[info exists ::env(RCU_SCAN_HOLD_REPAIR)] && $::env(RCU_SCAN_HOLD_REPAIR) eq "1"} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  if {[eco_pass scan $setup_margin $hold_margin 1]} {
    set changed 1
  }
}
eco_read_sdc $::env(RCU_SDC)
if {[eco_pass func $setup_margin $hold_margin 0]} {
  set changed 1
}
if {[info exists ::env(RCU_SCAN_HOLD_REPAIR)] && $::env(RCU_SCAN_HOLD_REPAIR) eq "1"} {
  eco_read_sdc $::env(RCU_SCAN_SDC)
  utl::info FLW 858 [format "eco scan after the functional pass: hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The database is written only when it changed, so that the stages after
# it stay up to date otherwise.
if {$changed} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
