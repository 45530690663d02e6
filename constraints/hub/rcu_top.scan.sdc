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
# Every clock root in the block takes scan_clk in scan shift, so the
# functional clock pins are idle. The block's own scan budgets count from
# scan_clk's arrival at one of its port registers, so the budgets below add
# that arrival, early or late, at the corner analysed.
create_clock -name scan_clk -period 10000 [get_pins $rcu_instance/scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
set_case_analysis 1 [get_pins $rcu_instance/scan_mode]
# scan_en is left free, so that shift and capture are timed together. Held
# at 1 it would leave the block's gated registers untimed, because every
# clock gate takes scan_en on its test enable.
# The tester holds every reset released through shift, since a reset would
# clear the chains.
set_case_analysis 1 [get_pins "$rcu_instance/core_rst_n $rcu_instance/ring_rst_n $rcu_instance/port*_rst_n"]

# DERATES
# The block's SRAM macros ship a typical view only. A flat analysis on the
# block's netlists gives them 10% where the rest of the design has 5%, as
# the block was closed.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeram*]

# REFERENCE ARRIVAL
# Early and late scan_clk arrival (ps) behind the pin at the register that
# the block's scan budgets count from (make rcu_top-hub-arrival), measured
# on the routed top with its extracted parasitics.
lassign [dict get {slow {1204.9 1387.8} fast {823.1 943.5}} $rcu_corner] scan_early scan_late

# PORT BUDGETS
if {$rcu_budgets} {
  # The block leaves half the scan_clk period outside on every input and
  # output, counted from its reference register, so the hub has the other
  # half on each side, moved by the arrival.
  set tester_inputs [get_pins "$rcu_instance/strm*_data\[*\] $rcu_instance/strm*_valid $rcu_instance/strm*_sof $rcu_instance/strm*_eof $rcu_instance/strm*_sos $rcu_instance/strm*_eos $rcu_instance/port*_tx_ready $rcu_instance/ring_in_* $rcu_instance/scan_in\[*\] $rcu_instance/scan_en"]
  set_output_delay -clock scan_clk -max [expr {5000 - $scan_late}] $tester_inputs
  set_output_delay -clock scan_clk -min [expr {-$scan_early}] $tester_inputs

  set tester_outputs [get_pins "$rcu_instance/strm*_ready $rcu_instance/port*_tx_data\[*\] $rcu_instance/port*_tx_valid $rcu_instance/port*_tx_sof $rcu_instance/port*_tx_eof $rcu_instance/ring_out_* $rcu_instance/scan_out\[*\]"]
  set_input_delay -clock scan_clk -max [expr {5000 + $scan_late}] $tester_outputs
  set_input_delay -clock scan_clk -min $scan_early $tester_outputs
}
