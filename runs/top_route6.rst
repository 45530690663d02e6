Top: routed on the 2:1 outline and the routed partition (runs R1 and R2)
=======================================================================

The first top built from synthesis on main's flow since run F: the 2:1
outline and the channel straps of ``runs/top_floorplan2.rst``, the set and
stream distributions and read-data repeaters of ``runs/top_set_trees.rst``,
on the views of the routed partition p3nf (``runs/port_tree_route.rst``),
and then the ECO stage of ``runs/port_eco_swaps.rst``. Build folder
``build/rcu_top``, flow of commit 5bd6e46 to global route and of b760dfc
for the ECO (run R1); a second ECO on R1's result with the setup swaps of
commit f064f46 is run R2. The partition GDS and views merged at the finish
are p3e's, whose layout is p3nf's with 183 registers on RVT twins.

Flow, 8 threads (detailed route 12)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to placement
     - 15 min
     - global placement 11 min 51 s
   * - tree stage
     - 7 min 42 s
     - partition pins 249.5 to 250.3 ps, set gates 286.8 and 286.9 ps
       (estimates on placement parasitics); register tree 433.5 to
       671.0 ps, stream distribution 524.8 to 630.6 ps, set trees 523.4 to
       661.7 ps; scan hold -255.9 ps repaired to +15.0 ps with 8,338
       buffers, functional repair 140 more; func setup +0.1 ps
   * - global route
     - 16 min 15 s
     - no overflow; 336 read-data connections over 120 um with 1,488
       repeaters; 375 hold buffers; func setup -18.9 ps, hold +14.5 ps;
       scan setup -25.9 ps (``scan_en`` to ``u_port3/scan_en``), hold
       -37.7 ps (ring bridge synchronizers)
   * - detailed route
     - 26 min 19 s, 19.1 GB
     - 12,784 violations after the first pass, 0 after the eighth
   * - ECO, run R1
     - 32 min
     - 149 hold buffers out of 67 chains, 188 cells on slower twins,
       179 scan hold buffers in, 425 nets routed again in 25 min (43,197
       other routed nets compared, 19 changed by the router), 0
       violations; func setup +0.2 ps, hold +10.4 ps; scan setup -1.3 ps,
       hold +10.4 ps (the ECO's reading)
   * - ECO, run R2
     - 6 min
     - 6 cells on faster twins, no new cell, no route; func setup +5.3 ps,
       scan setup +5.1 ps, hold +10.4 ps in both modes

The 16-buffer hold chains on the stream inputs that ``runs/top_route5.rst``
traced come from the tree stage's scan-mode repair on placement
parasitics. At global route the first stage of stream 2 read +106.0 ps of
scan hold slack on its main register and +79.3 ps on its skid register
(``strm2_data[36]``), with the two registers' clocks 3.8 ps apart at FF:
the skid branch is balanced by the stream distribution, and the surplus is
the repair's. A fresh reading on the tree stage's own database (placement
parasitics) gives +87.2 and +49.6 ps on the same registers, against the
repair's final worst of +13.8 ps, so the surplus is there before routing;
why the repair leaves it was not traced. The ECO took it back on the
routed parasitics, one buffer for every 20 ps of hold slack above the
10 ps margin.

Sign-off
--------

A whole run on R1 (out folder so_top_r1, 8 cores) was stopped after 25
minutes, once R2 was ready. Before it stopped it had passed 22 checks and
read, against the pending rows of run F::

  FAIL  electrical   fail pending/*: nothing fails under the pending row rcu_top:electrical: remove the row
  OPEN  slack        fail setup/func/SS: -0.00066 ns, strm2_data[52] to u_strm2_fanout.gen_stage[0].main_word[52]$_DFF_P_/D; 1 of 15656 endpoints
                     fail setup/scan/SS: -0.002373 ns, scan_en to u_port3/scan_en; 1 of 21768 endpoints
  FAIL  ir           fail pending/*: nothing fails under the pending row rcu_top:ir: remove the row

R1's ECO had read func setup +0.2 ps and scan setup -1.3 ps after its
round; the round repairs setup only on a functional miss, and scan setup
not at all. Run R2 is the ECO stage again with the setup swaps, which took
both with six faster twins on cells of paths inside the 5 ps margin (five
under the functional constraints, one under the scan constraints); the
stage did not yet log which cells they were. The rows for electrical, ir, routing, slack, levels and the
outline were then removed from ``signoff/pending`` and the clocks row
written for this run.

Whole run on R2 with ``--record`` (out folder so_top_r2, 10 cores)::

  PASS  electrical   13 of 13 items passed, 595 s
  PASS  slack        39 of 39 items passed, 596 s
  OPEN  clocks       8 of 13 items passed, 793 s
          fail port_skew/func/SS/core_clk: 0.11035 ns (at most 0.0625), u_strm3_fanout.gen_stage[0].main_valid$_SDFFE_PN0P_/CLK at 0.4572, mean 0.5676; 16 of 572 port registers over
          fail slew/func/TT: 169.81 ps (at most 60), scan_lockup_hop3_1/CLK; 27 of 6018 pins over
  PASS  lvs          7 of 7 items passed, 1124 s
  PASS  ir           2 of 2 items passed, 1286 s
  PASS  routing      5 of 5 items passed, 2002 s
  PASS  drc          3 of 3 items passed, 3335 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=143.92 period_ns=1.25 setup_slack_ns=0.003742 hold_slack_ns=0.010442 timed_endpoints=37768 ...
  SIGNOFF OPEN rcu_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Under the release bars (``signoff run --release``, out folder so_rel_top,
6 cores) the clocks item fails, since an open item fails there::

  FAIL  clocks       8 of 13 items passed, 876 s

The 22 checks read before it and after it passed; lvs, ir, routing, drc,
mutants, levels and the record comparison were still running when this
record was written, so that run has no final line.

The drc deck ran on 548 of the die's 2,738 windows (signoff's draw).
Bench, coverage, mutants, gatesim, equivalence, crossings, lvs and the
rest pass as before.

Static drop is 0.40% on each rail (VDD and VSS), against 1.642% on VSS on
run F: the M5 and M7 straps in the SRAM channels carry the channel's
current. The four read-data drivers that were over the slew limit on run
F now drive repeaters every 60 um, and no pin is over. The 4 routing
violations at the abutted rate-buffer SRAMs of run F are gone with the
0.048 um spacing.

Flat timing passes in func mode (setup +9.8 ps, hold +2.3 ps) and fails
in scan mode. Setup misses by 154.3 ps at SS from ``scan_en`` to
partition 3's farthest scan-enable pins: the top's distribution takes 2.7
ns (ten hold buffers at the pin, then the band buffers to the east end),
the partition's own scan-enable net is a chain of 25 buffers from its
placement repair that takes 3.3 ns, and the flat check counts the 5 ns
input budget from the flat design's mean arrival (1,395.6 ps), later than
the top's own mean. Hold misses by 18.5 ps at FF on four of ``u_port1``'s
link synchronizers, whose launch (port side, 793.4 ps) and capture (core
side, 982.9 ps) clocks both come from scan_clk in shift.

The flat core_clk tree spans 488.0 to 793.2 ps at SS over 79,906 sinks;
the six regional gates are within 37.3 ps of each other (100.3 ps on run
F) and pass. The partitions' registers lie at 541.4 to 662.0 ps, the sets'
at 521.5 to 657.2 ps, and the latest are the ring bridge's return capture
registers at 793.2 ps, which the flow pads past the set trees.

The clocks misses need the tree stage again. The earliest port register,
stream 3's ``main_valid``, is on the control-register branch of its
stream's distribution (``clock_stream3_out_regs``), which the tree stage
read inside 524.8 to 630.6 ps on placement parasitics and which arrives at
457.2 ps routed. The clock slew misses are on the register tree's long nets
to the scan hops' lockup latches.

Own checks on R2 and p3e::

  CHECK slvt PASS slvt_pct 11.85 limit 25 slvt 4737 cells 39958
  CHECK xprop PASS control_outputs 18 unknown 0 cycles 400 compile_s 41 sim_s 50
  CHECK scan_shift PASS chains 8 failing 0 flops 80148 longest 10181 lockups 34 cycles 20386 seed 1
  CHECK power_ratio FAIL ratio_pct 31.7 limit 18 idle_mw 21.836 full_mw 68.926 estimate registers_annotated
  CHECK flat_timing FAIL sessions_failing 2 wns_setup_ps -154.3 wns_hold_ps -18.5
  CHECK flat_clocks FAIL corner slow insertion_max_ps 793.2 insertion_min_ps 488.0 skew_ps 305.2 gate_window_ps 37.3 port_insertion_max_ps 79.6 port_skew_ps 4.7
  CHECK flat_clocks FAIL corner fast insertion_max_ps 513.9 insertion_min_ps 295.2 skew_ps 218.7 gate_window_ps 14.4 port_insertion_max_ps 52.8 port_skew_ps 4.8
  make rcu_top-check (R1's final database): check_floorplan: 0 failures, outline 731.9 x 365.8 um, 2.00:1

Own clock report (one corner a run, R2 with SPEF): the top's 5,894
core_clk registers and SRAM clock pins 488.0 to 793.2 ps at SS (mean
608.7) and 295.2 to 513.9 ps at FF; partition pins 233.7 to 256.3 ps, set
gates 271.2 and 271.1 ps. The trunk table in the integration notes is from
this report.

.. list-table::
   :header-rows: 1

   * - figure
     - run F (``runs/top_route5.rst``)
     - run R2
   * - outline
     - 731.92 x 294.48 um (2.49:1)
     - 731.92 x 365.76 um (2.00:1)
   * - func setup at SS (signoff)
     - -32.2 ps (52 endpoints)
     - passes
   * - hold at FF, func / scan (signoff)
     - -24.3 / -58.6 ps
     - passes
   * - slew at SS
     - 4 pins over (0.357 ns)
     - none
   * - routing violations
     - 4
     - 0
   * - static drop, worst rail
     - 1.642% (VSS)
     - 0.40%
   * - port-register skew at SS
     - 87.0 ps (12 over)
     - 110.4 ps (16 over)
   * - clock slew at TT
     - 126.5 ps (133 pins)
     - 169.8 ps (27 pins)
   * - hold buffers at the tree stage (scan repair)
     - 16,304
     - 8,338
   * - idle power ratio
     - 34.7%
     - 31.7%

Not checked
-----------

- The top was routed on p3nf's views and finished and signed off with
  p3e's, which differ by the 183 register swaps inside the partition
  (``runs/port_eco_swaps.rst``); its ECO rounds read p3nf's views.
- The trimmed hold chains were not traced one by one; the ECO's reading
  and signoff's slack check both pass in both modes.
- The tree stage's over-sizing of the scan-mode hold repair (up to 106 ps
  of surplus on a stream input) was not traced to its cause.
