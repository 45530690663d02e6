Partition rebuilt with wired scan latency and eased pin layers
==============================================================

The partition was built again from an empty build folder with ``make
rcu_port-route`` at 12 threads (synthesis of the frozen RTL by the flow of
commit 6059417 onwards). Synthesis, floorplan and placement repeated the
last build exactly: the same detailed-placement worst slack of +61.27 ps.
Two faults were found and fixed on the way, and the record below gives the
run after both fixes (commits 8b5f397 and 1f6d765).

Scan latency read without wires
-------------------------------

The tree stage printed a port_clk pin latency for ``scan_port_clk`` of
281.5 ps (slow) and 175.8 ps (fast), against 479.7 ps and 314.4 ps measured
on the same kind of tree before. A session on the tree database showed the
cause::

  clear, read_sdc:                      scan_port_clk: corner slow, source latency 281.5
  clear, estimate_parasitics, read_sdc: scan_port_clk: corner slow, source latency 479.7

``sta::clear_sta`` drops the parasitics with the constraints, and the scan
constraints measure the two trees' arrivals while they are read, so every
hook that cleared the timer and read the scan constraints (tree stage,
routed ECO, the top's tree stage) measured the trees without wire delay, and
the scan hold repair after the tree was done against a port_clk pin about
200 ps too early. Each hook now estimates (or extracts) the parasitics
again before it reads constraints. The tree stage was run again:

.. list-table::
   :header-rows: 1

   * - tree stage
     - latency slow / fast (ps)
     - scan hold before repair
     - scan hold buffers
     - after functional repair
   * - latency without wires
     - 281.5 / 175.8
     - -268.7 ps, 6,553 endpoints
     - 8,566
     - func setup +16.1 ps, scan hold +6.0 ps
   * - latency with wires
     - 454.8 / 275.4
     - -169.5 ps, 6,603 endpoints
     - 9,484
     - func setup +1.0 ps, scan hold -5.3 ps

The flow's sessions load both corners, so the slow latency bounds late
paths and the fast one early paths. The scan hold repair therefore also
over-repairs, since at the fast corner the port_clk registers are taken as
late as at the slow one. Signoff times one corner at a time.

Global route on the pin layers
------------------------------

The first global route of this build (the kit's capacity adjustment of
0.25 on every layer) put most of the wiring on the two lowest layers::

  Layer         Resource        Demand        Usage (%)
  M2              626422        340610           54.37%
  M3              932478        493082           52.88%
  M4              714780        147269           20.60%
  M5              688526        102995           14.96%
  M6              438651          5864            1.34%

The last build's detailed route, on the same kind of global route, spent
3 h 12 min over 12 passes. M2 and M3 carry the access to every cell pin,
so the partition's global route now holds back 0.5 of M2 and 0.45 of M3
and only 0.15 of M4 to M6 (``flow/rcu_port/grt.tcl``, read before global
route only, so placement is unchanged)::

  Layer         Resource        Demand        Usage (%)
  M2              415589        262773           63.23%
  M3              636186        386858           60.81%
  M4              797268        221846           27.83%
  M5              768334        210193           27.36%
  M6              498738         14503            2.91%
  Total          3116115       1096173           35.18%      0 overflow

The wire moved up (M2 demand -23%, M3 -22%, M4 +51%, M5 +104%), total
wirelength rose from 841,905 um to 847,059 um, and there is no overflow.
After global route and its repair (3 setup and 221 hold buffers): WNS 0,
TNS 0, worst slack +3.7 ps (functional constraints), 128,349 cells, 66.4%
utilization.

Detailed route
--------------

At 12 threads from 23:40, peak 43.1 GB. Violations after each pass, against
the last build::

  this build:  39961, 5440, 4218, 370, 160, 90, 59, 39, 17, 17, 6, 5, 5,
               2, 2, 2, 2, 2, 2   (still running after 3 h 45 min)
  last build:  47975, 6654, 5128, 490, 264, 177, 128, 30, 8, 2, 2, 0

The eased pin layers lowered every early pass (first pass -17%, fourth
-24%), and the passes to 17 violations took 2 h 25 min. The last two
violations then held through six passes of 3 to 12 minutes each, and the
router was still on them when this record was written, so no routed
database, fill, final report, GDS, views or signoff run came from this
build. The two violations were not located: the router writes its report
only at the end.

Next: a pass limit on detailed route, so that a run ends with its routed
database and the last violations are repaired by the scripted ECO on it;
and the scan hold repair of the tree stage looked at again, since its
9,484 buffers (8% of the cells) make most of the congestion on the pin
layers.
