Top routed on the final partition views
=======================================

``rcu_top`` from synthesis to GDS on the partition's own abstract (LEF,
Liberty at slow, fast and typical, GDS) from ``runs/port_signoff.rst``,
flow of commit 12300c4 and the commit after it, 12 threads throughout.
Timing figures before the final report are read in separate sessions per
mode with the mode pins held, on placement or global-route parasitics, so
they are estimates.

Placement and tree
------------------

Placement with the ring return line (``flow/rcu_top/ring_return.tcl``:
18 bits, 15 locked BUFx8 each, from the east partition's ``ring_out`` pins
east of it, up into the routing band and west to the bridge's side);
global placement took 7 min 51 s at 12 threads (about 1.5 h at 3 before).

Tree stage (``make rcu_top-do-cts``, 17 min 32 s)::

  tree under clock_tap_registers_out: 1308 sinks from 608.9 to 820.6 ps
  tree under set A's gate: 2306 sinks from 572.3 to 859.4 ps
  tree under set B's gate: 2310 sinks from 512.7 to 908.0 ps
  register tree root to u_port0_clock_mux: 5 repeaters, down the channel at 192.2 um
  ...
  scan hold before repair: -320.7 ps
  Inserted 17558 hold buffers.          (RSZ-0064)
  scan hold after repair: -91.4 ps
  after functional repair: scan hold -67.7 ps

Read on the tree database with the mode pins held (first tree run, before
the channel scan lines; the functional paths are the same): functional
setup -71.4 ps, TNS -2,029.9 ps, hold +15.0 ps; scan setup +457.7 ps,
hold -66.8 ps. The ring return's worst bit,
``u_ring_bridge.core_in_valid_q``, read -71.4 ps on placement parasitics
(the partition view's clock-to-``ring_out_valid`` arc is 877.0 ps and the
line's 15 repeaters 755 ps on the estimate's wire).

Global route
------------

Four attempts on the tree database:

.. list-table::
   :header-rows: 1

   * - attempt
     - clock layers, rules
     - result
   * - 1
     - M6 and M7, tree nets with the tree builder's rules
     - 30 extra iterations oscillating at 9 to 15 overflowed cells at the
       band's centre (trunk, set gates, register tap and pads), the router
       then dropped four rules itself and stopped on ``GRT-0183`` (heap
       underflow in 3D maze routing) on ``scan_line_u_port1_clock_mux``
       after 12 more, 34 min
   * - 2
     - M4 to M7, tree rules off (trunk keeps its rule)
     - 1,152 cells over after 15 extra iterations, every one on the four
       scan clock lines to the port clock muxes, straight over the
       partitions (zero capacity there); stopped
   * - 3
     - M6 and M7, tree rules off
     - the same 1,152 cells; stopped. The lines now go down the channels
       (``tree.tcl``), tree stage run again
   * - 4
     - M6 and M7, tree rules off, channel lines
     - 576 cells over for each of two nets after 5 extra iterations, and
       the iterations slowing to minutes each: the resizer's buffers in the
       channel between the second and third partitions drove
       ``u_port0/scan_in[7]`` and the scan clock line to the core clock mux
       on the west edge straight across two partitions; stopped
   * - 5
     - as 4, and every signal connection that crosses a partition led
       round it (``grt.tcl``)
     - routed in 75 s without extra iterations (no overflow); 18 min with
       the repair after it

The crossing check found five connections (``net3921`` the scan hop into
``u_port0``, ``net4058`` the scan clock line, and three core reset
branches from a buffer in the same channel to the reset pins of
``u_port0``, ``u_port1`` and ``u_port3``), each now a line of locked
repeaters through the routing band (y 190.8 um) or the south strip
(y 3.5 um); one set-tree clock net crossing the first partition near its
top was reported and left to the router, which routed it.

Repair at global route: setup repair stops on the flow-only path through
the free mode pins (``ring_out_valid``, -6,899.5 ps; held by case analysis
in sign-off), hold repair inserted 1,655 buffers to +15.0 ps.

Read with global-route parasitics and the mode pins held:

.. list-table::
   :header-rows: 1

   * - global route, estimate
     - setup (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - -68.9 (``scan_end_2/D``)
     - -826.5
     - +14.3
   * - scan
     - +302.7
     - 0
     - -148.7 (``u_strm3_fanout.gen_stage[0].skid_word[20]/D``)

Against the run before (``runs/top_scan_enable.rst``: func -152.4 ps, TNS
-2,073.6 ps, hold -54.5 ps; scan -57.3 ps and -157.1 ps), neither the ring
return (-113.7 ps there) nor the set gate enable (-128.5 ps there) is
among the twelve worst core_clk endpoints, whose last reads -6.7 ps. Functional misses left::

  scan_end_2/D, scan_end_5/D, scan_end_0/D      -68.9 .. -54.9   chain ends from the east partition
  scan_end_3/D                                  -12.6
  u_pool.u_set_a.gen_engine[1].u_lb_dec.req_wdata[22]/SI   -12.3
  u_strm1_fanout.gen_stage[0].main_word[62]/D   -9.1
  path delay group: core_rst_n through u_port0/strm_ready
    to u_strm0_fanout.gen_stage[1].main_word[*]/D     -8.8 .. -5.9

The scan hold misses are the stream inputs' first stage (tester inputs at
a zero minimum delay against flops clocked about 300 ps after the mean),
as before; the flow repairs scan hold only at the tree stage.

Detailed route, fill, finish and GDS
------------------------------------

``make rcu_top-do-5_2_route`` (12 passes at most, 12 threads): 41 min
31 s, peak 28.0 GB, the first pass at 12,452 violations by 20% and 11,198
by 30%; the passes after it ended at 46::

  Rect Only   M5  33   clock_trunk_*_out (trunk nets with their rule)
  Rect Only   M4   9   clock_trunk_*_out
  Metal Spacing M4 4   against the pins of the four set SRAMs u_rb_enc.u_sram at y 244.5 um

The trunk's rule (``create_ndr -width {*2} -spacing {*2}`` in the trunk
script) doubled width and spacing on every layer, so the via stacks from
the trunk buffers to M6 drew wide, non-rectangular M4 and M5 shapes. The
global-route hook now sets the rule's layers below M6 to the layers' own
width and spacing.

