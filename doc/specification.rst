Chintz-LCE specification
========================

Chintz-LCE compresses cache lines on one inter-socket coherent link of a
server processor. Four mesh ports hand it 64-byte lines, eight slices encode
them, and the top packs the frames into 512-bit flits for the link layer.
The receive side runs the same path backwards. The processor carries four
engines, one per link.

The block is built in ASAP7 at 1.35 GHz as eight copies of one hardened
partition, ``lce_slice``, inside the top level ``chintz_lce``. The top holds
the mesh ports, both crossbars, the packer, the unpacker, the register block
and the through channel.

The encodings and the side-by-side selection follow "Exploring the end-to-end
compression to optimize the power-performance tradeoff in NoC-based
multicores", chapter 3 (sections 3.1.1, 3.1.2 and 3.2.1).

Sizing
------

The sizing parameter is ``LANES`` in ``lce_pkg``, the number of 32-bit word
lanes of a slice. It is 4. Values of 2 and 4 are accepted.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - At 4 lanes
   * - Chunk width
     - 32 x LANES bits
     - 128 bits
   * - Chunks in a line
     - 16 / LANES
     - 4
   * - Message header bits beside a chunk
     - 64 / chunks
     - 16
   * - Line rate of one slice, each way
     - one line every 16 / LANES cycles
     - 0.25 lines a cycle
   * - Line rate of the block, each way
     - LANES / 2 lines a cycle
     - 2 lines a cycle
   * - Dictionary SRAMs
     - 2 x LANES a slice
     - 8 a slice, 64 in all
   * - Latency limit, each way
     - 14 + 32 / LANES cycles
     - 22 cycles
   * - Chunk pairs of the longest (raw) frame
     - chunks of 19 words, halved and rounded up
     - 3
   * - Pair credits of a slice at the packer
     - derived below
     - 6 (7 at 2 lanes)

A frame leaves its slice as chunk pairs, one pair a cycle, so that a raw
frame of 19 words leaves within the line time of 16 / LANES cycles. The
packer keeps a queue of pairs for each slice and returns a credit for each
pair as it moves from the queue into one of the queue's two heads. A slice
starts a frame only when it holds the credits for all its pairs, so the
credits must hold the longest frame and cover the credit loop at the line
rate:

- A frame takes its credits in the cycle in which it starts (cycle 0). Pair
  ``j`` reaches the packer in cycle ``j + 1``, enters a queue head in cycle
  ``j + 2`` and is counted again in the slice from cycle ``j + 5``.
- Each head holds a pair for three cycles, so from the third pair of a
  burst on, a pair waits one cycle more for a head.
- The next line starts 16 / LANES cycles later and needs its own pairs
  besides those still out. At 4 lanes the three pairs of a raw frame are
  back in cycles 5, 6 and 8, all after cycle 4, which makes 3 + 3 = 6
  credits. At 2 lanes its five pairs are back in cycles 5, 6, 8, 9 and 10,
  two of them after cycle 8, which makes 5 + 2 = 7.

One credit fewer gives a raw frame every 5 cycles (9 at 2 lanes).

Besides one pair per credit, the queue of a slice has its two heads, so up
to (credits + 2) x 2 x LANES words of a slice are given out ahead of the
ring: 32 flits for all slices at 4 lanes and 18 at 2. With the five ring
slots the allocation runs at most 37 flits (23) ahead of the oldest slot,
and up to four slots stand ahead of the allocation, so flit numbers take 6
bits at 4 lanes and 5 at 2.

Data conventions
----------------

Every multi-byte value is little-endian. Word ``i`` of a line is bits
``32i+31:32i`` of its 512 bits, for ``i`` from 0 to 15. Beat 0 at a mesh
port carries words 0 to 7 (line bits 255:0) and beat 1 carries words 8 to 15.
Byte ``b`` of a line is bits ``8b+7:8b``.

The 64-bit message header travels with the line and is not interpreted,
except for two fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 45:0
     - line address
     - picks the slice on transmit
   * - 47:46
     - egress port
     - picks the mesh egress port on receive

Transmit path
-------------

Mesh ingress
~~~~~~~~~~~~

