source $::env(SCRIPTS_DIR)/load.tcl

# Interim views of the partition for the top, one corner a session: a LEF
# for the floorplan and a timing model. They stand in only until the
# partition's flow writes its abstract. From a database with a clock tree
# the clock pins see one buffer and the port_clk model carries the measured
# insertion.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set has_tree [expr {[info exists ::env(VIEWS_TREE)] && $::env(VIEWS_TREE)}]
if {$has_tree} {
  set ::clock_tree_built 1
}

# The model is written from the partition's constraints without their input
# drivers: write_timing_model would count the clock port's driver into every
# arc, which the top's own tree replaces.
set sdc_in [open $::env(RCU_SDC)]
set sdc_out [open $::env(OBJECTS_DIR)/partition_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(OBJECTS_DIR)/partition_views.sdc
# The reset synchronizers' scan bypass is held off, as in the final views.
# Left free, it gives arcs from core_rst_n and port_rst_n straight to
# strm_ready, ring_out_valid and tx_valid, which the top then tries to
# repair as a 1.4 ns path through the ring return.
set_case_analysis 0 [get_ports scan_mode]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
if {$has_tree} {
  set_propagated_clock [get_clocks port_clk]
}

# The core_clk model takes the planned insertion as an ideal latency while
# the partition's own tree is still far from its plan, so that the top is
# not balanced and hold-repaired against a tree that will change.
if {[info exists ::env(VIEWS_CORE_LATENCY)]} {
  set_clock_latency $::env(VIEWS_CORE_LATENCY) [get_clocks core_clk]
} elseif {$has_tree} {
  set_propagated_clock [get_clocks core_clk]
}

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $model

# The model's clock tree path arcs come from the tree's propagated delays
# whatever latency the clock was given, and the top's timer subtracts them
# from every check at the pin. With the planned latency they are dropped,
# since the check arcs already carry it.
if {[info exists ::env(VIEWS_CORE_LATENCY)]} {
  set file [open $model]
  set text [read $file]
  close $file
  set arc {\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (min|max)_clock_tree_path;\n\s*cell_rise\(scalar\) \{\n[^\}]*\}\n\s*cell_fall\(scalar\) \{\n[^\}]*\}\n\s*\}}
  set dropped [regsub -all $arc $text "" text]
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 813 "dropped $dropped clock tree path arcs from $model"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
