# BOTH MODES AFTER GLOBAL ROUTING
# Reports functional and scan-mode slack on the global route's parasitics,
# each mode read from its own constraints, and leaves the functional
# constraints loaded for the stage's database. It changes nothing unless
# RCU_GRT_SCAN_HOLD_REPAIR is 1 (below).
#
# A scan-mode hold repair here was tried on the flow of commit 1487e66: on
# placement parasitics it took scan hold from -138.3 to -58.7 ps on the
# global route's estimate with 14,762 more buffers (46,347 cells to 61,109),
# the incremental global route that followed finished with congestion and
# dropped the trunk's rule, and the one after the functional repair stopped
# on GRT-0232 (congestion too high). The misses are the first flops behind
# the stream and scan inputs on trees that arrive up to 300 ps after the
# mean, so they are for the trees to mend, not for more buffers.

proc grt_post_constraints {sdc} {
  set ::clock_tree_built 1
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  # The port budgets are measured on the tree as the constraints are read.
  estimate_parasitics -global_routing
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc grt_post_slack {kind} {
  return [format "%.1f" [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}

grt_post_constraints $::env(RCU_SCAN_SDC)
utl::info FLW 870 "scan after global routing: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"
grt_post_constraints $::env(RCU_SDC)
utl::info FLW 872 "func after global routing: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"

# The tree stage now leaves scan hold within a few picoseconds, and what the
# route moves is repaired here when RCU_GRT_SCAN_HOLD_REPAIR is 1
# (grt_scan_hold.tcl); the functional constraints are loaded again after it.
if {[info exists ::env(RCU_GRT_SCAN_HOLD_REPAIR)] && $::env(RCU_GRT_SCAN_HOLD_REPAIR) eq "1"} {
  source [file join [file dirname [info script]] grt_scan_hold.tcl]
  grt_scan_hold_repair
  grt_post_constraints $::env(RCU_SCAN_SDC)
  utl::info FLW 877 "scan after the route's repair: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"
  grt_post_constraints $::env(RCU_SDC)
  utl::info FLW 878 "func after the route's repair: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"
}
