ECO after the RTL freeze: resets, ring, decoder rate and merge rate
====================================================================

Seven faults were found in the frozen design after both levels had been
routed (run R2 and build p3e): frames and ring messages lost after a reset, a
stray ring data flit after a ring reset, and three rate faults below
800 Mpixel/s. A second reading of the changed specification found one more
rate fault (the engines' lag). The fixes are one patch,
``eco/resets_and_rates.patch``, which make applies to a copy of the project
in ``build/eco`` (``make eco-src``). This record covers the causes, the
fixes and the runs on the RTL. Neither level of the copy has been laid out
to the end yet.

Causes and fixes
----------------

- Link crossing after a core reset. The crossing stores a word only while
  its port side is up, which returns about three port_clk and two core_clk
  cycles after the release, while ``strmN_ready`` rises at the fourth
  edge. The switch now takes a frame only while the crossing is up
  (``link_ready``), after a core or a port reset. A port in reset now holds
  its stream instead of taking and dropping whole frames.
- Ring bridge after either reset. The clear handshake held the inbound
  FIFO's write enable low for several ring cycles, and the ring input
  register was itself reset by the synchronized ring reset. The bridge now
  has no handshake: each reset clears its own halves of both FIFOs, the
  other side holds its halves clear while its synchronizer shows the reset
  (``ring_alive`` into core_clk, and the core reset pin into ring_clk through
  ``u_core_pin_sync``), and flits pass two input stages without reset, as
  many as the ring reset synchronizer.
- Stray data flit. The ring nodes keep an open message across a ring reset.
  The bridge now passes a data flit only right after a header it has passed
  since its clear (``message_open``).
- Chunks larger than the decoder rate buffer. A short coded line frees its
  chunk only at its skip, so a chunk over 1,087 beats cannot be pushed whole
  until the decoder reads into it, and the other engine's chunk waits behind
  it in the stream. The source check now asks
  ``4 * ceil(chunk_bytes / 8) <= 1,086 + floor(G / 8)``, derived in the
  specification, and engine 1 starts each frame's first group at least
  ``24 * (C - 1,087) + 40`` cycles after engine 0, the lag that the
  derivation assumes (without it a busy first line sets a lag of about
  ``C / 2`` and a later flat line loses about 1,000 cycles). The check also
  asks ``4 * ceil(chunk_bytes / 8) <= 6 * G``, since the decoder reads one
  beat a cycle.
- Skip cost. The decoder issued the skip of a chunk's unused end only after
  its read position had left the chunk, about 17 cycles a line. It now skips
  as soon as the groups still to come are certain to lie in the beats it
  holds (at most 6 groups of at most 129 bits, a bound at most 50 beats
  ahead).
- Merge rate. The output merge popped one 16-bit beat a cycle and wrote a
  link word every second beat. The encoder's rate-buffer client now pops one
  32-bit word (one push) a cycle, through a pop-width parameter of the
  rate-buffer slice, and the merge writes a link word with every pop. An
  engine's pool clients use 230 signals and a partition's 462 with the set
  request and grant (430 before).

Runs on the RTL
---------------

Frozen RTL against the ECO copy, signoff's bench (``signoff run
signoff/rcu_top_eco.toml --only lock,design,bench,coverage,mutants``, and
the same for ``rcu_port_eco``) and the rate testbench
(``tests/unit/run_rate.sh`` in the copy). The frozen figures are from the
same tests run on the frozen RTL, except where the row says otherwise.

