Integration notes
=================

These notes are for the hub top that takes Topaz-RCU as a hard block. The
ports and registers are in the interface document, and the behaviour in the
specification.

Outline and pins
----------------

- The block is 731.92 x 365.76 um (2.00:1) and routes up to M7. The width
  follows the row of four partitions, each 164.16 um square, and the height
  makes the outline 2:1.
- Stream pins (``strmN_*``) and ``core_clk`` are on the north edge, each port's
  stream above its own partition, ``core_clk`` at the centre.
- Link pins (``portN_tx_*``, ``portN_clk``, ``portN_rst_n``) are on the south
  edge under their partitions.
- Ring, scan, ``ring_clk``, ``scan_clk`` and the core and ring resets are on
  the west edge.

Clocks
------

- core_clk runs at 800 MHz. The specification holds its insertion delay
  from the pin to at most 590 ps at every flop and SRAM clock pin, with 100
  ps of skew, and the hub balances its own latency against that cap. The
  block does not meet it yet: on the routed top of the ECO copy with its
  signed-off partition, every core_clk register and SRAM pin of the flat
  design sees core_clk from 509.7 to 774.7 ps at SS and from 308.6 to
  490.2 ps at FF (own flat check). The partitions' registers lie at 530.4
  to 664.6 ps, and the six regional gates are within 37.0 ps of each
  other. The port registers' mean arrival is what the interface budgets
  below count from.
- Each port clock is asynchronous, 100 to 625 MHz, with an insertion of at
  most 350 ps from the partition pin.
- ring_clk is 50 MHz and asynchronous. scan_clk is used in scan shift only.

Trunk
-----

The trunk runs from ``core_clk`` at the north pin through the root clock mux
and ``clock_trunk_root`` down the centre on M7 to ``clock_trunk_centre`` in
the routing band, then west and east on M6 to one branch buffer between
each pair of partitions, and on to a tap buffer just above each partition's
``core_clk`` pin. The set tap at the centre drives both set gates from one
point, the register tap beside it drives the top's other registers, and the
stream tap at the root drives the streams' distribution to their first
register stage in the north strip. Measured latency from the ``core_clk``
pin on the ECO copy's routed top (own clock report on its extracted
parasitics, one corner a run):

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
     - plan at SS (ps)
   * - ``clock_trunk_root`` output
     - 69.6
     - 35.8
     - \-
   * - ``clock_trunk_centre`` output
     - 112.3
     - 65.8
     - \-
   * - ``clock_trunk_west`` / ``clock_trunk_east`` outputs
     - 212.2 / 187.3
     - 132.9 / 118.0
     - \-
   * - ``u_port0/core_clk``, ``u_port1/core_clk``
     - 263.5, 264.7
     - 170.8, 171.8
     - 250 to 270
   * - ``u_port2/core_clk``, ``u_port3/core_clk``
     - 236.6, 237.0
     - 154.3, 154.7
     - 250 to 270
   * - set gates (``u_pool.u_set_a``, ``u_pool.u_set_b``), after four pad
       buffers
     - 273.8, 273.8
     - 162.3, 162.3
     - 265 to 295, within 40 of each other
   * - register tap, after three pad buffers
     - 267.0
     - 147.9
     - \-
   * - stream tap, after seven pad buffers
     - 309.4
     - 177.0
     - \-
   * - the top's own core_clk registers and SRAM clock pins (6,010)
     - 509.7 to 774.7
     - 308.6 to 490.2
     - 490 to 590

The east branch arrives 25 ps before the west one at SS, so the two eastern
partition pins sit about 13 ps under the planned window. The flat figures,
partitions' registers included, are in the clock section above.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``strmN_*`` inputs
     - core_clk
     - 560 ps input delay (40 ps minimum)
   * - ``strmN_ready``
     - core_clk
     - 500 ps output delay
   * - ``portN_tx_*`` outputs
     - portN_clk
     - 720 ps output delay
   * - ``portN_tx_ready``
     - portN_clk
     - 640 ps input delay
   * - ring ports
     - ring_clk
     - 8 ns in and out

Budgets count from the mean clock arrival at the block's port registers.
Drivers are taken as BUFx2_ASAP7_75t_R and loads as 10 fF.

Resets and modes
----------------

- Each domain has its own low-active reset, asserted asynchronously. The
  minimum lengths are in the specification: 200 ns for the core and port
  resets, 400 ns for the ring reset.
- Functional mode holds ``scan_mode`` and ``scan_en`` at 0. In scan shift
  both are 1 and every clock root takes scan_clk. External chain ``i`` runs
  from ``scan_in[i]`` through the top's chain and then each partition, west to
  east, to ``scan_out[i]``.

Scan
~~~~

- Shift is entered with ``scan_mode`` and ``scan_en`` at 1 and scan_clk on
  its west pin. ``scan_mode`` switches every clock mux to scan_clk and
  holds the reset synchronizers' outputs to their pins, so it must settle
  before the first shift edge and stay for the whole test. ``scan_en``
  selects the scan inputs and opens every clock gate's test enable.