Fill, finish (``SKIP_REPORT_METRICS = 1``) and GDS with the partitions'
GDS merged. The final report's ``global_connect`` skips cells marked
do-not-touch (``ODB-0383``): the 466 locked repeaters of the lines had
their 932 supply pins unconnected on the routed database. A hook ahead of
the final report (``flow/rcu_top/supplies.tcl``) connects them with the
mark lifted for the call; the final report was run again with it
(``supply pins connected on 466 locked cells``) before the GDS and the
sign-off run.

The routed top, M2 to M7 (``make rcu_top-routed-image``):

.. image:: rcu_top_routed.png

Sign-off
--------

``signoff run signoff/rcu_top.toml --record -j 6`` on copies of the final
files (``-D results=...``), 68 min (drc alone 4,056 s)::

  SIGNOFF FAIL rcu_top: 15 passed; failed: equiv, rtl, crossings, routing,
  ir, drc, slack, clocks, electrical, levels; open: bench, coverage,
  mutants, gatesim

Passed: lock, size, placement, structure, design, parasitics, corners,
grid, constrained, exceptions, sdc, power, lvs, macros, goals. Misses, each
with a row in ``signoff/pending``:

- slack: func setup -143.5 ps at SS, ``u_port3/scan_out[5]`` to
  ``scan_end_5/D`` (14 endpoints, -1.106 ns in all); func hold -7.7 ps at
  SS (SRAM read data to ``read_word_data``), -1.4 ps at TT, -15.6 ps at FF;
  scan hold -62.4 / -76.5 / -94.8 ps at SS / TT / FF (153 / 306 / 440
  endpoints; ``strm0_data[4]`` to ``u_strm0_fanout.gen_stage[0].skid_word[4]``,
  ``scan_in[0]`` to ``u_pool.pool_grant[0]/SI``).
- electrical: 186 pins over 0.32 ns at SS (worst ``_18697_/Y`` 0.487 ns);
  13 clock leaf inputs of set B's tree at TT and FF (0.447 ns).
- clocks: core_clk port-register skew 149 ps at SS (415 of 572 over), 121
  at TT, 105 at FF, against 62.5; clock slew at TT 261 ps on 244 pins of
  set B's tree against 60.
- ir: 1.52% on VDD, 3.06% on VSS, worst at the clock buffers at the band's
  centre (368.3, 201.4) um.
- routing: the 46 of the detailed route.
- drc (444 of 2,220 windows): 50 markers, all on the trunk's doubled
  shapes: ``M4.AUX.3`` 6 and ``M5.AUX.3`` 18 (may not bend), ``M4.W.3``
  10, ``M5.W.3`` 5 and ``M6.W.3`` 11 (width an even multiple of the
  minimum across the preferred direction). The M6 markers stay with the
  rule doubled on M6 and M7 only.
- crossings: ``core_rst_n`` reaches the enable pins of 300 clock gates; the
  synthesized gates' enables include the synchronous reset, which the core
  reset synchronizer asserts asynchronously.
- equiv and rtl: 32 of 3,828 partition inputs differ, the partitions'
  ``scan_in`` pins, which scan insertion rewires through the top's chains
  and lockup latches. ``[[inserted]] ports`` takes only the block's own
  ports (tried with ``u_port*/scan_in*``: "matches no port of the final
  netlist"), so they stay listed.
- levels: the partition's own run fails.
- bench, gatesim: the ``hibpp`` miss; coverage and mutants are not run
  while it fails.

Second route with the narrowed trunk rule
-----------------------------------------

Global route again from the tree database with the trunk's rule narrowed
below M6 (16 min 31 s, no overflow), then detailed route at 8 threads
beside the sign-off run: 418 violations at 10% of the first pass, where
the first route had 12,452 at 20%; the first pass ended at 14,395, the
second at 2,124, and the twelfth at 4 (39 min 45 s, peak 15.4 GB against
28.0 GB). The four are the M4 spacing markers at the set SRAMs' pins
(x 338.0, 348.0, 383.8, 393.9 um, y 244.5 um), as in the first route; the
42 on the trunk are gone. Fill, finish and GDS followed (the locked cells'
supply hook ran in the final report). No whole sign-off run has been made
on this database yet; its drc would still see the trunk's doubled M6
shapes where they turn. ``signoff run --only routing,slack`` on it (own
output folder) gave, for slack: func setup -147.9 ps at SS
(``u_port3/scan_out[3]`` to ``scan_end_3/D``, 15 endpoints), func hold
-8.0 / -2.2 / -15.7 ps at SS / TT / FF, scan hold -54.2 / -74.2 / -92.1 ps
(137 / 296 / 435 endpoints), within a few ps of the first route; its
routing item had not finished when this record was written.
