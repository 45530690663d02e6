Top scan clock branches
=======================

The top's tree stage was run three times on the partition views of this
build (``make rcu_top-partition-views`` from the partition's tree
database, core_clk insertion 498.4 ps and port_clk 51.7 ps by the slow
view), at 3 threads beside the partition's detailed route. All figures are
estimates on placement parasitics and interim partition views. Timing below
is from a session on each tree database (fast corner for hold), with the
scan constraints, and with the functional constraints with the mode pins
held.

Branches from the scan_clk pin
------------------------------

The first form gave every clock mux its own line of repeaters from the
scan_clk pin and padded the port and ring branches with chains of BUFx4
until their registers met the core_clk registers at the slow corner. The
port branches took 35 to 63 pad buffers and the ring branch 64 (the limit),
still 330 ps short. The chains follow the corners differently from the
trunk, so at the fast corner the ring registers were clocked 800 ps before
the bridge's core side::

  u_ring_bridge.u_outbound.u_read_gray_sync.sync_first[1]/D   -698.70   (scan, fast)
  scan hold before repair: -556.8 ps   8,259 endpoints

A naming fault in the repeater script (the tool numbers the name it is
given) also left one repeater a line.

Branches from the register tree
-------------------------------

The ring and port clock muxes now take their scan input from the root of
the top's register tree, through a line of repeaters each, and only the
core clock mux is fed from the scan_clk pin. In functional mode the mux
never selects that input; the flow, which leaves scan_mode free, disables
the mux's scan arc in the functional constraints. The branches then need
0 to 2 pad buffers::

  scan_line_u_port0_clock_mux: 0 pad buffers, sinks at 2109.8 ps against 2072
  scan_line_u_port2_clock_mux: 2 pad buffers, sinks at 2067.3 ps against 2072
  scan_line_u_ring_clock_mux: 0 pad buffers, sinks at 2249.4 ps against 2155

.. list-table::
   :header-rows: 1

   * - scan mode, fast corner
     - pin branches
     - register tree branches
   * - ring bridge synchronizers
     - -698.7 ps
     - -105.2 ps
   * - scan hold before repair
     - -556.8 ps, 8,259 endpoints
     - -340.5 ps, 8,297 endpoints
   * - hold buffers the repair placed
     - 57
     - 29

What is left
------------

The repair stops early in both runs (``RSZ-0064 Unable to repair all hold
checks within margin``) with the worst slack unchanged over hundreds of
iterations, so scan hold stays at -285 ps; the cause is not yet found. The
worst scan hold endpoints are now the chain-end flops' ``SE`` pins
(``scan_en`` at the tester's zero minimum delay against flops clocked
700 ps after the mean) and set B's request registers (about -330 ps). The
top's register and set trees spread from 649 to 936 ps against a skew
limit of 100 ps, which sets most of these. Functional setup with the mode
pins held::

  u_ring_bridge.core_in_valid_q/D          -204.0   core_rst_n through u_port3 and the ring return, 1,250 ps bound
  u_pool.u_set_a.u_set_gate.u_icg/ENA      -155.5   set gate clocked about 500 ps before the registers that drive its enable
  u_strm1_fanout.gen_stage[0].main_word/D  -71.6
  scan_out[6]                              -76.8

The top has not been routed on these views.
