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

![Routed top of the ECO copy (third patch) with the four partitions merged, M2 to M7](runs/eco4_top_routed.png)

The design is **not** signed off. The RTL is frozen at commit 8a572b6, and
the design of record is that RTL with the ECO patch
`eco/resets_and_rates.patch`, which make applies to a copy of the project in
`build/eco` (`runs/eco_rtl.rst`). The patch keeps every frame taken after a
reset (a port reset cuts only the frame on the link), serves
ring messages from the first ring edge after a reset, drops a stray ring
data flit, and brings seven rate runs to 800 Mpixel/s with no lost engine
cycle (early decoder skip that a chunk's unused end can no longer block, a
second chunk limit with the engines' lag, 32-bit rate-buffer pops for the
decoders and encoders). On the copy the bench passes (21 of 21 at the top,
16 of 16 through the partitions, both with the port reset test
`port_before`), with coverage and mutants at both levels, and the rate
testbench passes. The copy's partition was laid out again for the patch's
third round and signed off: SIGNOFF PASS with 28 checks (signoff run
rcu_port_eco --record, flows of commit e3da9f7, setup +0.2 ps at SS, hold
+6.7 ps at FF, detailed route clean in 13 passes).
The copy's top is its routed database of the second patch (the top's
netlist is unchanged by the third round) taken through a new ECO stage on
that partition's views, whose clock edits move the chain-end flops onto
a near leaf, buffer distant clock pins and delay the streams' early
leaves, and whose slew edits put repeaters on long nets into and out of
the partitions (`runs/eco_layout.rst`, "Third patch"). On the new top, a part of signoff passes clocks (port-register skew
37.9 ps at SS, was 94.3; clock slew 47.1 ps at TT, was 129.9) and
electrical, and fails slack on one hold endpoint (-7.4 ps at FF, a lockup
latch whose clock the new local buffer delays), which a second run of the
ECO stage is to take. Its whole signoff run has not been made, so the
design of record is not signed off.

The layout figures below are those of the frozen design, whose levels were
laid out and judged before the ECO:

- The partition `rcu_port` (build p3e, `runs/port_eco_swaps.rst`) gives
  SIGNOFF PASS with 27 checks: synthesis 6059417, the flow of commit
  04d2719 to the routed database (`runs/port_tree_route.rst`), then the
  ECO stage of commit b760dfc, which took the last hold misses (-8.2 ps at
  FF) with 183 registers on slower threshold twins of the same footprint
  and no new cell or wire. Setup +4.4 ps, hold +2.3 ps.
- The top `rcu_top` (run R2 of `runs/top_route6.rst`) is built from
  synthesis on the 2:1 outline and the routed partition's views, routed
  clean, and taken through two ECO rounds. Its whole signoff run passes
  slack (setup and hold in both modes at every corner), electrical,
  routing, ir and the rest, and leaves clocks open: port-register skew
  110.4 ps against 62.5 and clock slew 169.8 ps at TT on 27 clock pins
  against 60. The run reads SIGNOFF OPEN with 28 checks passing (setup
  +3.7 ps, hold +10.4 ps, static drop 0.40%).
- Across the hierarchy, the flat core_clk tree is over the
  specification's insertion cap and skew, flat timing misses in scan mode,
  and idle power is over its share; these are listed below.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specified uncertainty unless stated. Layout figures are those of the frozen
