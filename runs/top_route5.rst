Top routed a fifth time: long clock leaves cut, stream tap later
================================================================

``rcu_top`` built again from the tree stage on run B's placement (the
placement of every run in ``runs/top_route4.rst``), in a build folder of its
own, with the changes that run E's signoff run called for. Run F (flow of
commit f40c6ed) went to a whole signoff run; run G (commit cf50f1c) was
routed and timed, and is not kept.

Changes
-------

- Long tree leaves cut (``flow/rcu_top/leaf_split.tcl``, called by the tree
  script before the trees are padded). On run E one BUFx24 drove 24
  request registers of set A spread over 192 um of the routing band, and
  236 clock pins came out over the 60 ps transition limit at TT, 216 ps at
  worst; the wire's resistance sets that transition. Each leaf net of a tree
  buffer whose sinks spread over more than 40 um is cut along its longer
  side into groups no wider than that, and each group away from the driver
  gets a copy of the driver, fed from the same net, on the free site
  nearest its centre. On run E's tree database with the placement estimate,
  at SS: 391 clock pins over 60 ps before, 176 after (173 with the band's
  copies at the smallest tree buffer, commit cf50f1c, run G).
- Stream tap target 100 ps later (``plan(stream_tree_lead)`` -60 from 40):
  the stream tap's tree had come out about 100 ps earlier after routing
  than at the tree stage, and its registers sat 108 ps before the mean.

Run F
-----

Tree stage (4 threads, 12 min 42 s): 44 leaves cut with 48 copies, one
group left on its driver for want of a free site; trees at SS on the
estimate::

  tree under clock_tap_registers_out: 819 sinks from 547.9 to 731.1 ps, mean 655.7
  tree under clock_tap_streams_out: 490 sinks from 728.4 to 828.7 ps, mean 793.1
  tree under u_pool.u_set_a...clk: 2306 sinks from 601.1 to 841.0 ps, mean 729.2
  tree under u_pool.u_set_b...clk: 2310 sinks from 535.8 to 910.9 ps, mean 733.7
  scan hold before repair: -291.7 ps / after: 15.0 ps (16,304 buffers)
  after functional repair: func setup 0.0 ps, scan hold -7.4 ps

Global route (4 threads, 33 min 22 s): setup repair on 350 endpoints (1,706
cells resized, 5 buffers), hold repair 390 buffers, then::

  scan after global routing: setup 333.4 ps, hold -60.7 ps
  func after global routing: setup -19.5 ps, hold 14.7 ps

(run E: -86.6 and -21.2 ps). Detailed route at 12 threads, 27 min 15 s,
18.3 GB::

  13,943  2,362  1,697  63  16  14  14  4  4  4  4  4

The 4 left are the abutted SRAM pins of every routed top. Fill, GDS, then
``signoff run signoff/rcu_top.toml -j 6 --record`` on the database copied
into the main build folder, with the own checks beside it.

.. list-table::
   :header-rows: 1

   * - item
     - run E (``runs/top_route4.rst``)
     - run F
   * - func setup, SS
     - -29.8 ps, 90 endpoints
     - -32.2 ps, 52, TNS -669.4 ps (``strm2_data[28]`` to its first stage)
   * - func hold, FF
     - -22.8 ps, 156
     - -24.3 ps, 13 (first to second stream stage)
   * - scan hold, SS / TT / FF
     - -57.7 (5) / -73.8 (70) / -86.6 ps (235)
     - -8.9 (1) / -39.7 (1) / -58.6 ps (95); worst ``scan_in[7]`` to
       the first flop of chain 7 in stream 1's first stage
   * - port-register skew, SS / TT / FF
     - 107.8 (211 of 572) / 83.5 / 91.4 ps
     - 87.0 (12 of 572) / 64.3 (3) / 64.5 ps (1)
   * - clock slew at TT (limit 60 ps)
     - 216 ps, 236 pins
     - 126.5 ps, 133 pins (``scan_lockup_hop1_3/CLK`` worst)
   * - slew over 0.32 ns
     - 2 pins (register tree, every corner)
     - 4 pins at SS, none at TT and FF: the pool's read-data drivers to the
       partitions (``_18505_/Y`` 0.357 ns, ``lb_dec_rdata[50]``)
   * - static drop
     - VDD 0.70%, VSS 1.38%
     - VSS 1.642% (fail), 11.5 mV at ``max_length4140`` in an SRAM channel
   * - routing
     - 4
     - 4