.. list-table::
   :header-rows: 1

   * - test
     - frozen RTL
     - ECO copy
   * - ``restart`` (one-word frames through four 200 ns core resets, port
       clocks 1.6, 3.33 and 10 ns)
     - fails, 58 errors (1 frame lost a release on 3.33 ns, 5 on 10 ns)
     - 24 of 24 frames on every link, in order
   * - ``ring_restart`` (STATUS read at ring edges 1 to 6 after a ring
       reset, and at the first edge after a core reset)
     - fails, 15 reads not answered
     - every read answered, 160 ns after its header
   * - ``ring_stray`` (lone data flit after a ring reset cut a write)
     - fails at all four reset times, SRC+6 reads 0x0abc
     - passes, SRC+6 reads 0x101
   * - ``rate_chunk``, case ``bigchunk`` (2 x 960, ``bpp16`` 307, flat)
     - 495.4 Mpixel/s, 35,241 lost cycles
     - refused (status 0x0a), three frames passed through intact
   * - ``rate_chunk``, case ``fullbuffer`` (2 x 960, ``bpp16`` 272, flat)
     - 792.5 Mpixel/s, 510 lost cycles
     - no lost cycle, 799.6 at the link (resolution 0.84)
   * - ``rate_tail``, case ``longtail`` (2 x 300, ``bpp16`` 200 to 100)
     - 777.2 Mpixel/s, 510 lost cycles
     - no lost cycle, 799.1 at the link (resolution 1.94)
   * - ``rate_dense``, case ``dense`` (2 x 600, 300 to 290, noise)
     - 706.6 Mpixel/s, 2,535 lost cycles
     - no lost cycle, 800.4 at the link (resolution 0.93)
   * - ``rate_lag``, case ``lagchunk`` (2 x 2,304 at ``bpp16`` 128, noise
       with a flat left half of slice 0 on lines 1 to 5)
     - with the lag off: 1,016 cycles lost by engine 1 in the first frame,
       795.2 Mpixel/s over whole frames
     - no lost cycle, 800.0 at the link (resolution 0.14)
   * - bench, top (12 runs)
     - 20 of 21 items (the last run holds the three new tests)
     - 21 of 21, ``FIGURE port_reencode_mpixel_s`` 800.0
   * - coverage, top / partition
     - 99.78% lines, 99.65% branches (earlier record)
     - 99.79% and 99.55% / 99.76% and 99.49%
   * - mutants, top / partition
     - 29 of 30 and 16 of 20 / 30 of 30 and 18 of 20 (earlier record)
     - 30 of 30 and 17 of 20 / 30 of 30 and 18 of 20

The link readings now give their resolution from the band of line starts in
the specification's "Rates", with the coded words of each chunk
(``chunk_words.hex``, written by the model for every case). The workload's
band is 4.10 ns a window and its resolution 1.14 Mpixel/s.

Not done or not met
-------------------

- Neither level of the copy is laid out to the end. The partition's flow
  (``make eco-rcu_port-abstract``, 10 threads, synthesis of the final patch)
  reached global route and was stopped at the start of detailed routing:
  utilization 61.0% of the core at global placement (floorplan check 0
  failures, signoff's early run passes), clock tree stage 17 min, global
  route with no overflow (M2 63.8%, M3 61.7%, M4 29.4% used, 859,704 um of
  wire), 604 hold buffers at the global route, setup +1.4 ps on its
  estimate, design area 17,538 um2 (67% of the core). The top of the copy
  was synthesized only.
- The hub constraints still count the block's budgets from the pin edge.
  The port registers' arrival per corner comes from the routed ECO top.
- The time ``t`` from a line's last group to its last push (14 to 16 core
  cycles) is measured, not derived, and the band's resolution rests on it.
- The decoder's 16-bit pops lose cycles on a long run of groups above 96
  bits (design review E11). ``rate_lag`` covers the lag of a run's first
  frame only, since later frames inherit a lag from the frame before. Its
  "with the lag off" figure is the same test on a scratch copy of the ECO
  copy with engine 1's start hold tied off (``rate_lag: FAIL``, 1,016 cycles
  lost, 795.2 Mpixel/s).
- Surviving mutants on the copy. Two were answered with better tests in
  the top bench: a sweep of core resets through the output merge's zero
  words, followed by two frames that refill the link crossing back to back
  (case ``padded``), catches the merge's tag reset; one refusal for each
  bit 2 to 9 of the source ``bpp16``, each set just over the chunk limit,
  catches ``rcu_port_check``. Mutants after them: top 30 of 30 and 17 of
  20, partition 30 of 30 and 18 of 20, bench runs 15.2 s and 17.4 s. Five
  survive. Signoff's proof did not decide them (at the top it was stopped
  for memory beside a layout run), and a reading of the RTL, not a proof,
  gives these reasons why no test at the pins reaches them: the merge's
  word count is always 1 when a descriptor is popped, so its pop term is
  redundant; ``in_first`` falls only with a valid flit, so ``in_valid``
  in the ring node's write condition is redundant; bit 14 of the
  decoder's line count moves a frame end or a group start by one cycle,
  and only in frames of 16,384 lines or more; ``qp_up`` and ``mmap_k`` in
  the quantizer loop are read only after they are reloaded. The bpp16
  refusals run on port 2 only, so a later draw of that bit in another
  port's instance at the top would not be caught.
