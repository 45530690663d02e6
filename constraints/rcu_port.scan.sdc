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
# Mean rising arrival of each pin list's registers at each loaded corner, in
# seconds, midway between early and late, from the port-budget helper's
# per-corner arrivals.
proc scan_port_means {pins} {
  set sums {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found scan_clk]} {
      error "scan_clk: [get_full_name $pin] has no rising scan_clk arrival"
    }
    dict for {corner time} [dict get $found scan_clk] {
      dict lappend sums $corner $time
    }
  }
  if {[dict size $sums] == 0} {
    error "scan_clk: no registers to take a mean arrival from"
  }
  return [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
  # Arrivals are read from the timing graph, so it is brought up to date.
  sta::worst_slack_cmd max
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
  set core_means [scan_port_means $core_sinks]
  set port_means [scan_port_means $port_sinks]
  set offsets {}
  dict for {corner core_mean} $core_means {
    set offset [sta::time_sta_ui [expr {max(0.0, $core_mean - [dict get $port_means $corner])}]]
    lappend offsets $offset
    puts [format "scan_clk: corner %s, %d core_clk and %d port_clk registers, port_clk pin latency %.1f" \
      $corner [llength $core_sinks] [llength $port_sinks] $offset]
  }
  # With one corner loaded the latency is that corner's. With several, as in
  # the flow's sessions, the smallest is taken for early paths and the
  # largest for late ones, which is pessimistic on both sides.
  set_clock_latency -source -early -clock [get_clocks scan_clk] [tcl::mathfunc::min {*}$offsets] [get_ports port_clk]
  set_clock_latency -source -late -clock [get_clocks scan_clk] [tcl::mathfunc::max {*}$offsets] [get_ports port_clk]
}

# PORTS
# The tester drives and samples every pin at half the shift period.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
