ECO copy: partition routed, top through its tree stage
========================================================

We laid out the ECO copy (``make eco-rcu_port-abstract``, the patch of
commit 521c35f, flows of commit 6bd7bd4) from an empty build folder, the
partition at 10 threads and the top at 4, beside each other. The partition
reached its detailed route with 0 violations. The top ran from synthesis to
its tree stage against interim views of the partition's global-route
database, and two faults of the top's flow showed there.

Partition
---------

Synthesis of the final patch, then the frozen flow unchanged. The clock tree
and global route repeat the earlier trial of the same patch to the figure
(604 hold buffers, 17,538 um2), since the thread count was the same.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement
     - 18 min 32 s
     - 16,006 um2, 61% of the core after detailed placement
   * - clock tree
     - 16 min 6 s
     - core_clk target 373.8 ps, 734 pad buffers, branch means within
       -11.0 to +10.7 ps; scan hold -97.7 ps before repair, 8,896 scan and
       33 functional hold buffers; func setup +3.9 ps, scan hold +15.0 ps
   * - global route
     - 20 min 43 s
     - 0 overflow; M2 63.8%, M3 61.7%, M4 29.4%, M5 25.6%, M6 3.8%;
       859,704 um; 604 hold buffers; 17,538 um2, 67% of the core
   * - detailed route
     - 2 h 45 min 32 s, peak 42.3 GB
     - 40,199 / 5,689 / 4,178 / 319 / 16 / 3 / 3 / 0 violations over 8
       passes

Interim partition views
-----------------------

The top's first tree stage stopped at -694.6 ps of functional setup on one
path: ``core_rst_n`` into ``u_port3``, out on ``ring_out_valid`` (a 364.8 ps
arc of the view), and back along the ring return to the bridge. Its repair
resized 704 cells without effect. The interim views
(``flow/rcu_top/partition_views.tcl``) were written with ``scan_mode`` free,
so the reset synchronizers' scan bypass put arcs from the resets to the
outputs into the view. The final views hold ``scan_mode`` at 0 for that
reason, and the interim views now do the same (commit 32d8248). Written
again from the global-route database, the view has no arc from
``core_rst_n`` to an output, and its core_clk insertion reads 351.8 ps at
SS.

Ring return
-----------

With clean views the tree stage read -271.5 ps after its repair, again at
``u_ring_bridge.core_in_valid_q``. Its report before the repair::

   u_port3/core_clk to u_port3/ring_out_valid     738.6 ps  (view)
   15 locked repeaters to x = 18 um               769.1 ps
   wire1098 east to x = 153 um                    121.9 ps
   _35490_ AND3 at x = 300 um                     120.3 ps
   7 buffers back west to the register at x = 21  270.0 ps
   slack                                         -664.5 ps (capture at 374 ps)

The valid bit's capture register has a synchronous reset, so its D input is
an AND of the returned valid with two reset terms. Those come from the
top's core reset logic near the die's centre (x = 355 um), and the placer
put the gate beside them. The return went to the bridge, 280 um east to the
gate and back. ``flow/rcu_top/ring_return.tcl`` now holds every load of the
return that is not a register at the line's end, beside the bridge (commit
9159925). On the next placement the gate sat there and the tree stage read
+0.2 ps of functional setup, scan hold +14.9 ps, with no other change.

.. list-table::
   :header-rows: 1

   * - top tree stage (ECO copy, SS, placement parasitics)
     - views with scan_mode free
     - views held, gate free
     - views held, gate at the line's end
   * - functional setup after repair
     - -694.6 ps
     - -271.5 ps
     - +0.2 ps
   * - scan hold after repair
     - +14.9 ps
     - +14.9 ps
     - +14.9 ps
   * - cells resized by the setup repair
     - 704
     - 482
     - not read

Other tree-stage figures of the last run: partition pins 250.1 to 251.8 ps
(window 250 to 270 ps), set gates 287.0 ps, register tree 453.8 to 693.0 ps
(mean 559.5), stream tap 528.6 to 625.3 ps (mean 614.4), set trees 519.5 to
688.1 ps, ring capture registers 749.0 ps.

Memory
------

Two top runs beside the partition's detailed route were stopped by the
kernel's out-of-memory handler, a global route at 3.0 GB and a global
placement at 2.7 GB, while the router held 41.5 GB of the machine's 47 GB.
The router was given the lower out-of-memory score, so only the top's runs
were lost. The top's placement ran again once the router had passed its
peak.

Hub arrival
-----------

``make rcu_top-hub-arrival HUB_ODB=4_cts.odb`` on the last tree stage, as
estimates on placement parasitics with the interim views (early / late, ps):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - core_clk
     - 562.3 / 645.2 (mean 603.8)
     - 351.6 / 403.8 (mean 377.7)
   * - ring_clk
     - 155.4 / 183.6
     - 86.8 / 102.0
   * - scan_clk
     - 1,542.9 / 1,761.6
     - 1,116.5 / 1,268.8

