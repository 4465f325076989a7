Chintz-LCE interface
====================

This is what is seen at the ports and registers of ``chintz_lce``. Every
signal is sampled on the rising edge of its clock. The ports are the same
at 2 and 4 lanes. ``ID`` bits 7:4 give LANES.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - 1.35 GHz (740.7 ps) in ``func``, 200 MHz in ``shift``
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, synchronized on both edges;
       held low for at least eight ``clk`` cycles
   * - ``cfg_clk``
     - in
     - 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - reset of the register port's handshake, active low, synchronized on
       both edges; held low for at least eight ``cfg_clk`` cycles
   * - ``scan_mode``
     - in
     - 1 in test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - chains 0 to 31 are the slices' (four each, slice ``s`` on
       ``4s+3:4s``), 32 to 34 the top's on ``clk`` and 35 the top's on
       ``cfg_clk``

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, both clocks at 200 MHz).

Mesh ports
----------

Port ``p`` (0 to 3) uses bit ``p`` of the valid and credit vectors, bits
``256p+255:256p`` of the data and bits ``64p+63:64p`` of the header.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mesh_tx_valid[3:0]``
     - in
     - a beat of a line to transmit
   * - ``mesh_tx_data[1023:0]``
     - in
     - beat 0 holds words 0 to 7, beat 1 words 8 to 15
   * - ``mesh_tx_header[255:0]``
     - in
     - message header, read beside beat 0
   * - ``mesh_tx_credit[3:0]``
     - out
     - one pulse for each freed line entry
   * - ``mesh_rx_valid[3:0]``
     - out
     - a beat of a received line
   * - ``mesh_rx_data[1023:0]``
     - out
     - as on transmit
   * - ``mesh_rx_header[255:0]``
     - out
     - valid beside beat 0, zero beside beat 1
   * - ``mesh_rx_credit[3:0]``
     - in
     - one pulse for each line the mesh stop can take again

``link_tx_valid`` and ``mesh_tx_credit`` change to low at the third
``clk`` edge after ``rst_n`` falls, and ``link_rx_ready`` and
``mesh_rx_valid`` at the fourth, so all four are sampled low from the fifth
edge on. A mesh stop ignores them while ``rst_n`` is low.

Transmit
   The mesh stop sends a line only while it holds a credit, as beat 0 then
   beat 1, with any idle cycles between them. Its count starts at zero after
   ``rst_n``, and the engine returns four credits, one a cycle, once its
   clear walk has ended. The mesh stop's count and beat phase for the port
   must be reset with ``rst_n``.

Receive
   The engine sends a line only while it holds a credit. Its count starts at
   zero after reset. The two beats of a line leave on consecutive cycles. The
   mesh stop must hold back its initial credits until it has received the
   first ingress credit of the same port, which the engine sends only once
   it can count them. A mesh stop gives at most 31 credits.

Link ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``link_tx_valid``, ``link_tx_ready``
     - out, in
     - a flit moves when both are high
   * - ``link_tx_data[511:0]``
     - out
     - frames, word ``i`` on bits ``32i+31:32i``
   * - ``link_tx_start[4:0]``
     - out
     - word of the first frame header that begins in the flit, 16 when no
       frame begins in the flit. The end-of-flit header does not count.
   * - ``link_tx_flush``
     - out
     - a flush flit
   * - ``link_rx_valid``, ``link_rx_ready``
     - in, out
     - a flit moves when both are high
   * - ``link_rx_data[511:0]``, ``link_rx_start[4:0]``, ``link_rx_flush``
     - in
     - as on transmit

The link layer delivers, in order, only flits that passed its CRC, and
replays already encoded flits. The valid and data of a flit hold until it
moves. ``link_rx_ready`` may fall at any cycle and does not depend on
``link_rx_valid`` in the same cycle.

Through channel
---------------

