# The routing band's load at the first global route, before any repair:
# the flow's own preparation of the route (grt.tcl), pin access and the
# route, then the guides, which band_usage.py reads against the tracks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_band.rpt
write_guides $::env(RESULTS_DIR)/band.guide

# REGIONS
# The band runs from the partitions' top edge to the SRAM band's bottom.
# Its part under the rate-buffer columns spans each pair of stacked
# rate-buffer macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_top 0
set sram_bottom 1e9
set columns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "rcu_port"} {
    set partition_top [expr {max($partition_top, [$box yMax])}]
  } elseif {[string match fakeram* $master]} {
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
    if {$master eq "fakeram_256x64"} {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
}
if {$partition_top == 0 || [llength $columns] == 0} {
  utl::error FLW 950 "band_usage: no partitions or no rate-buffer macros found"
}
set regions [open $::env(RESULTS_DIR)/band_regions.txt w]
puts $regions "dbu $dbu"
puts $regions "band $partition_top $sram_bottom"
set die [$block getDieArea]
puts $regions "die [$die xMin] [$die xMax]"
foreach column [lsort -unique $columns] {
  puts $regions "rb_column [join $column]"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $regions "pitch [$layer getName] [$layer getPitch]"
  }
}
close $regions