Its first run stopped at its second line (the kit's Liberty script needs the
flow's utilities), as it should when it cannot read the design.

Partition ECO stage
-------------------

The routed partition's ECO stage (``flow/common/eco.tcl``) read its
extracted parasitics and swapped thresholds: 8 registers to slower twins
for scan hold, then 9 cells to faster ones over three functional rounds
(setup -13.3, -8.5, then +0.6 ps, hold +10.1 ps in both modes). It then
took out 9 hold buffers of 5 chains on failing setup paths and handed 6
nets to the router. Its first route attempt stopped on DRT-1231 (no access
point at the SE pin of an encoder register), which the stage answers by
routing that net again as well; the stage was still routing, at 37.8 GB,
when this record was written.

Top global route
----------------

The top's global route on the tree stage above (interim views) took 4 min
27 s of pin access and 66 s of routing. Its repair after routing was
stopped by the out-of-memory handler after 36 min at 10.9 GB, beside the
partition's ECO route at 33.7 GB, before it wrote its layer usage. The
read-data line of the flow placed 2,116 repeaters on 466 connections over
120 um. The routing band's load (design review E13) is therefore still
unread.

Not done
--------

- The partition's ECO stage to its end, fill, final report, GDS and views,
  and its signoff run.
- The top's global and detailed route with the partition's final views, its
  ECO, views, signoff run and own checks; the hub arrival on the routed top.
- A whole clean-clone CI run after commit 6bd7bd4 (that one passed in
  5,669 s). On the patch of commit 521c35f the bench and coverage of both
  ECO configurations passed (coverage 99.79% of lines and 99.55% of
  branches at the top, 99.76% and 99.49% in the partition), and so did the
  rate testbench's six cases.

Second patch
------------

The patch of commit 8bc4bdb (32-bit decoder pops, the held last pop, the
link crossing that keeps its pointers over a port reset) changes the
partition's logic and its pins (``rb_dec_rdata``, 32 bits an engine), so
both levels were built again from synthesis with the same flows, the
partition at 10 threads, the top at 3 to 4 beside it.

.. list-table::
   :header-rows: 1

   * - partition stage
     - time
     - result
   * - synthesis
     - 5 min 3 s
     - 14,897 um2 of cells
   * - floorplan to global placement
     - 24 min 23 s (global placement)
     - 114,661 cells, 60.9% of the core; setup +21.8 ps on the estimate
   * - clock tree
     - 20 min 42 s
     - target 369.4 ps, 596 pad buffers, branch means within -11.0 to
       +10.7 ps; scan hold -83.0 ps before repair, 8,910 scan and 35
       functional hold buffers; func setup +6.0 ps, scan hold +15.0 ps
   * - global route
     - 22 min 6 s
     - 0 overflow; M2 63.8%, M3 61.7%, M4 27.8%, M5 25.2%; 846,399 um;
       482 hold buffers; 129,175 cells, 17,501 um2, 66.7% of the core;
       setup +10.3 ps, hold +14.0 ps on the flow's estimate
   * - detailed route
     - 3 h 19 min to the stop, peak 38.7 GB
     - 40,118 / 5,224 / 3,606 / 210 / 75 / 44 / 34 / 34 / 34 violations
       over 9 passes; the 10th (stubborn tiles) was running when the
       run was stopped, so the routed partition, its ECO stage and
       views are not yet written

The partition's route then ran again from the tree stage (below), so the
route above gave no database.

Rows above the link crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's report after its fifth pass (``5_route_drc.rpt-5.rpt``) put
every one of its 75 markers in one spot of about 7 x 4 um, at x = 84 to
91 um and y = 10.8 to 14.8 um: shorts, metal spacing and end-of-line rules
on M2 to M4 between port-clock tree nets (``clock_pad_10_net``,
``clock_pad_20_net``, ``clknet_0__109083_``) and signal nets. That is the
middle of the south edge, just above the link crossing's placement region
(x = 49.7 to 114.5 um, y = 1.1 to 10.0 um). Cell area by 4 x 2 um bins
over x = 70 to 106 um:

.. list-table::
   :header-rows: 1

   * - rows
     - placement
     - tree stage, before
     - tree stage, now
   * - y = 14 to 16 um
     - 23 to 76%
     - 33 to 93%
     - 32 to 79%
   * - y = 12 to 14 um
     - 61 to 82%
     - 80 to 106%
     - 53 to 102%
   * - y = 10 to 12 um
     - 59 to 73%
     - 86 to 98%
     - 43 to 87%

The tree stage had added 512 cells (56.2 um2) to those rows: 286 hold
buffers, 83 balance pads, 89 tree buffers and 53 tree loads. They start
beside the pins they serve, inside the region, and the legalizer keeps every
cell that is not a member out of a region, so it pushed them onto the
first rows above it. The first patch's route had the same crowding there
and converged; this one did not.

``flow/common/regions.tcl`` now lets such cells join the region's group
before each legalization of the tree stage: any free cell whose centre lies
inside the region, and any clock gate, tree buffer, pad or tree load within
6 um of it whose every sink is a member (commits cc2e4b4 and f9a1116). Data
repeaters are left out, since a first version of the rule took 46 of
them up to 75 um from their wires. The tree stage added 447 members (152
tree cells, 81 pads, then 214 cells after the chain restitch and the hold
repairs), and its
new cells on the rows above the region fell to 192 (15.4 um2, 181 of them
hold buffers from outside the region).

.. list-table::
   :header-rows: 1

   * - partition stage, third run
     - time
     - result
   * - clock tree
     - 17 min 54 s
     - target 369.4 ps, 594 pad buffers, branch means within -11.0 to
       +10.7 ps; scan hold -83.1 ps before repair, 8,885 scan and 38
       functional hold buffers; func setup +6.0 ps, scan hold +15.0 ps
   * - global route
     - 19 min 46 s
     - 0 overflow; M2 63.4%, M3 61.3%, M4 27.0%, M5 25.1%; 837,359 um;
       495 hold buffers; 129,153 cells, 17,498 um2, 66.7% of the core;
       setup +12.2 ps, hold +13.9 ps on the flow's estimate
   * - detailed route
     - 2 h 0 min 53 s, peak 38.9 GB, 10 threads
     - 39,450 / 4,447 / 3,104 / 133 / 8 / 8 / 0 violations over 7 passes;
       622,473 um, 1,282,632 vias

The ECO stage on the routed partition (``flow/common/eco.tcl`` on its
extracted parasitics) found no detailed-route violation and took scan hold
with threshold swaps alone, so it needed no new cell and no route::

   [INFO FLW-0877] eco: 399 scan-mode swaps, 0 of them undone for functional setup
   [INFO FLW-0878] eco: 397 cells on a slower threshold
   [INFO FLW-0879] eco: round of new cells not needed
   [INFO FLW-0857] eco scan after the round: setup 1157.3 ps, hold 4.4 ps
   [INFO FLW-0858] eco func after the round: setup 7.3 ps, hold 4.4 ps

The swap rounds print the scan mode's setup as -5,560.7 to -5,536.2 ps,
and the reading after the round, on the same constraints and parasitics
and with no cell changed in between, +1,157.3 ps. The difference has not
been traced; signoff's slack check on the routed partition judges it. The final report
reads setup +4.4 ps and hold +8.5 ps (functional, SS, 129,153 cells,
17,498 um2). Fill, GDS and the three timing views followed
(``make eco-rcu_port-abstract``, finished at 16:18 after a start at 12:49).

.. image:: eco3_port_routed.png
   :alt: Routed partition of the second patch, third run

The routed partition (``IMAGE_GDS`` of the copy's ``6_final.gds`` through
``flow/rcu_port/image.py``): the pool pins and engines along the north
edge, the link crossing and ``port_clk`` at the middle of the south edge.

The top, from synthesis to its tree stage on interim views of the
partition's tree-stage database (``rcu_top-partition-views`` from
``4_1_cts.odb``): partition pins 249.3 to 250.1 ps, set gates 286.9 ps,
ring return capture registers 747.0 to 750.8 ps; scan hold -275.7 ps before
repair, 8,660 scan and 135 functional hold buffers; func setup +0.2 ps and
scan hold +14.1 ps after repair.

