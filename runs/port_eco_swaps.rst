Partition: hold closed by threshold swaps on the routed database
===============================================================

The routed partition of build p3nf (``runs/port_tree_route.rst``) missed
hold by 8.2 ps at FF in both modes on 40 endpoints, all of them data pins
of the decoder's bit-slot registers fed by ``rb_dec_rdata_q`` registers. Its
ECO stage had read the same path at +23.2 ps, inserted 16 buffers, and
then failed in the detailed route. This record covers the cause of the
misreading, the fix in ``flow/common/eco.tcl``, and the ECO run on a copy
of p3nf (build p3e).

Why the ECO read hold 31 ps better than signoff
-----------------------------------------------

The ECO loads both corners (``CORNERS = slow fast``) and read its SPEF once
without a corner. Four timer runs on p3nf's final database and SPEF, the
same constraints, the same path (``rb_dec_rdata_q[27]`` to
``slot[42][11]``, hold at FF):

.. list-table::
   :header-rows: 1

   * - timer run
     - capture clock at FF (ps)
     - slack (ps)
   * - fast corner alone
     - 261.3
     - -8.19
   * - slow then fast, SPEF read once
     - 220.1
     - +23.23
   * - fast then slow, SPEF read once
     - 261.3
     - -8.19
   * - slow then fast, SPEF read for each corner
     - 261.3
     - -8.19
   * - signoff (``so_p3nf_rec``, timing/func/FF)
     - 261.3
     - -8.19

In the second run the fast corner's clock nets carry no wire delay:
the 64-load net of ``clock_engine_q1_1_r2_3`` shows 0.0 ps to the
fine-grained gate's clock pin and the driver's slew at the pin (63.7 ps)
instead of 46.5 ps and 148.3 ps. The placement and global-route estimates
of the flow's own stages read both corners correctly (-8.44 ps on the
tree stage's database in either order). The ECO now reads its SPEF once
for each corner. signoff's extraction and the flow's are the same file
apart from the date line, so the ECO and signoff now agree to 0.01 ps.

Threshold swaps before new cells
--------------------------------

A hold miss on a routed database is first taken by a slower threshold
twin (SLVT to LVT, LVT to RVT) of a cell on its data path, which has the
same size and pin shapes, so no wire changes. Launching registers and
data cells come first, and the capturing register last, kept only where
its path gains. A swap that costs a path through the cell its setup
margin under the functional constraints goes back. A round of new cells
and routing follows only on a violation left.

Run p3e (``eco.tcl`` of this commit, 4 threads, on p3nf's routed database)::

  [INFO FLW-0876] eco scan swap round 0: 132 tried, 132 kept, ...hold -0.5 ps
  [INFO FLW-0876] eco scan swap round 1: 51 tried, 49 kept, ...hold 2.3 ps
  [INFO FLW-0876] eco scan swap round 2: 2 tried, 2 kept, ...hold 2.3 ps
  [INFO FLW-0877] eco: 183 scan-mode swaps, 0 of them undone for functional setup
  [INFO FLW-0879] eco: round of new cells not needed

All 183 swaps are ``SDFHx1`` registers from LVT to RVT. The scan-mode
setup figure printed inside a round (down to -5,985 ps) is the timer's
incremental reading in the middle of a round; a fresh reading after the
rounds gives +1,267.5 ps, and no decision uses the mid-round figure.

.. list-table::
   :header-rows: 1

   * - ECO stage's reading
     - before
     - after
   * - func setup at SS (ps)
     - +4.4 (signoff)
     - +3.2
   * - hold at FF, func (ps)
     - -8.2 (40 endpoints)
     - +2.3
   * - hold at FF, scan (ps)
     - -8.2
     - +2.3
   * - new cells, nets routed again
     - 16 buffers, 184 nets (earlier ECO)
     - 0, 0

The earlier attempt of this run, with swaps only on the launch side, left
one endpoint at -0.56 ps and needed 9 buffers. Their detailed route met
``DRT-1231`` (no access point) on two scan-enable pins,
``queue_values[0][73]`` and ``slot[42][6]``, the same two pins as the ECO
of ``runs/port_tree_route.rst``, which inserted different cells. With
those pins' nets destroyed and routed again, the first pass read 1,037
violations for each, at 39 GB; it was stopped after 50 minutes to free the
machine for the top's route. Why those two pins lose their access points
when the other wires stay in place was not found.

Build p3e, finish and sign-off
------------------------------

The ECO wrote ``5_route.odb`` in 11 minutes at 4 threads; fill, the final
report, the GDS and the three timing views followed (about 13 minutes).
The layout is p3nf's with 183 registers on RVT masters of the same
footprint. A whole signoff run on it with ``--record`` (out folder
so_p3e_rec, 6 cores, 35 minutes), after the ``rcu_port:slack`` row was
removed from ``signoff/pending``::

  PASS  slack        33 of 33 items passed, 636 s
  PASS  drc          3 of 3 items passed, 2024 s
  figures: ... power_mw=15.412 period_ns=1.25 setup_slack_ns=0.004407 hold_slack_ns=0.00232 ...
  SIGNOFF PASS rcu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The same build under the release bars (``signoff run --release``, out
folder so_rel_port, 4 cores, 50 minutes), where an open item fails and the
recorded figures are compared with ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The project's own checks on p3e (``make check-NAME LEVEL=rcu_port``)::

  CHECK scan_shift PASS chains 8 failing 0 flops 18546 longest 2363 lockups 2 cycles 4750 seed 1
  CHECK xprop PASS control_outputs 21 unknown 0 cycles 400 compile_s 12 sim_s 12
  CHECK slvt PASS slvt_pct 10.41 limit 25 slvt 13034 cells 125231
  CHECK power_ratio FAIL ratio_pct 29.9 limit 18 idle_mw 16.967 full_mw 56.820 estimate registers_annotated

The partition's clock report (own, one corner a run) is p3nf's:
core_clk 332.5 to 428.2 ps from the pin at SS (skew 95.7 ps), 207.4 to
279.4 ps at FF, against the partition's share of 320 and 80 ps; port_clk
69.0 to 73.7 ps.

Not checked
-----------

- Hold is met by 2.3 ps, inside the ECO's 10 ps target, which no further
  swap could reach.
- The partition's own figures against its share of the flat clock budget
  fail as before; they do not enter signoff's partition run.
