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

ECO review
----------

The faults found in the routed design after the RTL freeze, and a second
reading of the changed specification by a reader who had only the
requirements, the architecture and the two documents, are below. The fixes
are in ``eco/resets_and_rates.patch``. "ECO copy" means the bench of
``signoff/rcu_top_eco.toml`` or the rate testbench, run on the patched copy
in ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - One-word frames offered through a 200 ns core reset on 3.33 ns and
       10 ns port clocks: frames taken from the fourth edge after the release
       never reach the link, because the crossing stores nothing until it is
       up again.
     - high
     - The switch takes a frame only while the link crossing is up, after
       either reset.
     - bench test ``restart`` (in the last bench run): fails on the frozen
       RTL (58 errors), passes on the ECO copy
   * - E2
     - A ring read whose header arrives at ring edges 1 to 6 after a ring
       reset, or just after a core reset, is never answered: the clear
       handshake holds the inbound FIFO shut.
     - high
     - The bridge has no handshake. Each reset clears its own side, the other
       side holds its half clear while it sees the reset, and flits pass two
       input stages, as many as the reset synchronizer.
     - bench test ``ring_restart``: fails on the frozen RTL (15 reads not
       answered), passes on the ECO copy
   * - E3
     - A write's data flit in the bridge when the ring reset falls: a lone
       data flit after the reset joins the node's open header and writes
       port 1's SRC+6.
     - high
     - The bridge passes a data flit only after a header it has passed since
       its clear.
     - bench test ``ring_stray``: fails on the frozen RTL, passes on the ECO
       copy
   * - E4
     - 2 x 960 at ``bpp16`` 307, flat picture coded in MMAP: chunks larger
       than the decoder rate buffer run the two engines one after the other,
       about 490 Mpixel/s.
     - high
     - Second chunk limit, ``C <= 1,086 + floor(G / 8)`` beats, refused with
       a status bit above it.
     - rate test ``rate_chunk``: case ``bigchunk`` refused with passthrough
       intact and case ``fullbuffer`` with no lost cycle on the ECO copy
       (35,241 and 510 lost cycles on the frozen RTL)
   * - E5
     - 2 x 300 at ``bpp16`` 200, flat: a coded line that ends more than 54
       beats before its chunk costs about 17 cycles a line (777 Mpixel/s).
     - medium
     - The decoder skips a chunk's unused end once the groups still to come
       are certain to lie in the beats it holds (at most 6 groups of at most
       129 bits).
     - rate test ``rate_tail``: 510 lost cycles on the frozen RTL, none on
       the ECO copy
   * - E6
     - 2 x 600 at target ``bpp16`` 290 on a 625 MHz link: the output merge
       writes a link word every second cycle, 16 bits a cycle, 706 Mpixel/s.
     - high
     - The encoder's rate-buffer client pops 32 bits, one link word a cycle.
       An engine's pool clients use 230 signals, against 220 planned.
     - rate test ``rate_dense``: 2,535 lost cycles on the frozen RTL, none
       on the ECO copy
   * - E7
     - The specification bounded line starts at the link to one core cycle;
       flat and mixed pictures move them by up to 46 cycles.
     - medium
     - "Rates" gives the band of line starts with every term that moves
       them (the chunk before, the fill of the line's first rate-buffer
       word, the wait in the link crossing), and every link reading prints
       its resolution from it. The band is wide (40.2 Mpixel/s on the
       workload), so the lost-cycle count carries the requirement.
     - every link reading of the bench and the rate testbench
   * - E8
     - 2 x 2,304 at ``bpp16`` 128 (``C`` = 1,152), a busy first line and a
       flat left half of slice 0 later: engine 1 starts only about 570
       cycles behind engine 0, and the flat line holds its chunk in the
       stream, 974 cycles lost.
     - high
     - Engine 1 starts a frame's first group at least
       ``24 * (C - 1,087) + 40`` cycles after engine 0.
     - rate test ``rate_lag``, case ``lagchunk``: no lost cycle on the ECO
       copy; 1,016 cycles lost by engine 1 with the lag off. It covers the
       lag of a run's first frame, since later frames inherit one
   * - E9
     - A link that saw a core reset reads stale entries if the write pointer
       clears before the port side stops.
     - high
     - None needed in the design: the link crossing keeps its handshake on
       assertion. The specification now describes it and the bridge's
       argument separately.
     - bench runs ``reset`` and ``minreset`` and test ``restart``
   * - E10
     - Messages cut by a reset, and a release within a flop's setup time of a
       ring edge, were not excepted in the interface document.
     - medium
     - The interface document states both.
     - document only
   * - E11
     - A line of 4-bit groups followed by 150 MMAP groups of 91 to 120 bits
       (2 x 2,304 at ``bpp16`` 128): the decoder pops 16 bits a cycle, 96 a
       group, and loses about 35 cycles a line.
     - medium
     - The decoder's rate-buffer client pops 32 bits, up to 192 bits in a
       group's six cycles (16 more signals an engine).
     - rate test ``rate_burst``, case ``burst``: 2,430 lost cycles before
       the fix, none on the ECO copy
   * - E12
     - 300-pixel slices at ``bpp16`` 935 pass the chunk limits but cannot be
       read at one beat a cycle: 464 of 600 cycles lost.
     - low
     - The check also asks ``4 * ceil(chunk_bytes / 8) <= 6 * G``.
     - model self-test on both sides of the rule; no bench case at the
       edge
   * - E13
     - The 256 new read-data nets (encoder and decoder) land on the two
       rate-buffer columns of the routing band, where the band was sized for
       60% of usable M4.
     - medium
     - None needed: at the first global route of the second patch's top
       (tree stage, interim partition views) the guides take 47.8% of M4,
       39.5% of M6 and 43.9% of M2 under the rate-buffer columns, and 23.1%
       of M4 over the whole band.
     - ``make rcu_top-band-usage`` on the ECO copy; the overflow of the
       top's own global route with the final partition views is still to
       be read
   * - E14
     - One slice a line at 1,536 pixels and ``bpp16`` 192 is refused by the
       second chunk limit, though one engine alone would run it.
     - low
     - Not taken: the limit is the same for one and two slices.
     - open
   * - E15
     - A frame taken in the first core cycles after ``portN_rst_n`` falls
       is lost: the crossing cleared both pointers on the port side's reset
       and dropped every word written before the core side saw it.
     - high
     - A port reset keeps both pointers. The core side goes on writing, the
       port side stops reading and, after the release, drops words up to
       the next first word, so only the frame on the link is cut.
     - bench test ``port_fall`` (frames offered at each core edge from the
       fall, 1.6 and 10 ns port clocks): fails before the fix, passes on
       the ECO copy. The bench now lets a port reset drop only the frame at
       the head of the link
   * - E16
     - A coded line that leaves 53 to 61 beats of its chunk unused costs up
       to 11 cycles: the fetch popped the chunk to its end before the line's
       last groups were known, so no early skip could go out and the unused
       end filled the window.
     - medium
     - The pop that ends a chunk waits until the line's last six groups
       have begun or the read position is within 32 beats of the chunk's
       end, and then while the early skip can still cut the chunk.
     - rate tests ``rate_short`` (cases ``shortline``, ``shortone``) and
       ``rate_unused`` (unused ends of 50 to 64 beats): 1,122, 324 and up
       to 390 lost cycles before the fix, none on the ECO copy
   * - E17
     - A frame whose first word reaches the port side of the link crossing
       at the first port_clk edge after ``portN_rst_n`` falls is lost: the
       output stage read the word at that edge, since ``port_up`` falls
       only there, while the reset cleared the output registers.
     - high
     - The output stage takes the reset from one port_clk sample of it,
       which falls at that edge together with ``tx_valid``. A first word
       read at that edge was never offered: the stage keeps it through
       the reset, and it leads the next frame after the release (E18).
     - bench test ``port_before`` (one-word frames taken 0 to 40 core
       cycles before the fall on 1.6, 3.33 and 10 ns port clocks): 12
       frames lost before the fix, none on the ECO copy
   * - E18
     - A port reset that falls inside the setup and hold window of the
       link crossing's read pointers corrupts the crossing until the next
       core reset. E17's first fix gated the read and discard enables with
       the asynchronously asserted reset, which does not clear the
       pointers, so the binary pointer and its Gray copy could settle at a
       mix of old and new bits and disagree.
     - high
     - The reset reaches the output stage only through one port_clk
       register that samples it. The stage's registers, the pointers'
       enables and ``tx_valid`` read that sample, so they act at the same
       edge, and no register that the reset keeps reads the reset itself.
     - own check ``reset_keep`` (the partition's RTL through Yosys with
       its registers unmapped): lists ``read_ptr`` and ``read_gray``,
       5 bits each, before the fix and no register on the ECO copy; bench
       tests ``port_fall`` and ``port_before`` on the ECO copy
