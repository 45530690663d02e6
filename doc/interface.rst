Topaz-RCU interface
===================

This document gives what is seen at the block's ports and registers. The
stream formats and the slice coding are in the specification.

Top ports
---------

``N`` is the port number, 0 to 3. Inputs are sampled and outputs launched on
the rising edge of the clock given.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 50 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``portN_clk``
     - in
     - 1
     -
     - link clock of port N, 100 to 625 MHz
   * - ``portN_rst_n``
     - in
     - 1
     - async
     - link reset of port N, low active
   * - ``strmN_data``
     - in
     - 64
     - core_clk
     - source stream word
   * - ``strmN_valid``
     - in
     - 1
     - core_clk
     - word offered
   * - ``strmN_ready``
     - out
     - 1
     - core_clk
     - word taken when valid and ready are both high
   * - ``strmN_sof``, ``strmN_eof``
     - in
     - 1 each
     - core_clk
     - first and last word of a frame
   * - ``strmN_sos``, ``strmN_eos``
     - in
     - 1 each
     - core_clk
     - first and last word of a chunk
   * - ``portN_tx_data``
     - out
     - 32
     - portN_clk
     - link word
   * - ``portN_tx_valid``
     - out
     - 1
     - portN_clk
     - word offered
   * - ``portN_tx_ready``
     - in
     - 1
     - portN_clk
     - word taken when valid and ready are both high
   * - ``portN_tx_sof``, ``portN_tx_eof``
     - out
     - 1 each
     - portN_clk
     - first and last word of a frame
   * - ``ring_in_valid``, ``ring_in_first``
     - in
     - 1 each
     - ring_clk
     - flit offered; first flit of a message
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - flit
   * - ``ring_out_valid``, ``ring_out_first``
     - out
     - 1 each
     - ring_clk
     - returned flit; first flit of a message
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - returned flit
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - scan mode and shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - chain ends

The stream and link handshakes follow the usual rules: a sender holds a word
and its markers stable while valid is high and ready low, and valid does not
wait for ready. The block's ``strmN_ready`` may go high while ``strmN_valid``
is low.

After ``core_rst_n`` rises, every ``strmN_ready`` is still low at the first
three rising edges of ``core_clk``. The release passes two synchronizer
stages and the fan-out's ready register, so the first word can be taken at
the fourth edge. A port starts the frame whose first word it took once its
link crossing is up, about three port_clk and six core_clk cycles after the
release, and holds the following words meanwhile. While ``portN_rst_n`` is
low, and until the crossing is up after its release, the port takes no new
frame, so ``strmN_ready`` falls once the port's input registers are full. A
port reset cuts only the frame on the link, the one whose first word
``portN_tx_valid`` has offered, taken or not, and whose last word the link
has not taken. Every other frame that the port has taken, including one
taken in the core cycles before the reset reached the core side and one
whose words were already in the link crossing, leaves after the release.
``portN_tx_valid`` falls at the first port_clk edge after ``portN_rst_n``
falls, and a word offered up to that edge may be taken there; with
``portN_rst_n`` low from power-up it is low from the first port_clk edge.

Partition ports
---------------