- Gate-level simulation, equivalence, crossings, timing and everything on a
  layout have not run on the copy.

Second round: port reset, unused chunk ends and costly runs
-----------------------------------------------------------

Checking the patched copy at its ports found three more faults, and a
reading of the link rate found that the band of line starts left out two
terms. They are in the same patch.

- Port reset. The switch takes frames on the crossing's up flag, which
  reaches core_clk two to three core cycles (and up to eight on a 10 ns
  port, through the port side's synchronous clear) after the port side has
  gone down. The crossing then cleared both pointers and dropped the words
  of any frame taken meanwhile. A port reset now leaves both pointers
  alone: they follow the core reset only, through a new pairing flag
  (``port_paired``, synchronized into core_clk beside ``port_up``). The core
  side keeps writing while there is room, and the port side, after the
  release, reads on from where it stopped and drops words up to the next
  first word, so only the frame that the link had begun is cut.
- Unused chunk ends of 53 to 61 beats. When a chunk's end lay within the
  decoder's 64-beat window before the line's last six groups began, the
  fetch popped the chunk to its end, no early skip could go out, and the
  unused end took the window's places from the next chunk. The pop that
  ends a chunk now waits until those groups have begun or the read
  position is within 32 beats of the chunk's end, and then while the early
  skip can still cut the chunk.
- Runs of groups above 96 bits. The decoder's client popped 16 bits a
  cycle, 96 in a group's six cycles, and its 63 beats ahead covered 1,008
  bits of excess. Every rate-buffer pop now takes 32 bits (the pool slice's
  pop-width parameter is gone), so a decoder reads up to 192 bits a group;
  ``rb_dec_rdata`` widens to 32 bits an engine, 128 more nets at the top.
- Band of line starts. The merge starts a line once the encoder has
  completed the line's first 64-bit rate-buffer word (one to 16 groups), and
  a word may wait behind 15 others in the link crossing. The band in
  "Rates" now takes both terms, and the bench prints it.

The tests were written from the fault reports against the previous patch,
and failed there.

.. list-table::
   :header-rows: 1

   * - test
     - previous patch
     - this patch
   * - ``port_fall`` (one-word frames offered at each core edge from a port
       reset's fall, falls 0.10 to 1.15 ns after an edge, 1.6 and 10 ns
       port clocks)
     - fails, 61 errors; on 10 ns ports frames taken at edges 1 to 8 lost
     - 20 of 20 frames on every link at every phase
   * - ``rate_short``, cases ``shortline`` (2 x 158, ``bpp16`` 112 to 84,
       flat, MMAP) and ``shortone`` (one 237-pixel slice a line, 90)
     - 1,122 and 324 lost cycles, 773.3 Mpixel/s at the link
     - no lost cycle; 318.0 and 474.0 core cycles a line
   * - ``rate_unused``, cases ``unused50`` to ``unused64`` (unused ends of
       50 to 64 beats)
     - 30 to 390 lost cycles on ends of 53 to 61 beats
     - no lost cycle on any
   * - ``rate_burst``, case ``burst`` (2 x 2,304 at ``bpp16`` 128, 616
       copied groups then 152 groups of 88 to 120 bits, MMAP only)
     - 2,430 lost cycles, 4,642 core cycles a line
     - no lost cycle, 4,608.0 core cycles a line
   * - workload, ``cases_a`` and the four earlier rate runs
     - pass
     - pass, no lost cycle; workload 800.0 Mpixel/s at the link with a
       band of 144.70 ns and a resolution of 40.19 (was 4.10 ns and 1.14)
   * - signoff bench, top / partition
     - 20 of 21 (the run that holds ``port_fall``)
     - 21 of 21 / 16 of 16
   * - unit benches: pool, partition, decoder
     - pass
     - pass, with 32-bit decoder pops (decoder cases as before, 22 cycles
       lost at the line starts of the 3-pixel case ``w3`` as before)

The bench also changed in three ways. Link rates count coded pixels,
``3 * ceil(W / 3)`` a slice, as "Rates" says; a one-slice case is held to
one engine's half rate; and a port reset may drop only the frame at the
head of the link when it falls, where any frame taken before its release
was allowed before (which is why ``sweep`` and ``reset`` had not caught the
loss). Every bench run passes under the stricter rule.

Runs: rate testbench on the copy of commit 5614a18 (``run_rate.sh`` with
all nine runs, 3 threads), signoff ``--only lock,design,bench`` of both
configurations on the same copy (``bench_top_v4``, ``bench_port_v4``),
unit benches in a scratch copy of the same sources.

Mutants of the top on this patch (run mut_top_v5) left one new survivor:
the reset of the decoder's last-pop hold stuck active, which holds it off
and brings back the loss at short flat lines. The sign-off bench only read
rates at the link on cases without that loss, so the three new rate runs
now also run in the bench's last run. A scratch copy of the patch with the
hold tied off fails there: case ``shortline`` reads 778.0 Mpixel/s, below
800 by more than its resolution of 17.21 (``BENCH FAIL: 1 errors in test
rate_short``), while ``shortone`` at 396.2 stays within its 5.99. The next
mutants run (mut_top_v7) passed both bars; its draw did not hold that
mutant, and its proof of survivors was stopped by the out-of-memory handler
beside the partition's route, so five survivors stand unproved (the
merge's descriptor pop, the ring node's ``in_valid``, the decoder's
``frame_begin``, a bit of ``fetch_lead``'s clear and ``emit || item_take``
in the encoder's packer).

Not done in this round: the case ``shortone`` uses bpp16 90 where the
report had 94, since ``RCU_ENGINES`` = 1 cannot be built by the bench; it
is one slice a line on the two-engine build, where engine 0 runs alone.
The check ``4 * ceil(chunk_bytes / 8) <= 6 * G`` stays, now at half what
the decoder can read.

Survivors of the second patch
-----------------------------

The top's mutants ran again with memory to spare (``signoff run
signoff/rcu_top_eco.toml --only mutants``, run mut_top_v8, 931 s): 30 of
30 caught in the full draw, 17 of 20 in the control draw with 3 proved
equivalent (the decoder's ``frame_begin``, a bit of ``fetch_lead``'s clear
and ``emit || item_take`` in the encoder's packer, three of the five that
mut_top_v7 left unproved). Three survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why the bench does not see it
   * - 101, ``u_port3.u_out_merge``: ``desc_pop`` stuck at 0 in the logic
       of ``word_number``
     - ``word_number`` is not set to 1 at a descriptor pop
     - It is 1 already whenever the merge is idle: reset sets it, a
       frame's last chunk sets it on the edge that raises ``finishing``,
       after which ``pop_now`` (which needs ``!finishing`` and
       ``reencode``) cannot move it, and a descriptor pop happens only
       while idle. A probe in a scratch copy saw up to 425 pops a run on
       port 3, none with ``word_number`` other than 1.
   * - 109, ``u_port3.u_ring_node``: ``in_valid`` stuck at 1 in
       ``in_valid && !in_first`` (``write_now``)
     - a register write on a cycle with no flit, while a write message is
       open
     - Port 3's ring inputs are port 2's output registers, which change
       ``ring_out_first`` only with a flit and are cleared by the same
       synchronized reset, so ``open`` always equals the ``in_first`` of
       the cycle before and a cycle with ``open`` high and ``in_first``
       low and no flit cannot occur. A probe counted up to 487,438 cycles
       of port 3 without one.
   * - 111, ``u_port1`` engine 0 decoder: bit 14 of ``lines_left``'s next
       value inverted
     - the line count reads with bit 14 flipped on every other cycle
     - At a frame's end the decoder leaves its run up to a cycle late,
       which the engine's busy signal hides behind the encoder (at least
       16 cycles later). The count goes wrong only in frames of more than
       16,384 lines, which the picture parameters allow (``pic_height``
       has 16 bits), but such a frame takes 15 to 30 s of simulation
       alone, and the bench's runs must stay under 40 s together.

