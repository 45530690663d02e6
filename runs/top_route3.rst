Top routed a third time: chain ends, trunk rule, slew margin
=============================================================

``rcu_top`` from the tree database of ``runs/top_route.rst`` (flow of
commit 12300c4 up to the tree stage, on the partition's views of
``runs/port_signoff.rst``) through global and detailed routing, fill, final
report and GDS again, with the changes that the second route's whole
signoff run called for. 8 threads at global routing, 10 after it.

What changed
------------

From commit 1487e66, with the stage hook of commit 09bca22:

- **Chain ends.** The functional constraints declare the paths into the
  eight chain-end flops ``scan_end_0`` to ``scan_end_7`` false: each drives
  only its ``scan_out`` pin through one buffer, and nothing reads
  ``scan_out`` in functional mode. The constraints prove that fan-out as
  they are read (``get_fanout`` from each flop's output must reach its own
  ``scan_out`` pin and nothing else) and stop otherwise; on a netlist with
  ``scan_end_buf_1`` fed from ``scan_end_0`` the read stopped with
  ``chain end scan_end_0 reaches 2 endpoints ({scan_out[1]} {scan_out[0]})``.
  D and SI take the same net, and the timer checks SI although SE is tied
  low, so both pins are named. These were the second route's worst
  functional setup misses (-147.9 ps at SS; 14 endpoints missed in all).
