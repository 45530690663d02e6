Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added cases S1 to S6. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. "Open" in the last column means that the test or run has not been
made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 960-pixel slices per line send slices 0 and 2 to engine 0, whose
       single line buffer and rate-control context are overwritten, so every
       later line decodes wrongly.
     - high
     - Re-encode accepts at most ``RCU_ENGINES`` slices per line, each at most
       2,304 pixels, and slice ``s`` goes to engine ``s``. Other geometry is
       refused with a status bit and the port passes the frame through.
     - bench runs ``refused`` (4 slices per line refused, output intact)
       and ``cases_a`` (ports 0 and 1) and ``cases_b`` (ports 2 and 3) with
       case ``wide`` (2 x 2,304 bit-exact): pass (signoff runs ``fn_top3``
       and ``fn_port3``)
   * - R2
     - With fill and drain sharing one beat a cycle, 2 x 1,920 slices at
       12 bits per pixel need 4,608 cycles a line against 3,840.
     - high
     - Every pool client pushes and pops in one cycle; rate buffer push 32
       bits, pop 16 bits; the top packs words. The reachable source rate is
       bounded by the chunk limit (S2).
     - bench run ``workload``: 800.0 Mpixel/s at the link, pass; case
       ``hibpp`` in run ``cases_a``: 795.7 Mpixel/s at the link with a
       resolution of 5.2, pass (signoff runs ``fn_top3`` and ``fn_port3``);
       the rate testbench on both runs: no engine loses a cycle in steady
       state, 800.0 Mpixel/s over whole frames at core-clock resolution,
       pass (run folder ``fn_rate2``, ``runs/bench_closure.rst``)
   * - R3
     - One start-of-line strobe restarts both line-buffer counters, so line
       k-1 is stored three pixels off, or ten cycles a line are lost.
     - medium
     - Separate ``lb_sol`` (read side) and ``lb_eol`` (write side, flushes the
       partial word).
     - cases with several lines per slice (``work``, ``odd``,
       ``slices2x``) bit-exact: pass (signoff runs ``fn_top3`` and
       ``fn_port3``); line-buffer contents are not visible at the ports
   * - R4
     - Passing YCoCg-R from decoder to encoder skips the decoder's RGB clamp:
       a white pixel with a Co error of +6 becomes R = 258.
     - low
     - The handoff is clamped 8-bit RGB.
     - case ``white`` bit-exact against the model's separate decoder and
       encoder: pass (signoff runs ``fn_top3`` and ``fn_port3``)
   * - R5
     - Gated engines see no clock during reset, so pool outputs are random
       after release.
     - high
     - The synchronized core reset is ORed into every regional gate enable.
     - bench runs ``reset`` and ``minreset``: both ``minreset`` runs start
       with every register and memory random and re-encode a first frame
       on every port, bit-exact, which caught the core reset left out of
       the gate enable on a scratch copy for most random seeds
       (``runs/bench_closure.rst``); first frame after each
       core reset bit-exact: pass (signoff runs ``fn_top3`` and
       ``fn_port3``)
   * - R6
     - A port reset alone clears only the read pointer of the link FIFO and
       stale words are sent again; a ring reset alone replays register writes.
     - medium
     - Both halves of a crossing are cleared together through a synchronized
       handshake; the link drops core words up to the next frame start; the
       ring drops flits in flight and nodes wait for a first flit.
     - bench runs ``reset``, ``minreset`` and ``sweep`` (each reset at its
       minimum length, swept across a word's and a flit's crossing): the
       link and ring sweeps pass; every core release is checked to hold
       ``strmN_ready`` low for three edges (signoff runs ``fn_top3`` and
       ``fn_port3``)
   * - R7
     - Yosys ``clockgate`` ties the gate's test enable low, so chains lose bits
       in shift.
     - medium
     - A post-synthesis step ties every gate's test enable to ``scan_en``; the
       flow counts gates that are not.
     - ``make check-scan_shift`` on the routed partition and on the placed
       top with four partitions: every chain flushes; with every SE tied low
       all 8 chains fail. The routed top is not run yet. The gates' SE on
       ``scan_en`` also meant that scan-mode timing with ``scan_en`` held at
       1 saw no rising edge through any gate (the timer disables the gate's
       unconditional arc as a default once a conditional arc holds), so the
       scan constraints now leave ``scan_en`` free (``runs/port_rebuild.rst``)
   * - R8
     - Clock budget rows left up to 130 ps of flat skew.
     - medium
     - Partition pins 250 to 270 ps, partition insertion 240 to 320 ps, every
       sink 490 to 590 ps.
     - open: the flat clock check (``make check-flat_clocks``) on the
       routed top of run R2 with the signed-off partition
       (``runs/top_route6.rst``) reads 488.0 to 793.2 ps at SS (skew
       305.2 ps) and a gate window of 37.3 ps, which passes; the
       partition's registers lie 332.5 to 428.2 ps behind its pin
       (``runs/port_tree_route.rst``), and the latest sinks are the ring
       bridge's return capture registers (592.9 to 898.7 ps and a window of
       100.3 ps on run F, ``runs/flat_clocks.rst``)
   * - R9
     - Top port registers near the root sit 76 ps from the mean arrival,
       against 62.5 ps allowed.
     - medium
     - Port registers of each level within 50 ps of the level's mean arrival.
     - open: signoff timing, clocks check. The signed-off partition passes
       (44.8 ps, ``runs/port_eco_swaps.rst``); the routed top of run R2
       (``runs/top_route6.rst``) fails at 110.4 ps at SS, 16 of 572 port
       registers over, the earliest on the control-register branch of stream
       3's distribution at 457.2 ps against a mean of 567.6 ps (87.0 ps on
       run F, 107.8 ps on run E)
   * - R10
     - With partitions flush to the die edge, the south pins cannot be
       reached through the partition's blockage.
     - high
     - A south strip of about 6 um holds each port's clock mux and buffers.
     - top placement on a trial outline: every link pin reaches its
       partition pin, no global-route overflow (run record). On the routed
       top the port clock muxes in the strip take their scan lines down the
       channels, and three core reset branches run along the strip, since no
       wire crosses a partition (``runs/top_route.rst``); routed to GDS,
       lvs passes; the floorplan check holds the strip at 6.912 um and the
       partition channels at 9.6 um (``runs/top_route4.rst``)
   * - R11
     - A line-buffer channel of 10 um cannot hold its interface slices.
     - high
     - No prefetched read word; assembly registers beside the pins in a 12 um
       channel.
     - top placement on a trial outline: slices fill their channels and
       spill a little into the routing band. Routed top of run R2
       (``runs/top_route6.rst``, 2:1 outline): no global-route overflow,
       detailed route clean, and signoff slack passes in both modes at
       every corner, hold at the macro inputs included (run F had 13
       functional hold misses at FF)
   * - S1
     - DSC's substream multiplexer needs about 9 kbit of balance storage per
       encoder for grey noise, which the plan did not provide.
     - high
     - The specification codes each line of a slice as one serial bit stream
       with no substream multiplexing, so no balance storage is needed. This
       departs from DSC 1.2a, as the specification's conformance section says.
     - case ``modes`` (signoff runs ``fn_top3`` and ``fn_port3``) and the
       model's self-test (grey and noisy content)
   * - S2
     - Two 2,304-pixel slices at 24 bits per pixel: the other engine's chunk
       takes longer than a decoder rate buffer can cover, 568 Mpixel/s.
     - high
     - The specification drops the 24 bits per pixel claim and refuses a
       source set whose chunk exceeds 18,432 bits (2 x 2,304 pixels at 8
       bits per pixel), derived in "Picture parameters".
     - bench run ``refused`` with case ``chunklimit`` (one step of bpp16
       over the limit, refused, passthrough intact): pass (signoff runs
       ``fn_top3`` and ``fn_port3``)
   * - S3
     - After a reset of one domain the ring can take a data flit as a header.
     - high
     - A ``first`` bit on the ring; nodes restart a message on it and discard
       flits until one arrives after a reset.
     - bench runs ``ring`` and ``minreset``: pass (signoff runs ``fn_top3``
       and ``fn_port3``)
   * - S4
     - Parameters written during a frame take effect midway, or half-written.
     - high
     - Shadow sets, a ``commit`` bit, both committed sets taken together at
       frame start and held through the drain.
     - bench run ``ring`` (write during a frame, commit with a frame start):
       pass (signoff runs ``fn_top3`` and ``fn_port3``)
   * - S5
     - A YCbCr source (``convert_rgb`` = 0) is decoded as YCoCg-R.
     - medium
     - Not built: the ``format`` register must hold ``convert_rgb`` = 1, and
       other sets are refused with a status bit. YCbCr coding is listed as
       open.
     - open
   * - S6
     - Chunk alignment in stream words is undefined.
     - high
     - Byte order, word alignment, padding and the ``sos``/``eos`` words are
       fixed for both streams in "Stream formats".
     - case ``odd`` (683-pixel slices, chunks that are not whole words):
       pass (signoff runs ``fn_top3`` and ``fn_port3``)
