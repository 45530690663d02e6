Top routed a fourth time: trees on the mean, ring capture, grid at the band
===========================================================================

``rcu_top`` built again from the placement (run A, in the main build folder
on the placed database of ``runs/top_route3.rst``) and from synthesis (run
B, a build folder of its own), with the changes that the third route's
signoff run and its arrivals called for.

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
  range ran from 572 to 859 ps, so its mean stood at 797 ps when its middle
  read 716 ps, and set A ended 65 ps behind set B.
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
- ``flow/rcu_top/config.mk``: ``SKIP_BUFFER_REMOVAL = 1``, so that setup
  repair keeps the scan-mode hold buffers.
- ``flow/rcu_top/tree.tcl``: heads padded until the mean arrival reaches
  the target; the register tree's target 60 ps earlier than the set trees'
  (``plan(register_tree_lead)``, run B only); the ring return's 18 capture
  registers taken off the tree's leaves onto branches of their own,
  delayed by 150 ps.
- ``flow/rcu_top/trunk.tcl``: the tree builder's ``-repair_clock_nets``.
- ``flow/rcu_top/pdn.tcl``: SRAM grid halo 0.5 um (run B only, since the
  grid is built at the floorplan).
