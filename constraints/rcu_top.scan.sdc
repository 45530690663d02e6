# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift: every clock mux passes scan_clk, and the functional clock pins are idle.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that the mode times shift and capture together.
# Held at 1 it would leave the gated registers untimed: every clock gate
# takes scan_en on its SE pin, and with SE constant the timer takes the
# gate's unconditional CLK to GCLK arc as the default of its two conditional
# falling arcs and disables it, so no rising edge passes the gate.
# The tester holds every reset released through shift, since a reset would
# clear the chains; functional mode keeps them free.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n port*_rst_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set tester_inputs [get_ports {strm*_data[*] strm*_valid strm*_sof strm*_eof strm*_sos strm*_eos port*_tx_ready ring_in_* scan_in[*] scan_en}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