Each of the four mesh ports takes a line as two beats on valid/credit. The
header is valid beside beat 0 and ignored beside beat 1. The beats of a line
may be separated by idle cycles, but beats of different lines never
interleave. A port holds four line entries and returns one credit pulse
(``mesh_tx_credit``) for each entry that frees.

The ingress folds the line address into a slice number by XOR of its sixteen
3-bit groups (bits 2:0, 5:3 up to 47:45, with bits 47:46 taken as zero). If
that slice is disabled, the line goes to the next enabled slice in increasing
order, modulo eight.

Each ingress buffer offers its lines to the transmit crossbar on two streams,
so that one port can feed two slices at once. A stream offers a line for
slice ``s`` only if no older line of the same buffer for slice ``s`` is still
waiting for a grant. Lines of one mesh port for one slice are therefore
granted, encoded, sent and delivered in arrival order. Lines with the same
address hash to the same slice, so lines of one mesh port for one address
keep their order through the engine and the far end.

Transmit crossbar
~~~~~~~~~~~~~~~~~

Each slice has a round-robin arbiter over the eight ingress streams and a
credit counter for its own input. A granted line moves to its slice as
consecutive chunks through two register stages, with the same number of
stages for every slice.

Beside each slice's second stage the crossbar keeps one waiting line, and
its counter allows five lines against the slice's four slots. The counter
starts at zero and takes the waiting line's credit together with the
slice's first. A line that reaches the stage while all four slots of the
slice are claimed is held there and sent on as soon as the slice returns a
credit, and a line that reaches it while a held line is being sent on waits
and follows that line directly. Every other line passes straight through,
so an uncontended line sees no added latency. The waiting line counts as
part of the transmit pipeline for the drain point.

A slice slot stays taken from a line's first input chunk until five cycles
after its frame's last output pair, when the credit has come back and the
next line has crossed the crossbar. A slice takes a line every four cycles,
so four slots allow a slot time of 16 cycles. Frames leave the slice as
chunk pairs, so a slot is taken for 13 to 15 cycles (one to three pairs),
and the fifth credit is a line in hand: a line sent on from the waiting line
reaches the slice a cycle sooner than a new grant would.

Slice encoders
~~~~~~~~~~~~~~

Every chunk enters both encoders in the same cycle, and the encode pipeline
never stalls inside a line.

Base-plus-delta
   The line is read as elements of ``k`` bytes (``k`` = 8, 4 or 2). The base
   is element 0. A delta of ``d`` bytes applies when, for every element
   ``j``, the difference ``element_j - base`` taken modulo ``2^(8k)`` lies in
   the signed range of ``d`` bytes. The payload is the base (``k`` bytes)
   followed by the deltas of elements 1 to ``n-1`` (``d`` bytes each, two's
   complement). A zero line and a line of eight equal 8-byte elements have
   encodings of their own.

Dictionary
   See `Dictionary`_. Each word produces a hit (set and way) or a miss.

.. list-table:: Encodings and payload lengths
   :header-rows: 1

   * - Code
     - Name
     - Applies when
     - Payload
     - Bytes
   * - 1
     - zero
     - all 64 bytes are zero
     - none
     - 0
   * - 2
     - repeated
     - eight equal 8-byte elements
     - the element
     - 8
   * - 3
     - B8D1
     - k = 8, d = 1
     - base, 7 deltas
     - 15
   * - 4
     - B8D2
     - k = 8, d = 2
     - base, 7 deltas
     - 22
   * - 5
     - B8D4
     - k = 8, d = 4
     - base, 7 deltas
     - 36
   * - 6
     - B4D1
     - k = 4, d = 1
     - base, 15 deltas
     - 19
   * - 7
     - B4D2
     - k = 4, d = 2
     - base, 15 deltas
     - 34
   * - 8
     - B2D1
     - k = 2, d = 1
     - base, 31 deltas
     - 33
   * - 9
     - dictionary
     - always
     - hit mask and codes
     - 2 + hits + 4 x misses
   * - 10
     - raw
     - always
     - the line
     - 64

Selection
~~~~~~~~~

Both encoders finish in the same stage, so the selector sees every result at
once and keeps the shortest payload, as the reference's policy does once all
encoders have finished (section 3.1.2). Ties go to base-plus-delta, and among
base-plus-delta encodings to the lower code. A line whose shortest payload is
not under 64 bytes is sent raw.