The first two are arguments from the RTL with probe counts, not proofs.
The third is a gap of the bench: no run has a frame taller than 16,384
lines. The wider forms of 101 and 111 (the whole descriptor-pop branch off,
or only the value loaded at ``run_begin`` flipped) were applied in the
scratch copy and are caught by ``pool`` and ``cases_b``, and by
``workload``, ``cases_a`` and ``switch``. All 12 runs of the bench pass on
the unchanged copy.

Third round: the first port_clk edge of a port reset
----------------------------------------------------

A one-word frame taken 8 to 28 core cycles before ``portN_rst_n`` falls
(the span follows the port clock) was lost when its first word reached the
port side of the link crossing at the first port_clk edge after the fall.
``rcu_link_cdc`` read the crossing with ``take = load && port_up && !empty
&& !discard``. The reset is asserted asynchronously, but ``port_up`` is a
port_clk register that the reset clears only at the next edge, so at that
edge the stage moved the read pointer while the reset branch of the same
edge cleared the output registers. The word was neither offered nor kept,
and ``skip`` then discarded the rest of the frame after the release. The
same edge lost the first word of a frame behind one whose last word was
being taken as the reset fell.

The fix holds ``take`` and ``discard`` low while ``port_rst_n`` is low
(``eco/resets_and_rates.patch``). They are the only port_clk enables of the
crossing that can move at that edge: the pointer and its Gray copy move
only on them, the pairing follows the core reset alone, and ``port_up``,
``skip`` and the output registers are cleared by the reset.

