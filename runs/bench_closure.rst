Bench closure: throughput check, reset tests, coverage and mutants
===================================================================

The RTL is that of commit 8a572b6 throughout. Run folders are under
``/var/cache/topaz-build``; all runs were made on 2026-12-25 on the working
tree before its commit.

Throughput check
----------------

Case ``hibpp`` failed bench run ``cases_a`` at 795.7 Mpixel/s over a window
of two lines read on port 1's 1.9 ns clock, although both decoders keep 192
cycles a line (``runs/hibpp_rate.rst``). The specification now defines the
requirement as a sustained rate: each engine takes one pixel every two core
cycles in steady state and never waits on its output or on the pool. A link
reading gives its resolution and may fall below 800 by no more than it.

The check was changed to that definition:

- ``tb/rcu_top_tb.sv`` prints the link reading with its resolution, one core
  period of line-start movement at the merge plus one port period for each
  window, and fails only below 800 less the resolution. The workload prints
  its resolution beside its rates. The ``FIGURE port_reencode_mpixel_s``
  line is unchanged and still comes from the workload's link reading.
- ``tests/unit/rcu_rate_tb.sv`` instantiates the top testbench and follows
  each engine's decoder. From a frame's first group to its last it counts
  every core cycle in which a group is due and does not start, by cause
  (encoder back-pressure, line buffer, rate buffer, gate, other), and gives
  the rate over whole frames to one core cycle. No lost cycle is allowed on
  the workload's two re-encoding ports and on port 1 of ``cases_a``. The
  sign-off testbench may not reach inside the design (signoff's design
  check), so this testbench stands beside it, run by
  ``tests/unit/run_rate.sh``.

On the frozen RTL (``tests/unit/run_rate.sh`` into
``/var/cache/topaz-build/fn_rate2``, run ``cases_a``)::

  case hibpp: 795.7 Mpixel/s at the link, resolution 5.2 (core_clk 1.25 ns, port 1 clock 1.90 ns)
  BENCH PASS
  engine rate: port 1 engine 1, case hibpp: 384 pixels in 768 cycles, lost cycles: output 0, line buffer 0, rate buffer 0, gate 0, other 0
  engine rate: port 1, case hibpp: 800.0 Mpixel/s over 3 whole frames on 2 engines, resolution 1.0 (core_clk 1.25 ns)
  engine rate: port 1, case wide: 800.0 Mpixel/s over 1 whole frames on 2 engines, resolution 0.1 (core_clk 1.25 ns)
  engine rate: port 1, case odd: 798.8 Mpixel/s over 1 whole frames on 2 engines, resolution 0.3 (core_clk 1.25 ns)
  RATE PASS

No engine frame of either run lost a cycle (19 engine frames in ``cases_a``,
24 in the workload). The workload reads 800.0 at the engines on both ports
over six frames (resolution 0.3) and 800.0 at the link (resolution 0.8).
Case ``odd`` reads 798.8 because its 683-pixel slices end each line with a
group of two pixels, which takes a whole six-cycle slot. The rate is judged
only for slices of whole groups, the lost cycles for every frame.

Fail-once checks
~~~~~~~~~~~~~~~~

Both parts were run on a scratch copy (``/tmp/fn_mut``) whose RTL carries
five faults, each switched on by its own plusarg
(``/tmp/fn_mut/scratch_mutants.patch``). It was built with the testbench of
this change before case ``odd`` was added to port 1 (``/tmp/fn_mut/out2``),
and again with the scan-mode check (``/tmp/fn_mut/out4``). With no fault
switched on it passes every run above.

- ``+lose_line``: a decoder holds the first group of every line after the
  first one cycle past its slot, so each engine loses one cycle a line.
- ``+stall_output``: the encoder's input queue offers room only when it is
  empty, so the decoder waits on its output.

