Partition routed to GDS and its whole sign-off run
==================================================

``rcu_port`` on the frozen RTL (commit 8a572b6) with the kept-register
synthesis, flow of commit 1f6d765 with the detailed-route pass limit of
commit 1f70a00, from the global-route database of ``runs/port_layers.rst``.
Detailed route with 12 threads, finish, GDS and views with 8 and 4. Whole
``signoff run signoff/rcu_port.toml --record -j 12`` on commit 2a068e8's
checkout state (the flow files of the database), figures in
``runs/signoff.csv``.

Detailed route
--------------

``make rcu_port-do-5_2_route`` with ``DETAILED_ROUTE_END_ITERATION = 14``:
the same sequence as the unlimited run before it (39,961 violations after
the first pass, 5,440, 4,218, 370, 160, 90, 59, 39, 17, 17, 6, 5, 5, 2),
since the database and thread count were the same; 3 h 34 min, peak
42.7 GB. It ended with a database and these two violations::

  Metal Spacing  net7797            VDD  M3  (88.0170, 139.0330) - (88.0200, 139.0670)
  Metal Spacing  clknet_0__108659_  VSS  M4  (87.7280, 139.3320) - (87.8320, 139.3440)

Both lie under the M5 stripe pair at x 87.7 to 88.0 um, against the stripes'
via stacks (VIA23 to VIA45 every 0.54 um). The first is the pin of
``_139876_`` (OA211x2, A1 at x 87.912 um) right under the VDD stack; the
second is the wire of a clock net between buffers at 84.1 and 91.5 um.

ECO
---

The scripted ECO (``make rcu_port-final``, ``flow/rcu_port/eco.tcl``) was
run on a copy of this database in a build folder of its own, so that the
finish and sign-off went on from the routed database as it stood.

- First attempt: the scan pass found hold at -70.0 ps and stopped early at
  -39.5 ps (``u_out_merge.tag[1][3]/SI``, RSZ-0064); the functional pass
  found setup +77.7 ps and repaired hold; detailed placement then failed
  for 188 new hold buffers (DPL-0036). The kit's fill list holds decap
  cells, which ``remove_fillers`` leaves in place, so the filled rows had no
  free site. The script now deletes every cell of the fill list
  (114,614).
- Second attempt: placement passed (189 cells, 571.6 um of displacement);
  the incremental global route reported congestion (GRT-0116) on the 365
  nets to route again, and stopped the script. With ``-allow_congestion``
  (third attempt) it went on into detailed route, which had not finished
  when the session ended.

So sign-off judged the routed database without the ECO.

Finish and views
----------------

``make rcu_port-do-finish`` and ``rcu_port-do-gds``; the flow's final report
reads WNS 0, TNS 0, worst slack +6.73 ps, 17,431 um2 of cells (66%). LEF and
Liberty at slow, fast and typical, one corner a session
(``flow/common/abstract.tcl``).

Sign-off
--------

``SIGNOFF FAIL rcu_port``: 15 passed; failed gatesim, rtl, crossings,
routing, slack, clocks; open bench, coverage, mutants, size, electrical.

- slack, rtl, clocks: every item passed; each failed only on its pending
  row (written for the routed partition of RTL 944f7e7), which "nothing
  fails under": rows removed.
- crossings: the scan-mode ``other`` entry for ``core_rst_n`` and
  ``port_rst_n`` matched nothing, since the scan constraints hold the
  resets by case analysis (commit e495ce9). Entry removed (also at the
  top); ``--only crossings`` then passed, 8 of 8.
- routing: the two violations above.
- gatesim: the bench's ``hibpp`` miss again, on the synthesized and the
  final netlist from every seed; the other runs pass on both.
- electrical: 46 pins over the 0.32 ns slew limit at SS (worst 0.358 ns,
  ``_154624_/A2``), 47 at FF (worst 0.372 ns).
- size: 107,260 cells, buffers and ties aside, against 90,000.

Timing items (ns, at least 0)::

  setup/func/SS         0.00629  tx_ready to u_link_cdc.tx_data[29]/D
  hold/func/SS          0.02787
  hold/func/FF          0.007746 ring_in_data[4] to u_ring_node.in_data[4]/D
  recovery/func/SS      1.1882   core_rst_n to u_core_reset.sync_second/RESETN
  output_setup/func/SS  0.043672 u_core_reset.sync_second/QN to ring_out_valid
  output_hold/func/FF   0.04166  to scan_out[4]
  setup/scan/SS         1.3697   scan_en to u_pack.queue_word[383]/SE
  hold/scan/FF          0.007746

Clocks: 18,564 clock pins; port registers within 41.8 ps of the mean on
core_clk (limit 62.5, 0 of 619 over) and 2.3 ps on port_clk at SS; clock
slew at most 46.0 ps at TT (limit 60). Power 16.49 mW on the workload at TT
(clock 7.90, sequential 5.28, combinational 3.30, leakage 0.33). Static drop
0.221% on VDD and 0.224% on VSS. DRC and LVS pass. The timing logs print the
scan port clock's latency as read (``scan_port_clk: corner default, source
latency 259.3`` to ``419.2``), so the parasitics are in place when the scan
constraints measure it.

Picture: ``runs/rcu_port_routed.png``, from this GDS.
