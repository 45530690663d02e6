Own checks on the placed levels
===============================

The scripts of ``checks/`` ran once each on copies of the databases of this
stage, since no final database existed yet: the partition's
``3_2_place_iop`` and ``4_1_cts`` (RTL of commit 944f7e7 with the regional
gate still an ICGx1) and the top's ``3_place`` on interim partition views.
Netlists were written from those databases with ``write_verilog``. Scan
shift, xprop and SLVT were run again on the routed partition's final views
(``runs/port_route.rst``); the sections at the end take every check again
on the routed levels.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan_shift
     - partition, ``3_2_place_iop``
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 16254 longest 2077 lockups 2 cycles 4178 seed 1``
   * - scan_shift
     - top with four partition netlists
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 70968 longest 9164 lockups 34 cycles 18352 seed 1``
   * - scan_shift
     - partition, ``4_1_cts``
     - FAIL: ``scan_out[0] has 2 drivers``, see below
   * - xprop
     - partition, ``3_2_place_iop`` and ``4_1_cts``
     - ``CHECK xprop PASS control_outputs 21 unknown 0 cycles 400``
   * - xprop
     - top
     - ``CHECK xprop PASS control_outputs 18 unknown 0 cycles 400``
   * - slvt
     - partition, ``4_1_cts``
     - ``CHECK slvt PASS slvt_pct 8.09 limit 25 slvt 9018 cells 111454``
   * - slvt
     - top, ``3_place``
     - ``CHECK slvt PASS slvt_pct 8.17 limit 25 slvt 2056 cells 25160``
   * - power_ratio
     - partition, four copies
     - ``CHECK power_ratio FAIL ratio_pct 31.5 limit 18 idle_mw 18.559 full_mw 58.993``
   * - power_ratio
     - top with the partitions' sum
     - ``CHECK power_ratio FAIL ratio_pct 30.3 idle_mw 20.567 full_mw 67.845``
   * - flat_timing
     - placed top, partition after the tree, lumped test parasitics
     - mechanics only; the top had no clock tree, so its figures mean nothing

Each check was seen to fail on a bad input: every clock gate's SE tied low
(scan_shift, all 8 chains fail, R7), the engine gate's enable tied low
(xprop, 10 unknown outputs, R5), every RVT cell renamed SLVT (slvt, 81.3%),
no matching flop names (power_ratio) and missing parasitics (flat_timing).

The scan-shift failure after the tree was a fault of the chain stitching:
the chain end took the ``scan_out`` port away from its port buffer, which was
left driving a net of the port's name, and the netlist writer joined the two.
The stitcher now feeds the buffer's input (commit 4c35810), and the databases
stitched before that get their orphaned nets renamed by the partition's ECO
stage (``flow/rcu_port/eco.tcl``).

Idle power is an estimate from placement parasitics at the typical corner,
with register outputs annotated from the bench's idle and workload runs and
the rest propagated. A partition in passthrough draws about 4.6 mW, 2.4 mW of
it in its clock network: the free registers' branch with its delay chains
runs at full rate in every mode. A re-encoding partition draws about 9.8 mW
of clock power. Meeting 18% needs a passthrough partition near 2.5 mW, so
the free branch's delay chains and the passthrough registers' clocking are
the next work on power.

On the routed top
-----------------