- **Trunk rule.** The kit's deck allows only odd multiples of the minimum
  width across an M4 to M7 wire (``M6.W.3``: "M6 vertical width may not be
  an even integer multiple of its minimum width"), so the planned double
  width cannot be drawn; the second route still had it on M6 and M7. The
  rule now keeps each layer's minimum width and double spacing on M6 and
  M7 (``flow/rcu_top/grt.tcl``).
- **Slew margin.** The second route had 186 pins over the 0.32 ns slew
  limit at SS, worst ``_18697_/Y`` at 0.487 ns, an OA21x2 of the pool's
  read-data mux driving ``u_port0/lb_enc_rdata[15]`` from 71 um east of
  that partition's east edge. The flow's own extraction of that routed database, read
  with the flow's constraints, gives the same 0.487 ns, so the repair after
  global routing, which passed these nets with a 10% margin, worked on an
  estimate that fell short of the routed wires. It now keeps 30%.
- **Constraints at global routing.** The stage reads the constraints again
  from the source with the tree declared built, so that the chain-end
  exception reaches the repair there.

Global route
------------

``make rcu_top-do-5_1_grt``: pin access 2 min 15 s, global route 72 s
(60 edges one track over, at the band's centre, x 330 to 347 um, y 179 to
203 um; ``-allow_congestion`` lets the detailed router take them; the
incremental routes after the repairs gave no congestion warning), then the
flow's repair::

  repair_design -slew_margin 30:  601 slew and 3 capacitance violations,
                                  719 buffers in 485 nets, 137 resized
  repair_timing (func, hold margin 15 ps):
    setup  95 endpoints; stops on the flow-only path through the free mode
           pins (ring_out_valid, -6,899.8 ps, held by case analysis in
           sign-off)
    hold   1,021 endpoints, 1,887 buffers, 844 s

Two other settings were tried in this stage and dropped; neither reached a
database:

- A hold margin of 45 ps for the functional repair, meant for the six SRAM
  read-data endpoints that lost about 30 ps between the global route and
  the routed database last time: it put 10,379 endpoints under repair, at
  about 70 a minute on global-route parasitics. Stopped after 10 minutes.
- A scan-mode hold repair after the functional one (first form of
  ``flow/rcu_top/grt_post.tcl``): on placement parasitics it took scan hold
  from -138.3 to -58.7 ps on the global route's estimate with 14,762 more
  buffers (46,347 cells to 61,109). The incremental global route after it
  finished with congestion and dropped the trunk's rule
  (``GRT-0273 ... clock_trunk_centre_out``), and the one after the
  functional repair that followed stopped on ``GRT-0232`` (congestion too
  high), 55 min into the stage. The misses are the first flops behind the
  stream and scan inputs on trees that arrive up to 300 ps after the mean:
  they are for the trees to mend, not for buffers. The hook now only
  reports.

The stage's database is the one that hook wrote before its repair
(``5_1_grt_before_scan_hold.odb``), which is what the report-only hook of
commit 09bca22 leaves; its constraints were written in a session of their
own from the source constraints (``5_1_grt.sdc``). The 0.48 um gap between
the stacked rate-buffer SRAMs (commit 55a1708) came after this run's tree
stage, so this database has the SRAMs abutted.

SRAM stack gap, tried beside this run
-------------------------------------

The four detailed-route violations that every routed top kept are M4
spacing between the lowest pin of each upper rate-buffer macro
(``u_rb_dec``, ``rd_out[0]``) and the obstruction of the macro under it,
abutted at y 244.464 um: a spacing inside the two LEFs' shapes, which no
route can mend. Commit 55a1708 put 0.48 um between the two pairs of each
rate-buffer column, and the whole top was built again from the floorplan
on that flow in a build folder of its own (6 threads). Floorplan and
placement ran through; the tree stage did not::

  tree under u_pool.u_set_b...clk: 2308 sinks from 513.0 to 1114.7 ps
                                   (908.0 in the run above)
  scan hold before repair: -358.1 ps
  repair_timing -hold: stuck at -344.5 ps (u_set_b...u_lb_dec.rdata[0]/SI)
                       after 6,961 buffers, then
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_port3/scan_out[3]'

The tree builder's result moves with the placement, and set B's tree
already spreads over 400 ps; the flow's tree stage is that fragile. The gap
was taken out again (commit aec8990), so that the flow on main is the one
that built this run's database, and the four violations stay listed.

Detailed route, fill, finish and GDS
------------------------------------

``make rcu_top-do-5_2_route`` (12 passes at most, 10 threads): 36 min 22 s,
peak 16.7 GB. Violations after each pass::

  14,082  2,251  1,551  66  8  8  4  4  4  4  4  4

The four left are the SRAM pin spacing markers described below. Fill,
final report (``SKIP_REPORT_METRICS=1``) and the merged GDS followed in
7 minutes; the locked repeaters' supply pins were connected ahead of the
final report (``FLW-0100``, 466 cells).

Whole signoff run
-----------------

``signoff run signoff/rcu_top.toml -j 10 --record`` on this database, with
the partition's views of ``runs/port_signoff.rst``, about 50 min (drc 2,821 s).
Slack by mode and corner (ns, worst endpoint)::

  func  setup  SS -0.0632  TT +0.1284  FF +0.2018
  func  hold   SS -0.0089  TT +0.0051  FF -0.0223
  scan  setup  SS +0.4397  TT +1.5139  FF +2.0275
  scan  hold   SS -0.1107  TT -0.1080  FF -0.1076

Against the second route:

.. list-table::
   :header-rows: 1

   * - item
     - second route (``runs/top_route.rst``)
     - this run
   * - func setup, SS
     - -147.9 ps, 14 endpoints (chain ends)
     - -63.2 ps, 2 endpoints (``u_port3/ring_out_valid`` to
       ``u_ring_bridge.core_in_valid_q``)
   * - func hold, SS / FF
     - -7.7 / -15.7 ps
     - -8.9 ps (5) / -22.3 ps (6)
   * - scan hold, SS / FF
     - -62.4 / -92.1 ps
     - -110.7 ps (97) / -107.6 ps (413), ``scan_in[0]`` to
       ``u_pool.pool_grant[0]/SI``
   * - slew over 0.32 ns, SS
     - 186 pins, worst 0.487 ns (data)
     - 17 pins, worst 0.439 ns, every one a clock leaf buffer input of set
       B's tree
   * - port-register skew, SS
     - 149 ps (415 of 572)
     - 132 ps (353 of 572)
   * - clock slew, TT
     - 261 ps (244 pins)
     - 345 ps (236 pins)
   * - static drop
     - 1.52% VDD, 3.06% VSS
     - VDD passes, 3.60% VSS (25.2 mV at (489.9, 201.4) um)
   * - routing
     - 4
     - 4 (the SRAM pins)
   * - drc (444 of 2,220 windows)
     - 50 markers on the trunk's doubled shapes (first route)
     - 0 in the judged rules; pass

Passed: lock, design, size, placement, structure, parasitics, corners,
grid, exceptions, constrained, sdc, power, macros, lvs, and drc once its
pending row was gone (the run failed it only because nothing failed under
that row; 183,534 markers lie in the 18 rules that the kit's stock blocks
break too, which signoff does not judge). The deck ran on 444 of the die's
2,220 windows, signoff's draw. Open besides the
rows above: bench, coverage, mutants and gatesim on the ``hibpp`` case,
crossings (``core_rst_n`` to 300 clock gate enables), equiv and rtl (the
32 rewired partition scan inputs), levels (the partition's run).

The chain-end exception took the functional setup misses from 14
endpoints to the 2 of the ring return, which is now the worst functional
path: its 15 locked repeaters from the east partition lose 63 ps at SS on
this route. The scan hold misses grew by about 40 ps at SS with the same
first flops; the functional repair at global routing removed part of the
tree stage's scan buffers, which it does not see. Signoff's exceptions
item names the two false paths inside core_clk (scan hops and chain ends)
as needing the project's proof: both now rest on the fan-out checks that
the functional constraints make as they are read (commits 1487e66 and
768e410).

Own checks on this database
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift
     - ``CHECK scan_shift PASS chains 8 failing 0 flops 80148 longest 10181 lockups 34 cycles 20386 seed 1``
   * - xprop
     - ``CHECK xprop PASS control_outputs 18 unknown 0 cycles 400``
   * - slvt
     - ``CHECK slvt PASS slvt_pct 9.96 limit 25 slvt 4666 cells 46838``
   * - flat_timing
     - ``CHECK flat_timing FAIL sessions_failing 4 wns_setup_ps -42.7 wns_hold_ps -128.2``:
       func slow setup -42.7 ps, hold -8.9 ps; func fast setup +198.9 ps,
       hold -37.1 ps; scan slow setup +281.1 ps, hold -128.2 ps; scan fast
       setup +1,974.5 ps, hold -105.1 ps
   * - clock report, SS
     - ``CLOCK core_clk sinks 6034 insertion_max 884.0 insertion_min 169.4 mean 730.7 skew 714.6``;
       set gates at 268.3 ps, window 0.0 ps
   * - clock report, FF
     - ``CLOCK core_clk sinks 6034 insertion_max 587.7 insertion_min 94.7 mean 458.5 skew 492.9``;
       set gates at 156.3 and 156.4 ps
   * - floorplan (``make rcu_top-check``)
     - ``check_floorplan: 1 failures``, the 2.49:1 outline; partition
       channels 9.6 um, SRAM channels 12.0 and 10.0 um, strips 6.912 and
       8.0 um, 8 chains of 729 to 859 flops at the top

The clock report's earliest sinks are the ring bridge's outbound registers
(about 170 ps at SS), behind the ring clock mux's functional input; the
bulk of the top's registers lies between 350 and 600 ps at FF. Flat timing
reads the partitions as netlists with their SPEF rather than as timing
views. It puts the ring return at -42.7 ps (signoff -63.2 ps) and shows a
path that the partition's view hides: pool read data into
``u_port0/lb_enc_rdata_q[47]`` at -12.7 ps at SS, and a functional hold of
-37.1 ps at FF (``u_strm1_fanout.gen_stage[1].skid_valid``) against
signoff's -22.3 ps. Both stay in the slack row of
the pending list.

Left for the next runs
----------------------

- The ring return: the line of ``flow/rcu_top/ring_return.tcl`` (15 locked
  BUFx8 a bit) sets the worst functional path; stronger repeaters or a
  shorter pitch, placed with the line, are the flow's lever.
- Scan hold and port skew: the first flops behind the stream and scan
  inputs hang on trees that reach them up to 300 ps after the mean; they
  need a branch of their own near the mean arrival rather than buffers.
- Set B's tree: its leaf buffers' inputs carry 0.44 ns of slew and its
  sinks spread over 400 ps; the same tree moved by 200 ps when the SRAM
  stack gap changed the placement.
- Static drop: the worst VSS nodes are the rows just under the SRAM band
  (y 201.4 um), where the clock leaf buffers of the set trees stand.
- The four SRAM pin markers need the stack gap, once the tree stage holds
  with it.