- Capture is a ``scan_en`` low cycle with ``scan_mode`` still at 1. To
  leave test, every reset is held asserted while ``scan_mode`` returns to
  0, so that each synchronizer's output stays low as it switches from its
  pin to its second stage, and the resets are then released as in
  functional start-up.
- Each external chain passes the top's chain, a lockup latch into each
  partition and the partition's chain, and ends in the flop ``scan_end_i``,
  which drives ``scan_out[i]`` through one buffer. Chains are at most 10,280
  flops long on the ECO copy's routed top, with 34 lockup latches.
- The scan budgets are 5 ns in and out against scan_clk's 10 ns period.

Supply and static drop
----------------------

- One supply pair, VDD and VSS. The block's supply pins are its M7 straps
  (0.544 um wide, VDD and VSS 0.224 um apart, pairs every 10.8 um across the
  whole width), which the hub's grid must strap from M8 with vias at every
  crossing.
- Static drop is shared out as 1.5% per rail in the partition and 1.5% at
  the top, so the block takes 3% of VDD per rail from the hub's budget,
  measured from the M7 pins, with 3 mW per fakeram7_256x256 and 1.5 mW per
  fakeram_256x64.
- Measured by signoff's ir on the ECO copy: 0.36% on VDD and 0.34% on VSS
  in the partition, and 0.40% on each rail at the top, with the SRAM
  channels strapped in M5 and M7.

Keep-outs
---------

The abstract blocks M1 to M7 over the whole outline except the pins, so
the hub routes over the block on M8 and M9 only, and places no cell inside
the outline. Signal pins are on M5 on the north and south edges and on M4
on the west edge (``rcu_top.lef``), and the hub reaches them from outside
the outline on those layers.

Idle power
----------

All four ports in passthrough (idle) against two ports re-encoding and two
in passthrough (full load), standard cells only, typical corner, activity
from the bench's idle and workload runs annotated on the routed netlists
(``runs/power_breakdown.rst``):

.. list-table::
   :header-rows: 1

   * - views
     - idle (mW)
     - full load (mW)
     - ratio
   * - four partitions of the ECO copy
     - 17.36
     - 57.05
     - 30.4%
   * - the ECO copy's top with its four partitions
     - 21.86
     - 68.92
     - 31.7%

The specification asks for at most 18%. On the partitions of the flow of
commit 1f6d765 (32.8%), the clock of the path that runs in passthrough was
12.4 of their 19.9 mW at idle; the breakdown has not been repeated since.

What the hub must keep
----------------------

- The pin positions and layers of ``rcu_top.lef``, and the clock entry
  points: ``core_clk`` at the north centre, each ``portN_clk`` under its
  partition on the south edge, ``ring_clk`` and ``scan_clk`` on the west
  edge.
- The core_clk latency of the block's port registers, as the Liberty views
  give it, against the hub's stream router and link layers; the port clocks
  and ring_clk are asynchronous to core_clk, so only their own latencies
  matter to the hub's interfaces on them.
- The interface budgets above, with BUFx2 drivers and 10 fF loads at the
  pins, and the reset minimum lengths.

The block leaves to the hub the clock sources and their jitter, the reset
sequencing across domains beyond each reset's minimum length, the tester's
control of ``scan_mode`` and ``scan_en``, and the grid above M7.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff``,
and ``make signoff`` ends with it. Each view comes from the last routed
database of its level, or from the level's abstract target, which writes the
LEF and the Liberty views from that database with ``scan_mode`` held at 0,
one corner a session.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - source
   * - ``rcu_top.gds``
     - the block, with the four partitions merged
     - ``6_final.gds`` of rcu_top
   * - ``rcu_port.gds``
     - the partition
     - ``6_final.gds`` of rcu_port
   * - ``rcu_top.lef``, ``rcu_port.lef``
     - abstracts
     - ``make rcu_top-abstract``, ``make rcu_port-abstract``
   * - ``rcu_top_slow.lib``, ``rcu_top_fast.lib``, ``rcu_port_slow.lib``,
       ``rcu_port_fast.lib``
     - timing models at SS and FF
     - the same targets
   * - ``rcu_top.v``, ``rcu_port.v``
     - routed netlists, the top's with ``u_port0`` to ``u_port3`` as
       instances of ``rcu_port``
     - ``6_final.v`` of each level
   * - ``rcu_top.spef``, ``rcu_port.spef``
     - extracted parasitics
     - ``6_final.spef`` of each level
   * - ``rcu_top.func.sdc``, ``rcu_top.scan.sdc``
     - constraints for the hub, by mode
     - ``constraints/hub``
   * - ``MANIFEST``
     - every view with its source and SHA-256, the databases' SHA-256 and
       the checkout
     - written by the target

The target stops, and leaves no partial hand-off, when a source is missing,
when a LEF or Liberty view is older than its database, when the top's
database is older than the partition's LEF or the top's GDS older than the
partition's, or when the top's netlist does not hold the four partitions.
The abstract targets bring their level up to date first; the ECO stage and
the views run again only when older than their inputs, so on finished
levels they only check.

