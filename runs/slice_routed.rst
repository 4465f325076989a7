Slice routed and signed off but for gate-level runs
===================================================

The slice went through the clock tree, routing, fill and GDS on an outline
grown to 265 rows (218 x 71.55 um), and the whole sign-off ran on it at
ace6683: SIGNOFF FAIL, 26 checks passed, one failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, all modes and corners
     - +10.7 ps
   * - hold WNS
     - +6.4 ps
   * - clock skew, at port registers
     - 39 ps, 21.6 ps (limit 37 ps)
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - utilization
     - 63.7%
   * - static IR drop
     - 0.677% (limit 1.0%)
   * - power on the workload
     - 106.3 mW, of which 83.3 mW in the eight SRAMs
   * - mutants
     - 28 of 30, 18 of 20 in control logic
   * - coverage
     - 100% of lines, 100% of branches

The failing check::

    FAIL  gatesim      0 of 24 items passed
    %Error: lce_xbar_rx.sv:227: Assertion failed in
      lce_tb.dut.u_receive.u_xbar_rx.g_check[6].first_in_place

Diagnosis: the slice's netlist runs inside the top's RTL, and the receive
crossbar's assertion is disabled only by its own reset, a register that
starts at a random value. In the first cycles, before the reset reaches it,
the assertion sees random queue state. The fix belongs in the assertion or
in how the top's reset registers start; it is open in ``signoff/pending``.

Earlier runs of this stage found a hold miss of 34 ps on ``scan_en`` in
shift mode, which loading the shift mode's constraints into hold repair
mended, and router violations at the SRAM pins, which a free M5 track over
each bank's pin edge mended.
