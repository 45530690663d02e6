source /opt/signoff/sdc.tcl

# CLOCKS
# The top's clock muxes put scan_clk on both clock pins in shift. One clock
# on both pins times the chain across the two trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk port_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan mode takes the resets straight from the pins.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that the mode times shift and capture together.
# Held at 1 it would leave most registers untimed: every clock gate takes
# scan_en on its SE pin, and with SE constant the timer takes the gate's
# unconditional CLK to GCLK arc as the default of its two conditional
# falling arcs and disables it, so no rising edge reaches a gated register.
# The tester holds both resets released through shift, since a reset would
# clear the chains; functional mode keeps them free.
set_case_analysis 1 [get_ports {core_rst_n port_rst_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The partition's timing views are written without a driver, because the
# top's own cells drive its pins there.
if {![info exists ::env(RCU_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT_CLK PIN IN SHIFT
# The port_clk tree is short, about 60 registers, and the core_clk tree
# long, because the top's tx budgets count from the port clock pin. In shift
# the top therefore delays the scan_clk branch that feeds the port_clk pin
# until the port_clk registers' mean arrival meets the core_clk registers'
# (the top's clock tree script). Here that branch is scan_clk's source
# latency at the port_clk pin: on a built tree it is measured in the session,
# at the session's corner, as the difference of the two means. Before the
# tree both pins are ideal and no latency is set.
proc scan_port_tree_sinks {port} {
  set sinks {}
  set seen {}
  set nets [get_nets -quiet $port]
  if {[llength $nets] == 0} {
    error "scan_clk: no net named after the port $port"
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          continue
        }
        # The tree passes buffers, inverters and clock gates only.
        set cell [get_cells -of_objects $pin]
        if {![string match -nocase {*BUF*} [get_property $cell ref_name]]
            && ![string match -nocase {*INV*} [get_property $cell ref_name]]
            && ![string match -nocase {*ICG*} [get_property $cell ref_name]]} {
          continue
        }
        foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net eq "" || $out_net eq "NULL"} {
            continue
          }
          set name [get_full_name $out_net]
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend next $out_net
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}
proc scan_port_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e12 || abs($late) > 1e12} {
      error "scan_clk: [get_full_name $pin] has no arrival"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "scan_clk: no registers to take a mean arrival from"
  }
  return [expr {$sum / $count}]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
  set port_sinks [scan_port_tree_sinks port_clk]
  set port_names {}
  foreach pin $port_sinks {
    dict set port_names [get_full_name $pin] 1
  }
  set core_sinks {}
  foreach pin [all_registers -clock scan_clk -clock_pins] {
    if {![dict exists $port_names [get_full_name $pin]]} {
      lappend core_sinks $pin
    }
  }
  set port_branch [expr {max(0.0, [scan_port_mean $core_sinks] - [scan_port_mean $port_sinks])}]
  puts [format "scan_clk: %d core_clk and %d port_clk registers, port_clk pin latency %.1f" \
    [llength $core_sinks] [llength $port_sinks] $port_branch]
  set_clock_latency -source -clock [get_clocks scan_clk] $port_branch [get_ports port_clk]
}

# PORTS
# The tester drives and samples every pin at half the shift period.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