.. code-block:: text

  +lose_line, run cases_a:
  case hibpp: 794.1 Mpixel/s at the link, resolution 5.2 (core_clk 1.25 ns, port 1 clock 1.90 ns)
  BENCH FAIL: 1 errors in test cases_a
  engine rate: port 1 engine 1, case hibpp: 384 pixels in 771 cycles, lost cycles: output 0, line buffer 0, rate buffer 0, gate 0, other 3
  engine rate: port 1, case hibpp: 796.9 Mpixel/s over 3 whole frames on 2 engines, resolution 1.0 (core_clk 1.25 ns)
  RATE FAIL: 12 errors

  +lose_line, run workload:
  re-encode rate at the link: port 0 797.9, port 1 798.0 Mpixel/s
  ERROR: port 0 engine 0 lost 7 cycles in a frame of case work

  +stall_output, run cases_a:
  case hibpp: 479.5 Mpixel/s at the link, resolution 1.9 (core_clk 1.25 ns, port 1 clock 1.90 ns)
  engine rate: port 1 engine 1, case hibpp: 384 pixels in 1272 cycles, lost cycles: output 504, line buffer 0, rate buffer 0, gate 0, other 0
  RATE FAIL: 12 errors

The link check caught the lost cycle a line only by 0.7 Mpixel/s (794.1
against 794.8), so it is not relied on for one cycle. The engine count is
exact and caught every frame. Under ``+lose_line`` the workload's link
figure is 797.9, which the goal of at least 800 fails, but the workload run
itself passes, as it did before: the figure is judged by signoff's goals
check, not by the run.

Reset tests for the surviving mutants
-------------------------------------

Two mutants survived an earlier signoff-style mutant run: the reset
synchronizer's scan-mode bypass inverted, and the core reset dropped from
the engine gate's enable.

- The inverted bypass releases every synchronized reset with the pin, two
  edges early. The testbench now checks at every core release that each
  ``strmN_ready`` is still low at the first three core_clk edges, the number
  that the interface document now gives.
- With the reset out of the gate's enable, an engine whose gate was shut
  when the reset came keeps its registers. From the cleared start of the
  earlier runs that state was harmless, and a reset in traffic reaches the
  engines anyway, since the open gate passes one edge with the reset low.
  Both ``minreset`` runs now start with every register and memory random
  (``+verilator+rand+reset+2``, Verilator seeds 1 and 3), and the test
  first re-encodes one frame on every port, two ports at a time, before its
  random resets.

On the same scratch copy:

.. code-block:: text

  +mutant_scan, run workload:
  ERROR at 481.875 ns: port 0: strm0_ready high at core_clk edge 2 after core_rst_n rose
  BENCH FAIL: 8 errors in test workload

  +mutant_gate, run minreset +seed=1 +verilator+rand+reset+2:
  ERROR at 150000.000 ns: watchdog: test minreset did not finish within 150 us
  ERROR at 150000.000 ns: port 0: frame 1 (work re-encoded) never delivered (0 of 576 words seen)
  BENCH FAIL: 4 errors in test minreset

Both runs pass with the faults off. The gate fault is caught only when the
random start leaves a gate shut on a port that re-encodes. Run ``minreset
+seed=2`` caught it with Verilator seeds 1 and 3 to 7 and missed it with
seed 2; run ``minreset +seed=1`` caught it with seeds 1, 3 and 4 and missed
it with seed 2. The two runs use seeds 1 and 3, so that a miss of one is
covered by the other.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run folder
     - command
     - result
     - time
   * - ``fn_top`` (first)
     - ``signoff run signoff/rcu_top.toml --only
       lock,design,bench,coverage,mutants -j 3``
     - lock, design pass; bench, coverage and mutants pass their items but
       fail on the pending rows for ``cases_a``, coverage and mutants, with
       nothing left under them
     - 29 min 24 s
   * - ``fn_top``
     - the same, rows removed and case ``odd`` added to port 1
     - SIGNOFF PARTIAL, 5 of 5 pass
     - 29 min 39 s
   * - ``fn_port``
     - the same on ``signoff/rcu_port.toml``
     - SIGNOFF PARTIAL, 5 of 5 pass
     - 11 min 34 s
   * - ``fn_gatesim_top``
     - ``signoff run signoff/rcu_top.toml --only gatesim -j 1``, on the
       netlists under ``build/rcu_top`` as they stand, before the scan-mode
       check
     - every run passes on the synthesized and the final netlist from three
       random starts and from all ones (24 items); the check fails only on
       the pending row for ``cases_a``, with nothing left under it
     - 14 min 39 s
   * - ``fn_gatesim_port``
     - the same on ``signoff/rcu_port.toml`` (``-j 3``), netlists under
       ``build/rcu_port``, before the scan-mode check
     - the same: 24 items pass, the pending row fails
     - 19 min 3 s
   * - ``fn_top3``
     - as ``fn_top``, with the scan-mode reset check
     - SIGNOFF PARTIAL, 5 of 5 pass; branches 99.65% (859 of 862), the
       synchronizer's scan arm now covered; mutants as in ``fn_top``
     - 32 min 39 s
   * - ``fn_port3``
     - as ``fn_port``, with the scan-mode reset check, ``-j 1``
     - SIGNOFF PARTIAL, 5 of 5 pass; branches 99.60% (745 of 748); mutants
       as in ``fn_port``, survivor 12 still survives
     - 34 min 17 s
   * - ``fn_gatesim_top2``
     - as ``fn_gatesim_top`` with the final testbench, ``-j 2``
     - SIGNOFF PARTIAL, gatesim 24 of 24 pass, the row removed
     - 9 min 7 s

