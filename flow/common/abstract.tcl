# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 841 "timing view needs exactly one corner, got $::env(CORNERS)"
}
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::env(RCU_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(RCU_SDC)
# The reset synchronizers' scan bypass is held off: left free, the view
# gets arcs from core_rst_n and port_rst_n straight to strm_ready,
# ring_out_valid and tx_valid, which exist only in scan shift, where the
# top holds every reset released.
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
