Gate-level runs of the slice
============================

Sign-off's gate-level check runs the top's testbench with the slice's
synthesized and final netlists in place of ``u_slice_0`` to ``u_slice_7``,
from three random starts and from all ones. At ace6683 every item failed::

    FAIL  gatesim      0 of 24 items passed
    %Error: lce_xbar_rx.sv:227: Assertion failed in
      lce_tb.dut.u_receive.u_xbar_rx.g_check[6].first_in_place

Diagnosis: a random start also sets the top's reset copies, so the receive
crossbar's ``disable iff (!rst_n)`` saw a 1 in the first cycles and judged
random queue state. The receive half's and the dictionary lane's assertions
have the same form, and they run as RTL when the top's netlist is simulated.

Fix (cb4ba17): each of the three modules has a flag that starts at 0 and is
set on the first edge with its reset low, and its assertions are disabled
until then. Only the assertions read the flag, so synthesis drops it. The
slice synthesized to the same netlist, byte for byte (38,459 cells), and the
design and bench checks pass.

.. list-table:: ``signoff run signoff/lce_slice.toml --only gatesim -j 3`` on the routed slice
   :header-rows: 1

   * - Figure
     - Before (ace6683)
     - After (cb4ba17)
   * - items passed
     - 0 of 24
     - 0 of 24
   * - runs from the random starts that pass, both netlists
     - not counted
     - 72 of 72
   * - runs from all ones that pass, both netlists
     - not counted
     - 0 of 24
   * - first error
     - ``first_in_place`` assertion
     - ``reg_ack`` at cycle 12, all ones only

Still open: every all-ones run stops with ``ERROR cycle 12: reg_ack rose
without a request``. The bench holds ``cfg_rst_n`` low for six ``clk`` cycles
(about 4.6 ns), which covers a single ``cfg_clk`` edge. The register port's
synchronized reset then reaches ``reg_ack`` only at the third ``cfg_clk``
edge, and the bench's monitor judges ``reg_ack`` from the second. From all
ones ``reg_ack`` is still 1 there. The design does what the specification
says, but the interface gives no shortest ``cfg_rst_n`` pulse. A fix needs a
stated minimum (eight ``cfg_clk`` cycles, as for ``rst_n``) and a bench that
holds it and judges ``reg_ack`` only after it. The top's own gate-level runs
have not been made, since the top has no final netlist yet.

Second fix
----------

The interface table now gives the eight-cycle minimum of ``cfg_rst_n`` that
the integration notes already stated, and the bench holds both resets for
it (aad3763). With the longer reset the random starts failed instead, in the
receive crossbar's ``first_in_place`` check at 2 ns: the chain of reset
registers can show a random low and then a random high before the real
reset arrives, and one low cycle had enabled the checks. They now start
after eight low cycles in a row (b8a9b9b). The gate-level item then passed
every run, on both netlists and from every start::

    FAIL  gatesim      24 of 25 items passed, 1493 s
            fail pending/*: nothing fails under the pending row lce_slice:gatesim: remove the row

The item that failed is the listed open row itself, which is now removed.
