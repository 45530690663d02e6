Topaz-RCU specification
=======================

Topaz-RCU is the rate-fallback re-compression unit of a four-port DisplayPort
MST hub. For each of four ports it either passes a compressed stream through
unchanged, or decodes its slices and encodes them again at a lower number of
bits per pixel, so that the stream fits a downstream link that trained below
the stream's demand. A port changes between passthrough and re-encode only at
a frame boundary, and no frame is dropped. The block is in ASAP7 and runs at
800 MHz.

The block is built as two levels. The port partition ``rcu_port`` is hardened
once and placed four times (``u_port0`` to ``u_port3``). The top ``rcu_top``
holds the stream fan-out, a pool of 16 SRAM macros shared by the ports, the
register-ring bridge, the clock muxes and the core clock trunk.

Conformance
-----------

The slice coding below is the project's own definition. It is built from the
coding tools of VESA DSC 1.2a (YCoCg-R, median-adaptive prediction, block
prediction, midpoint prediction and its fallback, indexed colour history,
delta-size unit coding, rate control), but its bitstream syntax, rate control
and chunk rules are simplified and are not bit-compatible with DSC 1.2a. No
DSC conformance streams are available to the project, so conformance with the
standard has not been tested. The reference model (``model/``) implements this
specification, and the testbench holds the RTL to the model bit for bit.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - module
     - contains
     - cells (estimate)
   * - partition
     - ``u_port0`` .. ``u_port3``
     - ``rcu_port``
     - input, switch, two engines, output merge, link crossing, ring node
     - 115,000 (first planned 30,000)
   * - top
     - ``rcu_top``
     - ``rcu_top``
     - stream fan-out, SRAM pool, ring bridge, clock muxes, trunk
     - 23,000 (first planned 15,000)

A partition contains these units:

- ``rcu_strm_in`` registers the 64-bit stream, sends each chunk of a line to
  the decoder rate buffer of its engine (chunk ``s`` of a line to engine
  ``s``), and feeds passthrough words to the output merge.
- ``rcu_switch`` decides the mode of each frame at its frame-start marker,
  opens the engine clock gate, requests a pool set, and holds the input while
  the engines drain before a return to passthrough.
- ``rcu_engine`` (``RCU_ENGINES`` = 2 copies) holds one ``rcu_slice_dec``
  feeding one ``rcu_slice_enc``. Pixels pass between them as 8-bit RGB after
  the decoder's clamp.
- ``rcu_out_merge`` emits the target chunks of each line in slice order, or
  the passthrough words, into the link crossing.
- ``rcu_link_cdc`` is the asynchronous FIFO from core_clk to port_clk and the
  32-bit link output stage.
- ``rcu_ring_node`` holds the port's control, status and picture parameter
  registers.

The top contains ``rcu_strm_fanout`` (two register stages for each stream),
``rcu_pool`` (set allocation, two ``rcu_pool_set``, one interface slice per
macro), ``rcu_ring_bridge`` (ring_clk to core_clk and back) and
``rcu_clock_mux`` at each clock root.

Wrappers, one module each: ``rcu_sram_lb`` (fakeram7_256x256),
``rcu_sram_rb`` (fakeram_256x64), ``rcu_clock_gate`` (ICGx4_ASAP7_75t_R),
``rcu_clock_mux``, ``rcu_sync`` (two-flop synchronizer) and
``rcu_reset_sync``.

Sizing
~~~~~~

``RCU_ENGINES`` is a constant in ``rcu_pkg`` (1 or 2). It is 2, so a port
re-encodes at 800 Mpixel/s, and the pool holds 2 sets x 2 engines x 4 macros.
The partition is instantiated without a parameter override.

The planned sizes were corrected at RTL freeze from the full-size synthesis
of the frozen RTL: 113,420 to 116,769 cells (14,389 um2) for a partition and
about 23,000 for the top, against the 30,000 and 15,000 first estimated. Each
decoder takes about 18,000 cells and each encoder about 25,000, so the
engines hold about 85% of a partition. One engine would bring a partition
near 60,000 cells but halve the throughput to 400 Mpixel/s, below the
requirement, so ``RCU_ENGINES`` stays 2 and the outlines below follow the real
area. The partition's cell ceiling in the sign-off limits is 230,000, twice
the corrected estimate of 115,000. The counts are in the run records.

Rates
~~~~~

An engine takes one pixel every two core cycles, a group of three pixels
every six cycles, with no cycle lost at a line or slice boundary. Two engines
give 800 Mpixel/s per port. Re-encode accepts at most ``RCU_ENGINES`` slices
per line. With one slice per line only engine 0 runs, at half rate. Rates
count the coded pixels of each line, ``3 * ceil(W / 3)``, padding included.
The rate holds while the link, always ready at its clock, takes each line's
target words within the line's period; beyond that the link sets the rate.

The throughput requirement, 800 Mpixel/s for a re-encoding port, is a
sustained rate. It is met when, in steady state, each of the port's engines
takes one pixel every two core cycles, so that no engine ever waits on its
output or on the pool. An engine's steady state runs from the first group of
a frame to its last. The frame's set-up before the first group (the decoder
sizes its chunks and waits for its first chunk) is not part of it.

A rate read at the link over a window has a resolution, and a reading is
given with it. Line starts at the link move with each line's content by tens
of core cycles, although the engines start every line exactly ``6G`` cycles
after the one before. The output merge starts a line once the chunk before
has left and the line's first coded word can be popped, and the word then
waits behind the words ahead of it in the link crossing:

- The chunk before ends ``4 + p`` core cycles and ``L - C`` zero words after
  the engine's last push of its line (``C`` coded words of ``L`` link words,
  ``p`` = 1 for an even ``C``). The zero words leave at the pace of the
  slower of the two clocks.
- The first coded word can be popped once the encoder has completed the
  line's first 64-bit word in its rate buffer, after one to 16 groups (at
  least 4 bits a group), or at the end of a shorter line. The merge may take
  two more cycles after a chunk on the same engine.
- Each of these pushes follows its group by a time ``t``, 14 to 16 core
  cycles in every case we ran (a measured range, not a derived one).
- A word waits in the crossing behind at most the 15 others that the merge
  holds slots for, and the link's backlog of the line before shows there.

The start of a line, measured from the engines' start of it, therefore lies
in a band as wide as the larger of the spread after the chunk end (the
spread of ``t + p`` and of ``L - C`` over the two lines, in periods of the
slower clock) and the spread of the first word's fill (the spread of ``t``
plus two cycles and up to 15 groups of six cycles), plus 17 periods of the
link's clock for the crossing and the stamp. A window between two line starts
is read to within that band, and a reading may fall below 800 Mpixel/s by
no more than it. Over the workload's windows of six lines (2,880 ns) the band
is 144.7 ns, so its reading has a resolution of 40.2 Mpixel/s. A link reading
therefore shows that no more than a few percent is lost; the lost-cycle count
below is what shows that none is.