The bench test ``port_before`` runs ports 0, 1 and 2 on 1.6, 3.33 and
10 ns port clocks at once, in passthrough with the link always ready. For
each offset from 0 to 40 core cycles each port takes one one-word frame
at that edge before its reset falls (0.37 ns after a core edge), holds the
reset for 200 ns and requires every frame on the link, before the fall or
after the release, except one whose first word was on ``portN_tx_*`` at
the fall. It fails if no frame was in flight at the fall. It runs after
``port_fall`` in the same bench run (0.15 s, 16 us simulated).

.. list-table::
   :header-rows: 1

   * - port clock
     - lost before the fix (offsets)
     - after the fix
   * - 1.6 ns
     - 8, 9
     - none (29 out before the fall, 10 after the release, 2 cut)
   * - 3.33 ns
     - 10, 11
     - none (23, 12, 6)
   * - 10 ns
     - 17 to 23, 25
     - none (0, 26, 15)

Before the fix the bench run holding the test failed with three ERROR lines
(``signoff run signoff/rcu_top_eco.toml --only lock,design,bench`` on a
scratch copy with the old ``rcu_link_cdc``); after it, the same run on the
ECO copy passed 21 of 21 (``--out build/signoff/eco4_top_bench``).

Noted and left alone:

- The bench's general reset rule (``droppable`` in the bench package) lets
  a port reset drop whichever frame is first in line at the fall, begun or
  not, which is why ``sweep_link`` never caught this case.
- Which offsets lose a frame follows the clock phases of a run. Over 16
  seeds of the test alone on the old RTL, every port clock lost at least
  one frame (1 to 2 at 1.6 and 3.33 ns, 7 to 9 at 10 ns).
- The test does not require a begun frame to be cut. A cut frame that came
  out whole after the release would count as delivered.
- The partition's unit testbench (``tests/unit/run_port.sh``, not part of
  CI) stops on the rate case ``burst``, whose target file is longer than
  its array; the other 44 cases pass with and without the fix.

The partition's bench now runs ``port_before`` too, in the same run as
``port_fall`` (``designs/rcu_port_eco.json``); it passes 16 of 16 items
(``--out build/signoff/eco4_port_bench``).

