Partition on the frozen RTL
===========================

``make rcu_port-place``, then the tree, global route and ``rcu_port-final``
on the RTL of commit 8a572b6 with the flow of commit e495ce9, on the
164.16 um outline. Placement ran at 8 threads, the tree variants at 4 each,
global and detailed route at 10. The synthesized netlist has 113,420 cells
(14,389 um2), as in the freeze record.

Placement
---------

.. code-block:: text

   detailed place report_tns     tns max 0.00
   detailed place report_worst_slack     worst slack max 7.38

Clock tree
----------

The scan-mode misses of the last routed partition came from the two trees
carrying one scan clock: core_clk reached its registers at about 550 ps
and port_clk at about 70 ps, so shift paths into the port_clk side and the
link synchronizers' first stages missed hold by up to 470 ps. The flow now
pads the port_clk tree at its port with a chain of buffers until its mean
arrival meets the core_clk mean (``flow/common/clock_pad.tcl``). In
functional mode the two clocks are asynchronous and each port budget counts
from its own clock's mean, so the chain costs no functional slack.

The chains, stitched by location at global placement, are stitched again
after the tree with each flop taken at its leaf buffer
(``flow/common/scan_restitch.tcl``), so that neighbours in a chain mostly
share a leaf. Three trees were built from the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk mean (ps, SS)
     - port_clk pad buffers
     - hold endpoints
     - hold buffers
     - setup WNS after repair (ps)
   * - BUFx4 to BUFx12, LVT
     - 674.1
     - 23
     - 7,004
     - 9,284
     - +14.9
   * - the same in SLVT
     - 592.4
     - 20
     - 6,626
     - 8,648
     - +17.1
   * - SLVT, clusters of 30 within 40 um
     - 593.3
     - 20
     - 6,731
     - 9,061
     - +5.8

The last routed partition, stitched by location only, took 12,941 hold
buffers after its tree. We keep the SLVT tree. Its own clock report after
the tree (``clock_report.tcl``, slow corner, placement parasitics)::

  CLOCK core_clk sinks 17900 insertion_max 631.7 insertion_min 549.0 mean 588.7 skew 82.7
  CLOCK port_clk sinks 60 insertion_max 608.2 insertion_min 606.4 mean 607.2 skew 1.9
  GATE u_engine_gate.u_icg/CLK 217.1

Most of the remaining hold buffers sit on shift paths between flops of one
leaf, where the 15 ps margin and the 10 ps hold uncertainty exceed what the
scan flop's clock-to-QN leaves over its SI hold time at the fast corner.

Global route
------------

.. code-block:: text

   M2              629921        325477           51.67%             0 /  0 /  0
   M3              932478        438775           47.05%             0 /  0 /  0
   Total          3404356        987902           29.02%             0 /  0 /  0
   [INFO RSZ-0046] Found 221 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 206 hold buffers.
   global route report_tns   tns max 0.00
   global route report_worst_slack   worst slack max 1.58

Detailed route
--------------

``rcu_port-final`` at 10 threads. The router converged in 2 h 02 min with a
peak of 38.4 GB::

  [INFO DRT-0199]   Number of violations = 24.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Fill followed and wrote ``5_route.odb``. The timing ECO stage then stopped
at once, because the make target had built ``5_route.odb`` without
``5_route.sdc``, which the stage reads (fixed in commit eeca312). So this run
has no ECO, no final database, GDS or timing views, and no signoff run yet.

Top on these views
------------------

The top was built from synthesis on views written from this partition's
tree database (``PARTITION_VIEWS_TREE=1``, commit 3ab5eff), 4 threads:

- Placement with the scan return repeaters (16 to 18 BUFx8 a chain round
  the partitions): the chain ends still miss the functional 625 ps budget,
  since the partition's output leaves about 930 ps after its pin and the
  repeated return takes about 840 ps (``scan_out[4]`` at -640 ps with the
  mean arrival).
- Tree: partition pins at 251 to 253 ps, set gates at 281 ps, the top's own
  trees padded to 801 ps (the partition pin plus the view's insertion with
  derate) and spread over 686 to 935 ps; port clock pins padded to 252 ps.
  Hold repair found 7,991 endpoints and needed 13,396 buffers, over the
  resizer's default share, which ``RCU_MAX_BUFFER_PERCENT`` now lifts.
- Global route: 0 overflow after two rounds of extra iterations (35 min),
  hold met after 1,177 more buffers, setup misses on 25 endpoints: the
  reset-to-ring-output path (-6,889 ps, listed), the chain ends, and the
  lockup latch between the top's chains and the first partition
  (``scan_lockup_hop0_5`` to ``u_port0``, -909 ps in functional mode), which
  is clocked from a set tree padded to about 800 ps and launches on the
  falling edge.
- Detailed route at 6 threads had not converged after 2 h (25 GB) and was
  stopped.

Not measured in this run: signoff on either level, own checks, clock reports
on routed databases.

Found on the way, for the next rebuild:

- The top's signoff and flow time the partitions as Liberty models. All
  port clock registers sit inside them, so the port clocks' mean arrival
  falls back to the clock edge, and the partition's padded port_clk
  insertion (about 600 ps) plus the top's 252 ps count against the tx
  budgets (``tx_ready`` hold by about 600 ps). Padding the port_clk tree
  therefore suits the partition's own scan mode but not the top. The fix
  planned is to leave the port_clk tree short and repair scan-mode hold on
  the few port-to-core synchronizer inputs and the tx outputs instead.
- Both levels take the synthesis of commit 6059417 (``runs/rtl_compare.rst``)
  at the next rebuild.