Frame
~~~~~

A frame is a bit string of the 16-bit line header, the 64-bit message header
and the payload, in that order from bit 0, padded with zeros to a whole
32-bit word. It is ``(111 + 8 x length) / 32`` words long, rounded down: 3
words for a zero line and 19 for a raw one.

.. list-table:: Line header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - encoding
     - 0 end of flit, 1 to 10 as above, 15 flush
   * - 6:4
     - slice
     - the slice that encoded the line; written by the packer
   * - 13:7
     - length
     - payload bytes, 0 to 64
   * - 14
     - flush-back
     - in a flush header, asks the far end to flush; zero otherwise
   * - 15
     - reserved
     - zero

The dictionary payload is a 16-bit hit mask (bit ``i`` set when word ``i``
hit) followed by one code per word, in word order. A hit is one byte, set in
bits 6:0 and way in bit 7. A miss is the 32-bit word.

A frame leaves the slice unrotated, as chunk pairs, first pair first, with
its length in words beside the first pair. Words past the end of the frame
in its last pair are zero. The slice field is zero there. An output buffer lets a
stalled link stop the frames without stopping the encode pipeline.

Packer
~~~~~~

When the first pair of a frame arrives, the packer gives it the next word
offset in the flit stream (frames arriving in one cycle in increasing slice
order), writes the slice number into its header, rotates each of its pairs
to that offset and writes them into an assembly ring of at least five flits.
The packer takes a pair a cycle from every slice.
No offset goes back to a slice.

A flit leaves on ``link_tx`` as soon as it is full, or as soon as every word
given out in it is written and no further frame is ready. In a flit that
leaves partly filled, the word after the last frame and every later word are
zero, so the receiver reads an end-of-flit header there. The next frame then
starts at word 0 of the next flit. A frame may straddle two flits.

.. list-table:: Flit
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - data
     - 512
     - frames back to back on 32-bit boundaries
   * - start
     - 5
     - word offset of the first line header that begins in this flit, 16
       when no frame begins in the flit. The end-of-flit header does not
       count.
   * - flush
     - 1
     - a flush flit. Bits 15:0 of word 0 hold the flush header (code 15,
       slice 0, length 0 and the flush-back bit), and every other bit of the
       flit is zero. Start is 0.

Receive path
------------

The unpacker registers each flit, walks its line headers from the end of any
frame that continues from the previous flit, and writes every complete frame
of the flit into the receive buffer of the frame's slice (the slice field of
its header) in one cycle. Each buffer holds two frames. The walk stops, and
``link_rx_ready`` falls, only when the buffer of the next frame's slice is
full. A frame is sent to its slice only once all its words have arrived, and
then crosses to it as chunk pairs, one pair a cycle.

The slice decoder rebuilds every word that it can without the mirror
(base-plus-delta, literal or raw word) and hashes it into its set. A
dictionary hit carries its set and way instead. Every word then passes one
mirror read-compare-write stage at a fixed depth, in lane order, which also
supplies the word of a hit. The mirror therefore sees exactly the order of
the far end's transmit bank, whatever encodings follow one another.

The receive crossbar merges the eight slices into the four egress ports,
picked by message header bits 47:46. Each slice's lines first enter a merge
queue of two lines in the receive crossbar. The port of a line is known only
from its third chunk, so each egress port takes its lines from the queues
over one merge stream of half a line a cycle (256 data bits and the header),
which carries a line every two cycles, the rate of the port. The egress port
sends each line as two beats on valid/credit, beat 0 with the header. Lines
of one slice leave in order. Lines of different slices may pass each other
under contention. The four ports together carry two lines a cycle when the
lines are spread evenly over them.

Dictionary
----------

Each lane has a transmit bank and a receive mirror bank, each a 128 x 64
two-port register file. A row is one set of two 32-bit ways, way 0 in bits
31:0 and way 1 in bits 63:32. Word ``i`` of a line belongs to lane
``i mod LANES``. The set of a word ``w`` is

``w[6:0] ^ w[13:7] ^ w[20:14] ^ w[27:21] ^ {000, w[31:28]}``.

For each word ``w`` with set contents ``(way0, way1)``:

.. list-table::
   :header-rows: 1

   * - Case
     - Code
     - New contents
   * - ``w == way0``
     - hit, way 0
     - unchanged
   * - ``w != way0``, ``w == way1``
     - hit, way 1
     - ``(w, way0)``
   * - otherwise
     - miss
     - ``(w, way0)``

Both ends apply the rule to every word of every line that the slice carries,
whatever encoding is sent, word by word in increasing word order within a
lane and line by line in the order of the slice. A lane forwards its last two
pending writes by set index, because the next word of the lane reads its set
before the previous write lands. A read of the row written in the same cycle
is undefined and never used. The two forwarded writes are the one in flight
and the one that lands at the edge of the read, and the younger wins when
both hold the set. A way-0 hit writes nothing.

After reset and after a flush every bank is cleared by a 128-cycle walk that
writes zeros under the full mask. A cleared set holds two zero words, so a
zero word hits in way 0. No word enters a lane in the last cycle of a walk;
the first may enter in the cycle after it.

Flush
-----

A flush is started by a write of 1 to bit 0 of the flush register, by a
change of the slice enables, by a received flush-back request, and by reset.

1. Lines that the transmit crossbar has already granted are encoded with the
   old dictionary and sent. The ingress grants nothing more but goes on
   taking beats into free entries.
2. Once the crossbar, every slice's transmit half and the packer are empty,
   the packer sends its partial flit, if any, and then the flush flit. A
   pending enable change takes effect here.
3. Every slice clears its transmit banks, including disabled slices, whose
   clock gate opens for the walk.
4. The ingress grants again.

A second flush request is merged into a running flush until its drain
point, where the flush flit is committed, and the flush-back bits of merged
requests are combined. A later request starts another flush afterwards, so
a flush always follows the request with a flush flit that leaves after it.

A receiver that sees a flush flit:

1. drops any frame that it has not received whole, with no mirror update;
2. takes the flush flit and holds ``link_rx_ready`` low;
3. waits until every earlier line has passed its mirror update and left the
   mesh egress ports;
4. clears its mirror banks, raises ``link_rx_ready`` again, and, if the
   flush-back bit was set, starts an ordinary transmit flush with the bit
   clear. ``link_rx_ready`` rises 150 to 160 cycles after the later of the
   flush flit and the last beat of the last earlier line.

Holding the link until the egress ports are empty keeps lines of one address
in order when an enable change moves the address to another slice.

An ordinary flush never cuts a frame, because the packer sends its partial
flit, tail included, before the flush flit. A frame is cut only when the far
end is reset between its flits, and the flush flit that follows then carries
the flush-back bit. Lines are lost only at a reset: those in the reset end's
open flit, the frame that the reset cuts, and flits in flight towards the
reset end. A receiver may get back in step on a flush flit that the far end
sent before the receiver's own reset. That is correct, and the flush that
answers the flush-back request is then redundant but harmless.

Reset
-----

``rst_n`` and ``cfg_rst_n`` are both taken through two-stage synchronizers,
assertion and release alike, so the internal resets start and end on clock
edges. Every flop uses a synchronous reset, because ASAP7's scan flops have
none other. In scan mode the synchronizers are bypassed.

Reset of ``clk`` alone
   ``rst_n`` is held low for at least eight ``clk`` cycles. Lines in flight
   are lost. The synchronizer takes two edges, and one more register stage
   carries the reset to each region of the block. ``link_tx_valid`` and
   ``mesh_tx_credit`` change to low at the third ``clk`` edge after
   ``rst_n`` falls, and ``link_rx_ready`` and ``mesh_rx_valid`` at the
   fourth, so all four are sampled low from the fifth edge on. They stay
   low until the clear walk after release has ended. Until then they may
   still carry a transfer, so the neighbours ignore them while ``rst_n`` is
   low. No port accepts a transfer while the
   logic behind it is in reset or clearing. Credit counters start at zero.
   After the walk each ingress port returns four credits. The reset starts
   a flush. Its flush flit, the first flit sent, carries the flush-back bit,
   and its clear walk follows that flit before the ingress grants. The
   receiver discards data flits, and counts them, until it has seen a flush
   flit. The register port gives no acknowledge while the ``clk`` domain is
   in reset.

Reset of ``cfg_clk`` alone
   Only the register port's handshake is reset. The registers live in the
   ``clk`` domain and keep their values, and traffic goes on.

