source /opt/signoff/sdc.tcl

# CLOCKS
# The top's clock muxes put scan_clk on both clock pins in shift. One clock
# on both pins times the chain across the two trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk port_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan mode takes the resets straight from the pins.
set_case_analysis 1 [get_ports scan_mode]
# Shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released through shift, since a reset would
# clear the chains; functional mode keeps them free.
set_case_analysis 1 [get_ports {core_rst_n port_rst_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The partition's timing views are written without a driver, because the
# top's own cells drive its pins there.
if {![info exists ::env(RCU_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORTS
# The tester drives and samples every pin at half the shift period.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