The second routed top of ``runs/top_route.rst`` (flow of commit 6fd2fb5,
its ``6_final`` views copied aside before the next run), with the routed
partition's final netlist for each of the four copies:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 80148 longest 10181 lockups 34 cycles 20386 seed 1``
   * - xprop
     - ``CHECK xprop PASS control_outputs 18 unknown 0 cycles 400``
   * - slvt
     - ``CHECK slvt PASS slvt_pct 10.04 limit 25 slvt 4633 cells 46138`` (the top's own cells)
   * - flat_timing
     - ``CHECK flat_timing FAIL sessions_failing 4 wns_setup_ps -126.8 wns_hold_ps -86.4``

Flat timing read the top's and each partition copy's final netlist and
SPEF, one session a mode and corner::

  func slow   setup -126.8 ps  hold  -8.0 ps   (setup at scan_end_3/SI)
  func fast   setup +157.4 ps  hold -15.7 ps
  scan slow   setup +286.0 ps  hold -68.3 ps
  scan fast   setup +1980.0 ps hold -86.4 ps

These sit within about 21 ps of signoff's reading of the same database
(``runs/top_route.rst``: setup -147.9 ps at ``scan_end_5/D``, hold -15.7 ps
at FF, scan hold -92.1 ps at FF). The setup miss is the chain-end capture
that the functional constraints now declare false (commit 1487e66); the
session ran before that. The first attempt of this check read -1,692.9 ps
of setup and -605.9 ps of hold inside the partitions: the top's constraints
carry none of the partition's crossing exceptions, so the link FIFO's
words and the lockup latches were timed as single-cycle paths. The check
now applies the partition's crossing and lockup exceptions to each copy
(``checks/flat_timing.tcl``), and a pattern that matches no pin fails the
session.

The third routed top's own checks are in ``runs/top_route3.rst``. On the
routed partition of ``runs/port_signoff.rst`` (its ``6_final`` views):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 18546 longest 2363 lockups 2 cycles 4750 seed 1``
   * - xprop
     - ``CHECK xprop PASS control_outputs 21 unknown 0 cycles 400``
   * - slvt
     - ``CHECK slvt PASS slvt_pct 10.02 limit 25 slvt 12561 cells 125343``

Idle power on the routed levels (``make check-power_ratio``, typical
corner, each level's final views and SPEF; the third routed top of
``runs/top_route3.rst``)::

  CHECK power_ratio FAIL ratio_pct 32.8 limit 18 idle_mw 19.877 full_mw 60.656 estimate registers_annotated   (four partitions)
  CHECK power_ratio FAIL ratio_pct 33.9 limit 18 idle_mw 24.505 full_mw 72.376 estimate registers_annotated   (top with them)

Against the placement estimate above (31.5% and 30.3%) the routed views
raise the idle share by 1.3 and 3.6 points; the difference was not broken
down by net class.

Third patch
-----------

Every own check ran again on the ECO copy's final databases: the partition
that ``signoff run signoff/rcu_port_eco.toml`` passed and the top that
``signoff run signoff/rcu_top_eco.toml`` passed after its pin update and
second ECO round (``runs/eco_layout.rst``, "Third patch"), in ``build/eco``
(``make check-NAME LEVEL=...``, ``make rcu_port-clocks`` and ``make
rcu_top-clock-report``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift, partition
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 18699 longest 2384 lockups 2 cycles 4792 seed 1``
   * - scan_shift, top
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 80894 longest 10280 lockups 34 cycles 20584 seed 1``
   * - xprop, partition
     - ``CHECK xprop PASS control_outputs 21 unknown 0 cycles 400``
   * - xprop, top
     - ``CHECK xprop PASS control_outputs 18 unknown 0 cycles 400``
   * - slvt, partition
     - ``CHECK slvt PASS slvt_pct 10.02 limit 25 slvt 12600 cells 125805``
   * - slvt, top
     - ``CHECK slvt PASS slvt_pct 9.10 limit 25 slvt 3856 cells 42354``
   * - power_ratio, partitions
     - ``CHECK power_ratio FAIL ratio_pct 30.4 limit 18 idle_mw 17.358 full_mw 57.051``
   * - power_ratio, top with them
     - ``CHECK power_ratio FAIL ratio_pct 31.7 limit 18 idle_mw 21.860 full_mw 68.919``
   * - flat_timing
     - ``CHECK flat_timing FAIL sessions_failing 4 wns_setup_ps -31.8 wns_hold_ps -17.4``
   * - flat_clocks, SS
     - ``FAIL insertion_max_ps 774.7 insertion_min_ps 509.7 skew_ps 265.0 gate_window_ps 37.0 port_insertion_max_ps 87.3``
   * - flat_clocks, FF
     - ``FAIL insertion_max_ps 490.2 insertion_min_ps 308.6 skew_ps 181.6 gate_window_ps 17.5 port_insertion_max_ps 59.1``
   * - partition clock report, SS
     - core_clk 316.6 to 420.4 ps from the pin (skew 103.8) against 320 and
       80; port_clk 66.9 to 70.4 ps

Flat timing by session:

.. code-block:: text

   func SS  setup -31.8 ps (TNS -450.9)  hold +26.0 ps
   func FF  setup +212.1 ps              hold -11.0 ps (TNS -15.7)
   scan SS  setup -13.2 ps (TNS -274.4)  hold +15.0 ps
   scan FF  setup +1,789.6 ps            hold -17.4 ps (TNS -71.7)

The func setup misses are all paths that enter a partition. The worst runs
from the pool's grant register ``u_pool.set_b_port[3]`` through the rate
buffer's read data to ``u_port3/rb_enc_rdata_q[17]``, and ends after eight
hold buffers that the partition put on its input for its own minimum input
budget. The others reach ``u_link_cdc.tx_data`` from ``portN_tx_ready``,
behind five hold buffers at the top and eight in the partition. The top's
own timing reads the same paths through the partition's Liberty view and
passes them (signoff slack: setup +7.9 ps, ``u_pool.set_b_port[0]`` into
``u_port0/lb_enc_rdata[45]``), so the view is up to about 40 ps optimistic
on these boundary paths. The func hold miss is the path into
``scan_lockup_hop3_2`` from partition 2's last chain flop, +9.4 ps through
the view and -11.0 ps flat.

The views leave out the partition's own 5% derates. A probe wrote the
partition's slow view twice in the flow's view session, once with the
constraints' ``set_timing_derate -early 0.95`` and ``-late 1.05`` and
once with both set to 1.0: the two files were identical, while the same
session's timing report moved the input path's clock by 16.1 ps (321.0
to 337.1 ps at the capturing register). The top then applies its derates
to the view's delay arcs but not to its setup and hold arcs, so a path
that enters a partition loses the 5% on the partition's part of the data
path and of the capturing clock, about 35 ps on the pool's read data. The
fix belongs in the views (or in budgets that carry the partition's
derates), and has not been made.

Against the frozen top (run R2), flat scan setup moved from -154.3 to
-13.2 ps (not traced to one change of the ECO top's flows), scan hold is about the same (-18.5 to -17.4 ps at
``u_port1``'s link synchronizers), and func, which passed on R2, now
misses. The flat core_clk range moved from 488.0 to 793.2 ps to 509.7 to
774.7 ps.
