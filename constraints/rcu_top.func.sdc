# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach port {0 1 2 3} {
  create_clock -name port${port}_clk -period 1600 [get_ports port${port}_clk]
}
set_clock_uncertainty -setup 48 [get_clocks port*_clk]
set_clock_uncertainty -hold 10 [get_clocks port*_clk]

create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# The flow leaves the mode pins free (RCU_MODE_PINS_FREE), because repair
# skips nets under case analysis and both nets span the die.
set mode_pins_free [expr {[info exists ::env(RCU_MODE_PINS_FREE)] && [string trim $::env(RCU_MODE_PINS_FREE)] eq "1"}]
if {!$mode_pins_free} {
  # Functional mode: every clock mux passes its own clock.
  set_case_analysis 0 [get_ports scan_mode]
  # Shift is off in functional mode; the chains' QN to SI arcs stay timed.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The ring and port clock muxes take their scan input from the top's
  # register tree. With scan_mode free, core_clk would reach the ring and
  # port trees through it, which functional mode never selects.
  set_disable_timing -from B1 -to Y [get_cells {u_ring_clock_mux.u_mux u_port*_clock_mux.u_mux}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The block's timing views are written without a driver, because the hub's
# own cells drive its pins there.
if {![info exists ::env(RCU_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set stream_inputs [get_ports {strm*_data[*] strm*_valid strm*_sof strm*_eof strm*_sos strm*_eos}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 560 $stream_inputs
set_input_delay {*}$core_outside -min 40 $stream_inputs
set_output_delay {*}$core_outside -max 500 [get_ports strm*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports strm*_ready]

# Every port clock register lies inside a partition, so where the partition
# is a timing model the mean arrival falls back to the clock edge, and the
# partition's short port_clk insertion counts against these budgets.
foreach port {0 1 2 3} {
  set link_outputs [get_ports "port${port}_tx_data\[*\] port${port}_tx_valid port${port}_tx_sof port${port}_tx_eof"]
  set link_outside [at_mean_arrival port${port}_clk]
  set_output_delay {*}$link_outside -max 720 $link_outputs
  set_output_delay {*}$link_outside -min 0 $link_outputs
  set_input_delay {*}$link_outside -max 640 [get_ports port${port}_tx_ready]
  set_input_delay {*}$link_outside -min 0 [get_ports port${port}_tx_ready]
}

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 8000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 8000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# The chain ends see core_clk in functional mode, at half its period.
set core_half [expr {[get_property [get_clocks core_clk] period] / 2}]
set_input_delay {*}$core_outside -max $core_half [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
set reset_ports [get_ports {core_rst_n ring_rst_n port*_rst_n}]
# Resets are asserted asynchronously and released through a synchronizer in
# each domain, so their pins get a bound instead of a clocked budget.
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
# Reset release is resynchronized, so no hold relation to any clock exists.
set_false_path -hold -from $reset_ports
# The partitions synchronize their own resets behind these pins.
set_max_delay 1250 -ignore_clock_latency -to [get_pins {u_port*/core_rst_n u_port*/port_rst_n}]
if {$mode_pins_free} {
  # With scan_mode free in the flow, the resets also reach the outputs
  # through the reset synchronizers' scan bypass, which functional mode never
  # selects, and the bound above then meets the outputs' external delay
  # (ring_rst_n to ring_out_valid, -6,908 ps), on which setup repair stops.
  set_false_path -from $reset_ports -to [all_outputs]
}

# RING BRIDGE CROSSINGS
# ring_clk and core_clk meet in the bridge's two-flop synchronizers and its
# Gray-pointer FIFO words, which are read only after their pointer has been
# synchronized, and at the lockup latches around the ring flops' scan
# segment. Both directions are bounded to one core_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring_clk and core_clk have no phase relation, so no path between them
# has a hold relation either: synchronizer first stages sample
# asynchronous data, and a FIFO word is read only after its pointer has
# passed a synchronizer. The bounds above stay.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same holds from core_clk into the ring side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# SCAN HOPS
# Each hop's lockup latch drives only the scan_in pin of the next partition,
# and that pin reaches only the SI pin of the chain's first scan flop. With
# scan_en at 0 every scan flop takes D, so the hop carries nothing in this
# mode; the first hop (launched on the falling edge of the top's tree) would
# otherwise be held to the partition's half-period scan_in budget. The hops
# are timed in scan mode. The latches exist from scan insertion on, so the
# synthesized netlist has none. The fan-out that the reason rests on is
# proved as the constraints are read, at this level: a hop latch
# (scan_lockup_hop<p>_<i>) may reach only u_port<p>/scan_in[i], or with the
# partition read as a netlist, only pins inside u_port<p>.
set hop_latches [get_pins -quiet scan_lockup_hop*/Q]
foreach pin $hop_latches {
  set latch [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {scan_lockup_hop(\d+)_(\d+)$} $latch -> index chain]} {
    error "scan hop latch $latch names no partition and chain"
  }
  foreach endpoint [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] {
    set reached [get_full_name $endpoint]
    if {$reached ne "u_port$index/scan_in\[$chain\]" && ![string match "u_port$index/*" $reached]} {
      error "scan hop $latch reaches $reached, not only the scan input of u_port$index"
    }
  }
}
if {[llength $hop_latches] > 0} {
  set_false_path -through $hop_latches
}

# CHAIN ENDS
# Each external chain ends in the scan flop scan_end_<i>, which takes the
# east partition's scan_out[i] about 900 um from the west pins and drives
# only the scan_out[i] pin through one buffer (flow/rcu_top/scan_insert.tcl).
# scan_out carries no function in this mode, so what the flop captures here
# reaches nothing that the block uses: the paths into it are false in
# functional mode and are timed in scan mode against scan_clk. The reason
# rests on the flop's fan-out, which is proved here each time the
# constraints are read: an end flop whose output reaches any endpoint other
# than its own scan_out pin stops the read. The flops exist from scan
# insertion on, so the synthesized netlist has none.
set end_flops [get_cells -quiet {scan_end_?}]
foreach flop $end_flops {
  set flop_name [get_full_name $flop]
  set chain [string range $flop_name end end]
  set reached {}
  foreach endpoint [get_fanout -from [get_pins $flop_name/QN] -flat -endpoints_only -trace_arcs all] {
    lappend reached [get_full_name $endpoint]
  }
  if {$reached ne [list "scan_out\[$chain\]"]} {
    error "chain end $flop_name reaches [llength $reached] endpoints ([lrange $reached 0 3]), not only scan_out\[$chain\]"
  }
}
if {[llength $end_flops] > 0} {
  # Chain-end captures carry scan data only; timed in scan mode. D and SI
  # take the same net, and the timer checks SI too although SE is tied low.
  set_false_path -to [get_pins {scan_end_?/D scan_end_?/SI}]
}