design: partition figures from build p3e (`runs/port_eco_swaps.rst`), top
figures from run R2 (`runs/top_route6.rst`, flows of commits 5bd6e46 to
f064f46) with p3e's views and GDS merged. Bench and rate figures are the ECO
copy's (commits 770e951 and 4baf615, `runs/eco_rtl.rst`). Figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | ECO copy (third patch): rcu_port_eco SIGNOFF PASS (28 checks); the top after its ECO stage passes clocks and electrical and fails slack on one hold endpoint (-7.4 ps), whole signoff run not made (`runs/eco_layout.rst`, "Third patch", pending row). Frozen design: rcu_port SIGNOFF PASS (27 checks); rcu_top SIGNOFF OPEN, 28 checks pass, clocks open (pending row) | signoff runs rcu_port_eco (flows of commit e3da9f7), top_eco4_timing, so_p3e_rec and so_top_r2, `runs/signoff.csv` |
| re-encode throughput per port | at least 800 Mpixel/s | ECO copy: 800.0 (workload, resolution 40.2); no lost engine cycle on the workload, cases_a and the rate runs `rate_chunk`, `rate_tail`, `rate_dense`, `rate_lag`, `rate_short`, `rate_unused` and `rate_burst`; `bigchunk` refused by the chunk limit; case `hibpp` 795.7 at the link over windows of 482.6 ns (resolution 247), 800.0 at the engines | bench and rate testbench on the ECO copy of commit 5614a18, `runs/eco_rtl.rst` |
| bench | every run passes | ECO copy of commit 491c001: 21 of 21 items at the top, 16 of 16 through the partitions (both with `port_before`); coverage 3 of 3 items at both levels; mutants pass both bars at both levels (top 30 of 30 and 17 of 20 with 3 proved equivalent, 3 survivors that the bench cannot reach, listed; partition 100% and 90% of the control draw, 2 survivors that change registers only in cycles in which nothing reads them, listed) | signoff eco4_top_bench, mut_top_v9, rcu_port_eco (record), `runs/eco_rtl.rst` |
| partition cells | about 115,000 (corrected at RTL freeze; first estimate 30,000), ceiling 230,000 | 116,769 after synthesis, 107,263 counted by signoff size | synthesis of commit 6059417, so_p3e_rec |
| top cells | about 23,000 (corrected at RTL freeze; first estimate 15,000) | 23,331 after synthesis; 39,958 routed with trees, repair and hold buffers (fill excluded) | own SLVT check on run R2 |
| partition setup and hold | 0 at SS and FF, both modes | ECO copy (third patch): setup +0.2 ps (func, SS, an input budget path), hold +6.7 ps (FF), scan setup +1,287 ps; frozen: setup +4.4 ps, hold +2.3 ps | rcu_port_eco, so_p3e_rec |
| top setup and hold | 0 at SS and FF, both modes | slack passes 39 of 39 items, setup +3.7 ps, hold +10.4 ps; the ECO's own reading func setup +5.3 ps, scan setup +5.1 ps, hold +10.4 ps in both modes | so_top_r2, `runs/top_route6.rst` |
| flat timing across the hierarchy | 0 | func passes (setup +9.8 ps, hold +2.3 ps); scan fails: setup -154.3 ps from `scan_en` to partition 3's farthest scan-enable pins (2.7 ns of distribution at the top and 3.3 ns inside the partition after the 5 ns budget, counted from the flat design's mean arrival), hold -18.5 ps at `u_port1`'s link synchronizers (scan_clk through the port clock mux at 793.4 ps and through the core trunk at 982.9 ps at FF) | `make check-flat_timing` on R2 and p3e |
| slew, capacitance, fanout | kit limits | partition 19 of 19 and top 13 of 13 electrical items pass | so_p3e_rec, so_top_r2 |
| routing, DRC, LVS | 0 | partition: detailed route clean in 8 passes, signoff routing, drc and lvs pass; top: detailed route 12,784 to 0 violations in 8 passes, ECO routes 0, signoff routing and lvs pass, drc passes (548 of 2,738 windows) | same |
| port-register skew | within 62.5 ps of the mean | partition 44.8 ps (pass); top 110.4 ps at SS, 91.4 at TT, 80.4 at FF (16 of 572 over, stream 3's control-register branch earliest) | signoff clocks |
| clock slew at TT | 60 ps | partition passes; top 169.8 ps on 27 of 6,018 clock pins, the scan hops' lockup latches | signoff clocks |
| partition outline | square, 58% | 164.16 um square (26,949 um2 against 27,700); 66.4% of the core routed | signoff placement, `runs/port_signoff.rst` |
| top outline | about 2:1, channels at most 12 um, die area at most 270,000 um2 | 731.92 x 365.76 um (2.00:1, 267,707 um2); partition channels 9.6 um, SRAM channels 12 and 10 um; `make rcu_top-check` 0 failures on R1's final database | `runs/top_route6.rst` |
| core_clk insertion, skew and gate window, flat | 590 ps, 100 ps, 40 ps | 79,906 sinks at 488.0 to 793.2 ps at SS (skew 305.2, mean 600.3) and 295.2 to 513.9 ps at FF (skew 218.7); the six regional gates within 37.3 ps at SS and 14.4 ps at FF (pass); partitions' registers 541.4 to 662.0 ps, latest the ring bridge's return capture registers (793.2), earliest stream 3's second-stage control registers (488.0) | `make check-flat_clocks` on R2 and p3e (run F: 592.9 to 898.7 ps, window 100.3) |
| core_clk in the partition, from its pin | 240 to 320 ps, skew at most 80 ps (its share of the flat budget) | 332.5 to 428.2 ps at SS (skew 95.7), 207.4 to 279.4 ps at FF; engine gate clock pin at 16.5 ps | own clock report, `runs/port_eco_swaps.rst` |
| port_clk in the partition | at most 350 ps from the pin, skew 80 ps | 69.0 to 73.7 ps at SS | same |
| core_clk at the top | partition pins 250 to 270 ps, set gates 265 to 295 ps | partition pins 233.7 to 256.3 ps, set gates 271.2 and 271.1 ps (0.0 ps apart); the top's own 5,894 registers and SRAM pins 488.0 to 793.2 ps at SS | own clock report on R2, `doc/integration.rst` |
| static drop per rail | 1.5% per level | partition 0.46% (VDD), 0.42% (VSS); top 0.40% on each rail, with 3 mW and 1.5 mW per SRAM macro (estimate) | signoff ir on p3e and R2 |
| SLVT share | at most 25% | 10.41% (partition), 11.85% (top, its own cells) | own SLVT check |
| idle standard-cell power | at most 18% of full load | 29.9% (four partitions, 16.97 of 56.82 mW), 31.7% (top with them, 21.84 of 68.93 mW) | own power-ratio check on p3e and R2 |
| scan shift, every chain | flush through | pass: partition 8 chains of up to 2,363 flops; top 8 chains of up to 10,181 flops through the four partitions, 34 lockup latches | own scan-shift check |
| control outputs after reset | never unknown | pass at both levels | own four-state check |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), the reference model and
  its generated cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit with `RCU_ENGINES` = 2, all 16 macros behind
  their wrappers, the six regional gates, clock muxes and synchronizers;
  frozen at commit 8a572b6.
