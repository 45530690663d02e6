set check flat_timing
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag "mode $mode corner $corner"
source [file join [file dirname [info script]] flat_design.tcl]

# PARTITION CROSSINGS
# The top's constraints see each partition as a block, so the crossings
# inside it get their exceptions from the partition's own functional
# constraints (rcu_port.func.sdc, sections LINK CROSSING and SCAN LOCKUPS),
# written here again for each copy with the partition's port_clk named by
# the top's clock of that copy. Each must match pins of every copy: one that
# matches nothing fails the session, so the list cannot drift silently from
# the partition's netlist. The scan constraints of the partition have no
# exceptions.
proc flat_partition_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "CHECK flat_timing FAIL $::tag partition exception matches nothing: $pattern"
    exit 1
  }
  return $pins
}
if {$mode eq "func"} {
  foreach instance $::env(FLAT_PART_INSTANCES) {
    if {![regexp {(\d+)$} $instance -> index]} {
      puts "CHECK flat_timing FAIL $tag partition instance $instance has no port number"
      exit 1
    }
    set port_clock [get_clocks port${index}_clk]
    set core_to_port [flat_partition_pins "$instance/u_link_cdc.u_write_sync.sync_first*/D $instance/u_link_cdc.u_core_up_sync.sync_first*/D"]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_port
    set_false_path -hold -from [get_clocks core_clk] -to $core_to_port
    set port_to_core [flat_partition_pins "$instance/u_link_cdc.u_read_sync.sync_first*/D $instance/u_link_cdc.u_port_up_sync.sync_first*/D"]
    set_max_delay 1250 -ignore_clock_latency -from $port_clock -to $port_to_core
    set_false_path -hold -from $port_clock -to $port_to_core
    set link_entries [flat_partition_pins "$instance/u_link_cdc.entry*/CLK"]
    set_max_delay 1250 -ignore_clock_latency -from $link_entries -to $port_clock
    set_false_path -hold -from $link_entries -to $port_clock
    set lockup_outputs [flat_partition_pins "$instance/scan_lockup_*/Q"]
    set_max_delay 1250 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}

# RESULTS
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -digits 1

set figures [format "wns_setup_ps %.1f tns_setup_ps %.1f wns_hold_ps %.1f tns_hold_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend problems "setup"
}
if {$hold_wns < 0} {
  lappend problems "hold"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "CHECK flat_timing $verdict $tag $figures[expr {[llength $problems] ? " ([join $problems {, }])" : ""}]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
