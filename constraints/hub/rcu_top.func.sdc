# The hub names its instance of rcu_top in rcu_instance, and the corner it
# analyses (slow or fast) in rcu_corner, before it reads this file.
if {![info exists rcu_instance]} {
  error "set rcu_instance to the hub's instance of rcu_top before reading this file"
}
if {![info exists rcu_corner] || $rcu_corner ni {slow fast}} {
  error "set rcu_corner to slow or fast before reading this file"
}

# A run on the block's Liberty views sets rcu_budgets to 0 and leaves the
# pins to the views' own checks. An external delay on a pin of the block
# ends the path there, and the view's setup and hold at that pin are then
# no longer reported.
if {![info exists rcu_budgets]} {
  set rcu_budgets 1
}

# CLOCKS
# Each clock is defined where it enters the block. The block's own core_clk
# and ring_clk budgets count from the clock's arrival at one of its port
# registers, so the budgets below add that arrival, early or late, at the
# corner analysed. The port clock budgets count from the pin.
create_clock -name core_clk -period 1250 [get_pins $rcu_instance/core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach port {0 1 2 3} {
  create_clock -name port${port}_clk -period 1600 [get_pins $rcu_instance/port${port}_clk]
}
set_clock_uncertainty -setup 48 [get_clocks {port0_clk port1_clk port2_clk port3_clk}]
set_clock_uncertainty -hold 10 [get_clocks {port0_clk port1_clk port2_clk port3_clk}]

create_clock -name ring_clk -period 20000 [get_pins $rcu_instance/ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# Functional mode: every clock mux in the block passes its own clock.
set_case_analysis 0 [get_pins $rcu_instance/scan_mode]
set_case_analysis 0 [get_pins $rcu_instance/scan_en]

# DERATES
# The block's SRAM macros ship a typical view only. A flat analysis on the
# block's netlists gives them 10% where the rest of the design has 5%, as
# the block was closed.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeram*]

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer
# in every domain of the block, so no path through these pins has a hold
# relation to any clock. Their setup stays timed.
set_false_path -hold -through [get_pins "$rcu_instance/core_rst_n $rcu_instance/ring_rst_n $rcu_instance/port*_rst_n"]

# INSIDE THE TOP
# A flat analysis on the block's netlists needs the block's own crossing and
# scan exceptions. The Liberty views hide these paths, so the exceptions
# apply only where the top's netlist is read.
if {[llength [get_cells -quiet $rcu_instance/scan_end_?]] > 0} {
  # ring_clk and core_clk meet in the ring bridge's two-flop synchronizers
  # and Gray-pointer FIFO words, which are read only after their pointer has
  # been synchronized. Both directions are bounded to one core_clk period,
  # and no path between the two clocks has a hold relation.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

  # Each scan hop's lockup latch reaches only the scan input of the next
  # partition, and each chain-end flop only its scan_out pin. Neither carries
  # anything with scan_en at 0, and both are timed in scan mode. The fan-out
  # is proved each time the block's own constraints are read.
  set_false_path -through [get_pins $rcu_instance/scan_lockup_hop*/Q]
  set_false_path -to [get_pins "$rcu_instance/scan_end_?/D $rcu_instance/scan_end_?/SI"]
}

# INSIDE THE PARTITIONS
# These apply where the partition's netlist is read under each instance.
foreach port {0 1 2 3} {
  set partition $rcu_instance/u_port$port
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    continue
  }

  # Gray pointers and the up flags of the link crossing enter two-flop
  # synchronizers. Each path is bounded to one core_clk period, so that the
  # pointer bits stay within one sample of each other, and the first stages
  # have no hold relation to the sending clock.
  set core_to_port [get_pins "$partition/u_link_cdc.u_write_sync.sync_first*/D $partition/u_link_cdc.u_core_up_sync.sync_first*/D"]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_port
  set_false_path -hold -from [get_clocks core_clk] -to $core_to_port
  set port_to_core [get_pins "$partition/u_link_cdc.u_read_sync.sync_first*/D $partition/u_link_cdc.u_port_up_sync.sync_first*/D"]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks port${port}_clk] -to $port_to_core
  set_false_path -hold -from [get_clocks port${port}_clk] -to $port_to_core

  # A link word is read on the port clock only after the write pointer that
  # covers it has passed the synchronizer, and it is held for at least two
  # port cycles after the pointer moves.
  set link_entries [get_cells $partition/u_link_cdc.entry*]
  set_max_delay 1250 -ignore_clock_latency -from $link_entries -to [get_clocks port${port}_clk]
  set_false_path -hold -from $link_entries -to [get_clocks port${port}_clk]

  # The chain passes between the core_clk and port clock flops through
  # lockup latches, a path that only shift uses. Shift hold across them is
  # checked in scan mode.
  set lockup_outputs [get_pins $partition/scan_lockup_*/Q]
  set_max_delay 1250 -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}