The requirement is tested in three ways:

- Each engine's steady state is counted in core cycles. A cycle in which a
  group is due but does not start is a lost cycle, counted by its cause
  (encoder back-pressure, line buffer, rate buffer, engine clock gate or
  other). On a port whose link is always ready, no lost cycle is allowed.
- The rate over whole frames is each engine's pixels over the core cycles
  from its first group to the end of its last, summed over the port's
  engines. Its resolution is one core cycle a frame.
- The testbench reads the rate at the link over the windows from the second
  line to the last line of each frame after the first, and prints the
  window's band and resolution beside it. The workload's reading is the
  figure ``port_reencode_mpixel_s``, the lower of the two re-encoding ports,
  with the goal of at least 800. It is read at the link, on 1.6 ns port
  clocks over eight-line frames, with the resolution given above.

The first two need the engines' own signals, which the sign-off testbench
does not reach, so a second testbench (``tests/unit/rcu_rate_tb.sv``) runs
the top testbench inside it and counts them, on the workload run, on run
``cases_a`` and on the rate runs ``rate_chunk``, ``rate_tail``,
``rate_dense``, ``rate_lag``, ``rate_short``, ``rate_unused`` and
``rate_burst`` (three frames each on an always-ready 625 MHz link).

Full load is two ports in re-encode and two in passthrough, every stream at
its full rate. Idle load is all four ports in passthrough.

Stream formats
--------------

Source stream
~~~~~~~~~~~~~

The source stream (``strm_``) carries 64-bit words on valid and ready. A word
is transferred in a cycle where both are high. A frame is sent line by line.
Each line of a slice row holds one chunk for each slice of the line, in slice
order.

- A chunk holds ``chunk_bytes = ceil(slice_width * bpp16 / 128)`` bytes, where
  ``bpp16`` is the source set's bits per pixel in units of 1/16.
- The chunk's bit stream is packed most significant bit first: the first bit
  of a chunk is ``data[63]`` of its first word.
- Every chunk starts on a new word. The last word of a chunk is padded with
  zero bits, so a chunk takes ``ceil(chunk_bytes / 8)`` words.
- ``sos`` is high on the first word of every chunk and ``eos`` on its last
  word (both on a one-word chunk).
- ``sof`` is high on the first word of the frame and ``eof`` on its last
  word.

In passthrough the words are not interpreted, apart from ``sof`` and ``eof``.

Link stream
~~~~~~~~~~~

The link output (``tx_``) carries 32-bit words on port_clk with valid and
ready, ``sof`` on the first word of a frame and ``eof`` on its last.

- Passthrough: each source word leaves as two link words, ``data[63:32]``
  first. ``sof`` goes with the first of the two, ``eof`` with the second.
- Re-encode: each target chunk is packed most significant bit first, starts
  on a new link word, and its last word is padded with zero bits. A target
  chunk takes ``ceil(target_chunk_bytes / 4)`` words, where
  ``target_chunk_bytes = ceil(slice_width * target_bpp16 / 128)``. Chunks
  leave line by line, in slice order within a line.

Slice coding
------------

This section defines the decoder and the encoder. The decoder accepts every
mode below. The engine's encoder uses only MMAP, MPP and MPPF; the reference
model's encoder can also write BP and ICH groups, so that the decoder is
tested in every mode.

Picture and slices
~~~~~~~~~~~~~~~~~~

A picture of ``pic_width`` x ``pic_height`` pixels is cut into slices of
``slice_width`` x ``slice_height``. Both divide the picture exactly. Each slice
is coded on its own. Within a slice every line is coded on its own with an
exact budget of ``8 * chunk_bytes`` bits, so the coded line is the chunk.

Colour space
~~~~~~~~~~~~

Pixels are RGB with 8 bits per component. The coder works in YCoCg-R:

.. code-block:: text

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)

``>>`` is an arithmetic shift. Co and Cg are stored with an offset of 256, as
9-bit values from 0 to 511. Y is 8 bits. The inverse, with the clamp of every
output to 0..255:

.. code-block:: text

   t = Y - (Cg >> 1)
   G = clamp(Cg + t)
   B = clamp(t - (Co >> 1))
   R = clamp(B' + Co)     where B' is t - (Co >> 1) before the clamp

The component ranges are ``max_Y = 255``, ``max_C = 511`` and the midpoints
``mid_Y = 128``, ``mid_C = 256``.

Groups
~~~~~~

A line of a slice is coded in groups of three pixels, ``G = ceil(W / 3)``
groups for ``W = slice_width``. Where ``W`` is not a multiple of three, the
last group is completed with copies of pixel ``W - 1``. These pixels are coded
and reconstructed like others, but the decoder does not output them and does
not write them to its line buffer.

Each group is coded as a mode code followed by the mode's data. Bits are
written most significant bit first.

.. list-table::
   :header-rows: 1

   * - mode
     - code
     - data
   * - MMAP
     - ``0``
     - units Y, Co, Cg
   * - MPP
     - ``10``
     - 9 samples, ``Y0 Co0 Cg0 Y1 Co1 Cg1 Y2 Co2 Cg2``
   * - BP
     - ``110``
     - 3-bit vector ``v`` (offset ``v + 3``), then units Y, Co, Cg
   * - ICH
     - ``1110``
     - three 5-bit history indices, pixel 0 first
   * - MPPF
     - ``1111``
     - 9 samples, in the order of MPP

Coder state
~~~~~~~~~~~

The coder state is reset at the start of every line of a slice:

- ``qp = qp_init``;
- the predicted unit size ``ps[c] = 0`` for each component;
- the rate difference ``diff = 0``;
- the bit count ``used = 0``;
- the colour history is empty (all 32 entries invalid).

Reconstructed pixels of the line above (the previous line of the same slice)
are kept in the engine's line buffer. The first line of a slice uses no line
above.

Quantization
~~~~~~~~~~~~

For a group, ``q = qp`` for every component. A residual ``r`` is quantized
and dequantized as:

.. code-block:: text

   round = (1 << q) >> 1
   Q(r)  = sign(r) * ((abs(r) + round) >> q)
   D(k)  = k << q
   recon = clamp(pred + D(Q(x - pred)), 0, max_c)

Neighbours and MMAP
~~~~~~~~~~~~~~~~~~~

For group ``g`` starting at ``x0 = 3g`` and pixel ``i`` (0..2) at
``x = x0 + i``, per component:

- ``a`` is the reconstructed value of pixel ``x0 - 1`` of the current line
  (the last pixel of the previous group);
- ``b`` is the line above at ``x``;
- ``c`` is the line above at ``x - 1``.

For ``x >= W`` the line above reads as its pixel ``W - 1``.

All three pixels of a group use the same ``a``, so the three predictions
depend only on earlier groups. The MMAP prediction is:

.. code-block:: text

   first line of the slice:  pred = (x0 == 0) ? mid_c : a
   other lines:
     if x0 == 0:  a = b0        (b of pixel 0)
     if x == 0:   c = b
     pred = median(a, b, a + b - c)

MMAP units
~~~~~~~~~~

A unit carries the three quantized residuals ``k0 k1 k2`` of one component.
Its size ``s`` is the smallest number of bits that holds all three in two's
complement (0 when all three are 0; a value ``k`` needs ``n`` bits when
``-2^(n-1) <= k <= 2^(n-1) - 1``).

The predicted size for component ``c`` is ``ps[c]``. The encoder codes a unit
of size ``s_code = max(s, ps[c])``:

- prefix: ``s_code - ps[c]`` zero bits, then a one bit;
- then ``k0 k1 k2``, each in ``s_code`` bits of two's complement (nothing when
  ``s_code`` is 0).