The partition ``rcu_port`` has the top's port signals of one port under the
names ``strm_*``, ``tx_*``, ``port_clk`` and ``port_rst_n``, the ring in and
out (``ring_in_*``, ``ring_out_*`` on core_clk), the scan ports and the pool
ports below. ``e`` is the engine, 0 or 1, and a field of engine ``e`` sits at
bits ``[e*w +: w]`` of a port of width ``2w``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per engine
     - meaning
   * - ``lb_dec_push``, ``lb_enc_push``
     - out
     - 1
     - line buffer push
   * - ``lb_dec_eol``, ``lb_enc_eol``
     - out
     - 1
     - with or without a push: flush the partial word, restart the write count
   * - ``lb_dec_wdata``, ``lb_enc_wdata``
     - out
     - 26
     - pixel ``{Y[7:0], Co[8:0], Cg[8:0]}``
   * - ``lb_dec_pop``, ``lb_enc_pop``
     - out
     - 1
     - line buffer pop
   * - ``lb_dec_sol``, ``lb_enc_sol``
     - out
     - 1
     - with or without a pop, before it: restart the read count
   * - ``lb_dec_rdata``, ``lb_enc_rdata``
     - in
     - 26
     - popped pixel, 4 cycles after the pop
   * - ``rb_dec_push``, ``rb_enc_push``
     - out
     - 1
     - rate buffer push of 32 bits
   * - ``rb_dec_wdata``, ``rb_enc_wdata``
     - out
     - 32
     - pushed bits, first bit in bit 31; with a skip, the beats to skip in
       bits 10:0 and zero above
   * - ``rb_dec_pop``
     - out
     - 1
     - rate buffer pop of 32 bits, at most one a cycle
   * - ``rb_enc_pop``
     - out
     - 1
     - rate buffer pop of 32 bits (one push), at most one a cycle
   * - ``rb_dec_rdata``
     - in
     - 32
     - popped bits, 4 cycles after the pop, first bit in bit 31
   * - ``rb_enc_rdata``
     - in
     - 32
     - popped word, 4 cycles after the pop, first bit in bit 31
   * - ``rb_dec_clear``, ``rb_enc_clear``
     - out
     - 1
     - empty the buffer: restart both counts and drop a partial word. With a
       pop and no push, a skip instead (``rb_dec_clear`` only)
   * - ``pool_req``
     - out
     - 1
     - the port wants a set
   * - ``pool_grant``
     - in
     - 1
     - a set is granted to the port

Every partition port is registered at the partition's edge. Each
rate-buffer client has 67 signals (push, 32 push data, pop, 32 read data,
clear), so an engine's two clients use 134, and the skip has no pin of its
own.

Pool client behaviour
---------------------

The top serves each client from one macro of the set granted to the port.

- Line buffer: pushes fill a 9-pixel word, pixel 0 in the word's low 26 bits.
  The word is written when its ninth pixel arrives or on ``eol``; the write
  count then moves to the next word (to word 0 after ``eol``). A pop reads the
  word of the read count, returns the selected pixel, and advances the count;
  ``sol`` restarts it at pixel 0 first. Requests come at most once in two
  consecutive cycles. A pop and a push in one cycle are both served; the pop
  returns the old word's pixel unless the same word was written earlier.
- Rate buffer: two pushes make a 64-bit word, the first in bits 63:32. A
  decoder's client reads a word with four pops, bits 63:48 first, and an
  encoder's client with two, bits 63:32 first, so each encoder pop returns
  one push. Push and pop may come in every cycle. A
  client never pops a beat of a word that was not completed by a push at
  least 4 cycles before, and never pushes more than 256 words (512 pushes)
  ahead of its read count. ``clear`` with neither push nor pop empties the
  buffer.
- Rate-buffer skip: ``clear`` and ``pop`` together, without a push, with the
  number of beats ``N`` in ``wdata[10:0]`` (at most 1,152). The read count
  moves on by ``N`` beats, modulo the 1,024 beats of the macro, and must then
  stand at a word boundary. Nothing is read, and the read data keeps its last
  value. A skip may take the read count past words not yet written. The
  pushes that follow fill those words, which are never read, and the client
  pops again only beats of words written after them. Only the decoder's
  client skips, and it sends no pop in the cycle before or after a skip.
- Encoder rate buffer: a line's chunk holds only its coded words, and one zero
  word more when they are odd, so every chunk starts on a word of the macro.
  The padding to the full chunk never passes the pool, because the output
  merge makes it on its way to the link. The link stream is unchanged by this.
- A client's requests while its port holds no set are dropped, and its read
  data is then undefined.

Register ring
-------------

The ring carries flits of 16 bits with ``valid`` and ``first``, at most one a
cycle, with no back-pressure. A message is two flits: a header (``first`` = 1)
and a data flit. The controller sends on ``ring_in_*`` and receives every
message back on ``ring_out_*``, in order, at least 2 ring cycles apart.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - 15
     - ``write``
     - 1 write, 0 read
   * - 14
     - ``done``
     - 0 from the controller; set by the node that served the message
   * - 13:12
     - ``hop``
     - port number; each node passes a message on with ``hop - 1`` until it
       is 0
   * - 11:8
     - reserved
     - sent as 0, returned unchanged
   * - 7:0
     - ``addr``
     - register address

