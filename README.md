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

The design of record is the RTL frozen at commit 8a572b6 with the ECO patch
`eco/resets_and_rates.patch`, which make applies to a copy of the project in
`build/eco` (`runs/eco_rtl.rst`). The patch keeps every frame taken after a
reset (a port reset cuts only the frame on the link, and reaches the link
output stage through one port_clk sample of it, so that no register that
it keeps reads the asynchronous reset), serves ring messages
from the first ring edge after a reset, drops a stray ring data flit, and
brings seven rate runs to 800 Mpixel/s with no lost engine cycle (early
decoder skip that a chunk's unused end can no longer block, a second chunk
limit with the engines' lag, 32-bit rate-buffer pops for the decoders and
encoders). On the copy the bench passes (21 of 21 at the top, 16 of 16
through the partitions), with coverage and mutants at both levels, and the
rate testbench passes.

The last finished layout of both levels is of commit ef30036 and holds the
third form of the patch, whose link output stage read the port reset itself
(design review E18). The patch's present form (commit 88b8080 and after)
changes only that stage, in the partition. Its partition has been laid
out again from synthesis with the flows of commit e3da9f7 (`runs/eco_layout.rst`,
"Fourth patch"); the top has not been laid out on it. That partition's
signoff run (rcu_port_eco --record at commit 675bf04) gives **SIGNOFF FAIL**:
27 checks pass, with setup +26.4 ps and hold +5.0 ps, and clocks fails on
the clock slew of the 34 link output registers (97.8 ps at TT against 60),
which a pad buffer of the clock balance stage drives alone (pending row
`rcu_port_eco:clocks`).