The views in ``build/handoff`` come from the ECO copy's signed-off
partition and top (``runs/eco_layout.rst``, "Third patch", 731.92 x 365.76
um), written with ``make handoff HANDOFF_ABSTRACTS=`` and the copy's results
at commit 9863941. Both levels give SIGNOFF PASS; the own checks across the
hierarchy (flat timing, flat clocks and idle power) miss their targets.

Hub constraints
~~~~~~~~~~~~~~~

The two files are plain SDC with a few Tcl conditionals. They use no
procedure and source no other file. The hub sets ``rcu_instance`` to the
name of its ``rcu_top`` instance and ``rcu_corner`` to ``slow`` or ``fast``
before it reads either file, and reads them once for each corner. The
clocks are created at the block's pins under the block's own names. The
block's core_clk, ring_clk and scan_clk budgets count from the clock's
arrival at one of its port registers, the one nearest their mean, so each
file adds that register's early or late arrival behind the pin to the
budgets. ``make rcu_top-hub-arrival`` prints these arrivals at both corners
and in both modes. The values in the files were measured on the routed top
with its extracted parasitics (``runs/eco_layout.rst``). The port clock budgets count from the
pin, as the block's own do. A hub that carries its own clocks through these
pins defines them instead as generated clocks of its sources
(``create_generated_clock -divide_by 1``) with the same names, so that the
budgets and exceptions keep their clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - slow, early / late (ps)
     - fast, early / late (ps)
   * - core_clk
     - a register of the pool's second set
     - 523.5 / 606.3
     - 327.7 / 377.1
   * - ring_clk
     - ``u_ring_bridge.ring_in_valid_q``
     - 142.0 / 169.7
     - 82.5 / 97.5
   * - scan_clk
     - a register of the pool's second set
     - 1,204.9 / 1,387.8
     - 823.1 / 943.5

The budgets are the block's own turned round and moved by the arrival, with
E and L the early and late arrival of the row's clock:

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - hub's output delay to the block, max / min (ps)
     - hub's input delay from the block, max / min (ps)
   * - ``strmN_*`` inputs, ``strmN_ready``
     - core_clk
     - 690 - L / -40 - E
     - 750 + L / E
   * - ``portN_tx_ready``, ``portN_tx_*`` outputs
     - portN_clk
     - 960 / 0
     - 880 / 0
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 12,000 - L / -E
     - 12,000 + L / E
   * - ``scan_in``, ``scan_out`` (functional mode)
     - core_clk
     - 625 - L / -E
     - 625 + L / E
   * - every input, every output (scan shift)
     - scan_clk
     - 5,000 - L / -E
     - 5,000 + L / E

We use the budgets where the hub times its own logic with the block as a
black box. A run on the block's Liberty views or netlists sets
``rcu_budgets`` to 0 before reading the file, because an external delay on
a pin of the block ends every path there and hides the views' own setup and
hold checks at that pin (seen in OpenSTA).

Both files hold the mode pins by case analysis, and scan shift holds every
reset released. The functional file takes hold off every path through the
reset pins, since each reset is released through a synchronizer in every
domain. Where the hub reads the block's netlists, it also applies the
block's own exceptions, each with its reason: the ring bridge and link
crossings, the partitions' lockup latches, and the top's scan hop latches
and chain-end flops. The fan-out proofs of the last two run only where the
block's own constraints are read. In a flat functional analysis the first
flop of each partition chain therefore shows as unconstrained at SI (32
pins), since its only path comes through a hop latch. That path is timed in
scan shift. We read both files in OpenSTA on a hub of one instance of the
ECO top's synthesized netlist at both corners and wrote the constraints back
out: every budget carried the arrival, and a corner other than slow or fast
stopped the read. We then read both files at both corners on a hub of one
instance of the routed ECO top's Liberty views, with no error and no
unmatched object. Every core_clk budget carried the routed arrival, for
example 312.9 ps (690 - 377.1) of output delay on the stream inputs at FF.

The Liberty views are written in functional mode and have no scan_clk arcs,
so scan shift across the block's pins is timed only against the budgets or
on the netlists.

SRAM model
~~~~~~~~~~

The fakeram7_256x256 and fakeram_256x64 macros have a typical timing view
only, which the flow uses at the slow and fast corners with a 10% derate in
place of 5%. They have no layout either: ``rcu_top.gds`` references the
sixteen macro cells without drawing them, and their layout must come with
the memories themselves. These figures rest on that model and are
estimates:

- setup and hold of the top on paths to and from the macros, including the
  macros' 50 ps input hold;
- core_clk insertion and skew at the sixteen SRAM clock pins;
- static drop, which assumes 3 mW per fakeram7_256x256 and 1.5 mW per
  fakeram_256x64.

The port arcs of the Liberty views start or end at port registers outside
the pool, so they pass no macro.

The block is not signed off. The open items are listed in the README.
