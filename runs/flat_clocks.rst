Flat clock report across the hierarchy
======================================

Signoff's clock figures and the flow's own clock report each see one level,
so neither measures core_clk where the specification caps it: at every flop
and SRAM clock pin of the block, partitions included. ``make
check-flat_clocks`` (``checks/flat_clocks.tcl``) reads the flat design as
flat timing does, with the loading shared in ``checks/flat_design.tcl``, and
judges core_clk, the six regional gates and the four port clocks against the
specification's limits. It ran on the routed top of run F
(``runs/top_route5.rst``) and the partition routed on the flow of 1f6d765
(``runs/port_signoff.rst``), whose netlist and SPEF stand for each of
``u_port0`` to ``u_port3``.

Method
------

Each corner is a session of its own in OpenSTA. The functional constraints
are read with ``scan_mode`` and ``scan_en`` held at 0, clocks propagated,
with the constraints' derates, so every arrival is the late, rising one with
the 5% late derate in it. The check measures:

- core_clk at every register, latch and SRAM clock pin: 79,906 sinks, of
  which 18,503 in each partition copy, 2,292 in each SRAM set (the
  ``u_pool.u_set_a`` and ``u_pool.u_set_b`` slices with their eight macros)
  and 1,310 other top registers. Clock gates are tree cells and are not
  counted. The port clocks' registers (61 a copy) and ring_clk's (140) are
  left out once the timer confirms their clock at the pin, because
  ``all_registers -clock core_clk`` returns them too.
- the clock pin of each regional gate (``u_portN/u_engine_gate.u_icg`` and
  the two ``u_set_gate.u_icg``) and the window they span;
- each port clock's insertion at its registers from the copy's
  ``port_clk`` pin;
- the trunk, tap and pad buffers' outputs and each partition's ``core_clk``
  pin.

The timer keeps no arrival on a hierarchical pin, so a partition pin takes
the arrival at the output of the top cell that drives it. The boundary
net's whole wire then counts into the partition's side: at SS it is 1.0 ps
to the first load behind ``port_clk`` and 3.8 to 4.7 ps behind
``core_clk``. A sink without an arrival, a net with loads that neither SPEF
annotates, a missing file, gate, group or trunk buffer, or a session that
ends without its result line fails the check.

Of the 7,568 drivers that the two SPEF files leave without parasitics, none
has a load: 6,815 are the clock trees' dummy loads (``clkload*``, 1,630 in
each partition copy and 295 at the top), the rest spare cells, unused SRAM
read outputs and 129 buffers whose output net has no load (32 in each
partition copy, such as ``input221`` on ``scan_in[0]``, and ``wire4068`` at
the top).

::

  make check-flat_clocks                  # slow and fast
  make check-flat_clocks FLAT_CLOCKS_CORNERS=fast FLAT_PORT_SKEW=4

Results
-------

Both corners, from the check of commit bad4988:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
     - limit (ps)
   * - core_clk insertion, flat, max
     - 898.7
     - 567.8
     - 590
   * - core_clk insertion, flat, min
     - 592.9
     - 365.5
     - \-
   * - core_clk mean
     - 722.8
     - 463.3
     - \-
   * - core_clk skew, flat
     - 305.8
     - 202.3
     - 100
   * - regional gate window
     - 100.3
     - 85.3
     - 40
   * - port clock insertion, worst copy
     - 65.6
     - 42.7
     - 350
   * - port clock skew, worst copy
     - 4.7
     - 4.7
     - 80

.. list-table:: core_clk by group, min to max (mean)
   :header-rows: 1

   * - group
     - sinks
     - SS (ps)
     - FF (ps)
   * - top registers
     - 1,310
     - 592.9 to 898.7 (726.9)
     - 380.5 to 567.8 (455.4)
   * - set A
     - 2,292
     - 608.9 to 797.8 (713.7)
     - 365.5 to 525.3 (438.1)
   * - set B
     - 2,292
     - 600.6 to 832.2 (731.1)
     - 379.8 to 539.0 (460.6)
   * - ``u_port0``
     - 18,503
     - 697.7 to 780.2 (731.3)
     - 443.2 to 509.5 (468.2)
   * - ``u_port1``
     - 18,503
     - 697.4 to 779.9 (731.0)
     - 442.9 to 509.2 (467.9)
   * - ``u_port2``
     - 18,503
     - 681.5 to 763.9 (715.1)
     - 436.2 to 502.5 (461.1)
   * - ``u_port3``
     - 18,503
     - 680.2 to 762.7 (713.8)
     - 435.2 to 501.5 (460.1)

.. list-table:: Regional gate clock pins and partition pins
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
   * - engine gates, ``u_port0`` to ``u_port3``
     - 372.5, 372.2, 356.3, 355.1
     - 243.9, 243.6, 236.9, 235.9
   * - set gates A and B
     - 272.3, 272.3
     - 158.6, 158.7
   * - ``core_clk`` pins (driver), ``u_port0`` to ``u_port3``
     - 261.0, 260.4, 245.5, 243.4
     - 164.4, 163.8, 158.1, 156.4
   * - ``port_clk`` pins (driver), every copy
     - 44.8 to 44.9
     - 22.1 to 22.2

