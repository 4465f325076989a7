Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below came with a worked
failing case. The plan was fixed for every finding, and the last column
names the testbench run (``+test=NAME``), model or layout run that covers
it. A second reading of the plan added the cases S1 to S4, and the review
of the transmit crossbar's waiting line (one line held beside each slice's
second stage, with five credits against four slots) added T1 to T3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A mesh port with one read port drains a line every four cycles, so
       the block carries 1.0 line a cycle against 2.0.
     - serious
     - Two read ports and two crossbar streams per ingress buffer; each
       egress port assembles two lines at once from two merge streams.
     - ``workload``: ``tx_lines_per_cycle`` and ``rx_lines_per_cycle``
   * - O2
     - A slice waits for a packer offset before rotating, which puts raw
       lines at 23 to 25 cycles against 22.
     - serious
     - Slices send frames unrotated with their length in the first pair;
       the packer assigns offsets and rotates.
     - ``latency``: ``tx_latency_max`` with raw frames at every slice;
       placed timing of the packer's first stage
   * - O3
     - The mirror is read for a hit before the previous line's words have
       updated it, so a way-1 hit after a base-plus-delta line returns the
       wrong word and the copies diverge.
     - serious
     - Every word is rebuilt and hashed first, then passes one mirror
       read-compare-write stage at a fixed depth in lane order.
     - ``collisions``; the receive-side Murphi model
   * - O4
     - One registered flit and a one-line dispatch buffer take a flit only
       every other cycle (1.14 lines a cycle).
     - serious
     - Every frame of a flit is written in one cycle into a two-frame
       receive buffer per slice; the walk stops only on a full buffer.
     - ``workload`` with B8D1 and repeated frames; ``backpressure`` with
       back-to-back lines for one slice
   * - E1
     - After a reset of one end the far end never flushes, so the reset
       end discards everything it receives.
     - serious
     - The first flush flit after reset asks for a flush back; a request
       is not merged into a flush whose flit has left.
     - ``far_end``; the message Murphi model
   * - E2
     - A reset between the two flits of a raw frame makes the receiver
       take the flush flit as the frame's tail.
     - serious
     - Flits carry ``start`` and ``flush``; a flush flit drops any
       unfinished frame without a mirror update.
     - ``far_end``; the message Murphi model
   * - E3
     - A reset with full buffers loses the mesh credits, and an egress
       count restarted under a full mesh stop can overrun it.
     - serious
     - Credit counters start at zero and receivers return their depth
       after reset; the mesh stops reset their counts and beat phase with
       ``rst_n`` (integration rule).
     - ``reset_clk`` with full buffers
   * - E4
     - A flush while a slice is disabled leaves its transmit banks stale.
     - serious
     - The transmit half's clock gate opens for a clear walk.
     - ``enables``: disable, flush, re-enable, traffic
   * - E5
     - A registered ``link_rx_ready`` stays high in the cycle in which
       ``rst_n`` falls.
     - moderate
     - Superseded by S4: both edges of ``rst_n`` are synchronized, and the
       ready and credit outputs fall from flops at the first edge of the
       internal reset. A flit taken in the two cycles before is lost with
       the rest of the traffic in flight and recovered by the flush after
       reset.
     - ``reset_clk``
   * - B1
     - A 218 x 58 um slice holds 63.6% before routing and would end at 69
       to 77%.
     - serious
     - Slices of 218 x 64.8 um (240 rows), die 344 x 550 um. The first
       placement still gave 71%, so the slice grew to 218 x 71.55 um (265
       rows) and the die to 380 x 608 um.
     - floorplan check of slice utilization on the routed slice (62.9%)
   * - B2
     - The west strip cannot carry 2,320 vertical bus wires in 40 um.
     - serious
     - A west strip of 66 um, with M7 over the slices' west ends.
     - global routing overflow of the top and its congestion map
   * - B3
     - One source point per bump gives about 3.2% of static drop against
       the top's 2.0%.
     - serious
     - The top is fed across each pad's 16 um footprint on the M9 straps.
     - static IR drop at both levels with the workload's activity
   * - B4
     - The top's registers already reach its planned 32,000 cells.
     - moderate
     - The top is budgeted at about 50,000 cells and its strips are sized
       for that. Still open: synthesis gives 158,501 cells, against the
       96,000 that the size check allows (``signoff/pending``).
     - first synthesis of ``chintz_lce``, in runs/
   * - B5
     - A three-flit assembly ring passes at most three quarters of a flit
       a cycle.
     - moderate
     - A ring of at least five flits.
     - ``workload`` with B8D1 frames at full rate
   * - S1
     - Two lines for one address from one mesh port leave on two streams;
       the round-robin arbiter can grant the younger one first.
     - serious
     - A stream offers a line for a slice only if no older ungranted line
       of the same buffer is for that slice.
     - ``order``
   * - S2
     - A mesh stop that leaves reset before the engine sends its initial
       egress credits while the engine's counter is still held.
     - serious
     - Integration rule: the mesh stop holds its initial egress credits
       until the first ingress credit of the port, which the engine sends
       only after its clear walk.
     - ``order`` with the mesh stop released early
   * - S3
     - After an enable change, a newer line for one address goes through
       another slice and overtakes an older one still waiting at the far
       end's egress.
     - serious
     - An enable change is made at a flush, and a receiver holds
       ``link_rx_ready`` low after a flush flit until every earlier line
       has left its egress ports.
     - ``enables``
   * - S4
     - Dropping ``link_rx_ready`` asynchronously inside the link layer's
       setup window corrupts its pointers.
     - serious
     - Both edges of ``rst_n`` are synchronized; every output comes from a
       flop.
     - ``reset_clk`` with ``rst_n`` asserted between clock edges
   * - T1
     - The specification said that a line waits only while all four slots
       are claimed and that the counter starts with five credits; most
       waits follow a line being sent on from the waiting line, and the
       counter starts at zero.
     - minor
     - The crossbar section of the specification was corrected.
     - the transmit crossbar's description in the specification
   * - T2
     - No test covered the waiting line's share of the crossbar's busy
       flag: without it, every run still passed, while ``drained`` rose with
       a line waiting and the line could reach a slice after its disable.
     - minor
     - A case in the transmit unit bench holds a line waiting and checks
       that ``drained`` stays low.
     - ``tb/unit/lce_transmit_tb.sv``
   * - T3
     - The top's worst placed path ends at the changed credit counter,
       which adds a third term for the waiting line's credit.
     - minor
     - None yet: the path meets timing at placement by 11.1 ps. Starting
       the counter at one credit would remove the term.
     - top placement, run 10 in ``runs/top_timing.rst``

