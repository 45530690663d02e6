Runs
====

Every run that decided something, newest last. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the specified uncertainty,
ideal clocks before the tree. The partition's and the top's timing views
used for the top are interim (see the records), so the top's figures are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `first_synthesis`_
     - rcu_port
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 98,195 cells, 12,541 um2
   * - `port_place`_
     - rcu_port
     - detailed placement
     - core +97.3, port +426.7
     - 0
     - not judged before the tree
     - \-
     - \-
     - 157.68 um square, 55.6% used
   * - `port_cts_trial`_
     - rcu_port
     - clock tree
     - core -10.6, port +406.7
     - \-
     - -141.8 (1,734 endpoints, FF)
     - \-
     - \-
     - 13,421 hold buffers added
   * - `top_place_trial`_
     - rcu_top
     - placement, global route
     - core +188, ports +472, ring +9,335
     - 0
     - -15 (fakeram ``wd_in``, before the tree)
     - 0
     - \-
     - 706 x 288 um, 22,619 cells
   * - `port_place_ci`_
     - rcu_port
     - detailed placement (commit d3c4edc)
     - core +96.5, port +457.7
     - 0
     - -10.3 before the tree (``scan_in`` into a scan input, FF)
     - \-
     - \-
     - 102,482 cells, 58.3% used
   * - `bench_integration`_
     - rcu_top
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 21 bench items pass
   * - `port_cts_options`_
     - rcu_port
     - clock tree (four trees, no repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - skew 187 to 107 ps (estimate)
   * - `hibpp_rate`_
     - rcu_top
     - RTL bench (commit 8a572b6)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20 of 21 bench items, hibpp 795.7 Mpixel/s
   * - `port_route`_
     - rcu_port
     - GDS and sign-off groups (RTL 944f7e7)
     - -7.3 (func, SS)
     - -7.3
     - -20.4 (func, FF)
     - 0
     - 0 (signoff drc and lvs pass)
     - 123,258 instances, 68.0%
   * - `own_checks`_
     - both
     - own checks on placed copies
     - \-
     - \-
     - \-
     - \-
     - \-
     - scan and xprop pass, SLVT 8.1%, idle power 31.5%
   * - `top_place_views`_
     - rcu_top
     - placement on interim views with planned latency
     - \-
     - \-
     - \-
     - \-
     - \-
     - 706 x 288 um, 132,175 um2 at 66%
   * - `top_cts_trunk`_
     - rcu_top
     - clock tree (trunk, set trees)
     - -387 (``scan_out[7]``)
     - \-
     - +15 margin after 6,699 hold buffers
     - \-
     - \-
     - sinks 460 to 760 ps (estimate)
   * - `top_grt`_
     - rcu_top
     - global route
     - -1,148 (``scan_out[7]``, 24 endpoints)
     - \-
     - met after 872 more hold buffers
     - 0
     - \-
     - 772,095 um of wire
   * - `rtl_compare`_
     - rcu_port
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - signoff rtl passes; 116,769 cells, 14,834 um2
   * - `port_frozen`_
     - rcu_port
     - detailed route (frozen RTL, flow e495ce9)
     - +1.58 at global route
     - 0
     - met after 8,648 and 206 hold buffers
     - 0
     - 0 routing violations
     - 164.16 um square
   * - `port_frozen`_ (top part)
     - rcu_top
     - global route on the partition's tree views
     - -6,889 (reset to ring output); chain ends and first lockup up to -909
     - -14,922
     - met after 13,396 and 1,177 hold buffers
     - 0
     - detailed route not converged in 2 h
     - 731.92 x 294.48 um
   * - `port_rebuild`_
     - rcu_port
     - detailed route and fill (synthesis 6059417, flow 5c6722a and 5331b35)
     - +61.3 placed, +16.1 after the tree, 0 at global route
     - 0
     - scan +12.5, func met, after 8,462 and 33 hold buffers; 256 more at global route
     - 0
     - detailed route: 47,975 after the first pass, 0 after the twelfth (3 h 12 min)
     - 164.16 um square, 123,734 cells after global route
   * - `port_rebuild`_ (top part)
     - rcu_top
     - placement; tree stage stopped during repair
     - -6,938 (reset to ring output), -253 (first lockup), ideal clocks
     - -11,256
     - scan -1,480.8 before repair, 17,979 buffers
     - \-
     - \-
     - 731.92 x 294.48 um
   * - `port_layers`_
     - rcu_port
     - detailed route, not finished (flow 1f6d765, synthesis 6059417)
     - +61.3 placed, +1.0 after the tree, 0 at global route (+3.7 worst)
     - 0
     - scan -5.3, func met after the tree, after 9,484 scan and 34 functional hold buffers; 221 more at global route
     - 0
     - detailed route: 39,961 after the first pass, 2 from the fourteenth to the nineteenth (3 h 45 min)
     - 164.16 um square, 128,349 cells, 66.4% after global route
   * - `top_scan_clocks`_
     - rcu_top
     - tree stage, three runs (estimate, views from the partition's tree)
     - func -204.0 (reset to ring bridge), -155.5 (set gate enable), mode pins held
     - \-
     - scan -285.0 after repair (stopped early); func met after 409 buffers
     - \-
     - \-
     - 731.92 x 294.48 um
   * - `port_signoff`_
     - rcu_port
     - routed, filled, GDS, views; whole signoff run (flow 1f6d765, 14-pass limit)
     - signoff setup +6.3 (func SS), scan setup +1,369.7
     - 0
     - +7.7 (func and scan, FF)
     - 0
     - 2 after 14 passes (3 h 34 min); signoff drc passes, routing fails on the 2
     - 164.16 um square, 107,260 cells (buffers and ties aside), 17,431 um2, 66%
   * - `top_scan_enable`_
     - rcu_top
     - global route; first detailed pass (estimate, views from the partition's tree)
     - func -152.4 at global route, mode pins held; scan -57.3
     - func -2,073.6
     - scan +15.0 after repair with 17,005 buffers, -157.1 at global route; func -54.5
     - 0 after 20 extra iterations
     - 15,014 after the first pass (stopped)
     - 731.92 x 294.48 um, 142,448 um2 with partitions and macros
   * - `port_eco`_
     - rcu_port
     - routed ECO on copies of the routed database (not completed)
     - \-
     - \-
     - \-
     - \-
     - one detailed pass of the ECO round: 3,407,115 on nets it was not asked to route (42.1 GB); 889 at 30% of a pass that reroutes only the 2 violating nets
     - \-
   * - `top_route`_
     - rcu_top
     - routed (12-pass limit), filled, GDS; whole signoff run (flow 12300c4 and 6fd2fb5)
     - signoff func -143.5 (SS, 14 endpoints); at global route func -68.9, scan +302.7 (mode pins held)
     - func -826.5
     - signoff func -15.6 (FF), scan -94.8 (FF, 440 endpoints); 17,558 scan hold buffers at the tree, 1,655 at global route
     - 0 (no extra iterations)
     - 46 after 12 passes (41 min); signoff routing fails on them; 4 in the second route (trunk rule narrowed below M6, 40 min)
     - 731.92 x 294.48 um
   * - `top_route3`_
     - rcu_top
     - routed again from the tree database (12-pass limit), filled, GDS; whole signoff run (flow aec8990)
     - signoff func -63.2 (SS, 2 endpoints, the ring return); flat timing -42.7
     - func -119 (signoff, 2 endpoints)
     - signoff func -8.9 (SS), -22.3 (FF); scan -110.7 (SS), -107.6 (FF, 413 endpoints)
     - 60 edges one track over after the first global route; no congestion warning after the repairs
     - 4 after 12 passes (36 min, 16.7 GB), the SRAM pins; signoff drc passes (0 markers in the judged rules, 444 of 2,220 windows)
     - 731.92 x 294.48 um; 46,838 cells of the top's own
   * - `top_route4`_
     - rcu_top
     - five tree-stage runs; B (synthesis again) and E (B's placement) routed (12-pass limit), filled, GDS; whole signoff run on E (flow 2b27748), partial on B; routed ECO round on the third route
     - E: signoff func -29.8 (SS, 90 endpoints, stream inputs); B: -33.0 (1)
     - E: func -841.8 (signoff, 90 endpoints)
     - E: signoff func -4.9 (TT), -22.8 (FF, 156); scan -57.7 (SS, 5), -86.6 (FF, 235)
     - no congestion warning after the repairs
     - 4 after 12 passes on B (52 min, 6 threads) and E (48 min, 8 threads), the SRAM pins; ECO round on the third route 14,515 to 4
     - 731.92 x 294.48 um; 48,205 cells of the top's own (E)
   * - `top_route5`_
     - rcu_top
     - run F: tree stage again on run B's placement with long leaves cut and the stream tap 100 ps later; routed (12-pass limit), filled, GDS; whole signoff run (flow f40c6ed). Run G (flow cf50f1c, smaller copies in the SRAM band): routed, signoff ir, slack, clocks and electrical only (func -67.3 SS, VSS 1.617%), not kept
     - signoff func -32.2 (SS, 52 endpoints, stream inputs)
     - func -669.4 (signoff, 52 endpoints)
     - signoff func -24.3 (FF, 13); scan -8.9 (SS, 1), -39.7 (TT, 1), -58.6 (FF, 95)
     - no congestion warning after the repairs
     - 4 after 12 passes (27 min, 12 threads), the SRAM pins; signoff drc passes (0 markers in the judged rules, 444 of 2,220 windows)
     - 731.92 x 294.48 um; 48,464 cells of the top's own
   * - `port_clock_tree`_
     - rcu_port
     - tree stage and global route with the core_clk tree by script, the clock pins driven as in the top (since reverted to the limits' BUFx2) and a fan-out limit of 64 (synthesis 6059417); not routed. Trials of the top's tree stage on interim views of it and of set-tree distributions (not kept)
     - +0.3 (global route, estimate)
     - 0
     - scan hold +13.8 after the tree stage; 8,445 shift hold buffers
     - 0 (M2 63%, M3 62%)
     - \-
     - 124,682 cells after global route; registers 310 to 378 ps at SS at the tree stage
   * - `top_floorplan2`_
     - rcu_top
     - runs H and I: 2:1 outline (731.92 x 365.76 um), channel straps, rate-buffer stack gap; floorplan to global route on run F's partition views. H (routing band 102.7 um) stops in global route on two clock nets across a partition; I (band 46.0 um, south strip 63.6 um) passes and is main's flow
     - I: +7.0 (global route)
     - \-
     - I: func +13.5, scan +9.6 (global route)
     - I: 0; H: 576 cells on two clock nets
     - \-
     - 267,707 um2, 2.00:1
   * - `eco_incremental`_
     - rcu_top
     - routed ECO on a copy of run F with a small change: only changed nets routed, 52,148 of 52,165 nets unchanged (46 min, 17 GB at 4 threads); on the partition stopped at 21 GB in its first pass
     - -31.9 (the stage's reading, SPEF)
     - \-
     - func -22.2, scan -57.7 (the stage's reading)
     - \-
     - 4 after the route (the SRAM pins)
     - \-
   * - `power_breakdown`_
     - both
     - idle and full-load power by class, unit and threshold on the routed views; threshold recovery tried on a copy of the routed partition
     - 124.6 to 51.0 at SS after recovery (copy only)
     - \-
     - \-
     - \-
     - \-
     - idle 32.8% (partitions), 34.7% (top); 32.5% after recovery
   * - `bench_closure`_
     - both
     - bench to the throughput definition, rate testbench, random-register reset runs; signoff bench, coverage, mutants and gatesim pass at both levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - coverage 99.78% / 99.65% (top), 99.75% / 99.60% (partition)
   * - `flat_clocks`_
     - both
     - flat clock check on the routed top of run F and the partition routed on the flow of 1f6d765
     - \-
     - \-
     - \-
     - \-
     - \-
     - core_clk 592.9 to 898.7 ps at SS (skew 305.8), 365.5 to 567.8 ps at FF; regional gate window 100.3 ps at SS
   * - `bench_closure`_ (surviving mutants)
     - both
     - tests for the surviving mutants; signoff bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 29 of 30 and 16 of 20 (top), 30 of 30 and 18 of 20 (partition)
   * - `top_set_trees`_
     - rcu_top
     - tree stage (t14 to t17), global route (t14, t17), interim and then routed partition views
     - func -44.0 (t14), -5.5 (t17) at global route
     - \-
     - func +14.4, scan +2.1 (t17)
     - 0
     - \-
     - set trees 524 to 669 ps, streams 525 to 631 ps (t17, estimate)
   * - `port_tree_route`_
     - rcu_port
     - routed, filled, GDS, views, whole signoff run (build p3nf, flow 04d2719, no ECO)
     - +4.4 (signoff)
     - 0
     - -8.2 at FF (40 endpoints)
     - 0
     - 0
     - 239,419 instances with fill, core_clk 332.5 to 428.2 ps at SS from the pin
   * - `port_eco_swaps`_
     - rcu_port
     - ECO on p3nf's route (build p3e), finish, GDS, views, whole signoff run
     - +4.4 (signoff)
     - 0
     - +2.3 at FF (signoff)
     - 0
     - 0
     - 183 registers on RVT twins, no new cell; SIGNOFF PASS (27 checks)
   * - `top_route6`_
     - rcu_top
     - synthesis to GDS on the 2:1 outline and the routed partition, ECO (runs R1, R2), whole signoff run
     - passes (signoff, both modes); +5.3 func, +5.1 scan (ECO reading)
     - 0
     - passes (signoff, SS and FF, both modes); +10.4 (ECO reading)
     - 0
     - 0 (detailed route and ECO)
     - 731.92 x 365.76 um (2.00:1)
   * - `eco_rtl`_
     - both (ECO copy)
     - RTL: bench, coverage, mutants, rate testbench; partition through
       global route
     - +1.4 (partition, global route estimate)
     - 0
     - 604 hold buffers at global route
     - 0 (partition)
     - \-
     - 116,643 cells after synthesis (frozen 116,769); 17,538 um2, 67% of
       the core at global route
   * - `eco_layout`_
     - rcu_port (ECO copy)
     - detailed route
     - +3.9 (tree stage estimate)
     - 0
     - scan +15.0 at the tree stage; 604 hold buffers at global route
     - 0
     - 0 violations after 8 passes
     - 17,538 um2, 67% of the core
   * - `eco_layout`_
     - rcu_top (ECO copy)
     - tree stage, interim partition views
     - +0.2 (was -694.6, then -271.5)
     - \-
     - scan +14.9
     - \-
     - \-
     - \-
   * - `eco_layout`_
     - rcu_port (second patch)
     - synthesis to detailed route, stopped converging at this record
     - +10.3 (global route estimate)
     - 0
     - +14.0 at global route; 482 hold buffers
     - 0 (global route)
     - 34 after 9 passes (40,118 to 34), a 10th running at the stop
     - 17,501 um2, 66.7% of the core
   * - `eco_layout`_
     - rcu_top (second patch)
     - tree stage on interim views; band reading stopped by FLW-0009
     - +0.2 (tree stage)
     - \-
     - scan +14.1
     - \-
     - \-
     - \-
   * - `eco_layout`_
     - rcu_port (second patch, third run)
     - tree stage again (cells join the link crossing's region) to final
       database, ECO stage and views
     - +7.3 (ECO stage, extracted parasitics); scan +1,157.3
     - 0
     - +4.4 (both modes); 397 cells on slower thresholds for scan hold
     - 0 (global route)
     - 0 after 7 passes (39,450 to 0)
     - 129,153 cells, 17,498 um2, 66.7% of the core
   * - `eco_layout`_
     - rcu_top (second patch)
     - band reading; global route on interim partition views
     - +3.2 (global route estimate); scan +58.6
     - 0
     - +13.9; scan +7.8; 653 hold buffers
     - none left (no congestion warning)
     - \-
     - 62,391 cells
   * - `eco_layout`_
     - rcu_top (second patch)
     - detailed route, ECO stage (final partition views), finish and GDS;
       signoff slack, clocks and electrical only
     - +31.2 (signoff slack); scan +31.2 (ECO stage)
     - 0
     - +11.1 (signoff, both modes)
     - none left
     - 0 after 5 passes (14,548 to 0); ECO route 64 to 0
     - 731.92 x 365.76 um
   * - `eco_layout`_
     - rcu_port (third patch)
     - synthesis to final database, ECO stage (67 threshold swaps, no
       round), views; signoff --record SIGNOFF PASS, 28 checks
     - +0.2 (signoff, an input budget path); scan +1,287
     - 0
     - +6.7 (signoff, FF)
     - 0 (global route)
     - 0 after 13 passes (39,690 to 0); signoff drc 0
     - 125,805 cells, 17,383 um2, 66.6% of the core
   * - `eco_layout`_
     - rcu_top (third patch)
     - second patch's route through clock and slew edits, pin update and
       a second ECO round; finish, GDS; signoff --record SIGNOFF PASS, 30
       checks
     - +7.9 (signoff); scan +145.5
     - 0
     - +9.4 (signoff, FF, both modes)
     - none left
     - ECO routes of 90, 6 and 1,380 nets to 0; signoff drc 0
     - 42,354 cells, 731.92 x 365.76 um
   * - `eco_layout`_
     - rcu_port (fourth patch)
     - synthesis to final database, ECO stage (177 threshold swaps, no
       round), views; signoff --record SIGNOFF FAIL (clocks: slew 97.8 ps
       on the link output registers), 27 checks passing
     - +26.4 (signoff)
     - 0
     - +5.0 (signoff, FF)
     - 0 (global route)
     - 0 after 9 passes (38,287 to 0); signoff drc 0
     - 17,372 um2, 67% of the core

.. _first_synthesis: first_synthesis.rst
.. _port_place: port_place.rst
.. _port_cts_trial: port_place.rst
.. _top_place_trial: top_place_trial.rst
.. _bench_integration: bench_integration.rst
.. _port_place_ci: port_place_ci.rst
.. _port_cts_options: port_cts_options.rst
.. _hibpp_rate: hibpp_rate.rst
.. _port_route: port_route.rst
.. _own_checks: own_checks.rst
.. _top_place_views: top_place_views.rst
.. _top_cts_trunk: top_cts_trunk.rst
.. _top_grt: top_grt.rst
.. _rtl_compare: rtl_compare.rst
.. _port_frozen: port_frozen.rst
.. _port_rebuild: port_rebuild.rst
.. _port_layers: port_layers.rst
.. _top_scan_clocks: top_scan_clocks.rst
.. _port_signoff: port_signoff.rst
.. _top_scan_enable: top_scan_enable.rst
.. _port_eco: port_eco.rst
.. _top_route: top_route.rst
.. _top_route3: top_route3.rst
.. _top_route4: top_route4.rst
.. _top_route5: top_route5.rst
.. _port_clock_tree: port_clock_tree.rst
.. _top_floorplan2: top_floorplan2.rst
.. _eco_incremental: eco_incremental.rst
.. _power_breakdown: power_breakdown.rst
.. _bench_closure: bench_closure.rst
.. _flat_clocks: flat_clocks.rst
.. _top_set_trees: top_set_trees.rst
.. _port_tree_route: port_tree_route.rst
.. _port_eco_swaps: port_eco_swaps.rst
.. _top_route6: top_route6.rst
.. _eco_rtl: eco_rtl.rst
.. _eco_layout: eco_layout.rst
