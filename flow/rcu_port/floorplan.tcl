set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# CLOCK PINS
# core_clk enters at the middle of the north edge, where the top's trunk taps
# it, and port_clk at the middle of the south edge, under the top's port
# clock mux. Both sit on the M5 track nearest the centre.
set track_offset 0.012
set track 0.048
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track) * $track}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] \
  -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name port_clk -layer M5 -location [list $middle 0] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# ENGINE CLOCK GATE
# The engines' regional gate stands on the first row under the core_clk pin,
# so that its clock input follows the pin by 15 to 25 ps and every engine
# branch starts at one point.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  utl::error FLW 811 "expected one regional clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
lassign [$top_row getOrigin] row_x row_y
set site [[$top_row getSite] getWidth]
set gate_x [expr {round(($middle * $dbu - [[$gate getMaster] getWidth] / 2.0 - $row_x) / $site) * $site + $row_x}]
$gate setOrient [$top_row getOrient]
$gate setLocation $gate_x $row_y
$gate setPlacementStatus FIRM
utl::info FLW 812 "[$gate getName] fixed at ([expr {double($gate_x) / $dbu}], [expr {double($row_y) / $dbu}])"

# LINK CROSSING REGION
# The link crossing belongs at the south edge beside port_clk and the tx
# pins. With every RTL register kept, the placer drew it up to 32% of the
# height, so its cells are held to a region at the middle of the south
# edge. Detailed placement keeps every other cell out of a region, so the
# region is sized to the crossing alone: 40% of the core wide, and tall
# enough for its cells at 40% density, in whole rows.
set core [$block getCoreArea]
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_link_cdc.* [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 814 "link crossing region: no u_link_cdc cells"
}
set region_width [expr {round(0.40 * [$core dx])}]
set row_height [[$top_row getSite] getHeight]
set region_rows [expr {int(ceil($member_area / 0.40 / $region_width / $row_height))}]
set region_x [expr {[$core xMin] + round(0.30 * [$core dx])}]
set region [odb::dbRegion_create $block link_cdc]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x [$core yMin] [expr {$region_x + $region_width}] \
  [expr {[$core yMin] + $region_rows * $row_height}]
set group [odb::dbGroup_create $region link_cdc]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 813 [format "link crossing region: %d cells, %.1f um2, %d rows" [llength $members] \
  [expr {$member_area / $dbu / $dbu}] $region_rows]