Routing band
~~~~~~~~~~~~

The top's global route could not run beside the partition's detailed route
(the router held 36 to 38 GB of the 47), so the band's load was to be read
by ``make rcu_top-band-usage``: the flow's route preparation, pin access and
the first global route on the tree-stage database, with the guides held
against the tracks under the rate-buffer columns. It stopped in the route
preparation::

   [INFO FLW-0097] net4288: 11 repeaters round the partitions at y 254.7 um
   [ERROR FLW-0009] no free site for crossing_1813405 near 369.322 99.225

The second line of repeaters led a connection from a driver in the
channel between ``u_port1`` and ``u_port2`` (9.6 um wide). Its first point
was the driver's own x, 369.32 um, and the channel's row segments end at
369.74 um, so no row under the point could hold a BUFx8 (0.65 um) and
``place_near`` rejected every one of them; the rows of the channel were
nearly empty. ``place_near`` now falls back to the rows that end within
reach of the point, searched from their nearest end, once the rows under
the point have no free site (commit 5b5a6d2). The rows under the point
are tried first and in the same order as before, so every cell that the
old search placed is placed where it was. The repeater now stands at
(367.79, 99.09) um.

With that change the preparation led both connections round the
partitions and the first global route ran. ``band_usage.py`` then failed
on the region file, because ``band_usage.tcl`` wrote the rate-buffer
columns with a literal ``{*}`` (Tcl does not expand it inside a string);
the script writes plain numbers now, and the whole target was run again.
The band's guide demand against its tracks at the first global route
(``make rcu_top-band-usage``, tree stage of the second patch on interim
views):

.. list-table::
   :header-rows: 1

   * - part of the band
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - whole band, 227.7 to 273.7 um
     - 27.3%
     - 14.0%
     - 23.1%
     - 5.5%
     - 12.5%
     - 0.7%
   * - under the four rate-buffer columns
     - 43.9%
     - 30.8%
     - 47.8%
     - 11.9%
     - 39.5%
     - 1.5%

