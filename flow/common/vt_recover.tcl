source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(VT_RECOVER_INPUT)] ? $::env(VT_RECOVER_INPUT) : "5_route.odb"}]
load_design $input [file rootname $input].sdc

set block [ord::get_db_block]
set db [ord::get_db]

# TIMING ON EXTRACTED PARASITICS
# Clearing the timer also drops the parasitics, and the scan constraints
# measure the tree's arrivals as they are read, so every change of mode
# extracts again first.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X

proc vt_read_sdc {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc vt_slack {} {
  return [format "setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), slew violations %d" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

# The functional constraints are read last, and the swaps are judged
# under them.
set modes {}
if {[info exists ::env(RCU_SCAN_SDC)] && $::env(RCU_SCAN_SDC) ne ""} {
  lappend modes scan $::env(RCU_SCAN_SDC)
}
lappend modes func $::env(RCU_SDC)
foreach {mode sdc} $modes {
  vt_read_sdc $sdc
  utl::info FLW 880 "vt recover $mode before: [vt_slack]"
}

source [file join [file dirname [info script]] vt_twins.tcl]
set twins [vt_twins]

# CANDIDATES
# Registers, clock gates and every cell on a clock net keep their flavor,
# because their delay moves clock arrivals. Only cells whose every output
# has the margin at the slow corner for setup and at the fast corner for
# hold are tried; the pin slacks are the worst over the corners loaded.
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 50.0}]
set hold_margin [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 15.0}]

# A cell's slack is the worst at its outputs and at the outputs that drive
# its inputs, because the new master's input capacitance moves the delay of
# those drivers too (faster drivers lost hold on paths that no swap touched).
proc vt_cell_slack {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isOutputSignal] || [$iterm isInputSignal])} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      continue
    }
    if {[sta::is_clock $pin]} {
      return {}
    }
    if {[$iterm isOutputSignal]} {
      lappend pins $pin
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        if {$driver ne "NULL"} {
          lappend pins $driver
        }
      }
    }
  }
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    foreach {key var} {slack_max setup slack_min hold} {
      set value [get_property $pin $key]
      if {[string is double -strict $value]} {
        set $var [expr {min([set $var], $value)}]
      }
    }
  }
  if {$setup >= 1e29 || $hold >= 1e29} {
    return {}
  }
  return [list $setup $hold]
}

# PORT PATHS
# Signoff times the ports against its own budgets, not against the
# constraints' reference register, so the slack read here between a port
# and its register is not signoff's. Those cells keep their flavor.
set port_cells [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend pending [list $net [$bterm getIoType]]
  }
}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net direction
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {($direction eq "INPUT") != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $port_cells $name]} {
      continue
    }
    dict set port_cells $name 1
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$onward && [$other getNet] ne "NULL"} {
        lappend pending [list [$other getNet] $direction]
      }
    }
  }
}
utl::info FLW 886 "vt recover: [dict size $port_cells] cells on port paths keep their flavor"

proc vt_candidates {flavor} {
  global block twins setup_margin hold_margin port_cells
  set list {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$flavor $master] || ![dict exists $twins $master]} {
      continue
    }
    if {[dict exists $port_cells [$inst getName]]} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      continue
    }
    set slack [vt_cell_slack $inst]
    if {$slack eq ""} {
      continue
    }
    lassign $slack setup hold
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      lappend list [list $setup $inst]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 0 $list] { lindex $entry 1 }]
}

proc vt_swap {name master} {
  if {![replace_cell [sta::find_instance $name] $master]} {
    utl::error FLW 885 "vt recover: $name cannot take $master"
  }
}

# Every swap is kept with the master it replaced, so that a cell can go back
# one step.
set history [dict create]

proc vt_step {name master} {
  global history
  dict lappend history $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  vt_swap $name $master
}

proc vt_back {name} {
  global history
  set masters [dict get $history $name]
  vt_swap $name [lindex $masters end]
  if {[llength $masters] == 1} {
    dict unset history $name
  } else {
    dict set history $name [lrange $masters 0 end-1]
  }
}

# Swapped cells that left the margin go back one step, until none is short.
proc vt_settle {names} {
  global setup_margin hold_margin
  set reverted 0
  while {1} {
    set short {}
    foreach name $names {
      set slack [vt_cell_slack [[ord::get_db_block] findInst $name]]
      if {$slack eq "" || [lindex $slack 0] < $setup_margin || [lindex $slack 1] < $hold_margin} {
        lappend short $name
      }
    }
    if {[llength $short] == 0} {
      return $reverted
    }
    set back [dict create]
    foreach name $short {
      vt_back $name
      dict set back $name 1
      incr reverted
    }
    set names [lmap name $names { if {[dict exists $back $name]} continue; set name }]
  }
}

# SWAPS
# Candidates go in batches, most slack first. Cells that a batch pushed
# under the margin are tried again in the next sweep with smaller batches,
# since a path shared by many swapped cells loses them all at once.
set batch_sizes [expr {[info exists ::env(VT_BATCHES)] ? $::env(VT_BATCHES) : "4000 1000 250"}]
foreach flavor {SL L} {
  foreach size $batch_sizes {
    set candidates [vt_candidates $flavor]
    set tried 0
    set reverted 0
    for {set start 0} {$start < [llength $candidates]} {incr start $size} {
      set batch {}
      foreach inst [lrange $candidates $start [expr {$start + $size - 1}]] {
        set name [$inst getName]
        vt_step $name [dict get $twins [[$inst getMaster] getName]]
        lappend batch $name
      }
      incr tried [llength $batch]
      incr reverted [vt_settle $batch]
    }
    incr reverted [vt_settle [dict keys $history]]
    utl::info FLW 881 "vt recover $flavor sweep of $size: [llength $candidates] candidates, [expr {$tried - $reverted}] kept, $reverted put back"
  }
}

# OTHER MODES
# Slower cells only add delay, so a mode read later can only take swaps
# back, and the functional mode keeps its margin.
foreach {mode sdc} [lrange $modes 0 end-2] {
  vt_read_sdc $sdc
  set reverted [vt_settle [dict keys $history]]
  utl::info FLW 882 "vt recover $mode: $reverted swaps put back"
}
foreach {mode sdc} $modes {
  vt_read_sdc $sdc
  utl::info FLW 883 "vt recover $mode after: [vt_slack]"
}

set moves [dict create]
dict for {name masters} $history {
  regexp {_(SL|L|R)$} [lindex $masters 0] -> from
  regexp {_(SL|L|R)$} [[[$block findInst $name] getMaster] getName] -> to
  dict incr moves "$from to $to"
}
utl::info FLW 884 "vt recover: [join [lmap {move count} $moves { format "%d %s" $count $move }] {, }]; margins $setup_margin ps setup and $hold_margin ps hold"

set output [expr {[info exists ::env(VT_RECOVER_OUTPUT)] ? $::env(VT_RECOVER_OUTPUT) : $input}]
write_db $::env(RESULTS_DIR)/$output