After the group, ``ps[c] = s``, the size that the three values need; the
decoder finds it from the decoded values. Sizes reach 9 bits for Y and 10 for
Co and Cg at ``q = 0``. The decoder counts at most ``10 - ps[c]`` zero bits of
a prefix; the bit after them ends the prefix whatever its value, so
``s_code`` never exceeds 10.

BP
~~

Block prediction takes each pixel from the current line at an offset of
``v + 3`` (3 to 10) to the left: ``pred = recon[x - v - 3]``, or ``mid_c`` where
``x - v - 3 < 0``. Its units are coded as MMAP units, with the same ``ps``.

MPP and MPPF
~~~~~~~~~~~~

Midpoint prediction codes each sample against the midpoint with a fixed size.

.. code-block:: text

   MPP:   qy = q,             qc = q,             sy = 8 - q,      sc = 9 - q
   MPPF:  qy = 8 - mppf_bits, qc = 9 - mppf_bits, sy = mppf_bits,  sc = mppf_bits

   k     = clamp(Q(x - mid_c) with q = qy or qc, -2^(s-1), 2^(s-1) - 1)
   recon = clamp(mid_c + (k << q), 0, max_c)

MPP and MPPF leave ``ps`` unchanged.

ICH
~~~

The colour history holds 32 reconstructed pixels (Y, Co and Cg), entry 0 the
most recent. At the start of a line every entry holds Y = 0, Co = 0 and Cg = 0
and counts as unused. After every group, whatever its mode, its three
reconstructed pixels (pixels beyond ``W`` included) are inserted at entry 0 in
pixel order, each moving the others down by one; the entry at 31 is lost. In
an ICH group each pixel takes the entry of its index from the history as it
stood at the start of the group. An encoder uses only entries filled in the
current line. ICH leaves ``ps`` unchanged.

Costs and the encoder's choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cost of a group is its number of bits, mode code included:

.. code-block:: text

   cost_MMAP = 1 + sum over c of (s_code[c] - ps[c] + 1 + 3 * s_code[c])
   cost_MPP  = 2 + 3 * ((8 - q) + 2 * (9 - q))
   F         = 4 + 9 * mppf_bits       (cost_MPPF)

The engine's encoder chooses for each group, with ``R = 8 * chunk_bytes -
used`` bits left and ``n = G - g`` groups left, this one included:

1. ``mode = MPP`` if ``cost_MPP < cost_MMAP``, else ``MMAP``;
2. if ``cost_mode + (n - 1) * F > R``, then ``mode = MPPF``.

A parameter set is accepted only if ``G * F <= 8 * chunk_bytes``, so the
whole line always fits. After the last group the encoder writes zero bits up to
``8 * chunk_bytes``. The decoder starts every line at the start of its chunk.

Rate control
~~~~~~~~~~~~

After every group, in encoder and decoder alike:

.. code-block:: text

   used += cost
   diff += 16 * cost - 3 * bpp16
   if diff > rc_high:       qp = min(qp + 1, qp_max)
   else if diff < rc_low:   qp = max(qp - 1, 0)

``diff``, ``rc_high`` and ``rc_low`` are signed and in 1/16 of a bit.

Picture parameters
------------------

Each port has a source set (how the incoming stream is coded) and a target
set (how it is coded again). Both have the registers below; their addresses
and the ring's access are in the interface document.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``slice_width``
     - 12
     - pixels, 1 to 2,304
   * - ``slice_height``
     - 16
     - lines, at least 1
   * - ``pic_width``
     - 13
     - pixels; ``slice_width`` times the slices per line
   * - ``pic_height``
     - 16
     - lines; a multiple of ``slice_height``, at least ``slice_height``
   * - ``bpp16``
     - 10
     - bits per pixel in 1/16
   * - ``qp``
     - 12
     - ``qp_init`` [3:0], ``qp_max`` [7:4] (at most 7), ``mppf_bits`` [11:8]
   * - ``rc_high``
     - 16
     - signed, 1/16 bit
   * - ``rc_low``
     - 16
     - signed, 1/16 bit
   * - ``format``
     - 1
     - bit 0 ``convert_rgb``; must be 1

A frame is re-encoded only when the sets taken at its start pass these
checks; otherwise it is passed through and the status register says why:

- source: ``pic_width`` is 1 or 2 times ``slice_width`` (at most
  ``RCU_ENGINES``), ``slice_width`` from 3 to 2,304, ``slice_height`` at least
  1, ``pic_height`` a multiple of ``slice_height``, at least ``slice_height``,
  ``convert_rgb`` = 1,
  ``qp_init <= qp_max <= 7``, ``mppf_bits`` from 1 to 7, ``G * F <= 8 * chunk_bytes``,
  ``slice_width * bpp16 <= 16 * 18,432``,
  ``4 * ceil(chunk_bytes / 8) <= 1,086 + floor(G / 8)`` (the chunk limits
  below) and ``4 * ceil(chunk_bytes / 8) <= 6 * G`` (at most one beat a cycle
  over the line's 6G cycles, half of what the decoder can read);
- target: the same geometry as the source (all four geometry registers
  equal), ``convert_rgb`` = 1, the same ``qp`` and ``F`` rules, and
  ``bpp16`` lower than the source's.

Two chunk limits keep a port at full rate. The stream carries slice 0's
chunk of a line before slice 1's, and each decoder rate buffer holds 1,024
beats (16,384 bits).

A line that fills its chunk is read at the pixel rate. With chunks arriving at
32 bits a cycle, an engine of ``W``-pixel slices at ``b`` bits per pixel needs
``(b / 2) * (2W - W * b / 32)`` bits buffered while the other engine's chunk
arrives. That is 16,128 at 2,304 pixels and 8 bits per pixel, so chunks of up
to 18,432 bits are accepted.

A line coded in few bits is read slowly, and its decoder frees the chunk only
when it skips the unused end. A chunk of ``C`` beats is therefore pushed whole
only once its decoder has popped ``C - 1,024`` beats of it, and the other
engine's chunk waits behind it. The slowest line has groups of 4 bits (MMAP
with every unit at size 0), one beat every 24 cycles. A decoder pops 63 beats
at its line start, so its chunk is in ``24 * (C - 1,087)`` cycles after the
line starts. Engine 1 lags engine 0 by that time, and engine 0's next chunk
follows engine 1's after the same time again, within engine 0's line period of
``6G`` cycles. Hence ``C <= 1,087 + G / 8``. We keep one beat in hand for the
latency of the stream and the pool, so the check takes ``1,086 + floor(G / 8)``
beats. Above the bound a port would lose about 48 cycles a line for every
beat. Together the limits accept 2 x 2,304 pixels at 8 bits per pixel,
2 x 1,536 at 11.9 (``bpp16`` 191) and 2 x 960 at 18.7 (``bpp16`` 299).

