# DELAY CHAINS
source [file join [file dirname [info script]] clock_trim.tcl]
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
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again on the built tree before timing repair.
sta::clear_sta
read_sdc $::env(RCU_SDC)
estimate_parasitics -placement
set repair_args {}
if {[info exists ::env(RCU_MAX_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(RCU_MAX_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
global_connect