On the third form both levels of the copy pass signoff: the partition gives SIGNOFF PASS with
28 checks (signoff run rcu_port_eco --record at commit 59449c2, flows of commit e3da9f7) and the top SIGNOFF PASS with 30 checks
(signoff run rcu_top_eco --record at commit ef30036). The design is still **not** signed off: the port reset fault stays in the
top's layout until the top is laid out on the present partition, and three of the
project's own checks across the hierarchy miss their targets: flat timing
(setup -31.8 ps at SS on paths into the partitions, hold -11.0 ps at FF at
a scan hop latch, where the top's timing through the partition's Liberty
view passes because the views carry none of the partition's derates), the flat core_clk tree (over its insertion cap and skew), and
idle power (31.7% of full load against 18%). They stand in
`signoff/pending` and under "Open" below.

The copy's partition was laid out from synthesis with the flows of commit
e3da9f7. The copy's top is the second patch's routed top (the third round
does not change the top's netlist) taken through the top's ECO stages on
the new partition's views: clock and slew edits, a pin update that routes
the nets of the 345 partition pins that the new partition placed elsewhere,
and a second ECO round (`runs/eco_layout.rst`, "Third patch"). `make` from
a clean checkout builds the top from synthesis on the partition's final
views instead; that build has not been run. Every ECO script and the patch
stay in use in that build (the pin update then finds no moved pin and ends
at once), so none is kept outside it.

The frozen design's levels were laid out and judged before the ECO: its
partition (build p3e, `runs/port_eco_swaps.rst`) gives SIGNOFF PASS with 27
checks, and its top (run R2, `runs/top_route6.rst`) SIGNOFF OPEN with 28
checks passing and the clocks check open (port-register skew 110.4 ps,
clock slew 169.8 ps).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specified uncertainty unless stated. Bench, coverage and mutant
figures are of the patch's present form. Every layout figure is the ECO copy's
(third patch): partition figures from the signoff run rcu_port_eco at
commit 59449c2 and top figures from the signoff run rcu_top_eco at commit
ef30036 (`runs/eco_layout.rst`, "Third patch"; `runs/signoff.csv` now
holds the fourth form's partition run in place of the third's), and own-check figures from the same
databases (`runs/own_checks.rst`, "Third patch"). Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, own checks pass | third form: rcu_port_eco SIGNOFF PASS (28 checks); rcu_top_eco SIGNOFF PASS (30 checks); present form: partition SIGNOFF FAIL (clocks), top not laid out; own checks: flat timing, flat clocks and idle power fail (pending rows) | signoff runs rcu_port_eco and rcu_top_eco |
| re-encode throughput per port | at least 800 Mpixel/s | 800.0 (workload, resolution 40.2); no lost engine cycle on the workload, cases_a and the rate runs `rate_chunk`, `rate_tail`, `rate_dense`, `rate_lag`, `rate_short`, `rate_unused` and `rate_burst`; `bigchunk` refused by the chunk limit; case `hibpp` 795.7 at the link over windows of 482.6 ns (resolution 247), 800.0 at the engines | bench and rate testbench on the ECO copy of commit 5614a18, `runs/eco_rtl.rst` |
| bench | every run passes | 21 of 21 items at the top, 16 of 16 through the partitions (both with `port_before`); coverage 3 of 3 items at both levels; mutants pass both bars at both levels (top 100% and 85% of the control draw, 3 survivors that the bench cannot reach, listed; partition 100% and 90%, 2 survivors that change registers only in cycles in which nothing reads them, listed); own check `reset_keep` passes on the partition | present form at commit 5a91ebb: `signoff run --only lock,design,bench,coverage,mutants` of rcu_top_eco and rcu_port_eco, `runs/eco_rtl.rst` |
| partition cells | about 115,000 (corrected at RTL freeze; first estimate 30,000), ceiling 230,000 | 117,050 after synthesis, 107,446 counted by signoff size, 125,805 placed | rcu_port_eco |
| top cells | about 23,000 (corrected at RTL freeze; first estimate 15,000) | 24,583 after synthesis, 22,665 counted by signoff size, 42,354 placed with trees, repair and hold buffers | rcu_top_eco |
| partition setup and hold | 0 at SS and FF, both modes | setup +0.2 ps (func, an input budget path), hold +6.7 ps (FF), scan setup +1,287 ps | rcu_port_eco |
| top setup and hold | 0 at SS and FF, both modes | setup +7.9 ps (func, SS, a pool grant into `u_port0/lb_enc_rdata[45]`), hold +9.4 ps at FF in both modes (`u_port2/scan_out[2]` to a scan hop latch), scan setup +145.5 ps | rcu_top_eco |
| flat timing across the hierarchy | 0 | func setup -31.8 ps at SS (11 endpoints, TNS -450.9 ps: pool read data into partitions 0 and 3, and `portN_tx_ready` into the link crossings), func hold -11.0 ps at FF (2 endpoints, scan hop latches behind partition 2); scan setup -13.2 ps at SS from `scan_en` into partition 3 (-154.3 ps on the frozen top), scan hold -17.4 ps at FF at `u_port1`'s link synchronizers | `make check-flat_timing` |
| slew, capacitance, fanout | kit limits | partition 19 of 19 and top 13 of 13 electrical items pass | rcu_port_eco, rcu_top_eco |
| routing, DRC, LVS | 0 | partition: detailed route clean in 13 passes, signoff routing, drc and lvs pass; top: detailed route clean in 5 passes, ECO routes of 90, 6 and 1,380 nets clean; signoff routing 5 of 5, drc 0 markers (548 of 2,738 windows), lvs 7 of 7 | same |
| port-register skew | within 62.5 ps of the mean | core_clk: partition 22.5 ps, top 34.9 ps at SS, 30.9 ps at TT, 29.9 ps at FF (0 of 572 over) | signoff clocks |
| clock slew at TT | 60 ps | partition 35.5 ps; top 46.5 ps (0 of 6,150 pins over) | signoff clocks |
| partition outline | square, 58% | 164.16 um square (26,949 um2 against 27,700); 66.6% of the core routed | rcu_port_eco |
| top outline | about 2:1, channels at most 12 um, die area at most 270,000 um2 | 731.92 x 365.76 um (2.00:1, 267,707 um2); partition channels 9.6 um, SRAM channels 12 and 10 um | rcu_top_eco, `runs/top_route6.rst` |
| core_clk insertion, skew and gate window, flat | 590 ps, 100 ps, 40 ps | 80,630 sinks at 509.7 to 774.7 ps at SS (skew 265.0, mean 592.3) and 308.6 to 490.2 ps at FF (skew 181.6); the six regional gates within 37.0 ps at SS and 17.5 ps at FF (pass); partitions' registers 530.4 to 664.6 ps, latest the ring bridge's 18 return capture registers (774.7), earliest a skid register of stream 3 (509.7); port clocks at most 87.3 ps (pass) | `make check-flat_clocks` |
| core_clk in the partition, from its pin | 240 to 320 ps, skew at most 80 ps (its share of the flat budget) | 316.6 to 420.4 ps at SS (skew 103.8), 191.5 to 267.8 ps at FF; engine gate clock pin at 15.2 ps | `make rcu_port-clocks` |
| port_clk in the partition | at most 350 ps from the pin, skew 80 ps | 66.9 to 70.4 ps at SS | same |
| core_clk at the top | partition pins 250 to 270 ps, set gates 265 to 295 ps | partition pins 236.6 to 264.7 ps, set gates 273.8 ps (0.0 ps apart); the top's own 6,010 registers and SRAM pins 509.7 to 774.7 ps at SS | `make rcu_top-clock-report` |
| static drop per rail | 1.5% per level | partition 0.36% (VDD), 0.34% (VSS); top 0.40% on each rail (2.78 and 2.79 mV), with 3 mW and 1.5 mW per SRAM macro (estimate) | signoff ir |
| SLVT share | at most 25% | 10.02% (partition), 9.10% (top, its own cells) | own SLVT check |
| idle standard-cell power | at most 18% of full load | 30.4% (four partitions, 17.36 of 57.05 mW), 31.7% (top with them, 21.86 of 68.92 mW) | own power-ratio check |
| scan shift, every chain | flush through | pass: partition 8 chains of up to 2,384 flops, 2 lockup latches; top 8 chains of up to 10,280 flops through the four partitions, 34 lockup latches | own scan-shift check |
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
- The ECO patch on the RTL: frames kept through resets (a port reset cuts
  only the frame on the link, and reaches the link output stage through one
  port_clk sample, so the crossing's kept pointers never read the
  asynchronous reset: own check `reset_keep`), ring messages served after resets, the
  stray data flit dropped, the decoder's early skip with the chunk's last
  pop held for it, the second chunk limit with the engines' lag and the
  line-pace rule, 32-bit pops for the decoders' rate buffers and the merge
  at one link word a cycle, each with a test that fails without the fix and
  passes on the copy (`runs/eco_rtl.rst`).
- Both levels of the ECO copy pass signoff (SIGNOFF PASS): timing in both
  modes at every corner, clocks, electrical limits, routing, DRC, LVS, the
  power grid's static drop and the floorplan targets. The top's clock and
  slew edits took its port-register skew from 94.3 to 34.9 ps and its
  clock slew from 129.9 to 46.5 ps (`runs/eco_layout.rst`).
- The hub constraints (`constraints/hub/`) move the block's core_clk,
  ring_clk and scan_clk budgets by its reference registers' arrival,
  measured on the routed top (`make rcu_top-hub-arrival`), and read
  without an error on the top's Liberty views at both corners.
- The throughput check follows the specification's definition of a
  sustained rate (`runs/hibpp_rate.rst`, `runs/bench_closure.rst`).
- The specification's band of line starts at the link (the chunk before,
  the fill of the line's first rate-buffer word and the wait in the link
  crossing), from which every link reading gives its resolution. Over the
  workload's six-line windows it is 40.2 Mpixel/s, so a link reading bounds
  a loss to a few percent; the rate testbench's lost-cycle count shows that
  none is lost.

Open (misses of the targets also stand in `signoff/pending` with their
figures):

- The top has not been laid out on the present form's partition: its last
  finished layout (commit ef30036) merges the third form's partition, whose
  link crossing can be corrupted by a port reset that falls inside the read
  pointers' setup and hold window (design review E18). The top's netlist
  does not change, and its ECO stages and pin update are the way on from
  a routed top; `make` builds it from synthesis on the partition's views.
- The present form's partition fails signoff's clocks check: the clock
  balance stage padded the port_clk branch of the link output registers
  toward the core_clk target with one BUFx4 for all 34 clock pins (slew
  97.8 ps at TT), and port_clk now reaches the partition's registers at
  284.0 to 383.9 ps at SS (skew 100.0) against its share of 350 and 80 ps
  (66.9 to 70.4 ps on the third form). Synthesis now puts those registers
  behind a clock gate on port_clk, and the balance pads every gate's branch
  toward core_clk without looking at its clock (11 pad buffers here). The
  repair, a balance that leaves port_clk gates alone and the partition's
  tree and route again, has not been made (`runs/eco_layout.rst`,
  "Fourth patch").
- With `portN_rst_n` low from power-up, `portN_tx_valid` is low from the
  first port_clk edge; before that edge it follows the output stage's
  power-up register values (the third form gated it with the reset itself,
  which E18 removes).
- `reset_keep` run on `core_reset_n` for information lists the input skid
  register `u_strm_in.skid_word` (67 bits), whose enable reads the core
  reset through `strm_ready`. Its value is read only while `skid_valid` is
  set, which the core reset clears and which only the same enable sets
  again, so it is left as it is and the check's target is the port reset.

- Flat timing (`make check-flat_timing`): func setup -31.8 ps at SS on
  11 endpoints inside the partitions, reached from the pool's read data and
  from `portN_tx_ready`, and func hold -11.0 ps at FF on two scan hop
  latches behind partition 2; in scan mode, setup -13.2 ps at SS from `scan_en` into partition 3's scan-enable pins, and hold -17.4 ps at FF at `u_port1`'s link synchronizers. The top's own timing reads the
  same paths through the partition's Liberty view and passes them: the
  views that `write_timing_model` writes carry none of the partition's 5%
  derates (a probe wrote identical views with and without them), so the
  top's signoff leaves them out on boundary paths (`runs/own_checks.rst`).
- The flat core_clk tree over its cap and skew (`make check-flat_clocks`):
  core_clk reaches its 80,630 sinks at 509.7 to 774.7 ps at SS (skew 265.0) against 590 and 100 ps. The partitions' registers lie at 530.4 to 664.6 ps and the ring bridge's 18 return capture registers at 774.7 ps. The six regional gates are within 37.0 ps and pass their window.
- Idle power at 30.4% (partitions) and 31.7% (top) of full load against
  18%; on an earlier partition the always-running passthrough clock was
  most of the idle power (`runs/power_breakdown.rst`).
- The partition's pins are placed inside their edge ranges by the pin
  placer, so a partition laid out again can move them under a routed top.
  The top's pin update stage routes the moved pins' nets again; a fixed
  pin plan would remove the need.
- The copy's top was not built from synthesis on the third patch's views;
  its database is the second patch's route taken through ECO stages.
- One-slice sets over the second chunk limit are refused though one engine
  would run them (design review E14).
- The band of line starts rests on a measured range (14 to 16 core cycles)
  of the encoder's tail, not a derived one.
- Three top mutants survive on the ECO copy: two that an argument from the
  RTL, not a proof, finds unobservable, and one in the decoder's line count
  that shows only in frames of more than 16,384 lines, which no bench run
  has within the bench's time limit (`runs/eco_rtl.rst`). Two partition
  mutants in the encoder loop survive without a test: each changes a
  register only in cycles in which nothing reads it (a scratch probe and a
  loop-level proof, one of them under an assumption about the switch).
- The partition's setup slack is +0.2 ps, on an input path whose budget
  its constraints set.
- The frozen top (run R2) keeps its open clocks item (pending row
  `rcu_top:clocks`).
- YCbCr sources (`convert_rgb` = 0) are refused, not coded.
- Scan-mode timing before commit 5c6722a held `scan_en` at 1, which leaves
  every gated register untimed; scan-mode figures in records before
  `runs/port_rebuild.rst` cover only ungated registers.
- No release has been made: `make signoff` and `make handoff` have not run
  from a clean clone. No view is committed, so no `[[rebuilt]]` entry is
  listed.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It applies the ECO patch to the copy in `build/eco` (`make eco-src`), runs
the own check `reset_keep` on its bad case (which must fail) and on the
copy's partition RTL (no register that the port reset keeps may read it),
runs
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
