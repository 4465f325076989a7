Slice sign-off pass
===================

The whole sign-off run of ``lce_slice`` at commit 18c13b9, recorded into
``runs/signoff.csv`` (``signoff run signoff/lce_slice.toml -j 4 --record``),
gave the verdict SIGNOFF PASS. Its layout is the routed slice of the earlier
runs, whose RTL changed since only in simulation-only checks; the netlist
from synthesis is the same. The gate-level item, open until this session,
passed all 24 runs, and the run took 58 minutes::

    PASS  lvs          7 of 7 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 519 s
    PASS  slack        36 of 36 items passed, 1441 s
    PASS  coverage     3 of 3 items passed, 2932 s
    PASS  ir           2 of 2 items passed, 3100 s
    PASS  drc          3 of 3 items passed, 3250 s
    PASS  gatesim      24 of 24 items passed, 3374 s
    PASS  mutants      3 of 3 items passed, 3482 s
    SIGNOFF PASS lce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +10.7 ps
   * - hold slack
     - +6.4 ps
   * - static drop
     - 0.676% (at most 1.0%)
   * - power, workload at TT
     - 105.4 mW
   * - cells after synthesis
     - 38,451
   * - line and branch coverage
     - 100% and 99.0%
   * - mutants caught, all and control logic
     - 29 of 30 and 18 of 20

The two uncovered branches are the else arms of the simulation-only reset
counters of the checks in the dictionary lane and the receive half. The
drop and the power rest on the register file's typical-only view and the
3 mW given for each macro, so both are estimates.

Second run on the rebuilt slice
-------------------------------

The slice's clock tree stage moved into its own script, and its routing
was split into a global and a detailed routing stage with a database each.
Both changes rebuilt the slice. The new layout differs from the one above
by five cells (48,019 after routing), so the whole sign-off ran again, at
commit 7e058ca, without ``--record``. It gave SIGNOFF PASS in 73 minutes,
with the record check passing against the figures above::

    PASS  slack        36 of 36 items passed, 1864 s
    PASS  drc          3 of 3 items passed, 4171 s
    PASS  ir           2 of 2 items passed, 4244 s
    PASS  gatesim      24 of 24 items passed, 4260 s
    PASS  mutants      3 of 3 items passed, 4376 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 18c13b9
     - 7e058ca
   * - setup slack, worst mode and corner
     - +10.7 ps
     - +9.2 ps
   * - hold slack
     - +6.4 ps
     - +6.3 ps
   * - static drop
     - 0.676%
     - 0.676%
   * - power, workload at TT
     - 105.4 mW
     - 105.4 mW
   * - skew at port registers
     -
     - 20.9 ps
   * - mutants caught, all and control logic
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20

The scan stripe and the top's clock tree changed only scripts that the top
alone reads, and a rebuild of the slice from them gave the same final DEF,
netlist, LEF and timing views, byte for byte.

Third run, aeca4a9
------------------

Commit aeca4a9 reads the constraints only after the wires are estimated or
extracted, at every stage after the tree and in the abstract, so the slice
was rebuilt, and the port budgets now count from the register nearest the
routed tree's mean arrival. The whole sign-off run of the rebuilt slice, at
three jobs beside the top's flow, gave SIGNOFF PASS in 63 minutes, and its
record check passed against ``signoff.csv``::

    PASS  slack        36 of 36 items passed, 1958 s
    PASS  sdc          20 of 20 items passed, 3549 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 7e058ca
     - aeca4a9
   * - setup slack, worst mode and corner
     - +9.2 ps
     - +5.8 ps
   * - hold slack
     - +6.3 ps
     - +4.4 ps
   * - static drop
     - 0.676%
     - 0.676%
   * - power, workload at TT
     - 105.4 mW
     - 105.4 mW
   * - skew at port registers
     - 20.9 ps
     - 28.3 ps
   * - clock latency, skew
     -
     - 237.8 ps, 41.7 ps
   * - die
     -
     - 15,598 um2 (218 x 71.55 um)
   * - mutants caught, all and control logic
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20

The port registers' skew of 28.3 ps is near the 30 ps that the clocks check
allows on ASAP7.

Fourth run, on the RTL of d084095
---------------------------------

The sign-off run lists every RTL file of the design among its inputs, so
the change of d084095 (the reset synchronizers' bypass of the top) left the
run of aeca4a9 behind the RTL, and the top's levels check would not accept
it. On a new machine the slice was rebuilt at 0e4cf16 from the committed
files (``make final``: the same summary as aeca4a9, 9,920 um2 at 64%, 47,752
cells, 9.2% SLVT, no slack missed and no router violation), and the whole
run repeated on it (``signoff run signoff/lce_slice.toml -j 4``, beside the
top's detailed routing) gave SIGNOFF PASS in 63 minutes::

    PASS  rtl          7 of 7 items passed, 2566 s
    PASS  mutants      3 of 3 items passed, 3154 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure that the record check compares equals the row of aeca4a9:
setup +5.8 ps and hold +4.4 ps, 0.676% of static drop, 105.4 mW on the
workload, 38,451 cells after synthesis. The port registers' skew read
25.5 ps at the slow corner, 27.6 ps at the typical and 28.3 ps at the fast
one, against the 37.0 ps that the clocks check allowed in this run. This
run's GDS differs from the one of aeca4a9 in the stream's dates alone, and
it is the GDS that the top's GDS of the same session holds.

Fifth run, with frames crossing the boundary as chunk pairs
-----------------------------------------------------------

The slice's frame ports became chunk pairs (``tx_out_data`` and
``rx_in_data`` 256 bits each) and its east edge now holds 523 pins, placed
four tracks apart. The slice was laid out again from the committed files
(run 47: 10,011 um2 at 64%, 49,246 cells, 19.8% SLVT, no router violation).
The first whole run failed only the record check, whose figures are those
of the earlier RTL (raw latencies 22 and 21 against 20 and 19, the wire
length 432,583 against 449,114 um, and four new bench figures). The whole
run with ``--record`` at commit 8acdb87 (``signoff run
signoff/lce_slice.toml -j 4 --record``) gave SIGNOFF PASS in 26 minutes::

    PASS  slack        36 of 36 items passed, 544 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1523 s
    PASS  mutants      3 of 3 items passed, 1554 s
    SIGNOFF PASS lce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures stand in ``runs/signoff.csv``: setup +6.6 ps and hold +5.1 ps,
106.3 mW on the workload, 0.888% static drop, 38,594 cells after synthesis,
96.7% of the mutants caught and 85% in control logic, 100% of lines and
99.05% of branches covered. The record check itself was not run against
them, since a run with ``--record`` writes the figures that it would
compare.

