# SCAN-MODE HOLD AFTER GLOBAL ROUTING
# The tree stage repairs hold under the scan constraints on placement
# parasitics. On the second routed top, scan hold then read -148.7 ps on the
# global route's estimate and -92.1 ps at FF after routing (440 endpoints:
# stream inputs' first stage and scan_in into the pool's first flops, which
# the tester drives at the mean arrival while their flops are clocked up to
# 300 ps later). Here the stage repairs scan hold again, then repairs the
# functional paths that the new buffers may have slowed, and reports both
# modes on the global route's parasitics. Each repair is followed by
# legalization and an incremental global route of the nets it touched, and
# the guides are written again for the detailed router.

# The global route and its repair are kept as they stand before this hook
# changes anything, so that the repair below can be run again from them.
write_db $::env(RESULTS_DIR)/5_1_grt_before_scan_hold.odb

# Repair on global-route parasitics routes each touched net again and ran
# at about 70 endpoints a minute on this top, so the scan hold repair works
# on placement parasitics, as at the tree stage (scan hold read better
# routed than on the global route's estimate); the functional repair and
# every report use the global route's.
proc grt_post_constraints {sdc parasitics} {
  set ::clock_tree_built 1
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  # The port budgets are measured on the tree as the constraints are read.
  estimate_parasitics $parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
}

proc grt_post_slack {kind} {
  return [format "%.1f" [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}

proc grt_post_repair {report command} {
  global_route -start_incremental
  {*}$command
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report
}

set buffer_args {}
if {[info exists ::env(RCU_MAX_BUFFER_PERCENT)]} {
  lappend buffer_args -max_buffer_percent $::env(RCU_MAX_BUFFER_PERCENT)
}
set scan_args [list -hold -verbose {*}$buffer_args]
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  lappend scan_args -hold_margin $::env(HOLD_SLACK_MARGIN)
}

grt_post_constraints $::env(RCU_SCAN_SDC) -global_routing
utl::info FLW 870 "scan before repair after global routing: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"
grt_post_constraints $::env(RCU_SCAN_SDC) -placement
grt_post_repair congestion_post_scan_hold.rpt [list repair_timing {*}$scan_args]
grt_post_constraints $::env(RCU_SCAN_SDC) -global_routing
utl::info FLW 871 "scan after its hold repair: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"

grt_post_constraints $::env(RCU_SDC) -global_routing
utl::info FLW 872 "func after the scan repair: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"
grt_post_repair congestion_post_func_repair.rpt [list repair_timing_helper {*}$buffer_args]
utl::info FLW 873 "func after its repair: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"

grt_post_constraints $::env(RCU_SCAN_SDC) -global_routing
utl::info FLW 874 "scan at the end of the stage: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"

# The stage writes its database and constraints after this hook, in
# functional mode.
grt_post_constraints $::env(RCU_SDC) -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
