Unit benches in CI
==================

The eight unit benches in ``tb/unit`` test one block each against a
behavioural model, with stand-ins for its neighbours. They had no make
target. ``make unit`` now runs each in
the simulator with the whole RTL, and a bench passes only when it exits
cleanly with its own pass line. It runs in CI and takes 14 seconds.

First run
---------

At 2e0d3e0 seven benches passed and the receive bench failed::

    FAIL  lce_receive_tb: exit 1, tb/unit/lce_receive_tb.sv:473: ready low after open
    FAIL  1 of 8 unit benches: lce_receive_tb

The bench raises ``open`` after reset and looked for ``link_rx_ready`` two
cycles later. Commit c7d317b registers ``open`` beside the ready flop to meet
timing across the die, so ready now rises a cycle later. The specification
sets no bound on this step, which is inside the top, so the bench now waits
three cycles. Every other check of the bench is unchanged, and all eight
benches pass at d365be8.

.. list-table::
   :header-rows: 1

   * - Bench
     - Block
     - Time (s)
     - Result
   * - ``lce_control_tb``
     - ``lce_control``
     - 0.5
     - pass
   * - ``lce_dict_lane_tb``
     - ``lce_dict_lane``
     - 0.6
     - pass, 15,956 lookups
   * - ``lce_receive_tb``
     - ``lce_receive``
     - 1.9
     - pass, 8,801 frames
   * - ``lce_regs_tb``
     - ``lce_regs``
     - 0.6
     - pass
   * - ``lce_slice_rx_tb``
     - ``lce_slice_rx``
     - 1.1
     - pass
   * - ``lce_slice_tb``
     - ``lce_slice``
     - 1.1
     - pass
   * - ``lce_slice_tx_tb``
     - ``lce_slice_tx``
     - 1.3
     - pass, 3,733 frames
   * - ``lce_transmit_tb``
     - ``lce_transmit``
     - 4.3
     - pass, 16,499 lines

Planted faults
--------------

``make unit-faults`` changes one line in a copy of the RTL for each fault in
``tests/cases/unit_faults.toml`` and runs the bench named beside it. A fault
counts as caught only when the bench stops on one of its own checks, so a
compile error or a time-out fails the target. Each bench has at least one
fault, and ``lce_slice_tx_tb`` has seven in ``lce_tx_frame``, which the
mutant draw leaves out.

The first list had two faults that passed:

- The control block requested the flush flit without waiting for the
  crossbar to drain. The bench only ever held ``tx_drained`` low together
  with a busy slice, or for fewer cycles than the control block waits. It
  now holds ``tx_drained`` low for 40 cycles with every slice idle, and the
  fault fails it.
- A dictionary payload of exactly 64 bytes sent as dictionary instead of
  raw. No line gives that length (2 + 16 + 3 x misses bytes), so the change
  was equivalent. It was replaced by a base-plus-delta frame that keeps the
  raw line as its payload, which fails.

At daf0caf all fourteen faults are caught, in 20 seconds::

    caught  control_flush_undrained by lce_control_tb: tb/unit/lce_control_tb.sv:110: flush requested
            while the transmit side is not drained and held
    caught  receive_port_bits by lce_receive_tb: tb/unit/lce_receive_tb.sv:366: port 1: line for port 0
    caught  frame_raw_payload by lce_slice_tx_tb: tb/unit/lce_slice_tx_tb.sv:39: cycle 172: frame 6
            (encoding 6, 8 words) word 3: 61845dd9, expected 0b9e5dd9
    PASS  all 14 planted faults caught

``make unit-faults`` is not part of CI.

The mutant draw with ``lce_tx_frame``
-------------------------------------

The planted faults in ``lce_tx_frame`` stand in for mutants, because the
module is kept out of the mutant draw. We tried the draw again with the
sign-off command's version 1.6d at 2e0d3e0, with the keep taken out of the
slice's configuration alone (``--only lock,design,bench,mutants``, four
jobs, 167 seconds). The bench check passed, and the mutants check stopped
before drawing, as it did at 015436f::

    PASS  bench        15 of 15 items passed, 162 s
    ERROR mutants      0 of 1 items passed, 163 s
          error run: with no mutant on, run test=workload of lce_tb does not pass on the RTL as Yosys
          reads it: BENCH FAIL 21 errors in +test=workload +seed=1, after: ERROR cycle 646: link
          transmit, slice 0: frame code 3 length 15, the model selects code 1 length 0

The keep therefore stays at both levels, and the top was not tried.
