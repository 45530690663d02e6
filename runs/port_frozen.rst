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
