Top: scan enable line, chain-end scan enables, reset assertion arc
===================================================================

Runs of ``rcu_top`` from synthesis to the tree stage (``make rcu_top-cts``,
3 threads) on the interim partition views taken from the partition's tree
database (``runs/port_layers.rst``), flow of commits 1f70a00 (first run) and
the scan enable line after it (second run). Placement parasitics, so every
figure here is an estimate. Timing below is read in separate sessions per
mode on ``4_cts.odb`` with the mode pins held, clock wires at M6.

What the last tree run showed
-----------------------------

Scan hold repair had stopped early (``RSZ-0064``) at -285 ps, with the
worst slack unchanged for hundreds of iterations. The report of the first
run of this record (scan enable still one net) shows why::

  Startpoint: scan_en (input port clocked by scan_clk)
  Endpoint: u_port3 (rising edge-triggered flip-flop clocked by scan_clk)
     1   17.3   30.8   40.7 7229.0 ^ input346/Y (BUFx12_ASAP7_75t_R)
    40   54.7   68.9   43.5 7272.4 ^ wire3945/Y (BUFx16f_ASAP7_75t_R)
     ... 18 more wire and load_slew buffers, 30 to 56 loads each ...
    39   67.4   76.5   83.1 8912.3 ^ wire3874/Y (BUFx16f_ASAP7_75t_R)
               168.6   52.6 8964.9 ^ u_port3/scan_en (rcu_port)
                     -2484.5 8671.0   library setup time
                             -293.9   slack (VIOLATED)

  u_ring_bridge.u_inbound.storage[15]$_DFF_P_/SE   hold -318.3 ps (on wire3945's net)

The resizer had made ``scan_en`` one chain of twenty buffers (1.8 ns) that
carried the partitions' pins and the top's scan enables alike. The
partitions' timing views ask for ``scan_en`` 2.5 ns before their clock pin,
so the chain missed setup at the east partition, and a hold buffer anywhere
on it would have made that worse: hold at the top's late flops could not be
repaired.

The chain-end flops (``scan_end_*``) missed hold on ``SE`` by up to 723 ps
in the runs before. Their ``D`` and ``SI`` are one net, so the scan enable
selects nothing there.

The reset path ``core_rst_n`` through ``u_port3`` to the ring bridge's
return register (-204 ps against the 1,250 ps bound) is the partition view's
arc from ``core_rst_n`` to ``ring_out_valid``: the ring node gates its valid
with the synchronized core reset, whose synchronizer clears asynchronously.

Changes
-------

- ``flow/rcu_top/scan_enable.tcl`` (placement hook): a line of locked
  repeaters (BUFx8, at most 60 um apart) from the ``scan_en`` pin up the
  west lane into the routing band, east along it, and down the channel west
  of each partition to its ``scan_en`` pin: 23 repeaters. The top's own scan
  enables stay on the port's net for the resizer and hold repair.
- ``flow/rcu_top/scan_insert.tcl``: the chain-end flops' ``SE`` is tied low.
- ``constraints/rcu_top.func.sdc``: ``set_false_path -setup -from core_rst_n
  -through u_port*/ring_out_valid``, with its reason in the file (the arc
  carries only the reset's assertion; the registers behind it are cleared
  at every edge while the reset is held).

Results
-------

.. list-table::
   :header-rows: 1

   * - tree stage, estimate
     - first run (one scan_en net)
     - second run (scan enable line)
   * - scan hold before repair
     - -373.0 ps, 7,726 endpoints
     - -374.0 ps, 7,734 endpoints
   * - scan hold repair
     - stops early (RSZ-0064) at -318.3 ps, 57 buffers
     - +15.0 ps, 17,005 buffers
   * - scan setup at ``u_port3/scan_en``
     - -293.9 ps
     - +147.6 ps
   * - scan hold after the functional repair
     - -318.3 ps
     - -92.0 ps (2,532 buffers removed by the setup repair)
   * - functional setup, mode pins held
     - not read
     - -83.7 ps, TNS -660.7 ps
   * - functional hold, mode pins held
     - not read
     - +15.0 ps

Functional setup endpoints after the second run::

  u_pool.u_set_b.gen_engine[1].u_rb_dec.read_done/D      -83.7
  scan_end_6/D                                            -81.3   east partition's chain end, 900 um round the partitions
  scan_end_7/D, scan_end_2/D                              -76.0, -72.7
  u_pool.u_set_a.u_set_gate.u_icg/ENA                     -64.1   was -155.5
  scan_out[3]                                             -33.6

The worst scan hold endpoints are now the stream inputs' first stage
(``u_strm3_fanout.gen_stage[0].skid_word[*]``, -92 ps at FF): tester inputs
at a zero minimum delay against flops clocked 300 ps after the mean, whose
hold buffers the functional setup repair partly removed.

What is left
------------

- The 17,005 hold buffers are the price of the top's tree spread: the set
  trees run from 513 to 1,034 ps and the register tree from 706 to 895 ps,
  so tester inputs at the mean arrival need up to 300 ps of delay at FF on
  every bit. Balancing the top's trees is the fix, not more buffers.
- Global route of this database went into extra iterations (1,869 overflowed
  cells after 10): the resizer's buffers on the ring return from the east
  partition's ``ring_out_*`` pins stand west and east of ``u_port3``
  (``wire2379`` at 541.5 um in the channel, ``wire2380`` at 709.8 um east of
  it), so the net between them runs straight over the partition, where the
  abstract leaves no horizontal layer (capacity 0). The router detoured them
  in its extra iterations (23 cells left after 15). The ring return needs a
  line round the partitions like the scan return's.

Global route of the second run
------------------------------

``make rcu_top-do-5_1_grt`` (3 threads, 50 min): 0 overflow after 20 extra
iterations; M2 16.1%, M3 13.1%, M4 12.4%, M5 5.7%, M6 9.6%, M7 1.2% of the
derated resources in use; 142,448 um2 with the partitions and macros (67%).
Read with global-route parasitics and the mode pins held:

.. list-table::
   :header-rows: 1

   * - global route, estimate
     - setup (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - -152.4 (``scan_end_2/D``)
     - -2,073.6
     - -54.5
   * - scan
     - -57.3 (``u_port3/scan_en``)
     - -57.3
     - -157.1 (set B ``req_wdata[10]/SI``)

Functional setup misses after global route::

  scan_end_2/D, scan_end_7/D, scan_end_0/D, scan_end_6/D   -152.4 .. -121.1  east chain ends, 900 um round the partitions
  strm0_ready (output)                                     -128.8
  u_pool.u_set_a.u_set_gate.u_icg/ENA                      -128.5
  u_pool.u_set_b.gen_engine[1].u_rb_dec.read_done/D        -119.8
  u_ring_bridge.core_in_valid_q/D                          -113.7  ring return from u_port3, detoured by the router

The chain-end and ring-return misses are the length of the return from the
east partition (about 900 um in one core_clk period); the set gate enable
is launched by the core reset synchronizer, clocked at the end of the
register tree (976 ps) while the gate takes the trunk at 281 ps.

Detailed route of the second run
--------------------------------

``make rcu_top-do-5_2_route`` (3 threads, default pass limit): the first
pass ended with 15,014 violations after 47 min at a peak of 14.3 GB. The
run was stopped there so that the partition's finish, GDS and sign-off had
the machine; the top has no routed database or GDS yet.
