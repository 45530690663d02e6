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
