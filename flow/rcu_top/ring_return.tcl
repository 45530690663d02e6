# RING RETURN
# The ring leaves the east partition on the ring_out pins at its east edge
# and returns to the ring bridge, which sits by the ring pins on the west
# edge in the routing band. The abstract blocks M1 to M6 over the
# partitions, so the resizer's own buffers on these nets stood on both sides
# of the east partition and the router had to detour the wire between them
# (20 extra global-route iterations, and the detoured return missed setup).
# A chain of locked repeaters leads each bit east of the last partition, up
# into the routing band and west along it to the bridge's side of the die,
# a few microns inside the scan return's lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_sram_band] sram_bottom
lassign [plan_master_size $::plan(partition_master)] partition_width partition_height
lassign [plan_partition_origin 3] east_x east_y
set band_y [expr {($east_y + $partition_height + $sram_bottom) / 2 - 4.0}]
set east_lane [expr {$east_x + $partition_width + 6.0}]
set bridge_x 24.0
set spacing 60.0
set repeater BUFx8_ASAP7_75t_L

set partition [$block findInst u_port3]
set bits 0
foreach iterm [$partition getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![string match ring_out_* $pin]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 71 "u_port3/$pin is not connected"
  }
  # Flat synthesis names the bridge's gates by number, so the loads are
  # counted, not matched by name; the last repeater drives them all.
  set loads 0
  set gates {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
      if {![[[$load getInst] getMaster] isSequential]} {
        lappend gates [[$load getInst] getName]
      }
    }
  }
  if {$loads == 0} {
    utl::error FLW 72 "ring return [$net getName] has no load"
  }
  set source_y [expr {double([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 / $dbu}]
  set corners [list [list $east_lane $source_y] [list $east_lane $band_y] [list $bridge_x $band_y]]
  set points [list [lindex $corners 0]]
  for {set leg 1} {$leg < [llength $corners]} {incr leg} {
    lappend points {*}[scan_return_points [lindex $corners [expr {$leg - 1}]] [lindex $corners $leg] $spacing]
  }
  set tag [string map {[ _ ] {}} $pin]
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set name ring_return_${tag}_$index
    set created [insert_buffer -buffer_cell $repeater -net [[$iterm getNet] getName] \
      -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $created]]
    place_near [$inst getName] {*}$point
    $inst setDoNotTouch 1
  }
  # The valid bit's capture register has a synchronous reset, so its D
  # input is a gate that the placer pulled 280 um east to the reset
  # logic, and the return went there and back (510 ps). Such gates are
  # held at the line's end, beside the bridge.
  foreach gate $gates {
    place_near $gate $bridge_x $band_y
  }
  incr bits
  utl::info FLW 73 "ring return $pin: [llength $points] repeaters to $loads loads, [llength $gates] gates held at the end"
}
if {$bits != 18} {
  utl::error FLW 74 "ring return: $bits ring_out pins on u_port3, 18 expected"
}
