Integration notes
=================

These notes are for the hub top that takes Topaz-RCU as a hard block. The
ports and registers are in the interface document, and the behaviour in the
specification.

Outline and pins
----------------

- The block is 731.92 x 294.48 um and routes up to M7. The outline follows
  the row of four partitions, each 164.16 um square.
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
  block does not meet it yet: on the routed top of ``runs/top_route4.rst``
  (run E) its registers and SRAM pins see core_clk from 172.2 to 937.0 ps at
  SS (mean 695.1 ps) and from 95.8 to 597.0 ps at FF, the partitions'
  registers lie about 490 ps behind their pins, and the port registers'
  mean arrival is what the interface budgets below count from.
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
stream tap at the root drives the streams' first register stage in the north
strip. Measured latency from the ``core_clk`` pin on the routed top of run E
(own clock report on its extracted parasitics, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
     - plan at SS (ps)
   * - ``clock_trunk_root`` output
     - 71.0
     - 36.7
     - \-
   * - ``clock_trunk_centre`` output
     - 109.2
     - 62.0
     - \-
   * - ``clock_trunk_west`` / ``clock_trunk_east`` outputs
     - 221.6 / 191.9
     - 138.4 / 120.1
     - \-
   * - ``u_port0/core_clk``, ``u_port1/core_clk``
     - 270.6, 270.1
     - 172.9, 172.3
     - 250 to 270
   * - ``u_port2/core_clk``, ``u_port3/core_clk``
     - 246.3, 243.6
     - 159.0, 156.6
     - 250 to 270
   * - set gates (``u_pool.u_set_a``, ``u_pool.u_set_b``), after four pad
       buffers
     - 270.5, 270.5
     - 157.5, 157.5
     - 265 to 295, within 40 of each other
   * - register tap, after five pad buffers
     - 312.8
     - 173.0
     - \-
   * - stream tap, after ten pad buffers
     - 346.4
     - 196.6
     - \-

The east branch arrives 30 ps before the west one at SS, so the two eastern
partition pins sit 4 to 6 ps under the planned window.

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

Hand-off views
--------------

The Makefile builds them from a checkout. For each level it writes the GDS,
the final netlist and SPEF (``make LEVEL-finish``) and takes the SDC of both
modes from ``constraints/``. ``make rcu_port-abstract`` writes the
partition's LEF and its Liberty views at the slow, fast and typical corners,
and ``make rcu_top-abstract`` the block's LEF and its slow and fast Liberty
views, each corner in a session of its own and with ``scan_mode`` held at 0.
The block is not signed off; the open items are listed in the README.
