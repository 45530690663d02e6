# Topaz-RCU

Topaz-RCU is the DSC rate-fallback re-compression unit of a four-port
DisplayPort MST hub, in ASAP7 at 800 MHz. For each port it passes the
compressed stream through, or decodes its slices and encodes them again at a
lower bits per pixel when the downstream link trains below the stream's
demand. A port switches only at a frame boundary and drops no frame. The block
has two levels: the port partition `rcu_port`, hardened once and placed four
times, and the top `rcu_top` with the pool of 16 SRAM macros.

The slice coding is the project's own, built from the coding tools of DSC 1.2a
but not bit-compatible with it; no DSC conformance streams are available, so
conformance with the standard is untested (see the specification's
conformance section).

![Routed partition, M2 to M6](runs/rcu_port_routed.png)

![Routed top with the four partitions merged, M2 to M7](runs/rcu_top_routed.png)

The design is **not signed off**. The RTL is frozen at commit 8a572b6. Both
levels are routed and streamed to GDS and have had a whole signoff run:

- The partition (synthesis 6059417, flow of commit 04d2719, build p3nf,
  `runs/port_tree_route.rst`) is routed with its core_clk tree by script
  and a power grid on the routing tracks: the detailed route is clean (8
  passes, 1 h 54 min), and its whole signoff run reads SIGNOFF OPEN with
  26 checks passing (routing, drc, lvs, ir, clocks, power, electrical,
  equivalence, crossings, the bench, coverage, mutants and gatesim among
  them) and slack open: hold misses by 8.2 ps at FF on 40 endpoints; the routed ECO that should take it did not complete
  (DRT-1231 on pins beside its new cells). Its core_clk registers arrive
  332.5 to 428.2 ps after its pin at SS (485 ps mean before), over the
  partition's 320 ps and 80 ps of skew.
- The top on the partition's views, GDS and LEF (flow of commit f40c6ed,
  run F of `runs/top_route5.rst`, the tree stage again on the placement of
  `runs/top_route4.rst` with long clock leaves cut and the stream tap 100 ps
  later): drc, lvs, power, crossings, equiv, rtl, exceptions, placement,
  structure, grid, macros, sdc and constraints pass; setup misses by 32.2
  ps on 52 stream inputs, hold by 24.3 ps (func, FF, 13 endpoints) and 58.6
  ps (scan, FF, 95), four read-data drivers are over the slew limit at SS,
  port-register skew (87 ps) and clock slew (133 pins) fail the clocks
  check, static drop on VSS is 1.642% against 1.5%, and 4 routing
  violations at abutted SRAM pins stay open.
- Main's top flow has moved on from run F: a 2:1 outline, straps over the
  SRAM channels and the rate-buffer stacks spaced for the M4 rule (run I,
  `runs/top_floorplan2.rst`), set and stream trees with distributions of
  their own, the lockup latches on the register tree and read-data
  repeaters (`runs/top_set_trees.rst`), taken through global route only,
  the last time (t17) on the routed partition's views.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specified uncertainty unless stated. "Estimate" marks figures on placement
parasitics or interim partition views.