The lag that this argument needs is kept by the engines, since a busy first
line would otherwise set it. When ``C`` exceeds 1,087 beats, engine 1 starts
the first group of a frame no earlier than ``24 * (C - 1,087) + 40`` core
cycles after engine 0 starts its own (1,600 cycles at ``C`` = 1,152), and
never before engine 0. Without the wait engine 1 would start about ``C / 2``
cycles behind, as soon as its first chunk is in, and a later flat line of
engine 0 would hold engine 1's chunks in the stream before engine 1's buffer
had run far enough ahead. The wait is part of the frame's set-up, engine 0
never waits for engine 1, and each frame's lag is set from its own first
group. Engine 0's encoder rate buffer then holds at most the coded bits of the
lag plus one chunk's padding time, which the fallback reserve keeps below 512
words.

Frames and switching
--------------------

Mode decision
~~~~~~~~~~~~~

The ring sets the port's requested mode. At each frame-start marker the switch
takes the committed parameter sets and decides the frame's mode. The frame is
re-encoded when re-encode is requested, a pool set is granted to the port,
and the sets pass their checks; otherwise it is passed through. The decision
holds for the whole frame.

Pool sets
~~~~~~~~~

A port requests a set while re-encode is requested, and releases it once re-
encode is no longer requested and its last re-encoded frame has drained. The
pool grants each free set to the lowest-numbered requesting port. A request
that finds no free set stays pending (status bit) and is served when a set is
released. A grant is never taken back while the port holds re-encode.

Return to passthrough
~~~~~~~~~~~~~~~~~~~~~

When frame N is to be passed through after a re-encoded frame N-1, the input
holds frame N's first word (ready low) until the last target chunk of frame
N-1 has left the output merge. No frame is dropped, and the words of two
frames never mix on the link.

Gate enable path
~~~~~~~~~~~~~~~~

The frame-start marker is taken in the input register (edge 1), the switch
decision register follows (edge 2), and the engine gate's latch lets the
first gated edge through at edge 3. The engine clock runs while the port
re-encodes, while it drains, and while the core reset is asserted.

Memories and the pool
---------------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - word
   * - fakeram7_256x256
     - 8
     - line buffer, one for each decoder and encoder
     - 9 pixels of 26 bits (234 bits); 2,304 pixels
   * - fakeram_256x64
     - 8
     - rate buffer, one for each decoder and encoder
     - 64 bits; 16,384 bits

The 16 macros form sets A and B. A set holds the eight macros of one port's
two engines and is granted whole to one port. Each engine has four pool
clients. A client has no address on its wires: the top keeps the counters and
packs the words in an interface slice beside each macro. The interfaces are
given in the interface document.

Every pop returns its data exactly 4 core cycles later: partition output
register, top request register, macro read, top read register, partition
input register. A client issues requests (push, pop or both) at most once in
any two consecutive cycles for a line buffer, so the pending word write takes
the cycle between. A rate-buffer client may push and pop in every cycle, and
every pop takes 32 bits, two 16-bit beats. An encoder's pop is exactly one of
its pushes, so the output merge can write one link word in every cycle, and a
decoder reads up to 192 bits in a group's six cycles, more than the costliest
group.

A coded line often ends well before its chunk does. The decoder's rate-buffer
client then skips the rest of the chunk with one request, which moves the
read count at the top to the next chunk's first beat. The skip travels on the
client's existing pins (clear and pop together, the count on the push data),
so the decoder's client needs no pin for it. The encoder's client needs no request of
its own. The encoder pushes only a line's coded words and the output merge
makes the padding itself, as given under ``rcu_out_merge`` below.

The macros power up with random contents and give X when not enabled. No
engine reads a line before it was written in the same slice, and the top
captures read data only in the cycle after a read.

Unit interfaces
---------------

Inside the partition every unit runs on core_clk (the engines on the gated
engine clock) with the synchronized core reset, which is synchronous and low
active (``rst_n``). The parameter sets reach the units as ``rcu_pkg::pset_t``
and stay stable from a frame's start to the end of its drain.

Pool timing seen by a unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder, the encoder and ``rcu_strm_in`` drive their pool requests
straight from registers, which are the partition output registers, and read
data arrives through the partition input registers in ``rcu_port``. Read data
is therefore at the unit's ``*_rdata`` input in cycle ``t + 4`` for a pop that
was high at the unit's output in cycle ``t``.

``rcu_slice_dec``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - engine clock, synchronous reset
   * - ``cfg``
     - in
     - ``pset_t``
     - source set
   * - ``frame_start``
     - in
     - 1
     - one-cycle pulse: a frame of ``pic_height`` lines begins
   * - ``busy``
     - out
     - 1
     - from ``frame_start`` until the frame's last pixel has left
   * - ``rb_beats``
     - in
     - 12
     - 16-bit beats written to the rate buffer and not yet popped or skipped,
       two's complement; negative while a skip is ahead of the writes
   * - ``rb_pop``
     - out
     - 1
     - pop two beats; at most one pop a cycle, only while ``rb_beats`` is
       above the beats of the pops still in flight. Also high in the cycle after ``rb_skip``, for the
       skip
   * - ``rb_skip``, ``rb_skip_beats``
     - out
     - 1, 11
     - skip the next ``rb_skip_beats`` beats; one cycle. ``rb_pop`` is low in
       that cycle, high in the next for the skip itself, and low in the one
       after
   * - ``rb_rdata``
     - in
     - 32
     - popped beats, the first in bits 31:16
   * - ``lb_push``, ``lb_eol``, ``lb_wdata``, ``lb_pop``, ``lb_sol``,
       ``lb_rdata``
     - out/in
     - 1, 1, 26, 1, 1, 26
     - line buffer client
   * - ``enc_space``
     - in
     - 1
     - the encoder can take two more groups; the decoder starts a group only
       while it is high
   * - ``pix_valid``, ``pix_sol``, ``pix_rgb``
     - out
     - 1, 1, 24
     - decoded pixel ``{R, G, B}``, at most one every two cycles; ``pix_sol``
       on the first pixel of a line

The decoder takes every line's chunk as ``4 * ceil(chunk_bytes / 8)`` beats and
discards the bits after the line's last group. It pops two beats at a time
and keeps up to 64 beats from its read position on. Its pops bring up to 32
bits a cycle, a third more than the costliest group needs, so a run of costly
groups never empties the window. Pixels beyond ``slice_width`` are not output
and not pushed.