The 256 new read-data nets of the 32-bit decoder pops therefore leave
more than half of every layer's tracks free under the rate-buffer
columns, where the decoders' read data start. The router's report at the
fifth of its ten congestion iterations named two gcells, both at the
trunk's centre (x = 381.3 um, y = 258.2 to 259.4 um, 201 against 21
vertical tracks, on ``clock_trunk_centre_out`` and a set-A register leaf),
which is the trunk junction that the earlier top routes also met, not the
read data. The final overflow is read at the top's own global route.

.. image:: eco2_top_cts.png
   :alt: Top of the second patch at its tree stage, interim partition views

The picture (``make rcu_top-image IMAGE_STAGE=4_cts`` in the copy) shows
the four partitions, the SRAM band above the routing band, and the tree
stage's cells, most of them hold buffers and clock cells at the SRAM
columns and along the band.

Partition sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/rcu_port_eco.toml --record -j 4`` on the third
run's final database, after ``make eco-frozen-start`` had written the
frozen netlist that the frozen check starts from (a first attempt stopped
on ``frozen.start: there is no file``)::

   SIGNOFF PASS rcu_port_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third run of the second patch
     - frozen partition, build p3e
   * - setup, func, SS
     - +8.0 ps
     - +4.4 ps
   * - hold, func, FF
     - +4.4 ps
     - +2.3 ps
   * - setup, scan, SS
     - +1,158.0 ps
     - \-
   * - port-register skew
     - 35.8 ps
     - 44.8 ps
   * - static drop
     - 0.36%
     - 0.46%
   * - power (workload)
     - 15.24 mW
     - \-
   * - wire
     - 622,473 um, 1,282,632 vias
     - 650,867 um
   * - drc
     - 0 judged markers on 58 of 289 windows
     - 0
   * - coverage, mutants
     - 99.76% of lines, 99.49% of branches; 100% and 90% (control)
     - \-

The gate-level bench passed 24 of 24 items in 3,514 s. The run took
3,727 s in all, its mutants check last.

Top of the second patch
~~~~~~~~~~~~~~~~~~~~~~~

The top's global route ran on its tree stage and the interim views while
the partition was routing (``make eco-rcu_top-5_1_grt``, 4 threads, 30 min
11 s, 10.9 GB): both crossing lines placed, 11 repair and 653 hold buffers,
func setup +3.2 ps and hold +13.9 ps, scan setup +58.6 ps and hold +7.8 ps
on the route's estimate. The report at the fifth congestion iteration
named the same two trunk-centre gcells as the band reading, and the route
ended with no congestion warning.

Once the partition's views existed, ``make`` would have run the top again
from synthesis, because the top's synthesis depends on the partition's
Liberty file by date; its canonical netlist was rewritten before the run
was stopped. The route, fill, ECO stage and finish were therefore run as
single steps (``rcu_top-do-5_2_route`` and the steps after it), so the top
of this record is built on interim views up to its global route and on the
final views from its ECO stage on. A ``make`` from a clean checkout runs
every top stage on the final views.

.. list-table::
   :header-rows: 1

   * - top stage
     - time
     - result
   * - detailed route
     - 35 min 6 s, 10 threads, peak 19.0 GB
     - 14,548 / 2,677 / 2,167 / 125 / 0 violations over 5 passes;
       765,943 um, 436,917 vias
   * - ECO stage (final partition views, extracted parasitics)
     - 32 min
     - 11 cells on slower thresholds for scan hold, 1 on a faster one for
       setup, 3 hold buffers of one chain taken out and their net routed
       again (64 to 0 violations); func setup +35.2 ps, hold +11.1 ps;
       scan setup +31.2 ps, hold +11.1 ps
   * - finish
     - 9 min 5 s, then the GDS merge
     - ``6_final.odb``, SPEF and ``6_final.gds`` with the final
       partition's GDS; static drop estimate 0.27%

.. image:: eco3_top_routed.png
   :alt: Routed top of the second patch with the partitions merged

A part of signoff on this top (``signoff run signoff/rcu_top_eco.toml
--only slack,clocks,electrical --out build/signoff/top_eco3_timing``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39 items pass; setup +31.2 ps, hold +11.1 ps
   * - electrical
     - 11 of 13: 2 pins over the slew limit at SS in both modes,
       ``_21475_/A2`` 0.3267 ns and ``_23074_/A2`` 0.3266 ns against 0.32
   * - clocks
     - 8 of 13: port-register skew 94.3 ps at SS (9 of 572 registers over
       62.5 ps, latest ``scan_end_7`` at 660.8 ps against a mean of
       566.5 ps), 95.2 ps at TT and 98.5 ps at FF; clock slew at TT
       129.9 ps on 27 of 6,150 pins (``scan_lockup_hop3_7``), the same
       class of miss as the frozen top's pending row

Not done on the second patch: the top's whole signoff run (drc, bench on
the netlist, mutants and the rest) and its ``--record``, the two slew
pins and the clocks items above, the hub arrival on the routed top, the
own checks across the hierarchy (flat clocks and timing, scan shift,
four-state, power ratio) and the hand-off. Of the routing, lvs and ir checks
started at the end (``--only routing,lvs,ir --out
build/signoff/top_eco3_phys``), lvs passed 7 of 7 items in 789 s, ir 2 of 2
(static drop 0.40%) and routing 5 of 5 (0 router violations).