Lines from ``fn_top``::

  PASS  bench        21 of 21 items passed, 244 s
  PASS  coverage     3 of 3 items passed, 262 s
  PASS  mutants      2 of 2 items passed, 1776 s
  figures: bench_port_reencode_mpixel_s=800 bench_steady_from_ns=2750 bench_steady_to_ns=26320
  SIGNOFF PARTIAL rcu_top (not signed off): 5 passed; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - item
     - before (scratch copy of commit 37ed09a)
     - after (``fn_top``)
   * - bench runs
     - 11 of 12 (``cases_a`` fails)
     - 12 of 12
   * - lines
     - 99.62%
     - 99.78% (1,848 of 1,852)
   * - branches
     - 99.20%
     - 99.54% (858 of 862)
   * - mutants, all modules
     - 28 of 30
     - 26 of 30 (bar 85%)
   * - mutants, control logic
     - 18 of 20
     - 15 of 20 (bar 70%); 3 proved equivalent and drawn again

The draw is not the earlier one, so the two earlier survivors were not
drawn here. Their kills above were shown on the scratch copy only. The
uncovered branches include the scan-mode arm of ``rcu_reset_sync``, which
no run enters.

``fn_port`` caught 29 of 30 and 18 of 20 in control logic, with 99.75% of
lines (1,589 of 1,593) and 99.47% of branches (744 of 748). Its survivors
were the scan arm of the partition's core reset synchronizer with the pin
inverted (12), which no run reached because no run entered scan mode, and
two stage enables of the encoder loop (99 and 102), which the earlier
mutant run had taken as equivalent in operation; they were not analysed
again.

The first survivor led to one more check, at the end of run ``reset``. The
testbench enters scan mode with scan_clk held low, so that no register gets
an edge, and checks that every ``strmN_ready`` keeps its value, falls with
``core_rst_n`` and rises again with it. Only the synchronizers' scan arm
connects the pin to the logic then. The check covers the top's own
synchronizer; the partition's reaches no top pin without a clock edge, so
survivor 12 of ``fn_port`` can still survive it. On the scratch copy, with
the pin inverted in the scan arm as a fifth fault (``+pin_mutant``):

.. code-block:: text

  +pin_mutant, run reset:
  ERROR at 45475.550 ns: scan-mode reset: strm0_ready changed when scan mode was entered
  ERROR at 45476.550 ns: scan-mode reset: strm0_ready high with core_rst_n low
  BENCH FAIL: 16 errors in test reset

and with the select inverted (``+mutant_scan``) the release check and the
new check both fail::

  ERROR at 481.875 ns: port 0: strm0_ready high at core_clk edge 2 after core_rst_n rose
  ERROR at 45477.550 ns: scan-mode reset: strm0_ready did not follow the release of core_rst_n

Survivors of ``fn_top``, none of which was answered by a test at the time
(see Tests for the surviving mutants below):

- 3, ``rcu_enc_lb`` line 68, port 1 engine 1: the end index of a
  line-buffer entry wrong for a part group. Case ``odd`` was added to port 1
  for it and did not catch it; the cause was not found.
- 4, ``rcu_pool_rb_slice`` line 56, set A engine 0: a skip also empties the
  decoder rate buffer. Not caught, which suggests that the buffer is empty
  at every skip in these runs; not analysed further.
- 7, ``rcu_dec_above`` line 78, port 2 engine 1: a line-buffer pop may
  follow a push in the next cycle. Not analysed.
- 9, ``rcu_ring_bridge`` line 83: the core side of the ring bridge runs
  without its own alive flag after a core reset. Not analysed.
