Coverage of the testbench
=========================

We ran the sign-off command's coverage check at both levels at 7e058ca, with
``make coverage-lce_slice coverage-chintz_lce JOBS=4``. Each level runs the
twelve runs of the top-level testbench. The slice level counts the lines and
branches of ``lce_slice`` and its modules as the instance ``dut.u_slice_0``
runs them. Both levels pass the bar of 90% of
lines and of branches by a wide margin, so coverage now runs in ``make ci``
after the mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Check time
     - Wall time of the make target
   * - ``lce_slice``
     - 100% (520 of 520)
     - 99.03% (205 of 207)
     - 72 s
     - 74 s
   * - ``chintz_lce``
     - 99.88% (1,667 of 1,669)
     - 99.19% (614 of 619)
     - 97 s
     - 99 s

Both ran on four jobs, one level after the other, so coverage adds about
three minutes to CI. From the reports::

    PASS  coverage     3 of 3 items passed, 72 s             (lce_slice)
    PASS  coverage     3 of 3 items passed, 97 s             (chintz_lce)

What is not reached
-------------------

Every line and branch left over is one that no input can reach, so we added
no test for them:

.. list-table::
   :header-rows: 1

   * - Place
     - Not reached
     - Why
   * - ``lce_control.sv:134``, ``default: rx_state <= RX_IDLE``
     - line and case item
     - The receive state has three codes in two bits, and no transition
       leads to the fourth.
   * - ``lce_control.sv:262``, ``default: tx_state <= TX_WALK``
     - line and case item
     - The transmit state has five codes in three bits, and no transition
       leads to the other three.
   * - ``lce_dict_lane.sv:159``, ``lce_slice_rx.sv:438``,
       ``lce_xbar_rx.sv:235``
     - ``else`` arm of ``reset_low``
     - This counter only arms the assertions after eight cycles of reset.
       Its ``else`` arm needs the internal reset high before the first
       reset, which a two-state run from zeros never gives. A netlist run
       from a random start would take it.

The default arms stay in the RTL because they bring an unused state code
back to a known state. We put no exclusion into the sign-off configuration,
so the figures above count them as missed.

The check reported no toggle item at either level. The unit benches in
``tb/unit`` are not part of these figures, since the check runs only the
top-level testbench.