Mutants of the third patch
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run ... --only mutants`` on the third patch (runs mut_top_v9 and
mut_eco4_port) passes both bars at both levels with the same draws as
before: top 30 of 30 and 17 of 20 (3 proved equivalent), with the three
survivors listed above; partition 30 of 30 and 18 of 20 (1 proved
equivalent), with two survivors in engine 0's encoder loop, which were
in the earlier partition runs too and had not been written down:

.. list-table::
   :header-rows: 1

   * - survivor
     - what changes
     - why the ports do not show it
   * - 98, ``rcu_enc_loop``: ``stage[1]`` stuck at 1 as the enable of
       ``qp_up``
     - ``qp_up`` loads every cycle instead of in S1, so it follows a new
       ``qp_max`` between groups and differs in 758 cycles of a run
     - ``qp_up`` is read only at S5. A group starts only while the loop is
       idle, so ``q_group`` holds from S1 to S5, and the switch loads a new
       target set only while every engine is free, so ``qp_max`` holds too.
       A side-by-side copy in a scratch run differed at 0 of 196,110 S5
       cycles over all eight loops after reset.
   * - 101, ``rcu_enc_sample`` (pixel 2, Y): ``stage[2]`` inverted as the
       enable of ``mmap_k``
     - ``mmap_k`` loads on every cycle but S2, so it is wrong in S2 and S3
       of each group (20,071 cycles of a run, 12,641 of them in MMAP mode)
     - It reaches the loop's ``values`` only, which ``rcu_enc_items``
       stores only when ``group_valid`` is high, at S5, and groups never
       overlap. 0 differences at S5 after reset.

A k-induction proof (SymbiYosys, on ``rcu_enc_loop`` alone with both
copies side by side) shows the copies equal at every S5 for 101 under the
one assumption that a group starts only while the loop is idle, which is
the RTL's own start condition. For 98 it needs a second assumption, that
``qp_max`` holds while a group runs, which rests on the switch and the
encoder's busy signal, an argument from the RTL and the probe counts, not
a proof. signoff did not prove either equivalent. No test was
added, since no input that the specification allows makes either visible
at the partition's ports; a different mutant draw would stand on its own.

Fourth round: the port reset at any phase of port_clk
-----------------------------------------------------

The third round's fix gated the output stage's ``take`` and ``discard``
with ``port_rst_n`` itself. The read pointer ``read_ptr`` and its Gray copy
``read_gray`` load on ``take || discard`` and are cleared only while the
crossing is unpaired after a core reset, so a port reset keeps them. The
port reset is asserted asynchronously, so it can fall inside the setup and
hold window of those registers while the stage is reading: each pointer
bit that changes at that edge can settle at its old or its new value, the
Gray copy can disagree with the binary pointer, and nothing clears them
until the next core reset. The port side would then send words from the
wrong slots and the core side would count its room wrongly. Zero-delay
simulation cannot show this; the netlist can.

The fix (``eco/resets_and_rates.patch``, ``rcu_link_cdc``):

- One port_clk register, ``port_on``, samples the port reset (cleared
  while ``port_rst_n`` is low, set otherwise). ``port_up``, ``skip`` and
  the output registers take the reset from it, and ``take`` and
  ``discard`` are gated by it instead of ``port_rst_n``.
- ``took`` follows ``take`` while ``port_on`` is high and is cleared while
  the crossing is unpaired. It marks a word read at the edge where
  ``port_on`` falls, which ``tx_valid`` never offered.
- While ``port_on`` is low the stage keeps that word if it is a first word
  (valid stays set, ``skip`` clears) and clears itself otherwise
  (``skip`` sets, so the rest of the frame on the link is dropped after the
  release).
- ``tx_valid`` is the stage's valid and ``port_on``, so it falls at the
  first port_clk edge after ``portN_rst_n`` falls, and the link and the
  stage agree on which words were offered. A word offered up to that edge
  may be taken there.