No group costs more than 129 bits: BP with three units of size 10 at a
predicted size of 0 costs 3 + 3 + 3 x 41, MMAP at most 124, MPP 80 and MPPF
67. While ``n`` groups of a line are still to be parsed, the line ends within
``n * 129`` bits of the read position. Once ``n`` is at most 6 and the popped
beats reach that bound, the decoder skips the rest of the chunk in one
request. The next chunk's beats then take the window's places from the bound
on, rounded up to an even beat and at most 51 beats ahead, so at least 13
places are free. The pop that would end the chunk waits until the line's last
six groups have begun or the read position is within 32 beats of the chunk's
end, and then while the skip can still cut the chunk, so the unused end of a
chunk never fills the window in place of the next chunk. A line therefore
starts without a lost cycle wherever the previous line ends in its chunk. A
line whose bound reaches its chunk's last beat needs no skip. If the beats
up to the bound have not arrived in time (a source that offers the chunk
late), the rest is skipped once the read position has left the chunk, and
the next line waits for the refill.

``rcu_slice_enc``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``frame_start``, ``busy``
     - as the decoder's
     -
     -
   * - ``cfg``
     - in
     - ``pset_t``
     - target set (the source's geometry)
   * - ``pix_valid``, ``pix_sol``, ``pix_rgb``, ``enc_space``
     - in, in, in, out
     - 1, 1, 24, 1
     - pixels from the decoder
   * - ``lb_push`` .. ``lb_rdata``
     - out/in
     -
     - line buffer client
   * - ``rb_push``, ``rb_wdata``
     - out
     - 1, 32
     - target bits, first bit in bit 31
   * - ``rb_space``
     - in
     - 12
     - 32-bit pushes that the rate buffer can still take
   * - ``chunk_room``
     - in
     - 1
     - the chunk length queue has a free entry; no push without it
   * - ``chunk_done``, ``chunk_words``
     - out
     - 1, 10
     - the line's last push; its coded words ``C``, held from the last coded
       word to ``chunk_done``

A line's coded words are the ``C = ceil(used / 32)`` words that hold its
``used`` bits, the last one completed with zero bits. The encoder pushes them,
and then one zero word when ``C`` is odd, so that every chunk starts on a
64-bit word of the rate buffer. The rest of the chunk is not pushed.

``rcu_engine``
~~~~~~~~~~~~~~

The engine holds one decoder, one encoder and the counts of its two rate-buffer
clients. The decoder rate buffer's push side belongs to ``rcu_strm_in`` and the
encoder rate buffer's pop side to ``rcu_out_merge``; the engine counts both
sides, gives ``rb_beats`` and ``rb_space``, and gives ``rcu_out_merge`` the
encoder's count of poppable 32-bit words (``enc_words``). A beat or word
counts as written 4 cycles after the push that completed its macro word.

The engine also keeps a queue of four chunk lengths. The encoder writes ``C``
with its ``chunk_done``, and ``rcu_out_merge`` takes the entry when it has
finished the chunk. ``chunk_room`` is low while the entries, the one being
written included, are all in use. The merge keeps a registered copy of each
engine's length, which is current 2 cycles before that chunk's last word can
be popped, so it never pops into the next line's words.

A skip request of the decoder goes to ``rcu_strm_in``, which drives the clear
and push data of the decoder's client. In the next cycle the client's pins
carry the skip (``rb_dec_clear`` and ``rb_dec_pop`` high, the beats in
``rb_dec_wdata[10:0]``), and the push of that cycle waits one cycle. The
count takes off the skipped beats in that cycle, from both the readable beats
and the occupancy.

``rcu_out_merge``
~~~~~~~~~~~~~~~~~

The merge emits a frame's chunks line by line, in slice order, each as
``L = ceil(target_chunk_bytes / 4)`` link words. It pops the chunk's ``C``
coded words from its engine's rate buffer, one a cycle, and writes a link word
with every pop. The remaining ``L - C`` words are zero and are made in the
merge, one a cycle, without a pop. A chunk's first word follows the last word
of the chunk before in the next cycle, so the merge writes one link word in
every cycle while words are readable and the link crossing has room. The link
stream is the same as if every chunk had passed through the rate buffer whole.

When ``C`` is odd, the encoder's zero word is popped without a link word while
the next chunk is popped from the other engine, so both encoder rate buffers
may be popped in one cycle. A chunk does not start on an engine until that
engine's zero word has been popped, and the frame ends only after the last of
them, so every pushed word has been popped when ``frame_done`` goes out. After
taking a length the merge does not pop that engine in the next cycle, nor
either engine in a frame's first cycle. With two slices a line this costs no
cycle. With one slice a line each chunk costs one cycle, within that mode's
half rate.

Every link word, coded or zero, holds a slot of the link crossing from the
cycle that issues it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - core_clk
     - hub clock generator, north pin
     - 1.25 ns
     - engines, pool, partitions' core side, top
   * - port0_clk .. port3_clk (partition: port_clk)
     - port's transmit PHY, south pins
     - 1.6 ns (625 MHz) to 10 ns (100 MHz)
     - link side of the crossing
   * - ring_clk
     - management controller, west pin
     - 20 ns
     - ring side of the bridge
   * - scan_clk
     - tester, west pin
     - 10 ns
     - scan shift

The clocks are asynchronous to each other. In scan shift the clock mux at each
root selects scan_clk under ``scan_mode``.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
``rcu_reset_sync``: ``core_rst_n``, ``portN_rst_n`` (partition ``port_rst_n``)
and ``ring_rst_n``. Valid and ready outputs are low while the logic behind
them is in reset. The link output stage enters a port reset at the first
port_clk edge after ``portN_rst_n`` falls, so ``portN_tx_valid`` falls at
that edge; with ``portN_rst_n`` low from power-up it is low from the first
port_clk edge. The synchronized core reset is ORed into every regional gate
enable, so gated logic is clocked through reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 200 ns
     - clears every core_clk register of the block: inputs, switch, engines,
       pool, ring nodes. Ring registers return to their reset values. The
       link crossing's port side is cleared with it. The link loads no word
       after the fifth port_clk edge after ``core_rst_n`` falls, and a word
       it offers is held until taken. After the release a port takes its
       first frame once its link crossing is up again, about three port_clk
       and six core_clk cycles later, so every frame taken reaches the link.
       The ring bridge drops every flit sampled while ``core_rst_n`` is low
       and serves every message whose header is sampled at a later ring_clk
       edge.
   * - ``portN_rst_n``
     - 200 ns
     - clears port N's link side and cuts only the frame on the link, the
       one whose first word ``portN_tx_valid`` has offered, taken or not,
       and whose last word the link has not taken. ``portN_tx_valid``
       falls at the first port_clk edge after ``portN_rst_n`` falls, and a
       word offered up to that edge may be taken there. The crossing drops that
       frame's remaining words after the release. Every other frame that the
       port has taken, including one taken before the core side saw the
       reset, is kept and leaves after the release. The port
       takes no new frame until its crossing is up again, a few port_clk
       cycles after the release, so its stream waits meanwhile. The port's
       mode and registers are kept.
   * - ``ring_rst_n``
     - 400 ns
     - clears the ring side of the bridge. The core side drops flits in
       flight. A message whose header is sampled at the first ring_clk edge
       after ``ring_rst_n`` rises, or later, is served. The bridge passes a
       data flit only after a header that it has passed since the reset, so
       the nodes never join a stray data flit to a header from before it.

The lengths cover two synchronizer stages and the clear at the slowest clock
involved (port_clk at 100 MHz, ring_clk at 50 MHz), with margin.

The link crossing is cleared by a handshake. A core reset reaches the port
side through a synchronizer, the port side stops reading and clears its
pointer, and only when that acknowledgement is back does the core side clear
its write pointer, so the link never reads a stale entry. A port reset leaves
both pointers alone. The core side goes on writing while there is room, the
port side stops reading, and after the release it reads on from where it
stopped, dropping words up to the next first word. The reset is asserted
asynchronously, at any phase of port_clk, so it reaches the port side
through one port_clk register that samples it: the output stage, the read
pointer's enable and ``tx_valid`` all take the reset from that sample and
act at the same edge, and no register that the reset keeps reads the reset
itself. A word that the stage read at the edge where the sample falls was
never offered. If it is a first word, the stage keeps it and nothing is
dropped, so it leads the next frame after the release; any other word is
dropped with the rest of the frame on the link. The switch takes no frame
while the port side is down.

The ring bridge has no handshake. A reset clears its own side's halves of both
FIFOs at once. The other side holds its halves clear while its synchronizer
shows the reset, and a cleared pointer reaches it one register stage after
that synchronizer, so it never reads an entry of the old lap. Flits are taken
from the first ring_clk edge after either release, because the reset's
minimum length has let the other side clear. Nothing is replayed or
repeated.

A release passes the two stages of the domain's synchronizer, so at the top
every ``strmN_ready`` is still low at the first three rising edges of
core_clk after ``core_rst_n`` rises. In scan mode the synchronizer is
bypassed and the pin drives the reset directly, so that the tester controls
it.

The testbench asserts each reset alone and all resets together at their
minimum lengths, in mid-traffic and in each cycle of a transfer between
clocks, and checks the release at every core reset. Both runs of the
minimum-length test (``+test=minreset``) also start every register and
memory of the design at a random value, with different seeds (Verilator's
random initialization, ``+verilator+rand+reset+2``). Each port must then
re-encode its first frame after the power-on reset bit-exact, which an
engine whose clock gate stayed shut through the reset cannot do.

Floorplan
---------

Partition ``rcu_port`` is square at 58% utilization, M1 to M6. Its cells
after the scan swap take about 15,035 um2 (the swap adds 4.5% to the
synthesized area), which needs a core of 161.0 um, rounded up to the 2.16 um
row and track grid to 162.0 um. With a margin of 1.08 um the die is
164.16 um square (die_area_um2 26,949). North has ``core_clk`` at the centre, the
stream and the pool clients; south the link, ``port_clk`` and ``port_rst_n``;
west the ring input, scan inputs and resets; east the ring output and scan
outputs. The engines sit in the north half under their pool pins, the link
crossing at the south edge. The crossing is held to a placement region at
the middle of the south edge, 40% of the core wide and tall enough for its
cells at 40% density. The clock gates, tree buffers, balance pads and hold
buffers that the tree stage adds for the crossing join the region, so that
they do not crowd the rows just above it.

The top ``rcu_top`` is M1 to M7, 731.92 x 365.76 um (2.00:1, die_area_um2
267,707 against the goal of 270,000). Its width is the partition row (four
partitions and three channels of 9.6 um, within the 12 um allowed, 685.4 um)
plus 46.5 um for the west edge's ring and scan logic and the east margin.
Its height makes the outline 2:1 and lies on the M5 and M6 track grids. From
north to south:

- north strip, 8 um: stream pins above their partitions, ``core_clk`` at the
  centre, the first stream stage and the trunk root;
- SRAM band, 84 um: eight mirrored macro pairs (set A MY, set B R0) around
  their channels, four line-buffer columns of 2 x 33.25 + 12 um and two
  rate-buffer columns of 2 x 16.72 + 10 um stacked two high, about 401 um;
- routing band, 46.0 um: second stream stage, pool buses, trunk branches,
  ring return, scan;
- partition row: four partitions of 164.16 um, R0, with 9.6 um channels,
  685.4 um in all;
- south strip, 63.6 um: each port's clock mux and port buffers.

In each rate-buffer column the encoder pair sits 0.048 um lower than the
decoder pair above it. The macro obstructs M4 over its whole outline, and
the technology LEF spaces such wide metal 0.072 um from any shape, while the
decoder macro's lowest M4 pin (``rd_out[0]``) stands 0.048 um above its own
edge. Abutted, the two broke that spacing once in every column, which left
four markers on every routed top. The gap is the rest of the spacing rounded
up to the 0.048 um M4 pitch, so the pins stay on their tracks.

Band heights
~~~~~~~~~~~~

The outline grows from the 294.48 um of the fifth routed top (run F) to
365.76 um. We shared out the 71.3 um by where run F's wires and cells
crowd. Wires were read from its global route as guides in each 0.57 um cell
of the routing grid against the layer's tracks in that cell, and cells as
cell area against row area, both averaged over each region.

.. list-table::
   :header-rows: 1

   * - region
     - run F height (um)
     - cells / rows
     - busiest layer, guides / tracks
     - new height (um)
   * - north strip, over the SRAM band
     - 8.0
     - 22%
     - M2 20%
     - 8.0
   * - SRAM channels, line buffers / rate buffers
     - 84.0
     - 53% / 73%
     - M3 53% / 66%
     - 84.0
   * - routing band, under the SRAM band
     - 31.4
     - 16%
     - M4 46%
     - 46.0
   * - routing band, under the rate-buffer columns
     - 31.4
     - 30%
     - M4 63%, M2 63%
     - 46.0
   * - partition channels, west and east margins
     - \-
     - under 2%
     - under 5%
     - \-
   * - south strip
     - 6.9
     - 0.5%
     - under 2%
     - 63.6

- The routing band is the only region whose wires crowd. The pool
  crossbar's signals cross it (880 at the frozen RTL, and 128 more read-data
  nets from the encoder's 32-bit pops), and under the rate-buffer columns, where
  the set buses meet the client buses, M4 carries 63% of its tracks. The
  global router leaves 74% of M4 to signals once the grid is taken out, so
  that is 85% of the usable tracks. Brought to 60%, the same demand needs
  31.4 x 85 / 60 = 44.5 um.
- The SRAM channels hold the interface slices and are the fullest rows.
  Their height is the macros' 84 um, and a line-buffer channel is already
  at the 12 um limit, so they cannot be given height directly. Their slices
  spill out of the channels' south ends into the routing band, whose rows
  there serve them.
- The north strip, the south strip, the partition channels and the margins
  need no more height.
- The 2:1 outline leaves about 58 um beyond that need, which no region
  asks for. It goes to the south strip, where it lengthens only the routes
  of the port clocks, the links and the scan lines to the port clock muxes
  between the south edge and the partitions. In the
  routing band it would lengthen the paths that cross the band: the trunk's
  drops to the partition pins, the ring return, whose lane runs along the
  band's middle, and the pool's wires between the partitions and the SRAM
  columns.

Both places were tried on the same netlist and flow (runs H and I of the
floorplan record), each through the tree stage and global routing:

.. list-table::
   :header-rows: 1

   * - item
     - run F, 31.4 um band
     - run H, 102.7 um band
     - run I, 46.0 um band
   * - partition clock pins at the tree stage
     - 250 to 252 ps
     - 273 ps
     - 255 ps
   * - M4 guides under the rate-buffer columns
     - 63%
     - 17%
     - 44%
   * - M3 guides in a rate-buffer channel
     - 66%
     - 62%
     - 58%
   * - global-route stage
     - passes
     - stops on two clock nets over a partition
     - passes
   * - func setup / hold after global routing
     - -19.5 / +14.7 ps
     - -77.9 / +12.5 ps
     - +7.0 / +13.5 ps
   * - scan setup / hold after global routing
     - +333.4 / -60.7 ps
     - +603.8 / +8.7 ps
     - +32.5 / +9.6 ps

Run H's global-route figures come from the stage run again with three of
the register tree's buffers moved out of a partition channel. Its worst
path is the ring return, 36 um longer on its east leg and launched 22 ps
later. Run I's band holds M4 at 44% under the rate-buffer columns, 59% of
the usable tracks, which is the 60% the band was sized for. Its smallest scan
setup margin is on the ``scan_en`` line into ``u_port3`` (+32.5 ps), which
carries 16 hold buffers from the tree stage's scan-mode repair.

The physical runs before the RTL freeze were made on the partition of
commit 944f7e7 (13,757 um2 of cells, 157.68 um square) and a top of
706 x 288 um. From the frozen RTL up to run F the top was 731.92 x
294.48 um.

Power grid
----------

The top's grid has M1 and M2 rails on every row, M5 straps upright every
5.4 um (0.12 um wide, VSS and VDD 0.072 um apart), M6 straps across every
5.4 um and M7 straps upright every 10.8 um, which are the block's supply
pins for the hub's grid above. M5 straps every 2.16 um over each SRAM pick
up its M4 rails, and the M7 straps cross each partition's M6 pins. The top's
share of the static drop is 1.5% per rail, with 3 mW drawn by each 256x256
macro and 1.5 mW by each 256x64 macro.

The SRAM channels carry the interface slices and the set trees' leaf
buffers on short rows (10 um and 8 um between the row halos), which the
5.4 um pitch does not cover at both ends. In run F the VSS strap at a
rate-buffer channel's west end fell 0.19 um outside its rows, so their
rails drew the current of five leaf buffers 5.2 um along M1 and M2, and the
drop there reached 1.642% on VSS. Each channel now has M5 pairs on a 1.8 um
lattice that shares the core straps' origin, wherever a pair lies wholly
over the channel's rows, and M7 pairs over it on a 5.4 um lattice. No rail
end in a channel is then more than 1.8 um from a via to M5, and the current
rises to M7 inside the channel.

The flow's own estimate (``make rcu_top-ir``: typical corner, the timer's
default activity, the macro figures above and 20 mW for each partition) on
the tree stage's database:

