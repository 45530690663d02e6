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
  block does not meet it yet: on the routed top of ``runs/top_route5.rst``
  (run F) its registers and SRAM pins see core_clk from 172.1 to 898.7 ps at
  SS (mean 711.2 ps) and from 95.7 to 567.8 ps at FF, the partitions'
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
strip. Measured latency from the ``core_clk`` pin on the routed top of run F
(own clock report on its extracted parasitics, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
     - plan at SS (ps)
   * - ``clock_trunk_root`` output
     - 71.3
     - 36.8
     - \-
   * - ``clock_trunk_centre`` output
     - 110.2
     - 62.6
     - \-
   * - ``clock_trunk_west`` / ``clock_trunk_east`` outputs
     - 218.1 / 193.8
     - 134.9 / 121.3
     - \-
   * - ``u_port0/core_clk``, ``u_port1/core_clk``
     - 265.6, 265.2
     - 168.0, 167.6
     - 250 to 270
   * - ``u_port2/core_clk``, ``u_port3/core_clk``
     - 249.5, 248.1
     - 161.2, 160.0
     - 250 to 270
   * - set gates (``u_pool.u_set_a``, ``u_pool.u_set_b``), after four pad
       buffers
     - 272.3, 272.3
     - 158.6, 158.7
     - 265 to 295, within 40 of each other
   * - register tap, after five pad buffers
     - 314.1
     - 174.3
     - \-
   * - stream tap, after fifteen pad buffers
     - 494.1
     - 278.0
     - \-

The east branch arrives 24 ps before the west one at SS, so the two eastern
partition pins sit 0.5 to 2 ps under the planned window.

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
