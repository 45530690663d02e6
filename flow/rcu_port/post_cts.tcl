source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. common regions.tcl]

# BRANCH BALANCE
# Branches are padded to the arrival of the latest tenth of the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
region_adopt 1
clock_balance::place_roots
clock_balance::run 0.9 22.0 BUFx4_ASAP7_75t_SL
region_adopt
detailed_placement

source flow/common/post_cts.tcl