.. list-table::
   :header-rows: 1

   * - database
     - worst VSS node at the top's cells
     - worst VDD node at the top's cells
   * - run F
     - 4.10 mV (0.59%), rate-buffer channel, (385.6, 245.7) um
     - 2.30 mV (0.33%)
   * - run F with this grid
     - 1.35 mV (0.19%), west margin; 1.11 mV (0.16%) at run F's worst node
     - 1.30 mV (0.19%)
   * - run H
     - 1.05 mV (0.15%); 0.61 mV (0.09%) in the channels
     - 1.07 mV (0.15%)
   * - run I
     - 1.13 mV (0.16%); 0.63 mV (0.09%) in the channels
     - 1.13 mV (0.16%)

The estimate finds run F's worst node where signoff did, at about a third
of signoff's figure, since signoff draws each cell's power from its own
power analysis. The worst node of either net is a partition's own pin node
(3.51 mV), which stands for the partition's grid. Signoff's ir check has
not been run on the new grid, which needs a routed top.

The partition's grid has M1 and M2 rails under every row and M5 straps
upright and M6 straps across in VDD and VSS pairs every 5.76 um, each strap
centred on a routing track of its layer (5.76 um is 120 M5 and 90 M6
track pitches); its M6 straps are its supply pins, which the top's M7
straps cross.