The port clocks reach their 61 registers at 60.8 to 65.6 ps from the pin at
SS and 37.9 to 42.7 ps at FF, the same in every copy. The trunk reads as in
the integration notes' table for run F (root 71.3 ps, centre 110.2 ps, west
and east 218.1 and 193.8 ps at SS), since the same top was measured. The
SS histogram of all sinks::

   580- 600 ps     13
   600- 620 ps     19
   620- 640 ps     48
   640- 660 ps    373
   660- 680 ps    412
   680- 700 ps   7291
   700- 720 ps  28923
   720- 740 ps  29079
   740- 760 ps  11594
   760- 780 ps   1375
   780- 800 ps    342
   800- 820 ps    308
   820- 840 ps    111
   860- 880 ps      9
   880- 900 ps      9

What it shows
-------------

- Every partition copy is over the 590 ps cap on its own. The copies'
  registers lie 436 to 520 ps behind their pins at SS, against the 240 to
  320 ps that the plan gives that segment (design review, R8). The latest
  sink is the ring return's capture register
  ``u_ring_bridge.core_in_data_q[0]`` (898.7 ps), whose branch the top
  clocks late on purpose.
- The engine gates sit about 111 ps behind their partition pins at SS, on a
  leaf of the partition's tree (``clknet_leaf_1_core_clk``) rather than on
  the pin, so the window is set by the engine gates against the set gates.
  The partition's tree by script (``runs/port_clock_tree.rst``) puts the
  engine gate on the pin, but it has not been routed.
- The top's own clock report gave the top's core_clk sinks as 172.1 to
  898.7 ps at SS over 6,034 pins. Those are the 5,894 top sinks here plus
  the 140 ring_clk registers, which ``all_registers -clock`` also returns,
  and its 172.1 ps is a ring_clk register. The top's earliest core_clk sink
  is 592.9 ps at SS (``u_ring_bridge.u_inbound.read_bin[0]``) and 365.5 ps
  at FF (a set A rate-buffer macro).

Fail-once evidence
------------------

With the specification's limits, both corners fail on the design itself::

  CHECK flat_clocks FAIL corner slow insertion_max_ps 898.7 insertion_min_ps 592.9 skew_ps 305.8 gate_window_ps 100.3 port_insertion_max_ps 65.6 port_skew_ps 4.7 (core_clk insertion 898.7 ps over 590, core_clk skew 305.8 ps over 100, regional gate window 100.3 ps over 40)
  CHECK flat_clocks FAIL corner fast insertion_max_ps 567.8 insertion_min_ps 365.5 skew_ps 202.3 gate_window_ps 85.3 port_insertion_max_ps 42.7 port_skew_ps 4.7 (core_clk skew 202.3 ps over 100, regional gate window 85.3 ps over 40)

The limits that pass were set below the measured figures at FF
(``FLAT_CORE_INSERTION=500 FLAT_PORT_INSERTION=40 FLAT_PORT_SKEW=4``), and
each failed::

  CHECK flat_clocks FAIL corner fast ... (core_clk insertion 567.8 ps over 500, core_clk skew 202.3 ps over 100, regional gate window 85.3 ps over 40, port0_clk insertion 42.6 ps over 40, port0_clk skew 4.7 ps over 4, port1_clk insertion 42.7 ps over 40, ...)

A partition SPEF that does not exist (``PORT_SPEF``) fails at SS. Without
parasitics the gate window reads 26.7 ps and would pass, so here the missing
file alone fails that part::

  CHECK flat_clocks FAIL corner slow insertion_max_ps 640.4 insertion_min_ps 376.9 skew_ps 263.6 gate_window_ps 26.7 port_insertion_max_ps 50.8 port_skew_ps 0.3 (no partition parasitics, core_clk insertion 640.4 ps over 590, core_clk skew 263.6 ps over 100)

These two sessions ran on the check of commit 5eeda05, before the
parasitics test was added, which leaves their figures as they are. With the
top's SPEF given as the partition's, every partition net with loads is left
without parasitics, and the port clocks would pass::

  PARASITICS unannotated_drivers 889742 with_loads 879942
  CHECK flat_clocks FAIL corner fast insertion_max_ps 567.8 insertion_min_ps 343.3 skew_ps 224.4 gate_window_ps 47.4 port_insertion_max_ps 32.0 port_skew_ps 0.2 (879942 nets with loads and no parasitics, core_clk skew 224.4 ps over 100, regional gate window 47.4 ps over 40)

A corner that the script does not know ends the session early::

  CHECK flat_clocks FAIL corner typical did not finish, see .../flat_clocks_typical.log

Not checked
-----------

- Scan shift, the typical corner and ring_clk's tree were not measured.
- The builds are older than the flow on main: the partition's scripted tree
  and the top's 2:1 outline have no routed database yet, so these figures
  do not describe them.
- The SRAM clock pins' arrivals rest on the macros' typical-only view and
  are estimates (integration notes, SRAM model).
- Each partition copy uses the one partition SPEF, so the copies differ
  only by the top's wiring to their pins.