- 102, ``rcu_out_merge`` line 200, port 1: a frame ends without waiting
  for the last discards of an odd chunk, at most two cycles. Not analysed.
- 103, ``rcu_out_merge`` line 232, port 3: ``word_number`` is not reloaded
  at a frame start. Every chunk ends with it back at 1, and only a core
  reset, which clears the merge, cuts a frame, so we take it as equivalent
  in operation.
- 104, ``rcu_out_merge`` line 287, port 0: the discard count resets to 3,
  so the merge pops its encoder rate buffers three times after a reset.
  No set is granted then and the pool takes no request of a port without
  a set, so we take it as equivalent in operation.
- 111, ``rcu_dec_above`` line 35, port 1 engine 0: bit 10 of the push
  position held at 0. The position is compared only while the pops of a
  line chase the pushes of the line above, near the line start, and a
  line's pushes end before the next line's pops pass pixel 1,024, so we
  take it as equivalent in operation.
- 112, ``rcu_ring_node`` line 149, port 3: between a write's header and
  its data flit, which come about 16 core cycles apart from the ring clock,
  the node writes whatever the ring holds, and the data flit then writes the
  right value. A frame start inside that gap would see the wrong register,
  so this is a real fault that no run times; a test would write
  ``CONTROL`` on port 3 in the cycles before a frame start.

Tests for the surviving mutants
-------------------------------

Runs ``fn_top3`` and ``fn_port3`` left twelve survivors: nine at the top
(3, 4, 7, 9, 102, 103, 104, 111 and 112) and three in the partition (12, 99
and 102). We took each one from the specification and the interface document
to the behaviour that the change would alter at the block's pins, and wrote
the test for that behaviour where one exists.

Every mutation was made by hand in a scratch copy of the RTL
(``/var/cache/topaz-mut/rtl_mut``), behind a plusarg of its own. A top
mutant acts only in the instance that was drawn, and a partition mutant in
all four copies, as signoff mutates the partition's module. The bench of
this change was built once on that copy (``/var/cache/topaz-mut/mut``) and
once on the committed RTL (``/var/cache/topaz-mut/base``), and each of the
twelve runs of the design description was made with every mutant in turn.
All twelve runs pass on the committed RTL and on the copy with no mutant
switched on. That bench still ran case ``sliver`` ahead of the backlog
(see below); the order as committed was checked by the sign-off runs at
the end of this section.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict
     - test
   * - top 3
     - ``rcu_enc_lb`` line 68, port 1 engine 1: a part group pushes 3 or 4
       pixels
     - caught
     - case ``edge`` on port 1 in run ``cases_a``, source at one word in 16
       cycles
   * - top 4
     - ``rcu_pool_rb_slice`` line 56, set A engine 0 decoder: a skip empties
       the buffer, a clear does not
     - caught
     - case ``tail`` on port 0 (set A) in run ``cases_a``
   * - top 7
     - ``rcu_dec_above`` line 78, port 2 engine 1: a pop may follow a push
       in the next cycle
     - caught
     - case ``sliver`` on port 2 in run ``cases_b``
   * - top 9
     - ``rcu_ring_bridge`` line 83: ``core_run`` without ``core_alive``
     - equivalent in operation
     - none
   * - top 102
     - ``rcu_out_merge`` line 200, port 1: a frame ends without waiting for
       the last discards
     - equivalent in operation
     - none
   * - top 103
     - ``rcu_out_merge`` line 232, port 3: ``word_number`` not reloaded at a
       frame start
     - equivalent in operation
     - none
   * - top 104
     - ``rcu_out_merge`` line 287, port 0: discard count resets to 3
     - equivalent in operation
     - none
   * - top 111
     - ``rcu_dec_above`` line 35, port 1 engine 0: push position bit 10 held
       at 0
     - caught
     - case ``carry`` on port 1 in run ``cases_a``, rate at the link
   * - top 112
     - ``rcu_ring_node`` line 149, port 3: write without ``in_valid``
     - equivalent in operation
     - none
   * - partition 12
     - ``rcu_reset_sync`` line 23, core reset: pin inverted in the scan arm
     - caught
     - run ``reset``, frames in scan mode with scan_clk running
   * - partition 99
     - ``rcu_enc_loop`` line 244, engine 0: ``qp_up`` loaded in every cycle
     - equivalent in operation
     - none
   * - partition 102
     - ``rcu_enc_sample`` line 137, engine 0 pixel 2 Y: ``mmap_k`` loaded in
       every cycle but S2
     - equivalent in operation
     - none

