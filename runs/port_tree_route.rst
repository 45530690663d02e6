Partition routed with the scripted clock tree (build p3)
========================================================

The partition was built again from synthesis 6059417 on the flow of commit
04d2719: the scripted core_clk tree of ``runs/port_clock_tree.rst`` with
every input driven by a BUFx2 as the sign-off limits give, the fan-out
limit of 64, and the power grid with its straps on the routing tracks.
12 threads throughout (``NUM_CORES=12``), build folder p3.

Grid on the routing tracks
--------------------------

The last routed partition ended with two violations, both at the via stacks
under one M5 strap pair (``runs/port_signoff.rst``). Its straps had a
5.4 um pitch, which is 112.5 M5 track pitches, so every other pair sat half
a track off: the VSS strap of the first pair was centred at 1.38 um, between
the M5 tracks at 1.356 and 1.404 um, and the pair at 87.9 um, where both
violations were, was another off-track one. The via stacks' M3 and M4 pads
then block part of two tracks each instead of one, next to cell pins that
need them. The grid now uses a 5.76 um pitch (120 M5 and 90 M6 pitches) and
offsets of 0.324 and 0.536 um, which centre every strap on a track of its
layer, as read back from the floorplan's database::

  VSS M5 1.344-1.464  VDD M5 1.536-1.656  (centres 1.404 and 1.596, tracks 29 and 33)
  VSS M6 1.472-1.760  VDD M6 1.856-2.144  (centres 1.616 and 2.000, tracks 25 and 31)