``chan_out`` equals ``chan_in`` of exactly two ``clk`` cycles before. The
channel has no reset and goes on while ``rst_n`` is low.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - request, held until the acknowledge rises
   * - ``reg_write``
     - in
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - byte address, word aligned. Any address outside the map, one that is
       not word aligned included, gives ``reg_error``.
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_error``
     - out
     - valid while ``reg_ack`` is high
   * - ``reg_rdata[31:0]``
     - out
     - valid while ``reg_ack`` is high, zero for a write or an error

The handshake has four phases. The requester raises ``reg_req`` with the
address, direction and write data, and holds them all stable. The engine
performs the access once and raises ``reg_ack`` with ``reg_rdata`` and
``reg_error`` stable. The requester lowers ``reg_req``, and the engine then
lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low.
``reg_ack`` is high by the seventh ``cfg_clk`` edge after ``reg_req``
rises, unless the ``clk`` domain is in reset or its clear walk.

No acknowledge is given while the ``clk`` domain is in reset; the request
waits and is performed after it. A reset of ``cfg_clk`` alone lowers
``reg_ack`` at the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, and
drops a request that has not yet reached the ``clk`` domain.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - R
     - 0x4C434541
     - bits 7:4 give LANES
   * - 0x0004
     - ``ENABLE``
     - RW
     - 0xFF
     - bits 7:0 enable slices. A write starts a flush and takes effect at
       its drain point, and a read gives the enables in force. Bits 31:8 are
       ignored on write and read as zero. A write whose bits 7:0 are zero is
       refused.
   * - 0x0008
     - ``FLUSH``
     - W
     - 0
     - a write with bit 0 set starts a flush; reads 0
   * - 0x000C
     - ``STATUS``
     - R
     - 
     - bit 0 transmit flush running, from the request until the ingress
       grants again, its clear walk included, and from reset until the
       reset's flush ends. Bit 1 enable change waiting, bit 2 a clear walk
       running, bit 3 link synchronized (a flush flit seen since reset).
       Bit 4 receive flush running, from the cycle in which the receiver
       reaches the flush flit, behind any earlier frames, until
       ``link_rx_ready`` rises again. Bits 31:5 read as zero.
   * - 0x0010
     - ``RX_DISCARD``
     - R
     - 0
     - data flits discarded while not synchronized
   * - 0x0100 + 16s
     - ``TX_HIT``
     - R
     - 0
     - slice ``s``: transmit dictionary hits
   * - 0x0104 + 16s
     - ``TX_MISS``
     - R
     - 0
     - slice ``s``: transmit dictionary misses
   * - 0x0108 + 16s
     - ``RX_HIT``
     - R
     - 0
     - slice ``s``: mirror hits
   * - 0x010C + 16s
     - ``RX_MISS``
     - R
     - 0
     - slice ``s``: mirror misses

Counters count one lookup for each word of each line the slice carries, wrap
at 2^32 and are cleared only by reset, so the receive counters of one end
equal the transmit counters of the other. An access to any other address, a
write to a read-only register, or a write of zero to ``ENABLE`` gives
``reg_error`` and changes nothing.

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lines of one mesh port for one slice (the same address included)
     - delivered at the far end in arrival order
   * - lines of different mesh ports, or for different slices
     - order free
   * - two ports hashing to one slice in one cycle
     - the slice's round-robin arbiter orders them; the order is free
   * - same-set words in one lane
     - applied in word order within a line and line order within the slice,
       identically at both ends
   * - flush against traffic
     - lines granted before the request go with the old dictionary, every
       later line with the cleared one
   * - enable change against traffic
     - as a flush; lines granted after it use the new enables
   * - flush request during a flush
     - merged until the running flush's drain point, else a second flush
       follows
   * - register access against ``rst_n``
     - waits, and is performed after the reset and clear walk
   * - register access against ``cfg_rst_n``
     - dropped if it has not reached the ``clk`` domain, else performed
       without acknowledge
