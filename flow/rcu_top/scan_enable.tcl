# SCAN ENABLE LINE
# scan_en reaches the four partitions' scan_en pins and the top's own scan
# flops and clock gates. The partitions' timing views ask for it about
# 2.5 ns before their clock pin in scan mode, while the top's flops at the
# end of its trees need it late enough for hold against the tester's zero
# minimum delay. Left to the resizer as one net, it became a chain of twenty
# buffers (1.8 ns) that served both, so setup at the east partition and hold
# at the top's late flops could not both be met (the resizer's hold repair
# stopped at -318 ps). The partitions get a line of their own: from the pin
# up the west lane into the routing band, east along the band, and down the
# channel west of each partition to its pin, with locked repeaters at most
# 60 um apart. The top's loads stay on the port's net, for the resizer and
# hold repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_sram_band] sram_bottom
lassign [plan_master_size $::plan(partition_master)] partition_width partition_height
lassign [plan_partition_origin 0] west_x west_y
set band_y [expr {($west_y + $partition_height + $sram_bottom) / 2}]
set west_lane 6.0
set spacing 60.0
set repeater BUFx8_ASAP7_75t_L

# Points at most SPACING apart from FROM (left out) to TO (kept).
proc scan_enable_points {from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $points
}

# A locked repeater at POINT in front of LOADS; returns its input pin.
proc scan_enable_repeater {name point loads} {
  set block [ord::get_db_block]
  insert_buffer -buffer_cell $::scan_enable_repeater -load_pins $loads \
    -buffer_name $name -net_name ${name}_net
  # The tool may number the name it was given, so the repeater is found as
  # the driver of the first load.
  lassign [split [get_full_name [lindex $loads 0]] /] inst_name pin_name
  set driver ""
  foreach iterm [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match ${name}* [$driver getName]]} {
    utl::error FLW 71 "no repeater $name in front of [get_full_name [lindex $loads 0]]"
  }
  place_near [$driver getName] {*}$point
  # Marked untouchable once the line is complete: the tool inserts no
  # buffer in front of an untouchable cell's pin (RSZ-3017, RSZ-3006).
  lappend ::scan_enable_repeaters $driver
  return [get_pins [$driver getName]/A]
}
set ::scan_enable_repeater $repeater
set ::scan_enable_repeaters {}

# A run of repeaters on the path through CORNERS (first to last), driving
# LOADS at the last corner; returns the input pin of the repeater at the
# first corner.
proc scan_enable_run {prefix corners loads} {
  set points [list [lindex $corners 0]]
  for {set leg 1} {$leg < [llength $corners]} {incr leg} {
    lappend points {*}[scan_enable_points [lindex $corners [expr {$leg - 1}]] [lindex $corners $leg] $::scan_enable_spacing]
  }
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set input [scan_enable_repeater ${prefix}_$index $point $loads]
    set loads [list $input]
  }
  return [lindex $loads 0]
}
set ::scan_enable_spacing $spacing

# From the east partition back to the west, each band tap drives its drop
# down the channel and the band's next stretch east.
set east_input ""
set east_point ""
set count 0
foreach index {3 2 1 0} {
  set pin [[$block findInst u_port$index] findITerm scan_en]
  lassign [$pin getAvgXY] found pin_x pin_y
  set lane_x [expr {double($pin_x) / $dbu - 3.0}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set drop [scan_enable_run scan_en_drop$index [list [list $lane_x $band_y] [list $lane_x $pin_y]] \
    [list [get_pins u_port$index/scan_en]]]
  set tap_loads [list $drop]
  if {$east_input ne ""} {
    # The band's stretch from this tap to the next one east, without the
    # tap at its east end, which exists already.
    set stretch [scan_enable_points [list $lane_x $band_y] $east_point $spacing]
    set stretch [lrange $stretch 0 end-1]
    set loads [list $east_input]
    set step [llength $stretch]
    foreach point [lreverse $stretch] {
      set loads [list [scan_enable_repeater scan_en_band${index}_$step $point $loads]]
      incr step -1
    }
    lappend tap_loads {*}$loads
  }
  set east_input [scan_enable_repeater scan_en_tap$index [list $lane_x $band_y] $tap_loads]
  set east_point [list $lane_x $band_y]
}

# From the port up the west lane to the west tap.
set port [$block findBTerm scan_en]
set port_y [expr {double([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2 / $dbu}]
set feed [scan_enable_points [list $west_lane $port_y] [list $west_lane $band_y] $spacing]
lappend feed $east_point
set loads [list $east_input]
set step [llength $feed]
foreach point [lreverse [lrange $feed 0 end-1]] {
  set loads [list [scan_enable_repeater scan_en_feed_$step $point $loads]]
  incr step -1
}
# The last repeater made is the one on the port's net, which the resizer
# buffers with the top's loads and so must be free to buffer around.
foreach inst [lrange $::scan_enable_repeaters 0 end-1] {
  $inst setDoNotTouch 1
}
utl::info FLW 72 "scan_en line to the four partitions: [llength $::scan_enable_repeaters] repeaters"