The whole run ended::

  SIGNOFF FAIL rcu_top (not signed off): 19 passed; failed: ir; open: bench, coverage,
  mutants, gatesim, routing, slack, clocks, electrical, levels

drc passed in 3,755 s (0 markers in the judged rules, 444 of 2,220
windows; 184,183 in the 18 rules that the kit's stock blocks break too), lvs
passed, and 16 figures went to ``runs/signoff.csv``. ir failed only for want
of a pending row, which is now written. The block's LEF and slow and fast
Liberty views were written again on this database (``make
rcu_top-abstract``'s script, one session per corner).

Own checks on run F's database: scan shift PASS (8 chains, 80,148 flops, 34
lockups), xprop PASS, SLVT PASS (16.20%, 7,851 of 48,464 cells), flat timing
FAIL (setup -31.4 ps, hold -45.0 ps; run E -43.7 and -66.7), power ratio FAIL
(34.7%, idle 25.5 of 73.6 mW), floorplan check 1 failure (the 2.49:1
outline). Own clock report on the SPEF::

  CLOCK core_clk sinks 6034 insertion_max 898.7 insertion_min 172.1 mean 711.2 skew 726.6   (SS)
  CLOCK core_clk sinks 6034 insertion_max 567.8 insertion_min 95.7 mean 442.8 skew 472.1    (FF)
  BRANCH u_port0/core_clk 265.6   u_port1 265.2   u_port2 249.5   u_port3 248.1
  GATE window 0.0 ps (set gates at 272.3 ps)

What run F shows
----------------

- The later stream tap put the stream registers near the mean: port skew
  fell to 87 ps at SS with 12 registers over, and the first-to-second stage
  hold misses at FF from 156 endpoints to 13.
- The stream inputs' setup did not move (-32.2 ps). A stream input carries
  a chain of hold buffers put there by the tree stage's scan-mode repair,
  and the chain follows the stream registers: read on run F's tree database
  in a session of its own, ``strm1_data[6]`` to its first-stage flop had 21
  buffers, +98.7 ps of scan hold slack at FF, +150.1 ps of functional hold
  at FF and -90.5 ps of functional setup at SS. The tree stage's repair
  therefore leaves about 100 ps more delay on these paths than a fresh
  read of the same constraints asks for on the main register. The same
  input also feeds the stage's skid register through the same buffers, and
  the fresh read clocks that register 160 ps later at FF in scan mode
  (1,766.6 against 1,606.4 ps), where its path misses hold by 99.1 ps: the
  shared chain is sized for the skid register, and the main register's
  functional setup pays for it. The tree stage's repair had ended at
  +15.0 ps on its own reading, so the two readings also disagree on the
  skid register's clock; signoff's worst scan hold endpoints are skid
  registers too (``scan_in[7]`` to ``skid_word[40]``).
- The cut leaves took the clock slew at TT from 216 to 126.5 ps and the
  pins over the limit from 236 to 133; the worst are now the scan hops'
  lockup latches, whose clock nets the plan draws, not the tree builder.
- Five of the copies the cut placed in the SRAM band's channels lie within
  15 um of ``max_length4140`` at (385.6, 245.7) um, where the band's
  weakest VSS rail reached 1.642% static drop. Commit cf50f1c made every
  copy in the band the smallest tree buffer; run G below shows that their
  size was not the cause, and the change was reverted (commit c396919).

Run G
-----

Run F's flow with the SRAM band's leaf copies at the smallest tree buffer
(commit cf50f1c), again from run B's placement. Tree stage (13 min 29 s):
44 leaves cut with 49 copies, every group placed; trees within 2 ps of run
F's; scan hold -290.0 ps before repair, 16,522 buffers (run F 16,304), then
func setup 0.0 ps and scan hold -10.1 ps. The functional repair there
resized 3,515 cells. At global routing (44 min 21 s) the setup repair found
250 endpoints (run F 350) and the hold repair 1,297 (run F 1,123), and the
hold repair stalled at -64.1 ps on ``u_strm0_fanout.gen_stage[1].skid_word[4]``
for several hundred iterations before it ended at +15.0 ps with 3,535
buffers (run F: 390)::

  scan after global routing: setup 331.6 ps, hold -91.4 ps
  func after global routing: setup -63.9 ps, hold 8.8 ps

against run F's -60.7 ps scan hold and -19.5 ps setup. A change confined to
the cells of the leaf copies in the band moved the global route's hold repair
by a factor of nine, so the stage's functional hold near the stream stages
is balanced on a few picoseconds, and the tree stage's functional repair is
the place to look next.

Detailed route at 12 threads beside a CI check, 35 min 31 s, 17.4 GB::

  14,801  2,441  1,859  146  17  6  6  4  4  4  4  4

Fill and GDS followed. Run G's database was put in the main build folder for
``signoff run signoff/rcu_top.toml --only ir,slack,clocks,electrical`` (a
folder of its own, no record), and run F's put back after it; the rest of
signoff was not run on run G.

.. list-table::
   :header-rows: 1

   * - item
     - run F
     - run G
   * - func setup, SS
     - -32.2 ps, 52 endpoints
     - -67.3 ps, 197 (TNS -5,066 ps)
   * - func hold, FF
     - -24.3 ps, 13
     - -1.6 ps, 1
   * - scan hold, SS / TT / FF
     - -8.9 (1) / -39.7 (1) / -58.6 ps (95)
     - -25.8 (1) / -63.1 (9) / -77.9 ps (76)
   * - port-register skew, SS
     - 87.0 ps, 12 of 572 over
     - 112.0 ps, 196 over (set B's request registers late)
   * - clock slew at TT
     - 126.5 ps, 133 pins
     - 138.1 ps, 86 pins
   * - slew over 0.32 ns
     - 4 data pins at SS
     - 3 pins at SS, 1 at TT, 2 at FF: the inputs of two leaf copies
       (``clkbuf_1_1__f_clock_tap_streams_out_regs_split1/A`` 0.351 ns)
   * - static drop, VSS
     - 1.642%
     - 1.617%, 11.3 mV at the same ``max_length4140``

The smaller copies left the static drop where it was, so their size was not
its cause. Within 15 um of ``max_length4140`` run E has 6 clock buffers and
runs F and G 11: the five copies bring the switching current of their
groups' clock load into that channel, which before was drawn at their
drivers outside it. The copies in the band need a place outside the SRAM
channels, or the channel's grid more VSS. Run G is not kept; run F stays
the routed top.

Input hold buffers taken back (not in the flow)
-----------------------------------------------

``flow/rcu_top/grt_scan_hold.tcl`` (called from ``grt_post.tcl`` only when
``RCU_GRT_SCAN_HOLD_REPAIR`` is 1, which no configuration sets) takes the
excess hold buffers off the input paths after global routing, repairs scan
hold on the route's parasitics and then functional setup. It was tried in
test sessions on run F's global-route database, with the global route done
again in the session; there the slacks before the step (functional setup
-109.6 ps, hold -52.9 ps in both modes) differ from the stage's own
(-19.5 ps; scan hold -60.7 ps, functional hold +14.7 ps), so the session's
figures are indicative only.

- First version: each buffer allowed the hold slack of the endpoints within
  50 ps of a setup miss alone. It removed 632 buffers, scan hold fell to
  -99.2 ps, the scan repair put 1,515 back and functional setup fell to
  -208.2 ps. The allowance left out the other flops behind a removed
  buffer (a stream input feeds both its main and its skid register), the
  likely cause; the endpoints of the -99.2 ps were not read.
- Second version: each buffer allowed the worst hold slack at its output in
  either mode. It removed 140 of the 5,440 hold buffers on 313 input paths
  and left scan hold at -52.9 ps; the scan repair then inserted 972 buffers
  (scan hold +14.3 ps) and functional setup fell to -205.5 ps.

On these parasitics the scan-mode repair wants more delay on the input
paths than the functional budget leaves, the same conflict the tree stage
resolves in favour of scan hold. The step is not used.

Left for the next runs
----------------------

- The stream stage's skid registers: bring their gated branch to the main
  registers' arrival in both modes, and put the hold delay they need after
  the fork, off the main register's path; then find why the tree stage's
  reading of their clock differs from a fresh one.
- The leaf copies in the SRAM band: place them outside the channels, or
  give the channels' grid more VSS, since their clock current took the
  static drop over the limit.
- The GRT-stage hold repair is sensitive to small tree changes (390 against
  3,535 buffers between runs F and G); its margin and the tree stage's
  functional repair need a look before the next route.
- The partition's routed ECO (a full route, about 3 h 45 min and 43 GB) is
  still not run.
