source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [plan_die] die_width
lassign [plan_sram_band] sram_bottom sram_top
set centre [expr {$die_width / 2}]

# CLOCK ROOTS
# Each clock mux sits at its clock pin: core_clk at the north centre above
# the trunk, ring_clk on the west edge, and each port clock in the south
# strip under its partition's port_clk pin, which no route can reach
# through the partition.
set north_strip_y [expr {$sram_top + 2.0}]
place_near u_core_clock_mux.u_mux $centre $north_strip_y
place_near u_core_clock_mux.u_select_inv [expr {$centre + 1.0}] $north_strip_y

set ring_pin [[$block findBTerm ring_clk] getBBox]
set ring_y [expr {double([$ring_pin yMin]) / [$block getDbUnitsPerMicron]}]
place_near u_ring_clock_mux.u_mux 3.0 $ring_y
place_near u_ring_clock_mux.u_select_inv 4.0 $ring_y

foreach index {0 1 2 3} {
  set pin [[$block findBTerm port${index}_clk] getBBox]
  set pin_x [expr {double([$pin xMin]) / [$block getDbUnitsPerMicron]}]
  place_near u_port${index}_clock_mux.u_mux $pin_x 3.0
  place_near u_port${index}_clock_mux.u_select_inv [expr {$pin_x + 1.0}] 3.0
}

# SET GATES
# Both set gates sit at the foot of the band's centre, where the trunk
# turns east and west, so their trees reach the eight columns evenly.
set gate_y [expr {$sram_bottom - 3.0}]
place_near u_pool.u_set_a.u_set_gate.u_icg [expr {$centre - 3.0}] $gate_y
place_near u_pool.u_set_b.u_set_gate.u_icg [expr {$centre + 3.0}] $gate_y

source [file join [file dirname [info script]] scan_return.tcl]
source [file join [file dirname [info script]] ring_return.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