Caught
~~~~~~

- Top 4. The interface document gives ``clear`` without a pop as emptying
  the buffer, and a skip (``clear`` with ``pop``) as moving only the read
  count. The decoder skips the rest of a chunk when its line ends more than
  about 54 beats before the chunk does, and no run skipped while later
  words stood in the buffer. Case ``tail`` (24 bits per pixel, lines using
  about 60% of their chunk) was already written by the model for the unit
  benches. Run on port 0, which holds set A in ``cases_a``, its skips come
  while the next lines' chunks are in the buffer, and the mutant empties
  them.
- Top 3. The widest slice with a part group is 2,303 pixels (767 groups and
  one of two pixels). Its line ends in the last of the 256 line-buffer words,
  so a pixel pushed past the line end wraps to word 0, which the next line
  reads. Case ``edge`` (2 x 2,303, two lines) alone did not catch the
  mutant: the encoder starts the next line at once and pops its pixel 8
  about seven cycles before the extra pushes. Fed at one source word in 16
  cycles, about half of what the two decoders take, each line starts long
  after the line above ended, and pixel 8 comes from the overwritten word.
  The stream interface allows a source at any rate. The rate testbench
  lists these frames with their lost cycles (about 4,400 an engine, all on
  the rate buffer) and no longer holds a frame to the lost-cycle rule when
  its source offers fewer words than the engines take.
- Top 111. The specification allows no lost cycle at a line boundary for
  any slice width. In case ``carry`` (2 x 1,032, four lines) the push
  position of the line above passes 1,024 just as the next line's pops
  chase it, and the mutant holds those pops until the line above ends.
  ``cases_a`` now reads the link rate of ``carry`` as it reads that of
  ``hibpp``: 800.2 Mpixel/s with a resolution of 0.5 on the committed RTL.
  The rate testbench, built on the scratch copy, counts the held pops as
  lost cycles of engine 0 (``line buffer 708`` in each frame of
  ``carry``, 177 a line) and fails, while the frames of ``edge`` that it
  no longer judges stay out of its verdict.
- Top 7. The interface document allows a line-buffer request at most once
  in two consecutive cycles. The mutant's pop comes in the cycle after the
  push that ends a line, meets the word write at the macro and returns the
  word of the line before. In case ``tall`` that happens on every line, but
  every first group there is coded in MPP, which reads no line above.
  Case ``sliver`` (2 x 6 pixels, 32 lines, 24 bits per pixel) starts every
  line with MMAP, and each line's first pixel differs from the one two
  lines up. The partition's unit bench (``tests/unit/run_port.sh``) already
  caught this mutant on case ``tall`` with its request-spacing check,
  which the top bench cannot make.
- Partition 12. The specification has the reset pin act directly in scan
  mode. The run ``reset`` held scan_clk low in scan mode, so only the top's
  own synchronizer could show. It now also runs scan_clk at its 10 ns
  period with the pin high and passes a four-word frame on ports 1 to 3,
  with the stream and link models on scan_clk as the block's ports are.
  The mutant holds every partition in reset and no frame comes out. Port 0
  still requests re-encode at that point, so it carries no frame. The
  design description now gives scan_clk its period of 10 ns, which this
  run applies.

Failing lines, runs of the bench built on the scratch copy:

.. code-block:: text

  top 3, cases_a:
  ERROR at 46439.866 ns: port 1: frame 70 (edge re-encoded) word 1297 of 1728: link gave 87517d0a sof 0 eof 0, expected 87517d06 sof 0 eof 0
  BENCH FAIL: 2 errors in test cases_a

  top 4, cases_a:
  ERROR at 25841.401 ns: port 0: frame 62 (tail re-encoded) word 96 of 384: link gave b218c863 sof 0 eof 0, expected 8f458002 sof 0 eof 0
  BENCH FAIL: 2 errors in test cases_a

  top 7, cases_b (signoff run so_top2, mutant 7):
  ERROR at 45279.582 ns: port 2: frame 149 (sliver re-encoded) word 6 of 128: link gave f8278000 sof 0 eof 0, expected f0078000 sof 0 eof 0
  BENCH FAIL: 1 errors in test cases_b

  top 111, cases_a:
  ERROR at 76650.550 ns: case carry re-encodes at 736.7 Mpixel/s, below 800 by more than the resolution of 0.4
  BENCH FAIL: 1 errors in test cases_a

  partition 12, reset:
  ERROR at 50478.125 ns: port 1: 0 frames to send and 1 to deliver after 5000 ns
  ERROR at 60480.625 ns: port 1: frame 95 (passthrough, 4 words) never delivered (0 of 8 words seen)
  BENCH FAIL: 6 errors in test reset