Third patch
~~~~~~~~~~~

The third patch changes only the link crossing's output stage
(``runs/eco_rtl.rst``, "Third round"), so both levels were laid out again:
the partition from synthesis with the flows of commit e3da9f7, and the top
from its routed database of the second patch, whose netlist the patch does
not touch, through a new ECO stage on the new partition's views.

Partition
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - partition stage
     - time
     - result
   * - synthesis
     - 3 min 6 s
     - 14,876 um2 of cells
   * - floorplan to detailed placement
     - 14 min 30 s (global placement)
     - the floorplan, regions and pins of the second patch
   * - clock tree
     - 12 min 14 s
     - scan hold -94.3 ps before repair, +15.0 ps after; func setup
       +11.0 ps, scan hold +14.8 ps
   * - global route
     - 13 min 3 s
     - 0 overflow; M2 63.8%, M3 61.8%, M4 27.9%, M5 24.0%; 841,608 um;
       208 hold buffers; setup +5.1 ps on the flow's estimate
   * - detailed route
     - 2 h 28 min, peak 38.9 GB, 10 threads
     - 39,690 / 4,928 / 3,387 / 148 / 43 / 6 / 6 / 1 / 1 / 1 / 1 / 9 / 0
       violations over 13 passes; 625,025 um, 1,284,975 vias. Passes 7
       to 10 each left one M3 spacing marker between a signal and VSS,
       and the last pass ended clean
   * - ECO stage
     - 17 min
     - no router marker and no setup miss; 67 registers on slower
       threshold twins for scan hold (+6.1 to +6.7 ps on the stage's
       reading), no new cell, so no routing round
   * - finish and views
     - 7 min 43 s, then the GDS merge and the three views, each corner
       in a tool run of its own
     - ``6_final.odb``, SPEF, GDS, ``rcu_port.lef`` and the slow, typical
       and fast Liberty views

.. image:: eco4_port_routed.png
   :alt: Routed partition of the third patch, M2 to M6

``signoff run signoff/rcu_port_eco.toml --record``: SIGNOFF PASS with 28
checks (macros, antenna, rebuilt, levels, faults and record not
applicable). Figures from the run, also in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - second patch
     - third patch
   * - setup, func, SS
     - +8.0 ps
     - +0.2 ps (``rb_enc_rdata[17]`` to its input register, the input
       budget)
   * - hold, FF
     - +4.4 ps
     - +6.7 ps (a scan path into the decoder's bit window)
   * - scan setup, SS
     - +1,158 ps
     - +1,287 ps
   * - port-register skew, clock slew
     - 35.8 ps, within limits
     - 53.7 ps, 35.5 ps
   * - synthesized cells, cell area
     - 117,195, 17,410 um2
     - 117,050, 17,383 um2 (66.6% of the core, 125,805 cells placed)
   * - wire
     - 622,473 um
     - 625,026 um, 1,284,975 vias
   * - static drop, power
     - 0.36%, 15.24 mW
     - 0.36% (2.5 mV), 15.32 mW
   * - drc, lvs, routing
     - pass
     - pass (0 markers), 7 of 7, 5 of 5
   * - bench, coverage, mutants
     - 16 of 16; 99.76% / 99.49%; 100% / 90%
     - 16 of 16 (``port_before`` included); 99.76% / 99.49%; 100% / 90%
   * - gatesim
     - 24 of 24
     - 24 of 24

The setup figure passes with 0.2 ps to spare. It is an input path whose
budget the partition's constraints set, so its slack moves with the input
delay and the input register's placement, not with the patch.

Top clock and slew edits
^^^^^^^^^^^^^^^^^^^^^^^^

On the routed top of the second patch, signoff's clocks check failed on two
counts, and both came from long wires between a leaf driver and a distant
group of sinks. The chain-end flops ``scan_end_0`` to ``scan_end_7`` stand
at the west pins, and the tree reached them through wire repeaters from
leaves 217 and 397 um away: ``scan_end_5`` to ``scan_end_7`` arrived 94.3 ps
after the port registers' mean at SS, with 124.8 ps transitions. The
lockup latches in the channels between partitions hung on leaves 96 to
158 um away, with transitions of 114 to 132 ps against 60. On the other
side of the window, the first-stage control registers of streams 2 and 3
sit alone on a BUFx24 leaf and arrived 81 to 85 ps before the mean.

.. code-block:: text

   scan_end_7/CLK        arrival 705.5 ps  slew 124.8 ps   (slow corner)
     wire4512/Y  BUFx16f  520.7 ps at (146.2, 229.0)
     wire4513/Y  BUFx12f  483.5 ps at (248.8, 229.0)
     wire4514/Y  BUFx16f  420.5 ps at (362.3, 207.9)
   port registers: 573, mean 611.1 ps

The top's ECO stage now runs two edit scripts in its round (its
``ECO_EDIT_TCL``, ``flow/rcu_top/rules.mk``):

