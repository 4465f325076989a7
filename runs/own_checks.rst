First runs of the scan shift, reset and latency checks
======================================================

We ran ``make checks`` and ``make checks-faults``, with ``scripts/checks.mk``
included, at 9bb3dd9. The slice was
routed by the flow of f1e44d7, whose synthesized netlist is the same as at
9bb3dd9. Each check ran in the simulator on one thread.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input, which must fail
   * - scan shift, ``lce_slice`` final netlist
     - Passes. Chains 0 to 3 hold 2,339, 2,340, 2,340 and 2,339 flops,
       which are all 9,358 scan flops, and shift with those delays. The
       chains of odd length invert.
     - One flop's scan input is cut by ``sed``. Chain 2 breaks after 11
       flops, 2,329 flops lie on no chain, and the shift sees no pattern.
   * - four-state reset, ``chintz_lce`` RTL
     - Passes. No control output is unknown, and the valid, ready and
       credit outputs are low from the fourth edge through the clear walk.
       Each port returns four credits, and the first flush flit waits from
       ``clk`` edge 159.
     - The receive path is held out of reset, and ``mesh_rx_valid`` is
       unknown from the fourth edge on.
   * - latency, testbench run ``+test=latency``
     - Passes with 22 cycles on transmit and 21 on receive for every slice,
       against 22.
     - Four hand-changed logs (over the limit, one slice a cycle slower, a
       short table, no table) each fail.

The latency run's table, from the simulator::

    slice  tx min  tx max  rx min  rx max
        0      19      22      16      21
        1      18      22      16      21

Slices 2 to 7 read as slice 1. The shortest transmit latency of slice 0 is a
cycle longer than the others. Sending the run's first line to slice 1
instead moved the 19 to slice 1, so the first line after reset takes one
cycle more whichever slice takes it. The check therefore holds only the
worst latency of each slice equal, and reports the shortest as a note.

The top's shift (``make scan-shift-chintz_lce``) ran at 520f28a on run 33's
netlists (the flow of ec5986c), on one thread of the simulator, in 2 minutes
10 seconds: it passes. It found 134,713 scan flops, all on 36 chains from a
scan input to a scan output (the eight slices' 32 chains of 2,339 or 2,340
flops, the top's three chains on ``clk`` of 19,938 flops each and its one on
``cfg_clk`` of 35), shifted 20,194 cycles, and measured each chain's length
as the count of its flops. On run 39's netlists (the flow of e9df72f) it ran again at 61ccf05 in 2
minutes 15 seconds and passes with the same chains. An earlier start at 0e4cf16 on run 28's netlists
had been stopped during the simulator's build to leave memory to the
sign-off runs.

Not run: the reset check on a netlist. The reset check runs on RTL, where an
``if`` on an unknown value takes the ``else`` arm, so it can miss an unknown
that a netlist would show.
