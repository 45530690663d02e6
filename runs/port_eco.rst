Partition: routed ECO and the slew misses
=========================================

What the routed ECO (``flow/rcu_port/eco.tcl``) did on the routed
partition of ``runs/port_signoff.rst``, and what the 46 slew misses of
that run are. Work on copies of the routed database in build folders of
their own; the signed-off database of ``runs/port_signoff.rst`` was not
changed.

ECO round with ``-allow_congestion`` (third attempt)
----------------------------------------------------

``make rcu_port-final`` on a copy of ``5_route.odb``, 12 threads: scan
hold -70.0 ps repaired to -39.5 ps (``RSZ-0064`` at
``u_out_merge.tag[1][3]/SI``), functional setup +77.7 ps with hold repair,
one cell moved off the M3 violation, 189 cells legalized, 365 nets to route
again. The incremental global route finished with congestion
(``GRT-0115``), and the detailed route's first pass read::

  pin access                  12 min 59 s (3,709 pins)
  Completing 10% / 20%        0 violations
  Completing 30%              1,347,784 violations
  Completing 100%             3,407,115 violations, 1 h 05 min, 42.1 GB
  Error: checkConnectivity break, net _000001_ ... (4,804 nets)

The markers lie on nets that the round did not touch (``net9012`` at
(10.98, 11.29) um, for example), and the connectivity breaks are on nets
whose wires were kept. The run was stopped.

Round trip alone
----------------

A script that only destroys the wires of the two nets named by the
routed database's violations (``net7797`` and ``clknet_0__108659_``) and
routes them again (incremental global route, ``detailed_route
-droute_end_iter 4``), 4 threads: pin access 14 min 07 s; first pass 0
violations at 20%, 889 at 30%, 34.8 GB resident at that point. Stopped,
since the top's flow needed the memory.

So the detailed router, given this routed database back, reports
violations away from the nets it was asked to route, and takes as much
memory as the full route (42.7 GB). The cause is not found; an ECO that
needs new wires cannot be completed on the partition until it is. The
routing item (2 violations) and the slew item stay open.

The 46 slew misses
------------------

All 46 pins over the 0.32 ns limit at SS in the final report
(``6_finish.rpt``, worst ``_154624_/A2`` at 358.15 ps) are loads of one net,
``net6367``, which ``place6368`` (BUFx10, LVT) drives to 116 loads (58 OA211 A2 pins, 53 NAND2 B pins, 5 AOI21 A2 pins): a select from ``_152648_`` (AOI21) through two placement buffers. On the
final database with its SPEF (both corners loaded), the driver swapped in
place::

  master                  violations   worst slack (ps)
  BUFx10_ASAP7_75t_L      47           -51.6
  BUFx10_ASAP7_75t_SL     47           -48.5
  BUFx12f_ASAP7_75t_SL    46           -44.3
  BUFx16f_ASAP7_75t_SL    44           -39.0
  BUFx16f_ASAP7_75t_L     44           -40.8

The slew is the wire's: a stronger or faster driver does not fix it, and
the net needs splitting, which needs new wires (above).