A node serves a message whose header arrives with ``done`` = 0 and ``hop`` =
0: a write writes the data flit to the register; a read replaces the data
flit with the register's value. It returns the header with ``done`` = 1.
Messages with ``done`` = 1 pass unchanged. A data flit that follows no header
(after a reset, for example) is dropped, and a flit with ``first`` = 1 always
starts a new message. A header followed by another header returns alone,
marked done, and writes nothing. The message returns on ``ring_out_*`` after
passing all four nodes.

The ring does not stop for a reset. A message whose header is sampled at a
ring_clk edge after both ``ring_rst_n`` and ``core_rst_n`` have risen, with the
release at least one flop setup time before that edge, is served and
returned, including at the first edge after either release. A message
sampled while either reset is low is dropped. A message still in the bridge
or the nodes when either reset falls may be dropped, served without coming
back, or come back as its header alone. These are the only messages that do
not come back whole. The bridge adds two ring_clk register stages on the way
in.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - [0] ``reencode_req``; [1] ``commit`` (write 1: copy both shadow sets to
       the committed sets; reads 0)
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [0] ``reencode``, the last frame started is re-encoded; [1] ``granted``;
       [2] ``pool_wait``, a request finds no free set; [3]
       ``source_refused`` and [4] ``target_refused``, the sets failed their
       checks at the last frame start; [5] ``commit_pending``, committed sets
       not yet taken by a frame; [6] ``draining``
   * - 0x02
     - ``FRAMES_IN``
     - RO
     - 0
     - frames started at the input, modulo 65,536
   * - 0x03
     - ``FRAMES_OUT``
     - RO
     - 0
     - frames whose last word left the output merge, modulo 65,536
   * - 0x10 .. 0x18
     - source shadow set
     - RW
     - 0
     - ``slice_width``, ``slice_height``, ``pic_width``, ``pic_height``,
       ``bpp16``, ``qp``, ``rc_high``, ``rc_low``, ``format``
   * - 0x20 .. 0x28
     - target shadow set
     - RW
     - 0
     - as the source set

Reads of other addresses return 0, and writes to them are ignored. Unused
bits read 0.

The sets are written into shadow registers, which a frame never uses. A write
of ``commit`` copies both shadow sets to the committed sets. Each frame start
takes both committed sets together, and a frame uses what it took from its
first to its last word, drain included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports request the pool in one cycle, one set free
     - the lower port number gets it; the other waits with ``pool_wait``
   * - two ports request in one cycle, both sets free
     - the lower port gets set A, the other set B
   * - a third port requests while both sets are held
     - no grant, ``pool_wait`` = 1, its frames pass through; granted in the
       cycle after a set is released
   * - a ring write to a shadow register while its port switches
     - no effect on any frame until a later ``commit``; a frame uses the sets
       taken at its start
   * - ``commit`` in the same cycle as a frame start
     - the frame takes the sets committed before that cycle; the new sets
       wait for the next frame start (``commit_pending`` = 1)
   * - ``reencode_req`` cleared during a re-encoded frame
     - that frame finishes re-encoded; the next is passed through after the
       drain, and the set is then released
   * - grant arriving after a frame start
     - that frame passes through; re-encode starts at the next frame start
   * - push and pop of one client in one cycle
     - both served (see pool client behaviour)
   * - a rate-buffer skip and a push of one client in one cycle
     - both served: the push goes to the write count and the skip moves the
       read count. The partition never sends them together, because
       ``rcu_strm_in`` holds its push for the cycle of a skip
   * - a rate-buffer skip and a pop or clear of one client
     - they cannot meet, because a skip is the clear and the pop of that
       cycle. A clear at a frame start comes only when no re-encoded frame is
       outstanding, after the decoders have sent their last skip
   * - pops of the two encoder rate buffers of a port in one cycle
     - both served, each by its own macro. The merge pops the zero word that
       ends one engine's odd chunk while it pops the next chunk from the
       other engine
   * - the encoder ends a line while its engine's four chunk lengths are all
       waiting for the merge
     - the encoder holds its pushes until the merge takes a length; nothing
       is lost, and the rate buffer sees no request meanwhile
   * - a rate-buffer skip past the words written so far
     - the read count waits at the next chunk's first word; the skipped words
       are written later and never read
   * - frame start while the previous re-encoded frame drains
     - the input holds the new frame's first word until the drain ends
   * - ring message for a port during its reset
     - core reset: the message is dropped; port reset: served normally