Slice enables
-------------

A write to the enable register starts a flush, and the new enables take
effect at its drain point. A disabled slice gets no new transmit lines, and
its transmit half is clock-gated except during a clear walk. Receive halves
stay on, because the far end chooses its own slices. A write of zero is
refused with an error and changes nothing.

Registers
---------

The register port is a four-phase request/acknowledge port on ``cfg_clk``.
The request is synchronized into ``clk``, performed there, and acknowledged
back. See the interface description for the handshake and the map.

Latency and throughput
----------------------

Transmit latency counts from the cycle in which a line's first beat is valid
at a mesh port to the cycle in which the flit that holds its last frame word
is valid at the link port. Receive latency counts from the cycle in which the
flit that holds a line's first frame word is valid at the link port to the
cycle in which its last beat is valid at a mesh egress port. Both are at most
22 cycles at 4 lanes (30 at 2) without contention, for every encoding, and
equal for all eight slices.

.. list-table:: Transmit latency at 4 lanes, in cycles
   :header-rows: 1

   * - Stage
     - Cycles
   * - mesh input register, hash and offer, two crossbar stages, to the
       slice's input register
     - 4
   * - slice: first input chunk to last output pair (9 for a frame of one
       pair, 11 for a frame of three pairs)
     - 10
   * - packer: two stages beside the slices, the queue head, offset and
       rotation, ring write, link output register
     - 5
   * - total (18 for a frame of one pair, 20 for a frame of three pairs)
     - 19

.. list-table:: Receive latency at 4 lanes, in cycles
   :header-rows: 1

   * - Stage
     - Cycles
   * - link input slot, header walk, receive buffer write, two drain stages,
       to the slice's input register
     - 5
   * - a frame that spans two or three flits waits for the last
     - 0 to 2
   * - slice: first frame pair to last line chunk (frame pairs + 7, one more
       for a dictionary frame of one pair, 10 for a raw frame)
     - 8 to 10
   * - merge queue and mesh output register, after the slice's last chunk
     - 3
   * - total, at most
     - 20

A raw frame that starts at word 14 or 15 of a flit spans three flits and
takes the full 20 cycles. One that starts earlier takes 19. At 2 lanes a raw
frame takes five pairs and a line leaves the slice in eight chunks, so the
slice stage is frame pairs + 11 cycles and a raw frame over three flits
takes 26. Every slice sees the same stages, so the latency does not depend
on the slice.

The block sustains LANES / 2 lines a cycle each way when every mesh port
delivers at full rate and the frames average 8 words or less, since one flit
carries 16 words a cycle.

Partition interface
-------------------

Every transfer between the top and a slice moves a line or a frame as
consecutive units, one a cycle, with ``first`` on unit 0. A line moves as
chunks. Chunk ``k`` of a line carries words ``4k+3:4k`` and message header
bits ``16k+15:16k``. A frame moves as chunk pairs in both directions. Pair
``k`` carries frame words ``8k+7:8k`` (``4k+3:4k`` at 2 lanes), chunk ``2k``
in its lower half and chunk ``2k+1`` in its upper half, and words past the
end of the frame are ignored by the receiver. On the transmit output the
frame length in words travels beside pair 0. The slice takes the hit mask
of a received dictionary frame from pair 0 in the cycle after that pair
arrives, so the receive buffer sends no pair in the cycle after a frame of
one pair.

A sender starts a line or a frame only when it holds the credits for all of
it. Credit counters start at zero after reset, and each receiver returns its
depth as credit pulses once it can take lines.

.. list-table::
   :header-rows: 1

   * - Interface
     - Unit
     - Credits
     - Returned by
   * - transmit input (crossbar to slice)
     - line
     - 4 lines
     - the slice, after its clear walk
   * - transmit output (slice to packer)
     - chunk pair
     - 6 pairs (7 at 2 lanes)
     - the packer
   * - receive input (receive buffer to slice)
     - frame
     - 4 frames
     - the slice, after its clear walk, and then as each frame enters the
       mirror stage
   * - receive output (slice to receive crossbar)
     - line
     - 2 lines
     - the receive crossbar

A slice does not know its own number. Its status outputs tell the top when
each half is busy or clearing, and its four counters are read one at a time
through a select input, two cycles after the select changes.
