Top set and stream trees at the tree stage
==========================================

The set trees carry about 4,600 of the top's 5,900 core_clk sinks: two
trees, one below each set gate, each reaching one macro and its slices in
every SRAM column across the 400 um band. After the partition's tree was
planned by script (``runs/port_clock_tree.rst``), the set trees on the
partition's interim views spread from 495 to 913 ps at SS on placement
parasitics against a target of 595 ps, and two distributions per column
lowered their means but not their latest sinks (866 and 885 ps).

Cause
-----

Trial t12's database was read again sink by sink (placement parasitics,
clock wire on M6, functional mode). The latest sinks were not the slices'
banks:

- Set B's latest sinks were the chain-end flops ``scan_end_4`` to
  ``scan_end_7`` (up to 884.8 ps). Scan insertion clocked each chain-end flop
  and the first hop's lockup latch from the clock net of the top chain's
  last flop. For four chains that flop sat in a pool slice, so the slice's
  gated tree had to reach the west pins: gate ``_34833_`` drove 28 loads
  over 449 um, ``_34874_`` 34 loads over 385 um. For chain 6 the same held
  for a stream's skid gate (70 loads over 274 um).
- Set A's latest sinks (824 ps) hung below a column's register root that
  the trial's script had placed at the first register of its list, a
  chain-end flop at the west edge (x 6.7 um), so the tree builder ran the
  column's tree from there.

.. code-block:: text

   596.3 ^ u_pool_u_set_a_clock_registers_176/Y (BUFx16f_ASAP7_75t_L)  at (6.7, 125.8)
   632.6 ^ wire4126/Y (BUFx12f_ASAP7_75t_SL)
   677.7 ^ clkbuf_0_u_pool_u_set_a_clock_registers_176_out/Y (BUFx24_ASAP7_75t_L)
   790.5 ^ clkbuf_3_7__f_u_pool_u_set_a_clock_registers_176_out/Y (BUFx24_ASAP7_75t_L)
   824.3 ^ u_pool.u_set_a.gen_engine[0].u_lb_dec.read_word[1]$_SDFF_PP0_/CLK

- The stream registers' two stages sit together above each partition, but
  the first stage hung on the stream tap and the second on the register
  tree, each a single tree across the die's width: by stream, the first
  stage's means were 636 to 706 ps and the second's 513 to 646 ps.

Fix
---

- Scan insertion (``flow/rcu_top/scan_insert.tcl``) clocks every lockup
  latch and chain-end flop from the top's ungated core clock, which the
  trunk puts on the register tree. In shift every gate passes its clock, so
  a latch on another branch of the same clock still holds the launched bit
  for half a scan_clk period.
- Each set gate drives a distribution of its own ahead of the tree builder
  (``flow/rcu_top/trunk.tcl``): a root beside the gate, a buffer for each
  half of the band, a buffer at the centre of each column's loads, and below
  each column a root at the centre of its ungated registers and one buffer
  for each 28 um stretch of its fine-grained gates. Each gate is moved to
  the centre of its own registers and left free for the repair.
- Both stages of every stream hang on the stream tap through a buffer for
  each half of the die and one at the centre of each stream's registers.
- Read-data repeaters (``flow/rcu_top/grt.tcl``, before the global route's
  repair): every pool read-data connection longer than 120 um to a
  partition pin gets a BUFx4 every 60 um down its column, along the routing
  band and down to the pin (336 connections, 1,488 repeaters on t14).

Trials
------

Each trial ran the tree stage on the partition's interim views (the build
folder p2's views, the engine gate driven by the trunk's cell) without
changing them. t10 to t12 reused run F's placement (2.49:1); t14 and t15
were placed again on run I's floorplan (2:1) with this scan insertion, so
the two groups differ in placement as well. Figures are the stage's own
(FLW-0044, placement parasitics, SS), in ps.

