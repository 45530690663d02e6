Top routed a fourth time: trees on the mean, ring capture, grid at the band
===========================================================================

``rcu_top`` built again five times from the tree stage on, each in a build
folder of its own, with the changes that the third route's signoff run and
its clock arrivals called for, and the routed ECO tried on the third route.
Runs are named by letter below; run E is the one that went on to signoff.

What the third route showed
---------------------------

Clock arrival at SS, averaged over groups of registers, on the tree stage's
database (placement parasitics, the tree stage's own wire model) and on the
routed database with its SPEF:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - tree stage (ps)
     - routed (ps)
   * - set A (SRAM slices)
     - 2,292
     - 796.7
     - 763.6
   * - set B (SRAM slices)
     - 2,292
     - 731.7
     - 682.0
   * - stream fan-out stages
     - 1,108
     - 794.1
     - 825.3
   * - pool control
     - 18
     - 697.3
     - 826.9
   * - ring bridge, core side of the return
     - 18
     - 704.5
     - 738.1
   * - every core_clk register of the top
     - 6,034
     - 755.6
     - 730.7

- The tree stage padded each tree's head until the middle of its sinks'
  range reached the target (723 ps). The middle is not the mean: set A's
  range ran from 572 to 859 ps and its middle read 716 ps when it was
  padded, but its mean stood at 797 ps at the end of the stage, 65 ps behind
  set B's. Run A below, padded to the mean on the same placement, ended the
  stage with set A at 722.6 ps and set B at 726.4 ps.
- After routing, the register tree (the stream stages in the north strip
  and the pool control, behind the SRAM band from the tap in the routing
  band) came out 31 to 130 ps later than its estimate, and the set trees 33
  to 50 ps earlier. The stream registers, which are port registers, ended
  95 ps after the mean; that is the port-register skew of 132 ps and most
  of the scan-mode hold misses (stream inputs against their first flops).
- The tree stage's scan-mode hold repair brought scan hold to -91.4 ps with
  17,558 buffers; the functional setup repair after it removed 1,985
  buffers, which it does not see as hold buffers, and left -67.7 ps. That
  repair also stopped early on a flow-only path (below).
- The functional setup repair after the tree and at global routing stopped
  on ``ring_rst_n`` to ``ring_out_valid`` at -6,908 ps: with ``scan_mode``
  free in the flow, the reset reaches the output through the ring reset
  synchronizer's scan bypass, and the resets' 1,250 ps bound meets the
  output's 8 ns external delay.
- The ring return's capture registers in the bridge sat at 738 ps, on the
  register tree's leaves, and the path from ``u_port3/ring_out_valid``
  missed by 63.2 ps. The paths these registers launch had at least 922 ps
  of slack.
- The static drop on VSS (3.60%) sat on the last VSS rail under the SRAM
  band (y 201.42 um). The core grid's M5 straps stop at the SRAM grid's
  halo less their spacing, at y 201.392 um, 20 nm short of the via to that
  rail, which therefore drew its current along M1 and M2 from beyond the
  band's ends. The VDD rail below it (y 201.15 um) has its vias.
- The 17 slew misses are the inputs of leaf buffers of set B's tree, on
  nets of the tree's middle levels that span up to 200 um over the SRAM
  band. The top's tree builder ran without its long-wire repair, which the
  partition's flow uses.

Crossings, equiv and rtl on the third route
-------------------------------------------

These three checks were run again on the third routed top (its database
unchanged) after commit 1f5a4c7:

- The crossings check had found ``core_rst_n`` at the enable pins of 300
  clock gates. The path ran through the partition's Liberty view: its arcs
  from ``core_rst_n`` to ``strm_ready`` and ``ring_out_valid`` (and
  ``port_rst_n`` to ``tx_valid``) are the reset synchronizers' scan bypass,
  which the view kept because ``scan_mode`` was free when it was written,
  and from ``strm_ready`` the path went on into the stream fan-out's gate
  enables. Written with ``scan_mode`` held at 0, the views lose exactly
  these ten arcs (871 timing groups to 861 in the slow view). The raw reset
  then reaches only the partitions' ``core_rst_n`` pins, which a crossing
  entry of their own names, and the check passes::

    FAIL  crossings    11 of 12 items passed, 47 s
            fail pending/*: nothing fails under the pending row rcu_top:crossings: remove the row

- equiv and rtl had found the 32 partition scan inputs, which the top's
  chains and lockup latches drive after scan insertion. Held at 0 with
  ``scan_en`` (they feed only scan flops whose SE is then 0, and the
  partition's own equiv and rtl runs prove its outputs independent of
  them), both pass, in 39 s and 42 s against 720 s and 761 s before.

Changes
-------

- Partition views written with ``scan_mode`` held at 0 (commit 1f5a4c7).
- ``constraints/rcu_top.func.sdc``: in the flow only (mode pins free), the
  resets are false paths to the outputs, with the reason beside it. The
  signoff run holds ``scan_mode`` at 0, where the path does not exist.
  The false path from ``core_rst_n`` through the partitions'
  ``ring_out_valid`` pins, written for the views' bypass arc, goes with the
  arc: on run B's signoff it matched no path and failed the exceptions
  check, which passes without it (3 of 3).
- ``flow/rcu_top/config.mk``: ``SKIP_BUFFER_REMOVAL = 1``, so that setup
  repair keeps the scan-mode hold buffers.
- ``flow/rcu_top/tree.tcl``: heads padded until the mean arrival reaches
  the target; the register tree's target 60 ps earlier than the set trees'
  (``plan(register_tree_lead)``); the ring return's 18 capture registers
  taken off the tree's leaves onto branches of their own and delayed; the
  scan lines to the ring and port clock muxes driven through one buffer at
  the register tree's root.
- ``flow/rcu_top/trunk.tcl``: the tree builder's ``-repair_clock_nets``; the
  streams' first register stage on a tap of its own at the trunk's root.
- ``flow/rcu_top/pdn.tcl``: SRAM grid halo 0.5 um.
- ``flow/common/eco.tcl`` (moved from the partition's flow) with
  ``make rcu_top-final``: the routed ECO, which now routes the whole block
  again from its guides.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - start, changes
     - after the tree (func setup, scan hold)
     - global route (func setup / hold, scan hold)
     - outcome
   * - A
     - third route's placement; views, mean padding, capture lag 150 ps on
       its own tree, buffers kept, long-wire repair
     - -6,908.6 ps (the flow-only reset path, whose exception came after
       this stage had read the constraints), -31.8 ps; 16,401 scan hold
       buffers (third route: 17,558, then 1,985 removed, -67.7 ps)
     - -49.8 / +11.8 ps, -107.0 ps
     - stopped after global routing
   * - B
     - synthesis again; grid halo 0.5 um, register tree lead 60 ps, the
       flow-only reset exception
     - 0.0 ps, -20.7 ps; 15,770 scan hold buffers
     - -35.8 / +10.4 ps, -85.1 ps
     - routed as the fall-back
   * - C
     - B's placement; scan lines through one buffer at the root
     - -31.7 ps, -10.8 ps
     - -107.3 / +14.5 ps, -152.3 ps
     - stopped after global routing
   * - D
     - B's placement; C and the stream tap
     - -49.6 ps (ring return), -24.2 ps
     - -74.0 ps after repair (ring return)
     - stopped during global routing
   * - E
     - B's placement; D and the capture padded to 120 ps after the set
       trees' target
     - 0.0 ps, -20.0 ps
     - -21.2 / +13.2 ps, -86.6 ps
     - routed, signoff

In B the stream inputs' scan hold misses stayed at the global route's
estimate: the stream registers hung on the register tree, whose middle
levels over the SRAM band took 92 to 105 ps a stage, and its root's last
pad buffer took 44 ps with the scan lines on it. Taking the scan lines off
the root (C) moved the register tree earlier, and the same deep levels
(196 and 131 ps a stage at the global route's estimate) then put the
stream ``ready_q`` and ``valid`` flops 150 ps late against the mean. D
moved the streams' first stage onto a tap at the trunk's root: 490 sinks
in the north strip, from 582 to 727 ps at the tree stage (mean 690 ps
against a 683 ps target). With the register tree now 157 ps earlier, the
ring capture registers' lag from their own tree no longer covered the
return (-49.6 ps), so E pads them to a fixed 120 ps after the set trees'
target.

Routed ECO on the third route
-----------------------------

``flow/common/eco.tcl`` on a copy of the third route's routed database, 8
threads. The repair found 2,429 scan-mode and 1,599 functional endpoints
inside the 10 ps hold margin on the flow's extraction, and inserted no
buffer (``RSZ-0064``; 48 and 60 cells resized); functional setup went from
0.0 to +5.7 ps, functional hold stayed at -56.2 ps and scan hold moved from
-85.2 to -74.1 ps with the new wires. With the old wires in place the
detailed router read 541,317 violations at 20% of its first pass and was
stopped; with every wire removed and the block routed again from its
guides (``ECO_REROUTE_ALL``) it ran as the flow's own route does::

  14,515  2,318  1,546  72  9  6  6  ...  4   violations after each pass

and ended with the 4 SRAM pin markers after 12 passes. The round therefore
works, but its repair added nothing on this database, and it was not run
on run E. The repair is called without the buffer share that the tree stage
gives it (``RCU_MAX_BUFFER_PERCENT``), which is the first thing to look at.

Run E: route, finish and signoff
--------------------------------

Global route at 4 threads: setup repair on 364 endpoints (1,008 cells
resized, +0.004 ps after), hold repair on 1,214 (3,233 buffers). Detailed
route at 8 threads beside the signoff of run B, 47 min 47 s, 17.5 GB::

  13,783  2,204  1,427  78  12  12  4  4  4  4  4  4

The 4 left are the SRAM pin markers of every routed top. Fill, final
report and GDS followed; the database was copied into the main build
folder, and ``signoff run signoff/rcu_top.toml -j 6 --record`` ran on it
(a first attempt at 8 jobs, beside run B's signoff and the own checks, was
stopped by the kernel's out-of-memory handler).

The run ended ``SIGNOFF FAIL rcu_top``: 19 passed; failed ir, only
because nothing failed under its pending row any more (the row is
removed); open bench, coverage, mutants, gatesim, routing, slack, clocks,
electrical and levels, each on its pending row. drc passed in 4,654 s (0
markers in the judged rules, 444 of 2,220 windows; 183,357 in the 18 rules
that the kit's stock blocks break too), lvs passed, and 16 figures went to
``runs/signoff.csv``.

Slack by mode and corner (ns, worst endpoint; endpoints missing)::

  func  setup  SS -0.0298 (90)   TT  pass        FF  pass
  func  hold   SS  pass          TT -0.0049 (1)  FF -0.0228 (156)
  scan  setup  SS  pass          TT  pass        FF  pass
  scan  hold   SS -0.0577 (5)    TT -0.0738 (70) FF -0.0866 (235)

.. list-table::
   :header-rows: 1

   * - item
     - third route (``runs/top_route3.rst``)
     - run B (partial signoff)
     - run E
   * - func setup, SS
     - -63.2 ps, 2 endpoints (ring return)
     - -33.0 ps, 1 (stream input)
     - -29.8 ps, 90 (stream inputs)
   * - func hold, SS / FF
     - -8.9 / -22.3 ps
     - pass / -8.8 ps (16)
     - pass / -22.8 ps (156; 139 first to second stream stage)
   * - scan hold, SS / FF
     - -110.7 ps (97) / -107.6 ps (413)
     - -54.0 ps (63) / -76.1 ps (435)
     - -57.7 ps (5) / -86.6 ps (235)
   * - slew over 0.32 ns
     - 17 pins (set B's clock leaves)
     - 5 pins (data)
     - 2 pins (register tree, 0.332 ns)
   * - port-register skew, SS
     - 132 ps (353 of 572), stream registers late
     - 125 ps (417 of 572), late
     - 108 ps (211 of 572), early
   * - clock slew at TT (limit 60 ps)
     - 345 ps, 236 pins
     - 171 ps, 221 pins
     - 216 ps, 236 pins
   * - static drop
     - 3.60% VSS
     - pass
     - pass (VSS 1.38%, VDD 0.70%)
   * - crossings, equiv, rtl, exceptions
     - fail, fail, fail, pass
     - pass, pass, pass, fail (the stale exception)
     - pass
   * - routing
     - 4
     - 4
     - 4

Own checks on run E's database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 80148 longest 10181 lockups 34 cycles 20386 seed 1``
   * - xprop
     - ``CHECK xprop PASS control_outputs 18 unknown 0 cycles 400``
   * - slvt
     - ``CHECK slvt PASS slvt_pct 12.96 limit 25 slvt 6248 cells 48205``
   * - power_ratio
     - ``CHECK power_ratio FAIL ratio_pct 34.8 limit 18 idle_mw 25.392 full_mw 72.949``
   * - flat_timing
     - ``CHECK flat_timing FAIL sessions_failing 4 wns_setup_ps -43.7 wns_hold_ps -66.7``:
       func slow setup -43.7 ps (TNS -2,627.8 ps), func fast hold -22.8 ps,
       scan slow hold -47.4 ps, scan fast hold -66.7 ps
   * - clock report, SS
     - ``CLOCK core_clk sinks 6034 insertion_max 937.0 insertion_min 172.2 mean 695.1 skew 764.8``;
       set gates at 270.5 ps, window 0.0 ps
   * - clock report, FF
     - ``CLOCK core_clk sinks 6034 insertion_max 597.0 insertion_min 95.8 mean 433.5 skew 501.2``
   * - floorplan (``make rcu_top-check``)
     - ``check_floorplan: 1 failures``, the 2.49:1 outline

The trunk's measured latency per branch is in the integration notes. The
stream tap's tree came out about 100 ps earlier after routing than at the
tree stage, the opposite of the register tree's shift that its 40 ps lead
was taken from: the stream registers now sit about 108 ps before the mean,
which costs the stream inputs' setup (90 endpoints at up to -29.8 ps) and
the hold from the first to the second stream stage at FF, while the scan
hold misses at SS fell from 97 endpoints to 5. The clock leaf slews of set
B's tree are gone with the tree builder's long-wire repair, and the static
drop passes with the grid reaching the band's last rails.

Left for the next runs
----------------------

- The stream tap's target: about 100 ps later than this run's, from the
  shift measured here, which puts the stream registers near the mean and
  relieves both the input setup and the first-to-second stage hold.
- The east trunk branch arrives 30 ps before the west one, leaving the two
  eastern partition pins 4 to 6 ps under the 250 ps floor.
- The routed ECO's hold repair inserted no buffer on the third route; it
  should get the tree stage's buffer share before it runs on a routed top.
- The partition's routed ECO now routes the whole partition again, which
  its own route took 3 h 45 min and 43 GB to do; it has not been run.
