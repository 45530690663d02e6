source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# CONSTRAINTS AS COMMITTED
# Every name in the mode's constraints must match something in the placed
# design, and every endpoint must be timed.
set sdc [expr {$::env(CHECK_MODE) eq "scan" ? $::env(RCU_SCAN_SDC) : $::env(RCU_SDC)}]
utl::redirectStringBegin
read_sdc $sdc
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {STA-0(363|366|364|365|367|472)|not found|no valid objects} $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}

# Functional mode holds scan_en at 0 and scan mode leaves it free; a clock
# gate passes both edges either way, so every register is clocked in each.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    puts "FAIL check_setup: $line"
    incr failures
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "FAIL macro $name is not placed"
    incr failures
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net is one connected grid.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$loose < 20} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr loose
    }
  }
}
incr failures $loose
# Before detailed placement the cells are not on their rails yet, so only the
# grid itself is traced (CHECK_ROWS=0).
set grid_args [expr {$::env(CHECK_ROWS) ? {} : {-floorplanning}}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
      puts "FAIL supply: [$net getName]: $message"
      incr failures
    }
  }
}

puts "check_place $::env(CHECK_MODE): [llength $macros] macros, $loose loose supply pins, $failures failures"
if {$failures} {
  exit 1
}