.. list-table::
   :header-rows: 1

   * - trial
     - set A min / mean / max
     - set B min / mean / max
     - register tree
     - stream tree
     - shift hold buffers
     - scan hold after the stage
   * - t10, stock set trees
     - 538.8 / 666.8 / 778.7
     - 495.2 / 691.8 / 870.3
     - 445.7 / 553.5 / 628.9
     - 600.7 / 665.5 / 701.1
     - 15,569
     - -21.4
   * - t11, one buffer per column
     - 508.5 / 627.9 / 736.2
     - 508.3 / 664.9 / 913.1
     - 445.7 / 553.5 / 628.9
     - 600.7 / 665.5 / 701.1
     - 14,281
     - -11.8
   * - t12, columns with 28 um stretches
     - 516.6 / 620.9 / 866.1
     - 518.5 / 620.8 / 884.8
     - 445.7 / 553.5 / 628.9
     - 600.7 / 665.5 / 701.1
     - 10,860
     - -6.9
   * - t14, scan ends on the register tree, set distribution
     - 523.5 / 619.0 / 668.1
     - 525.5 / 614.0 / 662.0
     - 422.9 / 557.3 / 645.5
     - 606.0 / 664.3 / 705.9
     - 9,698 + 124
     - +12.8
   * - t15, t14 with the stream distribution
     - 523.9 / 619.4 / 668.5
     - 525.9 / 614.4 / 662.4
     - 434.5 / 536.3 / 670.4 (268 sinks)
     - 550.3 / 641.0 / 656.1 (1,052 sinks)
     - 8,883 + 127
     - -4.3
   * - t16, t15 with the streams on the set trees' target
     - 523.9 / 619.4 / 668.5
     - 525.9 / 614.4 / 662.4
     - 434.5 / 536.3 / 670.4
     - 499.2 / 590.0 / 605.0
     - 8,363 + 124
     - +12.8

Read by group on t15's database (functional mode, SS): the 16 macro clock
pins 523.9 to 572.8 ps, the four streams' stage means 598 to 655 ps, the
lockup latches and chain-end flops 493 to 643 ps, and the ring return's
capture registers 714 to 732 ps, which are padded 120 ps after the set
trees' target by design. Functional setup at the end of the stage 0.0 ps
(t14) and 0.1 ps (t15).

Global route
------------

t14's global route (3 threads, same views) ended without overflow. Its
repair found 270 slew violations and inserted 570 hold buffers. The stage's
own reading: scan setup +77.5 ps and hold +8.8 ps, functional setup -44.0
ps and hold +8.8 ps. The functional misses are the stream inputs: on
``strm2_data[36]`` fifteen hold buffers from the tree stage (about 480 ps at
SS) sit ahead of the first-stage registers, while the same path reads +96
to +123 ps of scan hold at FF on the global route, so the chain was sized
for a skew that the route no longer has. Run I's global route, on the old
views, read +7.0 ps.

The chain comes from scan mode. The tester's inputs change at the mean
scan_clk arrival (minimum input delay 0), and on t15's tree-stage database
the stream registers took scan_clk 155 ps after that mean at FF, since the
stream tree was padded to a target 60 ps after the set trees' to win input
setup on run E. The stage's hold repair sized the shared chain of main and
skid registers for that lead: after the stage the path reads +82 ps (main)
and +44 ps (skid) of scan hold at FF on placement parasitics, and the same
chain costs about 480 ps at SS in functional mode. t16 pads the streams to
the set trees' own target instead; without the chain the input paths have
some 600 ps of setup to spare, and the port registers sit nearer the
level's mean, which signoff's port-skew rule counts. Its global route was
not run (memory, below).

t15's global route was killed by the kernel for memory (signal 9 at 8.7 GB,
13 min in, beside the partition's detailed route at 35 GB), so the stream
distribution is judged at the tree stage only.

Routed partition's views (t17)
------------------------------

Once the partition had been routed with its scripted tree
(``runs/port_tree_route.rst``), t17 ran the tree stage and global route of
main's flow on t14's placement with that build's views (mean latency 329.4
ps, so a sink target of 606 ps against 595). Tree stage: set trees as in
t16 (their natural delay is above either target), streams 524.7 to 630.5
ps (mean 615.5), register tree 434.5 to 670.4 ps; 8,116 + 126 shift hold
buffers, scan hold +12.8 ps after the stage. Global route (4 threads): no
overflow, 269 slew violations and 559 hold buffers in its repair, then::

  [INFO FLW-0870] scan after global routing: setup -34.8 ps, hold 2.1 ps
  [INFO FLW-0872] func after global routing: setup -5.5 ps, hold 14.4 ps

Functional setup moved from -44.0 ps (t14) to -5.5 ps with the streams on
the set trees' target. The scan-mode setup miss is new in this group of
trials and was not read path by path.

Not checked
-----------

- Nothing here was detailed-routed, and every figure rests on the
  partition's interim views and on placement or global-route parasitics.
- The flat window over all six regional gates and the partitions'
  registers needs the routed partition's views.
- The ring return's capture registers stay 120 ps after the target, above
  the flat cap; their paths are not changed here.