New own check ``reset_keep`` (``checks/reset_keep.py``, ``make
check-reset_keep LEVEL=rcu_port``, run by CI on the ECO copy): the
partition's RTL read with Yosys (``read_slang``), registers kept unmapped
(``proc; flatten; opt -fast; opt_dff``), and every register listed whose D
or enable input reads ``port_reset_n`` while the reset does not hold it
(asserting the reset neither activates one of its resets nor forces its D
to constants with the enable on) and whose D and enable read more than the
reset alone. Its bad case ``tests/cases/checks/reset_keep_bad.sv`` (a
pointer whose enable reads the reset, beside a flag and a counter that the
reset clears) must fail listing the pointer alone, and CI runs it first.

.. list-table::
   :header-rows: 1

   * - input
     - ``reset_keep`` on ``port_reset_n``
   * - ECO copy before the fix (third patch)
     - FAIL: ``u_link_cdc.read_gray`` and ``u_link_cdc.read_ptr``, 5 bits
       each; 7 registers read the reset, 5 of them held by it
   * - ECO copy with the fix
     - PASS: 1 register reads the reset, ``port_on``, which it holds
   * - bad case
     - FAIL: ``read_ptr`` (4 bits); 2 registers read the reset, 1 held

Run on ``core_reset_n`` as well, for information (not part of the check's
targets): both patches list ``u_strm_in.skid_word`` (67 bits), the input
skid register, whose enable reads the core reset through ``strm_ready``.
Its value is read only while ``skid_valid`` is set, which the core reset
clears and which is set again only by the same enable that loads the word,
so a corrupt word is never read. It is left as it is.

The bench follows the new link output timing: the sink fails on
``tx_valid`` high at a port_clk edge while ``portN_rst_n`` is low from the
second such edge on (was: from the first), and ``port_before`` counts a
frame whose last word was taken at the first port_clk edge after the fall
as on the link by that edge (was: "left the link during the reset", an
error). The partition's unit testbench skips the first port_clk edge of
its port reset in the same way.

From a random start the sink now leaves the first two port_clk edges
unjudged (was: the first). The first mutant run on the fix failed its
control run (``minreset``, seed 1, random register values, the RTL as
Yosys reads it): ``tx_valid`` was high at the second edge on ports 2 and 3
and the sink took a random word. A reset that is low from time zero never
falls in simulation, so ``rcu_reset_sync`` clears only at the first edge,
and ``port_on`` samples it at the second; in the RTL bench the time-zero
assignment happens to give the synchronizer a falling edge. In hardware
the synchronizer clears as soon as the pin is low, so ``tx_valid`` is low
from the first port_clk edge, which the specification and interface now
say; before that edge it holds whatever the registers power up with, as
the third patch's stage did not (it gated ``tx_valid`` with the reset
itself).

Runs on the fourth form (commit 5a91ebb), each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/rcu_top_eco.toml --only
       lock,design,bench,coverage,mutants -j 2``
     - bench 21 of 21, coverage 3 of 3, mutants 2 of 2 items with the
       same three survivors as the third form (102, 110 and 112, listed
       above)
   * - ``signoff run signoff/rcu_port_eco.toml --only
       lock,design,bench,coverage,mutants -j 2``
     - bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items with the
       same two survivors (98 and 101, listed above)
   * - ``port_fall`` in the partition's bench run
     - 20 of 20 frames taken after the fall on the link, on every port, at
       each of the four fall phases
   * - ``port_before`` in the same run
     - 1.6 ns: 31 on the link by the first port_clk edge after the fall,
       10 after the release, 0 cut, 0 lost; 3.33 ns: 25, 12, 4, 0; 10 ns:
       8, 26, 7, 0
   * - ``make check-reset_keep LEVEL=rcu_port`` in the copy
     - PASS, one register (``port_on``) reads the reset and is held by it
   * - own check ``xprop`` on the partition's synthesized netlist
       (``FINAL_NETLIST=.../1_2_yosys.v``)
     - PASS, 21 control outputs, none unknown after 400 cycles
   * - ``signoff run signoff/rcu_port_eco.toml --early`` on the new
       partition's global placement
     - placement, constrained, exceptions and sdc pass
   * - rate testbench (``tests/unit/run_rate.sh``, the nine runs of CI)
     - all pass, no lost engine cycle in any case