- ``clock_eco.tcl`` moves each chain-end flop next to the nearest leaf
  driver of its own ungated tree and hangs it there, and removes the wire
  repeaters left without a load (three). Clock pins over 55 ps at the slow
  corner that lie beyond 40 um of their driver get a local BUFx4 per group
  (six). A leaf whose every sink is a port register more than 50 ps ahead
  of the mean gets BUFx4 delay stages in front of it, one at a time, until
  its sinks come within 30 ps of the mean (eight, on the four streams'
  first-stage leaves).
- ``slew_eco.tcl`` puts a repeater every 150 um on nets whose load pins
  exceed 300 ps at the slow corner. The partitions' views give their pins
  no transition limit, so the earlier stages never repaired long nets into
  them: six scan hops into partition 0 (up to 447.8 um and 993.5 ps), the
  pool grants to partitions 0 and 3 (390 and 415 ps), and the two top pins
  that signoff's electrical check failed at 0.327 ns (``lb_enc_wdata[81]``,
  145 um from partition 1's pin). 21 repeaters on 9 nets.

On a copy of the second patch's routed top, the clock edits alone routed
58 nets clean and took signoff's clocks check from 8 to 13 of 13 items
(``--only slack,clocks,electrical``, slack 39 of 39, electrical still 11 of
13 on the two slow pins).

Top
^^^

The top's ECO stage on the routed top of the second patch and the new
partition's views (``make -C build/eco
build/rcu_top/results/asap7/rcu_top/base/5_4_eco.done``, 10 threads)
started once the partition's views were written:

- no router marker, no hold chain to trim and no threshold swap;
- clock edits as on the copy: 8 chain-end flops moved, 3 repeaters
  removed, 6 local and 8 delay buffers;
- slew edits: 22 repeaters on 10 nets (with the new views
  ``rb_enc_wdata[132]`` joins at 302.5 ps and the scan hop into
  partition 0 reads 1,213 ps);
- before repair: func setup +5.6 ps (+35.2 ps on the second patch's
  views) and hold +11.1 ps, scan hold -21.1 ps; the scan hold repair ran,
  and 90 nets went to the router;
- the router's first pass left 543 markers, the second 7 and the third
  none (28 min for the stage's route).

After the round the stage read func setup +8.2 ps and hold -7.4 ps (scan
setup +144.2 ps, the same hold miss). The miss is a clock edit's: the
local buffer that now clocks ``scan_lockup_hop3_4`` to ``_7`` puts their
clock 50 ps later at FF (429.8 ps), and the functional path from
``u_port2/scan_out[6]`` to ``scan_lockup_hop3_6/D`` (426.2 ps) now holds
7.4 ps too little. The stage's hold repair before the route had judged
that path on the new nets' pin loads alone.

.. code-block:: text

   Endpoint                              Required Actual  Slack   (FF)
   scan_lockup_hop3_6/D (DLLx1_ASAP7_75t_R)  433.6  426.2   -7.4 (VIOLATED)
   scan_lockup_hop3_3/D (DLLx1_ASAP7_75t_R)  425.1  426.7    1.6 (MET)
   scan_lockup_hop3_4/D (DLLx1_ASAP7_75t_R)  434.5  439.7    5.2 (MET)

The top's ECO now ends with a second round without edits (``5_5_eco``,
commit ae01ad5), which runs the same script on the first round's routed
database and its extracted parasitics. It found no threshold swap (the
latch is already RVT, the slowest twin), so it repaired scan hold: 3 hold
buffers, 6 nets routed, 0 markers, no other net changed by the router, in
27 min. Hold went from -7.4 ps to +10.2 ps in both modes, with func setup
+8.2 ps and scan setup +144.2 ps unchanged.

Before the second round existed, the first round's database had been
finished (9 min, static drop estimate 0.27%) and merged with the new
partition, and a part of signoff had judged it (``signoff run
signoff/rcu_top_eco.toml --only slack,clocks,electrical --out
build/signoff/top_eco4_timing``):

.. list-table::
   :header-rows: 1

   * - check
     - second patch
     - third patch, after the clock and slew edits
   * - clocks
     - 8 of 13: port-register skew 94.3 ps at SS, clock slew 129.9 ps
       at TT on 27 pins
     - every measured item passes: port-register skew 37.9 ps at SS,
       22.7 ps at TT and 21.9 ps at FF (0 of 572 over), clock slew
       47.1 ps at TT (0 of 6,150 pins over); the pending row is no
       longer needed
   * - electrical
     - 11 of 13: 2 pins at 0.327 ns
     - every slew item passes, worst 0.3152 ns at SS; the pending row is
       no longer needed
   * - slack
     - 39 of 39, setup +31.2 ps, hold +11.1 ps
     - 37 of 39: hold -7.4 ps at FF in both modes on
       ``scan_lockup_hop3_6/D`` (1 endpoint); setup +8.2 ps (func, SS),
       scan setup +144.1 ps