- The top-level bench against the model, with cases for every coding mode,
  refusals (including the chunk limit), each reset alone and at its minimum
  length; coverage and mutants at both levels.
- Constraints of both levels in both modes; flows with own floorplan, pin,
  grid, scan, clock-tree and ECO scripts; the project's own checks in
  `checks/`.
- The partition is signed off (SIGNOFF PASS), the frozen one and the ECO
  copy's (run rcu_port_eco, 28 checks).
- The top on the 2:1 outline: timing in both modes at every corner,
  electrical limits, routing, the power grid's static drop and the
  floorplan targets, which were open on run F, pass on R2.
- The throughput check follows the specification's definition of a
  sustained rate (`runs/hibpp_rate.rst`, `runs/bench_closure.rst`).
- The ECO stage reads its parasitics once for each corner; read once with
  both corners loaded, the fast corner lost its clock wire delays and a
  -8.2 ps hold miss read +23.2 ps (`runs/port_eco_swaps.rst`).

- The ECO patch on the RTL: frames kept through resets (a port reset cuts
  only the frame on the link), ring messages served after
  resets, the stray data flit dropped, the decoder's early skip with the
  chunk's last pop held for it, the second chunk limit with the engines'
  lag and the line-pace rule, 32-bit pops for the decoders' rate buffers
  and the merge at one link word a cycle, each with a test that fails
  without the fix and passes on the copy (`runs/eco_rtl.rst`).
- The specification's band of line starts at the link (the chunk before,
  the fill of the line's first rate-buffer word and the wait in the link
  crossing), from which every link reading gives its resolution. Over the
  workload's six-line windows it is 40.2 Mpixel/s, so a link reading bounds
  a loss to a few percent; the rate testbench's lost-cycle count shows that
  none is lost.

Open (sign-off misses also stand in `signoff/pending` with their figures):

- The ECO copy's top is not signed off, so the design of record is not
  signed off; the frozen top's layout figures above do not carry over. Its
  routed database is the second patch's, routed against interim views of
  that partition's tree stage, taken through a new ECO stage (clock and
  slew edits) on the third patch's partition views. One hold endpoint
  misses by 7.4 ps at FF (pending row); the second ECO run, the whole
  signoff run, the hub arrival and the own checks across the hierarchy are
  still to be made. The routing band carries the 256 new read-data nets at
  the first global route (47.8% of M4 under the rate-buffer columns,
  design review E13).
