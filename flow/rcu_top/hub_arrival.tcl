source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(HUB_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(HUB_SPEF) ne ""} {
  read_spef $::env(HUB_SPEF)
} else {
  # Before routing the arrival is an estimate on placement parasitics,
  # with the clock nets on M5 as the tree stage reads them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# REFERENCE REGISTERS
# The block's own budgets count from the clock arrival at one register per
# clock, the one nearest the mean of its port registers. Reading the
# constraints picks that register, and its early and late arrival here are
# the offsets that the hub's files add to the budgets at this corner.
set corner_count [llength [sta::scenes]]
if {$corner_count != 1} {
  error "hub arrival: $corner_count corners loaded, need exactly one"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set found 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock_name pin_name
  if {$clock_name ni $::env(HUB_CLOCKS)} {
    continue
  }
  set pin $::clock_arrival::chosen($key)
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || [string is double -strict $late] == 0 || [string is double -strict $early] == 0} {
    error "hub arrival: $pin_name has no arrival on $clock_name"
  }
  puts [format "HUB_ARRIVAL %s %s %s early %.1f late %.1f mean %.1f reference %s" $::env(HUB_ODB) $clock_name $::env(CORNERS) \
    $early $late [mean_clock_arrival $clock_name] $pin_name]
  incr found
}
if {$found != [llength $::env(HUB_CLOCKS)]} {
  error "hub arrival: $found of [llength $::env(HUB_CLOCKS)] clocks ($::env(HUB_CLOCKS)) have a reference register"
}