In those runs each mutant failed only the run named.
The second error of top 3 is the rate of ``carry``, which reads 0.0 once
the link check has stopped on port 1. Case ``sliver`` first ran ahead of
the backlog on port 2, where it moved the descriptor queue's pointers and
let mutant 24 of the draw (the queue's full flag) through, which run
``cases_b`` had caught before. It now runs after the backlog, and both are
caught.

Equivalent in operation
~~~~~~~~~~~~~~~~~~~~~~~

Each of these passed all twelve runs of this change on the scratch copy.
We found no input sequence that the specification allows and that shows
them, for the reasons below, and wrote no test for them.

- Top 9. ``core_run`` differs only while ``core_alive`` is 0 with the ring
  side seen alive and not holding. ``core_alive`` is 0 only from a core
  reset until the core side first sees ``ring_hold``. The ring side sets
  ``ring_hold`` within three ring cycles (60 ns) of ``core_alive`` falling,
  and keeps it until it sees ``core_alive`` again. The core side's
  synchronizer is held in reset for the whole core reset, at least 200 ns,
  so the first value it takes has ``ring_hold`` at 1, and ``ring_alive``
  and ``ring_hold`` leave that synchronizer on the same edge. A ring reset
  at any time sets ``ring_hold`` too. Only a core reset shorter than about
  three ring cycles would show the mutant. The runs ``minreset`` assert
  the core reset alone and with the ring reset at its minimum length, and
  run ``sweep`` asserts it at 12 points of a ring write's round trip.
- Top 102. Without waiting for the discards the merge ends a frame at most
  two cycles early. The two discard pops still leave at once, one a cycle,
  because a pop of the next frame on the same engine waits for them. The
  frame-end tag takes at least five cycles to reach ``frame_done``, so
  every pop has left the merge when the frame is counted out, as the
  specification's ``rcu_out_merge`` section requires, and before a clear
  or a set release can follow. Only the cycle of the frame end moves,
  which no rule of the specification fixes.
- Top 103. ``word_number`` is set to 1 at every chunk end, at reset and,
  in the design, at a frame start. Between the last chunk end of a frame
  and the next frame start no pop is made (``finishing``, then ``active``
  low), and a passthrough frame makes none, so the value is already 1
  whenever the reload would act. Only a core reset cuts a frame, and it
  sets the value itself.
- Top 104. The count's reset value of 3 makes the merge send three
  encoder rate-buffer pops in the cycles after every core reset. The pool
  is reset by the same core reset and grants a set only after a ring write
  of ``CONTROL`` has crossed the ring bridge, several ring cycles of 20 ns
  later, so the pops reach a pool that drops requests of a port without a
  set. The engine's encoder count is emptied by the clear that the first
  re-encoded frame after a reset always sends, since no re-encoded frame is
  outstanding then.
- Top 112. Node 3's input registers take node 2's output registers, which
  hold the last flit forwarded. After the header of a message for port 3,
  ``in_first`` stays 1 until node 2 forwards the data flit, and that cycle
  has ``in_valid`` set. So ``open`` with ``in_first`` low and ``in_valid``
  low never occurs, and the mutant never writes. The earlier note that a
  ``CONTROL`` write just before a frame start would see a wrong register is
  not right for this node: no wrong value is ever written. We swept a
  ``CONTROL`` write of the unchanged value (re-encode requested) in steps of
  8 core cycles over a round trip, each step with a re-encoded frame of
  ``slices2x`` on port 3, and all 14 frames were bit-exact with the mutant
  on. That sweep was not kept, because it caught nothing, and the commit
  sweep of run ``ring`` already puts ``CONTROL`` writes across a frame
  start.
- Partition 99. ``qp_up`` is read only in stage S5. The loop starts a
  group only when idle, so ``q_group`` (loaded at S0) stays fixed from S1 to
  S5, and ``qp_max`` is fixed for the frame. Loaded in every cycle, the
  register holds the same value at S5.
- Partition 102. ``mmap_k`` is read only with the group result at S5.
  Its inputs, ``mmap_rounded`` (loaded at S1) and ``q_group``, stay fixed
  from S2 to S5, so the register loaded at S3 and S4 instead of S2 holds
  the same value at S5.

Sign-off runs of these tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Folders are under ``/var/cache/topaz-mut``. A detailed route held about
40 GB of the machine's 47 GB beside these runs.

.. list-table::
   :header-rows: 1

   * - run folder
     - command
     - result
     - time
   * - ``so_top``
     - ``signoff run signoff/rcu_top.toml --only
       lock,design,bench,coverage,mutants -j 2``, with ``sliver`` ahead of
       the backlog
     - lock, design, bench (21 of 21) and coverage (3 of 3, the same three
       branches of ``rcu_slice_dec`` uncovered) pass. The kernel's
       out-of-memory killer ended the mutants check in its equivalence
       proofs, so it gave no verdict. Its runs until then had caught 3, 4
       and 7 and let 24 through.
     - stopped after 27 min
   * - ``so_top2``
     - ``signoff run signoff/rcu_top.toml --only lock,design,bench,mutants
       -j 2``, tests as committed
     - SIGNOFF PARTIAL, 4 of 4 pass; survivors 9, 102, 103, 104 and 112
     - 37 min
   * - ``so_port``
     - ``signoff run signoff/rcu_port.toml --only lock,design,bench,mutants
       -j 2``
     - SIGNOFF PARTIAL, 4 of 4 pass; survivors 99 and 102
     - 14 min
   * - ``so_cov``, ``so_cov_port``
     - ``signoff run signoff/rcu_top.toml --only coverage -j 2``, and the
       same on ``signoff/rcu_port.toml``
     - SIGNOFF PARTIAL, coverage passes at both levels as before: lines
       99.78% (1,848 of 1,852) and branches 99.65% (859 of 862) at the top,
       99.75% and 99.60% in the partition
     - 3 min each

.. list-table::
   :header-rows: 1

   * - mutants caught
     - ``fn_top3`` / ``fn_port3``
     - ``so_top2`` / ``so_port``
   * - top, all modules
     - 26 of 30
     - 29 of 30 (bar 85%)
   * - top, control logic
     - 15 of 20 (3 proved equivalent)
     - 16 of 20 (the same 3 proved equivalent; bar 70%)
   * - partition, all modules
     - 29 of 30
     - 30 of 30
   * - partition, control logic
     - 18 of 20
     - 18 of 20

The survivors left are those given above as equivalent in operation.

Design faults
~~~~~~~~~~~~~

None was found. Survivor 112 was thought to be a real fault of the design,
and it is not, as given above.

Not checked
-----------

- Frame starts are outside the definition's steady state. Between two
  back-to-back frames of case ``hibpp`` a decoder spends 60 cycles from its
  last group to the next frame's first against the 6 of a group slot, so
  the link reads 747 Mpixel/s from one frame start to the next (822 cycles
  for 768 pixels). A gap of that length on the workload's frames (3,072
  cycles an engine) would cost about 1.7%. It was not measured there and
  was left as it is.
- The engine count covers the decoders' group starts. An encoder that falls
  behind shows there only once its four-group input queue is full.
- The rate testbench is not part of signoff. It runs in ``make ci-bench``
  after the signoff runs, so the exact lost-cycle check is a CI check, not a
  sign-off item.
- Case ``hibpp`` passes at the link by 0.9 Mpixel/s (795.7 against 794.8),
  and one lost cycle a line read 794.1 there. A port clock of another phase
  could move either reading across the limit.
- The workload run passes at any rate. Its figure is held to at least 800
  only by signoff's goals check, which ``--only`` runs of this kind leave
  out.
- When the scan-mode check sees ``strmN_ready`` high with ``core_rst_n`` low,
  the older in-reset check also fires and prints a meaningless time, because
  the scan-mode check drives the pin without the bench's reset bookkeeping.
  The failure itself is reported correctly.
- The scan-mode frames of run ``reset`` run with ``scan_en`` low, as in a
  capture cycle. Shifting is covered by the scan shift simulation, not by
  the bench.
- Signoff's gatesim check was not run on the tests for the surviving
  mutants, because the checkout they were made in holds no netlists. The
  scan-mode frames and the new cases have not run on the netlists.