.. image:: eco4_top_routed.png
   :alt: Routed top of the third patch with the partitions merged

Moved partition pins
^^^^^^^^^^^^^^^^^^^^

After the second round, finish and the GDS merge, the top's whole signoff
run (``signoff run signoff/rcu_top_eco.toml --record``, at commit ae01ad5)
passed slack, clocks and electrical, and failed four checks:

.. code-block:: text

   FAIL  crossings  11 of 12  synchroniser/core_rst_n: core_rst_n,
         u_ring_bridge.u_core_pin_sync*: matches no crossing that an earlier
         entry has not taken
   FAIL  slack      39 of 40  nothing fails under the pending row
         rcu_top_eco:slack: remove the row
   FAIL  macros     14 of 15  lef/rcu_port: 345 differences from the LEF
         that the layout was made with
   FAIL  lvs         6 of 7   opens: 440 of 46191 nets open: part_strm_eof[0]
         (u_port0/strm_eof with no placed shape does not reach _25740_/Y) ...

The crossing entries are matched in order, and the reset entry for
``core_rst_n`` took the ring bridge's sampler of the core reset pin ahead
of the synchroniser entry written for it. With that entry first, crossings
passes 12 of 12 (``--only crossings``, out ``top_eco4_cross``).

The macros and lvs failures have one cause. The top's database holds the
partition's LEF as its floorplan read it, and its routes end on those pin
shapes. The partition's pins are constrained to ranges of its edges, and
the pin placer puts each pin inside its range after global placement, so
the third patch's partition, laid out again from synthesis, placed 345 of
its 660 pins elsewhere (up to 11 um along the north edge). The top's clock
and slew edits and its two ECO rounds ran on the new Liberty views, but
the routes still reached the second patch's pin shapes, and the GDS with
the new partition has 440 open nets.

A new stage (``flow/rcu_top/pin_update.tcl``, ``5_4_pins``, ahead of the
second ECO round) compares the pin and obstruction shapes of the
partition's current LEF with the master in the top's database, puts the
four instances on the new master (``swapMaster``, after which the old
library is deleted), destroys the wires of every net on a moved pin, and
routes them again incrementally. It ends at once when no pin moved, which
is the case in every build from synthesis. On this top it found 345 moved
pins and 1,380 nets to route.

The stage's route took 48 min at 10 threads and 18.2 GB: 5,913 markers
after the first pass, then 165, 105 and 0. The second ECO round then read
the routed top again: no marker, no swap, no round needed, with func setup
+7.9 ps, func and scan hold +9.4 ps and scan setup +145.6 ps. Finish (drop
estimate 0.27%) and the GDS merge followed.

The same whole run also failed ``levels``, since no run of the partition's
own had judged the partition GDS that the top merged. That GDS had been
written again at 04:15 by the partition's own clock report target, whose
make chain ran the partition's ECO stage again (``eco.tcl`` had changed
since it ran), and then the partition's finish and GDS merge. The stage
found nothing to change and left the database as it was (its hash is the
one signoff had judged). ``signoff run signoff/rcu_port_eco.toml --record``
on the new GDS gave SIGNOFF PASS with 28 checks and the same figures.

``signoff run signoff/rcu_top_eco.toml --record`` on this top (at commit
ef30036): SIGNOFF PASS with 30 checks (antenna, rebuilt, faults and record
not applicable). Figures from the run, also in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (before the pin update)
     - final
   * - verdict
     - SIGNOFF FAIL: crossings, macros, drc, lvs, slack (pending row only)
       and levels
     - SIGNOFF PASS, 30 checks
   * - setup, func, SS
     - +8.2 ps
     - +7.9 ps (``u_pool.set_b_port[0]`` into ``u_port0/lb_enc_rdata[45]``)
   * - hold, FF, both modes
     - +10.2 ps
     - +9.4 ps (``u_port2/scan_out[2]`` to ``scan_lockup_hop3_2/D``)
   * - scan setup, SS
     - +144.1 ps
     - +145.5 ps
   * - port-register skew, clock slew at TT
     - 37.9 ps, 47.1 ps
     - 34.9 ps, 46.5 ps
   * - drc
     - 8 M5.S.2 markers at the partitions' north edges
     - 0 markers (548 of 2,738 windows)
   * - lvs opens, macros
     - 440 nets open, 345 LEF differences
     - 0, 0
   * - static drop
     - 0.34% (VDD), 0.30% (VSS)
     - 0.40% on each rail
   * - wire
     - 766,163 um
     - 768,746 um, 443,935 vias

The own checks across the hierarchy on these databases are in
``runs/own_checks.rst``, "Third patch": scan shift, xprop and SLVT pass,
flat timing, flat clocks and idle power miss their targets.

Fourth patch
~~~~~~~~~~~~

The fourth form of the patch changes only the link crossing's output stage
(``runs/eco_rtl.rst``, "Fourth round": the port reset sampled once). The
build folder held no database of the third patch any more, so the
partition was laid out again from synthesis with the flows of commit
e3da9f7 (unchanged since), ``make eco-rcu_port-abstract NUM_CORES=10``
at commit 88b8080 (the patch's RTL has not changed since; later commits
change the bench and documents). The top was not laid out on it.

