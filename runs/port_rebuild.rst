Partition rebuilt on the kept-register synthesis
================================================

Both levels taken again from synthesis with the flow of commits 5c6722a and
5331b35 on the frozen RTL (commit 8a572b6), the synthesis of commit 6059417
(every RTL register kept), a short port_clk tree and scan constraints that
time shift and capture together. Placement ran at 8 threads, the tree at 8,
global route at 8, detailed route at 12; the top at 4 and 3.

Scan mode was mostly untimed
----------------------------

Reading the scan constraints on the last tree database showed 17,019 of
17,960 registers with a falling clock arrival only. Every clock gate takes
``scan_en`` on its SE pin, and the scan constraints held ``scan_en`` at 1.
The kit's clock gate has two conditional falling CLK to GCLK arcs (``ENA +
!ENA*SE`` and ``!ENA*!SE``) and one unconditional arc for both edges. With SE
constant, one condition holds, the timer takes the unconditional arc for
the default and disables it, and no rising edge passes the gate: every gated
register went untimed in scan mode, at both levels, in the flow and in the
own checks (the placement check had already noted it). ``scan_en`` is now
free in scan mode, which times shift and capture together, and is a tester
input at the top. The own placement check now runs the full ``check_setup``
in both modes.

Clocks in scan shift
--------------------