# REFERENCE ARRIVAL
# Early and late clock arrival (ps) behind the pin at the register that the
# block's budgets count from (make rcu_top-hub-arrival), measured on the
# routed top with its extracted parasitics.
set rcu_arrival [dict get {
  slow {core_clk {523.5 606.3} ring_clk {142.0 169.7}}
  fast {core_clk {327.7 377.1} ring_clk {82.5 97.5}}
} $rcu_corner]
lassign [dict get $rcu_arrival core_clk] core_early core_late
lassign [dict get $rcu_arrival ring_clk] ring_early ring_late

# PORT BUDGETS
if {$rcu_budgets} {
  # Each budget is the block's own turned round and moved by the arrival.
  # The block takes a stream input up to 560 ps after its register's edge
  # (40 ps at the earliest), so the hub must have it at the pin 690 ps,
  # less the late arrival, before the next pin edge, and hold it 40 ps past
  # the early arrival. The block gives strm_ready 500 ps of the period
  # outside, so it may arrive 750 ps after the late arrival, and not before
  # the early one.
  set stream_inputs [get_pins "$rcu_instance/strm*_data\[*\] $rcu_instance/strm*_valid $rcu_instance/strm*_sof $rcu_instance/strm*_eof $rcu_instance/strm*_sos $rcu_instance/strm*_eos"]
  set_output_delay -clock core_clk -max [expr {690 - $core_late}] $stream_inputs
  set_output_delay -clock core_clk -min [expr {-40 - $core_early}] $stream_inputs
  set_input_delay -clock core_clk -max [expr {750 + $core_late}] [get_pins $rcu_instance/strm*_ready]
  set_input_delay -clock core_clk -min $core_early [get_pins $rcu_instance/strm*_ready]

  # The link layer has 720 ps of the period after the tx outputs, so they
  # may arrive 880 ps after the edge. It takes up to 640 ps to drive
  # tx_ready, which must be at the pin 960 ps before the next edge.
  foreach port {0 1 2 3} {
    set link_outputs [get_pins "$rcu_instance/port${port}_tx_data\[*\] $rcu_instance/port${port}_tx_valid $rcu_instance/port${port}_tx_sof $rcu_instance/port${port}_tx_eof"]
    set_input_delay -clock port${port}_clk -max 880 $link_outputs
    set_input_delay -clock port${port}_clk -min 0 $link_outputs
    set_output_delay -clock port${port}_clk -max 960 [get_pins $rcu_instance/port${port}_tx_ready]
    set_output_delay -clock port${port}_clk -min 0 [get_pins $rcu_instance/port${port}_tx_ready]
  }

  # Ring, 8 ns outside in each direction
  set_output_delay -clock ring_clk -max [expr {12000 - $ring_late}] [get_pins $rcu_instance/ring_in_*]
  set_output_delay -clock ring_clk -min [expr {-$ring_early}] [get_pins $rcu_instance/ring_in_*]
  set_input_delay -clock ring_clk -max [expr {12000 + $ring_late}] [get_pins $rcu_instance/ring_out_*]
  set_input_delay -clock ring_clk -min $ring_early [get_pins $rcu_instance/ring_out_*]

  # The chain ends are clocked by core_clk in functional mode, and the block
  # leaves half the period outside at each.
  set_output_delay -clock core_clk -max [expr {625 - $core_late}] [get_pins "$rcu_instance/scan_in\[*\]"]
  set_output_delay -clock core_clk -min [expr {-$core_early}] [get_pins "$rcu_instance/scan_in\[*\]"]
  set_input_delay -clock core_clk -max [expr {625 + $core_late}] [get_pins "$rcu_instance/scan_out\[*\]"]
  set_input_delay -clock core_clk -min $core_early [get_pins "$rcu_instance/scan_out\[*\]"]
}
