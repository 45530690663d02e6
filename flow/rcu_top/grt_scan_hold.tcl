# SCAN-MODE HOLD AFTER GLOBAL ROUTING
# The tree stage repairs scan-mode hold on placement parasitics. On the
# global route's parasitics the long clock lines of scan mode (the scan_clk
# repeaters to the core clock mux and the scan branches) come out slower
# than the data lines that feed the first flops behind the tester inputs,
# and on run E scan hold went from -7.4 ps after the tree stage to -86.6 ps
# at FF after global routing (runs/top_route4.rst). The endpoints the route
# moved are repaired here on the route's own parasitics, the functional
# setup that the new buffers may cost is repaired after them, and the
# changed nets are routed again incrementally, before the guides are
# written once more for the detailed router.
#
# Called from grt_post.tcl, which defines grt_post_constraints and
# grt_post_slack, when RCU_GRT_SCAN_HOLD_REPAIR is 1. No configuration sets
# it: the step has run only in a test session on run F's global-route
# database, where the scan repair that follows the trim put back 972
# buffers and took functional setup to -205.5 ps (runs/top_route5.rst).

# HOLD BUFFERS ON INPUT PATHS
# The tester inputs' first flops need hold buffers in scan mode, and the
# same buffers count against the functional input budget. Read afresh on
# the built tree, the tree stage left more than scan hold needs: on run F's
# tree database one stream input carried 21 hold buffers, +98.7 ps of scan
# hold slack at FF (+150.1 ps of functional hold) and -90.5 ps of
# functional setup at SS. On each functional path from an input port
# within trim_below of a setup miss, hold buffers are taken out from the
# port side while the endpoint's scan and functional hold slack, less the
# margin, covers their delay on the hold paths. Where a buffer also feeds
# other endpoints, each of them must cover it.
namespace eval input_hold_trim {
  variable trim_below 50.0
}

proc input_hold_trim::pin_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc input_hold_trim::instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Hold buffers on a path and each one's cell delay in ps, port side first.
proc input_hold_trim::path_buffers {path} {
  set block [ord::get_db_block]
  set buffers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst_name [instance_of $pin_name]
    if {$previous ne "" && [string match hold* $inst_name] && [instance_of [lindex $previous 0]] eq $inst_name} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [list $inst_name [expr {$arrival - [lindex $previous 1]}]]
      }
    }
    set previous [list $pin_name $arrival]
  }
  return $buffers
}

# Worst hold slack in ps over every path through a pin, under the
# constraints loaded, over the corners.
proc input_hold_trim::hold_through {pin_name} {
  set slack [get_property [get_pins [pin_pattern $pin_name]] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# Functional constraints loaded: the worst setup path of each endpoint
# behind an input port within trim_below of a miss.
proc input_hold_trim::candidates {} {
  variable trim_below
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $trim_below] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} {
      continue
    }
    lappend paths $path
  }
  return $paths
}

# Removes the buffers that both modes allow; returns their number. A
# buffer's allowance is the worst hold slack of any path through it, in
# either mode, less the margin; along one input path the buffers taken out
# together must fit the smallest allowance among them, so that no path
# through any of them loses more than that.
proc input_hold_trim::run {margin} {
  grt_post_constraints $::env(RCU_SDC)
  set chains {}
  set delay [dict create]
  foreach path [candidates] {
    set chain {}
    foreach entry [path_buffers $path] {
      lassign $entry name d
      lappend chain $name
      dict set delay $name $d
    }
    if {[llength $chain] > 0} {
      lappend chains $chain
    }
  }
  utl::info FLW 879 "input hold trim: [llength $chains] input paths within $input_hold_trim::trim_below ps of a setup miss carry hold buffers"
  if {[llength $chains] == 0} {
    return 0
  }
  set allowance [dict create]
  dict for {name d} $delay {
    dict set allowance $name [expr {[hold_through $name/Y] - $margin}]
  }
  grt_post_constraints $::env(RCU_SCAN_SDC)
  dict for {name d} $delay {
    dict set allowance $name [expr {min([dict get $allowance $name], [hold_through $name/Y] - $margin)}]
  }
  # Per input path: the delay taken out of it so far and the smallest
  # allowance among the buffers taken out of it. A buffer on several paths
  # must fit each of them.
  set on_paths [dict create]
  set index 0
  foreach chain $chains {
    foreach name $chain {
      dict lappend on_paths $name $index
    }
    set total($index) 0.0
    set limit($index) 1e9
    incr index
  }
  set removed [dict create]
  foreach chain $chains {
    foreach name $chain {
      if {[dict exists $removed $name]} {
        continue
      }
      set d [dict get $delay $name]
      set own [dict get $allowance $name]
      set fits 1
      foreach j [lsort -unique [dict get $on_paths $name]] {
        if {$total($j) + $d > min($limit($j), $own)} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        continue
      }
      foreach j [lsort -unique [dict get $on_paths $name]] {
        set total($j) [expr {$total($j) + $d}]
        set limit($j) [expr {min($limit($j), $own)}]
      }
      dict set removed $name 1
    }
  }
  set names [dict keys $removed]
  if {[llength $names] > 0} {
    # The route is opened for the changed nets only once the timing above
    # has been read: inside an incremental round the nets a removal joins
    # have no route for the estimate.
    global_route -start_incremental
    remove_buffers {*}$names
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_trim.rpt
  }
  utl::info FLW 880 "input hold trim: [llength $names] of [dict size $delay] hold buffers removed"
  return [llength $names]
}

proc grt_scan_hold_repair {} {
  set margin 0
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  set buffer_args {}
  if {[info exists ::env(RCU_MAX_BUFFER_PERCENT)]} {
    set buffer_args [list -max_buffer_percent $::env(RCU_MAX_BUFFER_PERCENT)]
  }

  input_hold_trim::run $margin
  grt_post_constraints $::env(RCU_SCAN_SDC)
  set before [grt_post_slack min]
  utl::info FLW 873 "scan hold before the route's repair: $before ps"
  if {$before < $margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin {*}$buffer_args -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
    estimate_parasitics -global_routing
    utl::info FLW 874 "scan hold after the route's repair: [grt_post_slack min] ps"
  }

  # The functional side of the same paths: setup only, every buffer kept.
  grt_post_constraints $::env(RCU_SDC)
  set setup [grt_post_slack max]
  utl::info FLW 875 "func after the scan repair: setup $setup ps, hold [grt_post_slack min] ps"
  if {$setup < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 {*}$buffer_args -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold_setup.rpt
    estimate_parasitics -global_routing
    utl::info FLW 876 "func after its setup repair: setup [grt_post_slack max] ps, hold [grt_post_slack min] ps"
  }
  write_guides $::env(RESULTS_DIR)/route.guide
}