The port_clk tree stays short (it was padded to the core_clk mean in
``runs/port_frozen.rst``, which spent the top's tx budgets). The scan
constraints give the port_clk pin's scan clock a source latency equal to the
difference of the two trees' mean register arrivals, measured in the session
at each corner; with several corners loaded (the flow's sessions) the
smallest bounds early paths and the largest late ones. On this tree's
database (placement parasitics)::

  scan_clk: corner slow, 18503 core_clk and 61 port_clk registers, port_clk pin latency 479.7
  scan_clk: corner fast, 18503 core_clk and 61 port_clk registers, port_clk pin latency 314.4

signoff's early run refused a source latency set on the port_clk pin ("set a
source latency on the clock, not on a pin or port"), so the port_clk pin's
copy of scan_clk is now a clock of its own, ``scan_port_clk``, with
scan_clk's waveform, the same limits in the partition's signoff
configuration, and the two listed as related. The early run on the placed
partition then passed (lock, placement, constrained, exceptions, sdc); with
ideal clocks on that database it measures a latency of several nanoseconds,
which only an early run sees.

The top must deliver that latency on the scan branch of each port clock mux
(``flow/rcu_top/tree.tcl``).

Floorplan
---------

The link crossing's region over the south 28% of the core (commit 14e1616)
was only ever judged at global placement. Detailed placement keeps every
other cell out of a region, so 118 inverters that global placement had put
there could not be placed (``DPL-0036``). The region is now sized to the
crossing: 631 cells, 229.1 um2, 40% of the core wide and 33 rows high at
the middle of the south edge. The own checks at global placement::

  check_place func: 0 macros, 0 loose supply pins, 0 failures
  check_place scan: 0 macros, 0 loose supply pins, 0 failures
  u_link_cdc.*: centre at 0.04 of the height
  check_floorplan: 0 failures

Placement and tree
------------------

.. code-block:: text

   detailed place report_tns     tns max 0.00
   detailed place report_worst_slack     worst slack max 61.27

The tree (SLVT, 10 minutes) and the repair after it. The tree stage ran
with the scan constraints of commit 5c6722a, which took one mean over both
loaded corners and gave a port_clk pin latency of 233.1 ps; commit 5331b35
measures each corner (above), and the routed ECO and signoff read that::

  scan hold before repair: -211.4 ps
  [INFO RSZ-0046] Found 6552 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8462 hold buffers.
  scan hold after repair: 15.0 ps
  [INFO RSZ-0046] Found 33 endpoints with hold violations.     (functional)
  [INFO RSZ-0032] Inserted 33 hold buffers.
  after functional repair: func setup 16.1 ps, scan hold 12.5 ps

The own clock report after the tree (slow corner, placement parasitics)::

  CLOCK core_clk sinks 18503 insertion_max 593.5 insertion_min 527.3 mean 559.2 skew 66.2
  CLOCK port_clk sinks 61 insertion_max 75.9 insertion_min 73.6 mean 75.1 skew 2.3
  GATE u_engine_gate.u_icg/CLK 183.1

Global route
------------

.. code-block:: text

   Total          3400857       1071042           31.49%             0 /  0 /  0
   [INFO RSZ-0046] Found 305 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 256 hold buffers.
   global route report_tns   tns max 0.00
   global route report_wns   wns max 0.00

Top on the new partition's tree views
-------------------------------------

The top was synthesized again (commit 5c6722a: chain-end scan flops
``scan_end_0`` to ``scan_end_7`` with their port buffers, ``scan_en`` free in
scan mode) and placed on the old interim views, whose outline and pins are
the partition's. Placed with ideal clocks, the worst setup paths are the
reset-to-ring-output path (-6,938 ps, a path that only the flow's free mode
pins open: in functional mode the reset synchronizers' scan bypass is off)
and the first lockup latch into ``u_port0`` (``scan_lockup_hop0_7``,
-253 ps, launched on the falling edge).

Views were then written from this partition's tree database
(``PARTITION_VIEWS_TREE=1``): core_clk insertion 498.4 ps and port_clk
51.7 ps by the slow view. The top's tree stage on them showed:

- the top's trees padded to 753 to 801 ps and spread over 512 to 1,041 ps
  below the set gates;
- in scan mode the arrival at the partitions' core_clk pins is about 980 ps,
  because scan_clk reaches the core clock mux through the unbuffered scan
  net; the scan branches of the port clock muxes stopped at the 24-buffer
  bound of the pad routine, short of their 1,451 ps target by 220 to 490 ps
  (the bound is now 64 for these branches);
- scan hold before repair -1,480.8 ps, and 17,979 hold buffers to repair it.

The stage was stopped during functional repair, because the partition's
detailed route beside it had reached 41 GB of the machine's 47 GB. Not
measured on the top in this run: the tree's end state, global route, tx
budgets on the short port_clk trees, the chain-end flops' timing.

Detailed route
--------------

At 12 threads, from 17:30 (peak 41.5 GB of the machine's 47 GB, so nothing
else of size could run beside it). Violations after each pass::

  47975, 6654, 5128, 490, 264, 177, 128, 30, 8, 2, 2

After three hours the router was still on the last two violations in its
eleventh pass when the first form of this record was written; the twelfth
pass cleared them::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Elapsed time: 3:12:21[h:]min:sec. ... Peak memory: 42519336KB.

Fill followed and wrote ``5_route.odb`` and ``5_route.sdc``. The routed
database has had no ECO, final report, GDS, views or signoff run yet. The
earlier routed partition on the old synthesis (``runs/port_frozen.rst``)
reached 0 after seven passes in 2 h; this one has 9% more cells (123,734
after global route) on the same outline and 8,462 scan-mode hold buffers
that the old scan constraints never asked for.

Next: the scripted ECO (scan hold, then functional setup and hold, on the
extracted database), the final report, GDS, the views one corner a
session, and a whole signoff run.

Final report without the ECO
----------------------------

``make rcu_port-do-finish`` on the filled database, before any ECO, gives
the flow's own report on extracted parasitics (functional constraints, slow
and fast corners in one session)::

  finish report_tns   tns max 0.00
  finish report_wns   wns max 0.00
  finish report_worst_slack   worst slack max 22.39
  finish__timing__hold__ws -0.306061
  finish__timing__drv__max_slew 113
  finish__design__instance__utilization 0.661396

Setup is met with 22.4 ps, hold misses by 0.3 ps, and 113 pins exceed the
slew limit as the report counts it (the ECO and signoff's electrical check
judge them next). No GDS, views or signoff run were made in this session.
