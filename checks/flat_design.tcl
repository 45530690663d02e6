set problems {}
foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_SDC} {
  if {![file exists $::env($name)]} {
    puts "CHECK $check FAIL $tag no file $::env($name)"
    exit 1
  }
}

# LIBRARIES
# Corner names follow the flow: slow is SS, fast is FF. The SRAMs have a
# typical view only, which the constraints derate.
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
    if {[regexp {_FAKE\.lib|SIMPLE_RVT_FF_nldm_250407} $lib]} {
      continue
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# The partition is read as a netlist, never as its Liberty view, so that
# every path through it is timed cell by cell.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
set instances [get_cells -quiet $::env(FLAT_PART_INSTANCES)]
if {[llength $instances] != [llength $::env(FLAT_PART_INSTANCES)]} {
  puts "CHECK $check FAIL $tag partition instances missing: $::env(FLAT_PART_INSTANCES)"
  exit 1
}
foreach {name file} [list top $::env(FLAT_TOP_SPEF) partition $::env(FLAT_PART_SPEF)] {
  if {$file eq "" || ![file exists $file]} {
    lappend problems "no $name parasitics"
    set ::parasitics_missing 1
  }
}
if {![info exists ::parasitics_missing]} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_PART_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
  report_parasitic_annotation
}

# CONSTRAINTS
# The clock trees are built, so the constraints take propagated clocks and
# measure port budgets from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