| target | specification | measured | from |
|---|---|---|---|
| re-encode throughput per port | at least 800 Mpixel/s | 800.0 (workload); case `hibpp` 795.7 at the link (resolution 5.2), 800.0 at the engines over whole frames, no engine cycle lost | bench and rate testbench, RTL of commit 8a572b6, `runs/bench_closure.rst` |
| bench | every run passes | 12 of 12 runs; coverage 99.78% of lines and 99.65% of branches; mutants 29 of 30 and 16 of 20 (top), 30 of 30 and 18 of 20 (partition) | signoff runs `fn_top3`, `so_top2`, `so_port` and the partition's whole run, `runs/bench_closure.rst` |
| partition cells | about 115,000 (corrected at RTL freeze; first estimate 30,000), ceiling 230,000 | 116,769 (synthesis of commit 6059417); 113,420 in the runs of `runs/port_frozen.rst`; 103,013 before the freeze | synthesis |
| top cells | about 23,000 (corrected at RTL freeze; first estimate 15,000) | 23,331 after synthesis; 48,464 routed, with trees, repair and hold buffers | signoff size and `runs/top_route5.rst` (run F) |
| partition on synthesis 6059417 | to GDS and sign-off | build p3nf (flow 04d2719): routed clean in 8 passes, filled, GDS, LEF and Liberty at three corners, without the ECO stage; whole signoff run with `--record`: SIGNOFF OPEN, 26 checks pass, slack (hold) open | `runs/port_tree_route.rst` |
| partition setup at sign-off | 0 | +4.4 ps | same |
| partition hold at SS and FF | 0 | -8.2 ps at FF in func and scan (40 endpoints, -128.2 ps in all) | same |
| partition routing, DRC, LVS | 0 | 0 overflow, 0 detailed-route violations; signoff routing, drc and lvs pass | same |
| partition port-register skew | within 62.5 ps of the mean | 44.8 ps; signoff clocks pass (16 of 16) | same |
| partition power, workload at TT | \- | 15.42 mW (16.49 on the flow of 1f6d765) | same |
| top on the partition's views | to GDS and sign-off | routed (4 detailed-route violations after the 12-pass limit, at abutted SRAM pins), filled, GDS with the partitions merged, LEF and Liberty at slow and fast; whole signoff run (see the list above) | `runs/top_route5.rst` (run F), flow f40c6ed |
| top setup at sign-off | 0 | -32.2 ps func at SS (52 endpoints, stream inputs to their first stage), TNS -669.4 ps; flat timing -31.4 ps | same |
| top hold at sign-off | 0 | func passes at SS and TT, -24.3 ps at FF (13 endpoints, first to second stream stage); scan -8.9 ps at SS (1), -39.7 ps at TT (1), -58.6 ps at FF (95, scan and stream inputs' first flops); flat timing -45.0 ps | same |
| top slew | 0.32 ns | 4 pins over at SS, none at TT and FF: the pool's read-data drivers to the partitions (0.357 ns worst) | same |
| top routing, DRC, LVS | 0 | 4 routing violations (M4 spacing at the abutted rate-buffer SRAMs' pins); signoff drc (0 markers in the judged rules, 444 of 2,220 windows) and lvs pass | same |
| top port-register skew | within 62.5 ps of the mean | 87.0 ps at SS, 12 of 572 over (107.8 ps with 211 over on run E); 64.3 ps at TT, 64.5 ps at FF | same |
| top clock slew at TT | 60 ps | 126.5 ps on 133 of 6,018 clock pins (216 ps on 236 on run E), the scan hops' lockup latches worst | same |
| partition outline | square, 58% | 164.16 um square; 66.4% of the core routed (signoff placement) | `runs/port_signoff.rst` |
| top outline | about 2:1, channels at most 12 um, die area at most 270,000 um2 | main's flow: 731.92 x 365.76 um (2.00:1, 267,707 um2), `make rcu_top-check` 0 failures on run I's global-route database, not yet routed; routed top (run F): 731.92 x 294.48 um (2.49:1); partition channels 9.6 um, SRAM channels 12 and 10 um | `runs/top_floorplan2.rst` (run I), `runs/top_route5.rst` (run F) |
| core_clk insertion, skew and gate window, flat | 590 ps, 100 ps, 40 ps | routed top of run F with the partition of 1f6d765 (own flat check): 592.9 to 898.7 ps at SS (skew 305.8), 365.5 to 567.8 ps at FF, six regional gates 100.3 ps apart at SS; partition p3nf alone: 332.5 to 428.2 ps from its pin at SS, engine gate at 16.5 ps; top trees at the tree stage on its views 524 to 670 ps (estimate) | `runs/flat_clocks.rst`, `runs/port_tree_route.rst`, `runs/top_set_trees.rst` (t17) |
| static drop per rail | 1.5% per level | 0.459% (rcu_port p3nf, signoff ir; 0.224% on the 5.4 um grid); rcu_top routed: VSS 1.642%, fails (run F); with the channel straps of main's flow the flow's own estimate at the tree stage reads 1.13 mV worst on the top's cells (4.10 mV on run F), signoff ir not yet run | `runs/port_signoff.rst`, `runs/top_route5.rst` (run F), `runs/top_floorplan2.rst` (run I, estimate) |
| SLVT share | at most 25% | 10.02% (rcu_port routed), 16.20% (rcu_top routed, its own cells) | `runs/own_checks.rst`, `runs/top_route5.rst` (run F) |
| idle standard-cell power | at most 18% of full load | 32.8% (four routed partitions), 34.7% (routed top with them) | `runs/own_checks.rst`, `runs/top_route5.rst` (run F) |
| scan shift, every chain | flush through | pass, 8 chains of 2,363 flops at most (routed partition); 8 chains of up to 10,181 flops through the routed top and its four partitions | `runs/own_checks.rst`, `runs/top_route5.rst` (run F) |
| control outputs after reset | never unknown | pass (routed partition, routed top) | same |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), the reference model and
  its generated cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit with `RCU_ENGINES` = 2, all 16 macros behind
  their wrappers, the six regional gates, clock muxes and synchronizers;
  frozen at commit 8a572b6.
- The top-level bench against the model, with cases for every coding mode,
  refusals (including the chunk limit), each reset alone and at its minimum
  length.
- Constraints of both levels in both modes; flows with own floorplan, pin,
  grid, scan, clock-tree and ECO scripts; the project's own checks in
  `checks/`.
- Both levels routed and streamed to GDS, each with a whole signoff run in
  both modes at every corner; the own checks (scan shift, unknowns after
  reset, SLVT share, idle power, flat timing, clock report, floorplan) run
  on the routed levels, with their misses listed below.
- The throughput check now follows the specification's definition of a
  sustained rate: case `hibpp` reads 795.7 Mpixel/s at the link with a
  resolution of 5.2 and passes, and the rate testbench finds no lost engine
  cycle and 800.0 over whole frames (`runs/hibpp_rate.rst`,
  `runs/bench_closure.rst`). Frame starts are outside the steady state: a
  decoder spends 60 cycles between two back-to-back frames of that case.
- On the routed top (run F): crossings, equivalence, the RTL comparison and
  the exceptions check pass; its LEF and Liberty views are written for the
  hub, and the trunk's measured latency per branch is in
  `doc/integration.rst` (run E).

Open (sign-off misses also stand in `signoff/pending` with their figures):

- Coverage and mutants pass on both levels: 99.78% of lines and 99.65% of
  branches at the top, mutants 29 of 30 and 16 of 20 at the top and 30 of
  30 and 18 of 20 at the partition. Five survivors of the earlier draw now
  have tests; seven are taken as equivalent in operation, with the reasons
  in `runs/bench_closure.rst`.
- The routed top is at 2.49:1; main's flow builds the 2:1 outline (run I),
  which has not been routed yet.
- YCbCr sources (`convert_rgb` = 0) are refused, not coded.
- Clock trees over their insertion and skew limits. The new flat check
  (`make check-flat_clocks`, `runs/flat_clocks.rst`) reads 592.9 to 898.7
  ps at SS on run F with the old partition. The partition routed with its
  tree by script reads 332.5 to 428.2 ps from its pin at SS (skew 95.7 ps)
  against its share of 320 and 80 ps; the latest registers are the link
  crossing's, on the free registers' tree. The top's set and stream
  distributions put its sinks at 524 to 670 ps at the tree stage on that
  partition's views (t17), against a target of 606 ps that the
  partition's latency sets. The top has not been routed on them.
- Idle power at about 33% of full load on the routed levels; the clock of
  the always-running passthrough path is 12.4 of the partitions' 19.9 mW at
  idle, and no single candidate brings the ratio under 18%
  (`runs/power_breakdown.rst`).
- The partition (`runs/port_tree_route.rst`): hold -8.2 ps at FF. The
  routed ECO (`flow/common/eco.tcl`) routes only the nets it changed, but on
  the partition its detailed route met pins without access points beside
  the new cells three times and was stopped; the ECO's own session read the
  failing path 18 ps more optimistic than signoff. The routing violations
  and the slew misses of the earlier build are gone (grid on the routing
  tracks, fan-out limit).
- The top (`runs/top_route5.rst`, whole signoff run on run F): setup -32.2
  ps on 52 stream inputs, whose scan-mode hold buffers from the tree stage
  take the time: the chain serves both the stage's main register and its
  skid register, which arrives 160 ps later at FF in scan mode, so the main
  path carries about 100 ps more than its own hold needs (a step that takes
  buffers back after global routing lost functional setup in its test
  sessions and is not used); hold -24.3 ps (func, FF, 13 endpoints) and -58.6 ps (scan, FF, 95);
  port-register skew 87.0 ps; clock slew at TT 126.5 ps on 133 clock pins
  against 60 ps; static drop 1.642% on VSS where five copies of the cut
  clock leaves draw their groups' clock current in one SRAM channel
  (smaller copies, run G of the same record, read 1.617%; run G is worse
  in timing and is not kept); 4 read-data drivers over the slew limit at SS;
  4 routing violations between the abutted rate-buffer SRAMs' pins and
  obstructions (a 0.48 um gap made the tree stage fail and was taken out);
  the outline at 2.49:1 (`make rcu_top-check`); core_clk insertion up to
  899 ps against 590. The routed ECO now routes only changed nets; its
  repair with the real margins has not been run on the top
  (`runs/eco_incremental.rst`).
- Scan-mode timing before commit 5c6722a held `scan_en` at 1, which leaves
  every gated register untimed (the clock gate's unconditional arc is taken
  as a default and disabled); scan-mode figures in records before
  `runs/port_rebuild.rst` cover only ungated registers.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels and the rate testbench (`tests/unit/run_rate.sh`),
the partition through global placement with its own checks and signoff's
early run, and the top's synthesis with signoff's early run on the
netlist. Other targets: `make LEVEL-STAGE` (for example
`make rcu_port-place`), `make check-NAME` for the own checks,
`make rcu_top-check` for the top's floorplan targets,
`make rcu_port-abstract` and `make rcu_top-abstract` for the timing views
and LEF, and `make -k signoff`, which builds both levels to GDS, the routed
ECO round included, with the partition's views and runs signoff and the
own checks on each, then `make handoff`. `make handoff` collects the hub's
views (GDS, LEF, Liberty, netlists, SPEF and the hub SDC of
`constraints/hub/`) into `build/handoff` with a manifest; with
`HANDOFF_ABSTRACTS=` it takes the views already built instead of running
the abstract targets again. The views built so far come from the last
routed builds (partition build p3nf of flow 04d2719, top run F), not from
the 2:1 flow. The partition's last build ran with `NUM_CORES=12`; the
Makefile's default of 4 gives the same flow, with a detailed route of
several hours.

Tools needed: `signoff` (the project's sign-off), OpenROAD-flow-scripts with
the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3.