Clock trees as built
--------------------

The partition's core_clk tree is designed by the flow ahead of the tree
builder (``flow/rcu_port/clock_tree.tcl``):

- The engine gate stands at the core_clk pin and takes the pin's net with no
  buffer in between.
- The engine gate drives a root buffer at the centre of the 286 fine-grained
  gates of the engines, which feeds one buffer at the centre of each
  quadrant's gates and one at the centre of each sixteenth. The last level
  drives the gates' clock pins. Each buffer is sized from the star wire and
  the pins it drives.
- Every fine-grained gate stands at the centre of its registers.
- The engine gate's own registers, the free registers and the 35 free gates
  each hang on a root buffer beside the gate or the pin.
- The tree builder builds only the leaf trees: below those roots and below
  every fine-grained gate.
- Each branch that comes out early is then padded to the mean arrival below
  which 90% of the registers lie (``flow/rcu_port/clock_balance.tcl``). A
  gated branch is padded after its gate, so its pad stops with its clock.

The fine-grained gates keep the size synthesis gives them (ICGx1). Their
banks range from 10 to 832 registers, and the largest need three leaf levels,
which sets the latest branches. With the pin driven as in the top (the
trunk tap's BUFx12f), the registers arrive at the tree stage at 310 to 378
ps at SS and 190 to 252 ps at FF on placement parasitics
(``runs/port_clock_tree.rst``). The partition's constraints drive every input
with a BUFx2, as the sign-off limits do, which puts every arrival in the
partition's own timing about 52 ps later at SS. Both are against 551
to 624 ps for the tree builder's own tree on the same estimate, whose routed
mean signoff read as 485 ps. The port_clk tree has some 60
registers and stays short: the top's tx budgets count from the port clock
pin, so every picosecond of port_clk insertion is spent from them (an
earlier build padded the tree to the core_clk mean for scan shift, which
cost the top about 600 ps of its 832 ps tx budget). In scan shift both pins
carry scan_clk, and the partition's scan constraints take the port_clk pin
that much later than the core_clk pin: the port_clk pin's copy of scan_clk
is a clock of its own, ``scan_port_clk``, with the same waveform, timed
together with scan_clk and given a source latency equal to the difference
of the two trees' mean arrivals, measured on the built tree at each corner
(the timer sets a source latency only on a whole clock). The top delivers
that latency (below).
Hold in scan shift is repaired under the scan constraints after the tree
and again on the routed database.

At the top the trunk still brings core_clk to each partition pin at about
250 ps. Its nets carry a non-default rule with double spacing on M6 and M7
and each layer's minimum width: the kit allows only odd multiples of the
minimum width across an M4 to M7 wire (rules M4.W.3 to M7.W.3), so the
planned double width is not drawable, and its deck wants a via as wide as
the M6 or M7 wire it lands on (V5.M6.AUX.2, for one), which the router's
vias are only at the minimum width. The top's own registers and SRAM pins then have to meet the
partitions' registers, not the plan's 490 to 590 ps, so their target is the
partition pin plus the insertion that the partition's view gives, with the
late derate (about 720 ps). Each tree's head is padded until the mean
arrival of its registers, not the middle of their range, reaches that
target, since the port budgets and the port-register skew count from the
mean. The top's registers hang on three kinds of tree.

- The set trees below the two set gates hold most of them and set the mean.
  Each set gate drives a distribution of its own ahead of the tree builder
  (``flow/rcu_top/trunk.tcl``): a root beside the gate, one buffer for each
  half of the band and one at the centre of each SRAM column's loads. Below
  a column, the slices' ungated registers hang on a root at their centre,
  and the fine-grained gates, each moved to the centre of its own registers,
  are driven in stretches of at most 28 um of the column by one buffer
  each. The tree builder makes only the trees below those roots and gates.
- Both register stages of the four streams, the top's port registers on
  the stream interface, hang on a stream tap in the routing band, with one
  buffer for each half of the die and one at the centre of each stream's
  registers, so that the streams lie at the same wire length from the tap.
- Every other register, the scan hops' lockup latches and the chain-end
  flops included, hangs on the register tap in the routing band.

The register tree is padded to a target 60 ps earlier than the set trees',
and the stream tree to one 60 ps later, from how far each came out from its
estimate after routing on the third and fourth routed tops. Leaf nets whose
registers spread along the routing band over more than 40 um are cut into
groups no wider than that, each with a copy of the leaf's driver, so that
no leaf wire sets the clock transition. The bridge registers that
take the ring's return from the east partition are clocked 120 ps after
the set trees' target, on branches of their own, because the return crosses the
die and the paths they launch have time to spare. Each port clock mux keeps its functional input
short. Its scan branch is padded until the
partition's port_clk pin arrives after its core_clk pin by the difference
of the two insertions that the partition's view gives (with the late
derate), which is the latency that the partition's scan constraints assume.
scan_clk enters on the west edge and reaches the core clock mux through a
line of repeaters. The ring and port clock muxes take their scan input from
the root of the top's register tree, through one buffer there and a line of
repeaters each, so that in shift their trees follow the trunk at every corner; the
port branches are then padded to the offset above, and the ring branch
until the bridge's ring-side registers arrive with the top's core_clk
registers. The bridge's crossings are same-clock paths in shift.
The routed top of run R2 on the signed-off partition
(``runs/top_route6.rst``) measures each segment of the budget at SS as
follows (own clock reports and flat check, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - segment, SS
     - budget (ps)
     - measured (ps)
   * - core_clk pin to each partition pin
     - 250 to 270
     - 233.7 to 256.3
   * - core_clk pin to each set gate clock pin
     - 265 to 295
     - 271.1, 271.2
   * - regional gate clock pins, flat
     - within 40
     - 233.9 to 271.2 (37.3)
   * - partition pin to any flop
     - 240 to 320
     - 332.5 to 428.2
   * - core_clk pin to any top flop or SRAM clock pin
     - 490 to 590
     - 488.0 to 793.2
   * - every core_clk flop and SRAM pin, flat
     - 490 to 590, skew 100
     - 488.0 to 793.2, skew 305.2

The pins and gates meet their rows. With the pins at 234 to 256 ps, the
flat cap leaves the partition at most 333 ps from its pin, and the 100 ps
of flat skew at most 77 ps of its own spread, so the partition's row stays
as planned and its tree, at 332.5 to 428.2 ps, is what misses it. The
top's own rows are set by the partition: its registers must sit within the
partitions' window, so the set and stream trees' target moves with the
partition's insertion. The latest top registers are the ring bridge's
return capture registers (793.2 ps), padded past the set trees by the
flow, and the earliest the control registers of stream 3's distribution
(488.0 ps).

With the synthesis of commit 6059417 (every RTL register kept), the
partition's cells take about 15,500 um2 after the scan swap, 59% of the same
162.0 um core.

RTL freeze
----------

The RTL is frozen at commit 8a572b6 (``rtl/`` unchanged since). Both levels
are built again from it on the outlines above. A change to the design after
the freeze is a patch under ``eco/`` that make applies to a copy of the
project in ``build/eco``, from which both levels are laid out again on the
same outlines and judged by ``signoff/rcu_port_eco.toml`` and
``signoff/rcu_top_eco.toml``.

The patch ``eco/resets_and_rates.patch`` is the design of record. It keeps
every frame that a port takes after a reset (a port reset cuts only the
frame on the link), serves ring messages from the first
ring_clk edge after either reset, drops a data flit that follows no header
after a ring reset, skips a decoder chunk's unused end early and holds the
chunk's last pop for that skip, adds the source check's second chunk limit,
and widens both rate-buffer clients' pops to 32 bits. An engine's pool
clients then use 246 signals and a partition's 492 (494 with the set
request and grant), against the 220 and 440 planned. The top's routing band
carries 256 more read-data nets, all of them to the two rate-buffer
columns.

Modes
-----

``func`` has ``scan_mode`` and ``scan_en`` at 0. ``scan`` has ``scan_mode``
at 1 and ``scan_en`` free, with scan_clk alone, so that it times shift and
capture together. Holding ``scan_en`` at 1 would leave the gated registers
untimed: the kit's clock gate has two conditional falling CLK to GCLK arcs
and one unconditional arc, and with SE constant the timer takes the
unconditional arc for the default and disables it, so no rising edge passes
the gate. Every flop is a scan flop except synchronizer first stages.
Every clock gate's test enable is on ``scan_en``. Each level has 8 chains; at
the top external chain ``i`` passes the top's chain ``i``, then chain ``i``
of ``u_port0`` to ``u_port3``, and ends in one more scan flop,
``scan_end_i``, so that the ``scan_out`` pin sees only that flop's launch.
Nothing reads ``scan_out`` in functional mode, so the paths into these
flops are false there; the functional constraints prove, as they are read,
that each end flop reaches no endpoint but its own ``scan_out`` pin. The
900 um return from the east partition is timed in scan mode against
scan_clk.