- The hub constraints (`constraints/hub/`) move the block's core_clk,
  ring_clk and scan_clk budgets by its reference registers' arrival at the
  corner the hub names; the arrivals in them are estimates from the ECO
  top's tree stage (`runs/eco_layout.rst`), to be measured again on the
  routed top with `make rcu_top-hub-arrival`.
- One-slice sets over the second chunk limit are refused though one engine
  would run them (design review E14).
- The band of line starts rests on a measured range (14 to 16 core cycles)
  of the encoder's tail, not a derived one.
- Three top mutants survive on the ECO copy (mut_top_v8, mut_top_v9): two
  that an argument from the RTL, not a proof, finds unobservable, and one
  in the decoder's line count that shows only in frames of more than
  16,384 lines, which no bench run has within the bench's time limit
  (`runs/eco_rtl.rst`). Two partition mutants in the encoder loop survive
  without a test: each changes a register only in cycles in which nothing
  reads it (a scratch probe and a loop-level proof, one of them under an
  assumption about the switch).
- The partition's setup slack is +0.2 ps, on an input path whose budget
  its constraints set.

- The top's clocks check: port-register skew 110.4 ps at SS, the earliest
  register on the control-register branch of stream 3's distribution at
  457.2 ps against a mean of 567.6 ps; clock slew 169.8 ps at TT on the
  scan hops' lockup latches. Both need the tree stage again.
- Flat timing in scan mode (`make check-flat_timing`): setup -154.3 ps
  from `scan_en` to partition 3's farthest scan-enable pins, where the
  partition's own scan-enable net is a 25-buffer chain (3.3 ns), and hold
  -18.5 ps at `u_port1`'s link synchronizers. Functional flat timing
  passes.
- The flat core_clk tree over its cap and skew (`make check-flat_clocks`);
  the six regional gates are within 37.3 ps and pass their window.
  The partition's registers lie 332.5 to 428.2 ps behind its pin against its
  share of 240 to 320 ps, and the top's own registers reach 793.2 ps (the
  ring bridge's return capture registers).
- Idle power at 29.9% (partitions) and 31.7% (top) of full load against
  18%; on the earlier partition the always-running passthrough clock was
  most of the idle power (`runs/power_breakdown.rst`).
- YCbCr sources (`convert_rgb` = 0) are refused, not coded.
- Scan-mode timing before commit 5c6722a held `scan_en` at 1, which leaves
  every gated register untimed; scan-mode figures in records before
  `runs/port_rebuild.rst` cover only ungated registers.
- No release has been made: `make signoff` and `make handoff` have not run
  from a clean clone. No view is committed, so no `[[rebuilt]]` entry is
  listed. Under the release bars (`signoff run --release` on the builds
  above) the partition gives SIGNOFF PASS with 28 checks, its recorded
  figures included, and the top fails on its open clocks item.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It applies the ECO patch to the copy in `build/eco` (`make eco-src`), runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels of
the copy (`signoff/*_eco.toml`) and `--only lock,design,bench` on the frozen
levels, the rate testbench in the copy (`tests/unit/run_rate.sh` with the
workload, cases_a and the ECO's rate cases), the copy's partition through
global placement with its own checks and signoff's early run, and the
copy's top synthesis with signoff's early run on the netlist. `make
eco-TARGET` runs any target below in the copy (for example `make
eco-rcu_port-abstract`). Other targets: `make LEVEL-STAGE` (for example
`make rcu_port-place`), `make check-NAME` for the own checks,
`make rcu_top-check` for the top's floorplan targets,
`make rcu_port-abstract` and `make rcu_top-abstract` for the timing views
and LEF, and `make -k signoff`, which builds both levels of the ECO copy to GDS,
the routed ECO round included, with the partition's views, runs signoff
and the own checks on each, then `make handoff` from the copy's views
(`make signoff-frozen` does the same for the frozen levels). `make handoff` collects the hub's
views (GDS, LEF, Liberty, netlists, SPEF and the hub SDC of
`constraints/hub/`) into `build/handoff` with a manifest; with
`HANDOFF_ABSTRACTS=` it takes the views already built instead of running
the abstract targets again. The ECO
stages and the views run again only when older than their inputs. The ECO
copy's partition ran with `NUM_CORES=10` and its top with 4 to global route
and 10 from detailed route on; the Makefile's default of 4 gives the same
flow, with a partition detailed route of several hours.

Tools needed: `signoff` (the project's sign-off), OpenROAD-flow-scripts with
the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3.