.. list-table::
   :header-rows: 1

   * - partition stage
     - time
     - result
   * - synthesis
     - 3 min 45 s
     - 14,862 um2 of cells
   * - floorplan to detailed placement
     - 14 min 8 s (global placement)
     - 61% utilization after global placement
   * - clock tree
     - 11 min 33 s
     - scan hold repair 8,853 buffers, scan hold +15.0 ps; func setup
       +2.9 ps after functional repair
   * - global route
     - 13 min 39 s
     - 0 overflow; M2 62.9%, M3 61.1%, M4 26.2%, M5 24.9%; 826,639 um;
       503 hold buffers
   * - detailed route
     - 1 h 50 min 44 s, peak 38.6 GB, 10 threads
     - 38,287 / 4,175 / 3,052 / 117 / 13 / 5 / 5 / 1 / 0 violations over
       9 passes; 614,488 um, 1,268,072 vias
   * - ECO stage
     - about 10 min
     - no router marker; 177 registers on slower threshold twins for
       scan hold (hold +5.0 ps on the stage's reading), no new cell, so
       no routing round
   * - finish
     - 7 min 20 s (final report), then the GDS merge and the three views,
       each corner in a tool run of its own
     - ``6_final.odb``, SPEF, GDS; 17,460 um2 of cells, 67% of the core

.. image:: eco5_port_routed.png
   :alt: Routed partition of the fourth patch, M2 to M6

``signoff run signoff/rcu_port_eco.toml --record -j 8`` (at commit
675bf04, ``--out build/so_port4``): **SIGNOFF FAIL**, 27 checks passing
and clocks failing (macros, antenna, rebuilt, levels, faults and record
not applicable). Figures from the run, now in ``runs/signoff.csv``
(which held the third form's before):

.. list-table::
   :header-rows: 1

   * - figure
     - third patch
     - fourth patch
   * - setup, func, SS; hold, FF
     - +0.2 ps; +6.7 ps
     - +26.4 ps; +5.0 ps
   * - synthesized cells, cell area
     - 117,050, 17,383 um2
     - about 116,890 (as the record rounds it), 17,372 um2
   * - wire, power
     - 625,026 um, 15.32 mW
     - 614,488 um, 15.28 mW
   * - drc, lvs, routing, ir
     - pass
     - pass (drc on 58 of 289 windows), 7 of 7, 5 of 5, 2 of 2
   * - bench, coverage, mutants, gatesim
     - pass
     - 16 of 16, 3 of 3, 2 of 2, 24 of 24
   * - clocks
     - pass (slew 35.5 ps)
     - **fail**: clock slew at TT 97.8 ps against 60 on 33 of 18,716
       pins, the link output registers ``u_link_cdc.tx_data``,
       ``tx_sof`` and ``tx_eof``

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1342 s
     fail slew/func/TT: 97.831 ps (at most 60), u_link_cdc.tx_data[17]$_SDFF_PN0_/CLK; 33 of 18716 pins over
     fail slew/scan/TT: 97.831 ps (at most 60), u_link_cdc.tx_data[17]$_SDFF_PN0_/CLK; 33 of 18716 pins over

Cause, read from the routed database and the clock tree stage's log: the
34 link output registers hang on one branch net, ``_108931_``, driven by
``clock_pad_326``, a BUFx4 pad buffer of the project's clock balance stage
(``flow/rcu_port/clock_balance.tcl``: "target 373.2 ps, 658 pad buffers"),
at (70.8, 12.4) um, with its sinks spread over 30 um along the south
edge. The balance padded this port_clk branch toward the core_clk target,
so port_clk now reaches the partition's registers at 284.0 to 383.9 ps at
SS (skew 100.0 ps; ``clocks_slow`` of the partition's clock report) and
190.9 to 243.5 ps at FF, against the partition's share of 350 and 80 ps
and against 66.9 to 70.4 ps on the third patch. core_clk reads 316.0 to
409.3 ps at SS (skew 93.4, third patch 316.6 to 420.4 and 103.8).

Walking the branch back from ``clock_pad_326``: ten more BUFx4 pad
buffers (``clock_pad_327`` to ``_329`` and ``_633`` to ``_639``), then
``_206793_``, an ICGx1 clock gate on ``clknet_1_0__leaf_port_clk``.
Synthesis gated the output registers' clock, which their new enable
(load, or the port reset sample's clear) allows. ``clock_balance::branches``
takes the output of every clock gate but the engine gate as a branch root
and pads it toward the core_clk target, without looking at which clock the
gate passes, so this port_clk branch got 11 pad buffers. A repair is a
balance that leaves gates on port_clk alone, then the partition's clock
tree and route again; it was not made.

Own checks on the routed partition: SLVT 10.07% (pass), xprop 21 control
outputs known (pass), scan shift 8 chains of up to 2,386 flops with 2
lockup latches (pass), ``reset_keep`` (pass). Idle power and the
checks across the hierarchy were not run, since the top was not laid
out on this partition.
