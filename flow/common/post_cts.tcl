# DELAY CHAINS
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] regions.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_trim::run core_clk

# SCAN CLOCK BALANCE
# RCU_CLOCK_PAD names the long clock, the short clock and its port.
if {[info exists ::env(RCU_CLOCK_PAD)] && $::env(RCU_CLOCK_PAD) ne ""} {
  source [file join [file dirname [info script]] clock_pad.tcl]
  clock_pad::run {*}$::env(RCU_CLOCK_PAD) BUFx4_ASAP7_75t_L 60
}

# CHAINS BY LEAF
if {[info exists ::env(RCU_SCAN_RESTITCH)] && $::env(RCU_SCAN_RESTITCH) eq "1"} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  estimate_parasitics -placement
}
region_adopt
detailed_placement

# SCAN-MODE HOLD
# In scan shift one clock reaches every register through trees of different
# length, so paths between them (the link synchronizers' first stages, the
# chain hops between the trees, outputs launched from the short tree) can
# miss hold in that mode alone. RCU_SCAN_HOLD_REPAIR repairs hold under the
# scan constraints first; the functional repair that follows keeps the
# buffers unless a functional path needs the time.
# The port-budget helper refuses a second input delay with a reference pin
# on a port; clearing the timer removes every delay, so its record of them
# is cleared with it.
# Clearing the timer also drops the parasitics, and the scan constraints
# measure the tree's arrivals as they are read, so the estimate is made
# again before any constraints are read.
proc clear_constraints {} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
}
if {[info exists ::env(RCU_SCAN_HOLD_REPAIR)] && $::env(RCU_SCAN_HOLD_REPAIR) eq "1"} {
  clear_constraints
  read_sdc $::env(RCU_SCAN_SDC)
  estimate_parasitics -placement
  utl::info FLW 861 [format "scan hold before repair: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set scan_args [list -hold -verbose]
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    lappend scan_args -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  if {[info exists ::env(RCU_MAX_BUFFER_PERCENT)]} {
    lappend scan_args -max_buffer_percent $::env(RCU_MAX_BUFFER_PERCENT)
  }
  repair_timing {*}$scan_args
  utl::info FLW 862 [format "scan hold after repair: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  region_adopt
  detailed_placement
}

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again on the built tree before timing repair.
clear_constraints
read_sdc $::env(RCU_SDC)
estimate_parasitics -placement
set repair_args {}
if {[info exists ::env(RCU_MAX_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(RCU_MAX_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args
region_adopt
detailed_placement
if {[info exists ::env(RCU_SCAN_HOLD_REPAIR)] && $::env(RCU_SCAN_HOLD_REPAIR) eq "1"} {
  set func_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  clear_constraints
  read_sdc $::env(RCU_SCAN_SDC)
  estimate_parasitics -placement
  utl::info FLW 863 [format "after functional repair: func setup %.1f ps, scan hold %.1f ps" $func_setup [expr {[sta::worst_slack_cmd min] * 1e12}]]
  clear_constraints
  read_sdc $::env(RCU_SDC)
  estimate_parasitics -placement
}
check_placement -verbose
global_connect
