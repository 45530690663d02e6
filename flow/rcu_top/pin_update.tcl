source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set partition_lef $::env(PARTITION_LEF)
set partition [file rootname [file tail $partition_lef]]

# Pin and obstruction shapes of a master, by pin name
proc master_shapes {master} {
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set shapes "" [lsort $boxes]
  return $shapes
}

# Read under a second library name, then again under the first once the
# old library is gone, so that the block ends with one master of the name.
proc read_partition_lef {lef library} {
  set copy [file join $::env(OBJECTS_DIR) $library.lef]
  file copy -force $lef $copy
  read_lef $copy
  return [[[ord::get_db] findLib $library] findMaster [file rootname [file tail $lef]]]
}

proc swap_partition {old_master new_master} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old_master} {
      if {![$inst swapMaster $new_master]} {
        utl::error FLW 892 "pin update: [$inst getName] cannot take the new $new_master"
      }
      incr count
    }
  }
  odb::dbLib_destroy [$old_master getLib]
  return $count
}

# PARTITION PINS
# The top's floorplan reads the partition's LEF once, and its routes end on
# the pins as they stood then. A partition laid out again can place its
# pins elsewhere inside their edge ranges, so the nets of every moved pin
# are routed again to the new shapes.
set old_master [$db findMaster $partition]
set old_shapes [master_shapes $old_master]
set new_master [read_partition_lef $partition_lef ${partition}_update]
set new_shapes [master_shapes $new_master]
if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
  utl::error FLW 893 "pin update: $partition changed its outline"
}
if {[lsort [dict keys $old_shapes]] ne [lsort [dict keys $new_shapes]]} {
  utl::error FLW 894 "pin update: $partition changed its pin names"
}
set moved {}
dict for {name boxes} $new_shapes {
  if {$name ne "" && [dict get $old_shapes $name] ne $boxes} {
    lappend moved $name
  }
}
set obstructions_changed [expr {[dict get $old_shapes ""] ne [dict get $new_shapes ""]}]
utl::info FLW 895 "pin update: [llength $moved] of [expr {[dict size $new_shapes] - 1}] pins of $partition moved, obstructions [expr {$obstructions_changed ? {changed} : {unchanged}}]"
if {[llength $moved] == 0 && !$obstructions_changed} {
  exit
}

global_route -start_incremental

set nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $old_master} {
    continue
  }
  foreach name $moved {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      utl::error FLW 896 "pin update: supply pin $name of $partition moved"
    }
    dict set nets [$net getName] $net
  }
}
set instances [swap_partition $old_master $new_master]
set final_master [read_partition_lef $partition_lef $partition]
swap_partition $new_master $final_master
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 897 "pin update: $instances instances on the new view, [dict size $nets] nets to route again"

global_route -end_incremental -allow_congestion

# Nets that keep their wires are left alone by the router's first passes.
# Its report replaces the routed database's, so that the ECO round after
# this stage takes any marker left.
set report $::env(REPORTS_DIR)/5_4_pins_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 898 "pin update: nets are left unrouted"
}
file copy -force $report $::env(REPORTS_DIR)/5_route_drc.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