There are 29 pairs across the core instead of 30. Signoff's static drop
came out at 0.459% (3.21 mV) against 1.5%, from 0.224% on the last build.

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - p2 (trunk's cell driving the pins)
     - p3 (BUFx2 on every input)
   * - balance target
     - 352 ps
     - 377.3 ps (704 pad buffers, branch means -11.0 to +15.5 ps from it)
   * - scan hold before the repair
     - -71.6 ps
     - -89.3 ps
   * - hold buffers (scan, then functional)
     - 8,445 + 21
     - 8,518 + 32
   * - func setup after the stage
     - +22.6 ps
     - +16.2 ps
   * - global route
     - 0 overflow, +0.3 ps
     - 0 overflow, +2.76 ps; M2 63.8%, M3 62.6% of capacity used

Detailed route
--------------

The detailed route ended clean after eight passes, in 1 h 54 min at a peak
of 40.1 GB, against 14 passes, 3 h 34 min, 42.7 GB and two violations left
on the old grid with the stock tree (``runs/port_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations, this build
     - 40,997
     - 5,711
     - 4,016
     - 400
     - 110
     - 13
     - 13
     - 0
   * - violations, last build
     - 39,961
     - 5,440
     - 4,218
     - 370
     - 160
     - 90
     - 59
     - 39

The same database and thread count were not used for both, so the grid is
not the only difference (the tree, the fan-out limit and the driver
changed too); what the grid did was checked only through where the old
violations were.

Routed ECO
----------

The scripted ECO (``flow/common/eco.tcl``, hold margin 10 ps, setup margin
5 ps) read its own session's slack on the routed database and repaired it::

  [INFO FLW-0854] eco scan before: setup 1275.0 ps, hold -3.7 ps
  [INFO RSZ-0032] Inserted 16 hold buffers.
  [INFO FLW-0854] eco func before: setup 5.7 ps, hold 4.8 ps
  [INFO RSZ-0046] Found 16 endpoints with hold violations.
  [INFO FLW-0855] eco: 184 nets to route again

Its detailed route stopped three times on DRT-1231, a pin without an
access point, each time the scan enable pin of a flop beside the new cells
(``queue_values[0][73]``, then ``slot[42][6]``). The router's error carries
only its code, so the script could not find the pin and stopped on the
first one; it now reads the pin from the session's log and destroys that
net's wires as well before the next attempt, which it did twice. The third
attempt's first pass had reached 2,322 violations at 30% of the die, 40
minutes after the ECO started, and was stopped for time, so the database
below has no ECO. The ECO of the partition is open: its pin access failures
and its memory (33.6 GB in the first pass) both come from the router
revisiting the whole die.

The hold that signoff reads (below) is not where the ECO's session looked:
signoff's worst, ``rb_dec_rdata_q[27]`` to ``slot[42][11]`` at -8.2 ps at
FF, was not among the 16 endpoints that the ECO's functional session found
under its 10 ps margin. The two timers differ by at least 18 ps on that
path; the cause was not found.

Finish
------

Fill, final report and GDS ran on a copy of the routed database (build
folder p3nf, 3 threads): 239,419 instances, 111,182 of them fill, 26,244
um2; 18,564 registers, 322 clock gates, 12,874 repair buffers. The flow's
own drop estimate at SS: 4.27 mV on VDD and 4.04 mV on VSS.

Clock tree as routed
--------------------

Own clock report (``flow/common/clock_report.tcl``) on the routed
database and its SPEF, one corner a session, insertion from the partition
pin behind the BUFx2 of the partition's constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - flow of 1f6d765 (SS)
   * - core_clk registers, min / mean / max (ps)
     - 332.5 / 379.7 / 428.2
     - 207.4 / 239.7 / 279.4
     - 484.6 / 518.2 / 568.6
   * - core_clk skew (ps)
     - 95.7
     - 72.0
     - 84.1
   * - engine gate clock pin (ps)
     - 16.5
     - \-
     - about 111 behind the pin
   * - port_clk max / skew (ps)
     - 73.7 / 4.7
     - 46.5 / 4.7
     - 73.7 / 4.7

The partition's share of the flat budget is 320 ps and 80 ps, so the
report fails at SS on both. The latest register is in the link crossing's
FIFO (``u_link_cdc.entry[14][12]``) at the south edge, on the free
registers' tree whose root stands beside the north pin; the earliest is an
engine register. The slow timing view, written without the input driver,
gives a mean latency of 329.4 ps, which the top takes for its targets.

Sign-off
--------

A whole run on the routed database (``signoff run signoff/rcu_port.toml``,
out folder so_p3nf, 6 cores)::

  SIGNOFF FAIL rcu_port (not signed off): 24 passed; failed: routing, slack, electrical, record
  FAIL  routing      fail pending/*: nothing fails under the pending row rcu_port:routing: remove the row
  FAIL  electrical   fail pending/*: nothing fails under the pending row rcu_port:electrical: remove the row
  FAIL  slack        fail hold/func/FF: -0.008193 ns ... 40 of 37403 endpoints miss, by 0.1282 ns in all
  FAIL  record       fail power_mw: 15.415, recorded as 16.487 (within 0.33)

Routing, DRC, LVS, ir, clocks (port-register skew and clock slew), power,
equivalence, crossings, the bench, coverage, mutants and gatesim pass. The
two rows that the run asked to remove are gone from ``signoff/pending``:
the detailed route is clean, and no pin is over the slew limit, since the
fan-out limit split the 116-load select net at placement. Setup passes
(+4.4 ps); hold fails at FF in both modes by 8.2 ps on 40 endpoints
(``rcu_port:slack``). The record check failed only because the figures
of runs/signoff.csv were those of the last build. A second whole run
with ``--record`` (out folder so_p3nf_rec, 10 cores, after the two rows
were removed) wrote this build's figures there::

  SIGNOFF OPEN rcu_port (not signed off): 26 passed; open: slack

so the partition's only open item is the hold miss under its pending
row.

Not checked
-----------

- The ECO stage did not complete, so ``make rcu_port-final`` as written
  would fail on this build's database; the figures above come from the
  finish run on the routed database without it.
- The hold difference between the ECO's session and signoff was not
  explained.
- The partition's idle power was not measured on this build.
