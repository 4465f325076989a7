Equivalence of the final netlists with the RTL
==============================================

We ran the equivalence check that ``tools/`` defines, at c27f554, on the
netlists of the flow at 7e058ca, whose RTL, constraints and flow scripts are
those of c27f554. Each job ran on four threads with scan held off, as
``tools/README.rst`` describes. Times and peak memory are those of the whole
make target.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Cells
     - Result
     - Time
     - Peak memory
   * - ``lce_slice``
     - final
     - 48,011 and 8 register files
     - equivalent
     - 41 s
     - 1.3 GB
   * - ``lce_slice``
     - final with ``tx_out_valid`` inverted (the fault target)
     - the same and one inverter
     - not equivalent at ``tx_out_valid`` in frame 2, after ``rst_n`` low
     - 4 min
     - 1.6 GB
   * - ``chintz_lce``
     - after the clock tree, written from the database
     - 244,358 and 14,695 tap cells, 8 slices
     - equivalent
     - 123 s
     - 5.6 GB
   * - ``chintz_lce``
     - after global routing and its repair, written from the database
     - 273,197 and 14,695 tap cells, 8 slices
     - equivalent
     - 135 s
     - 5.8 GB

The top had no final netlist, because its detailed routing was still
running, so we put the netlist of each earlier stage in the place of the
final one. Both already hold the stitched chains, the clock tree and the
repair buffers. The check has not yet run on the top's final netlist.

The first slice jobs kept the control rule on. Against the synthesized
netlist the job passed in 87 s, but against the final netlist it ended with
no answer after 16 minutes, and again with every scan input tied low. A
register-by-register job between the synthesized and the final slice
reported a possible pulse on the data of ``u_rx.buffer_data[0][0]``, which
went away once the scan inputs were tied low. With the rule off it passed in
6 s. The jobs of both levels therefore run with the rule off, so glitches on
clocks and resets are not looked for by this check.

The first planted fault turned the first XOR gate of the slice's netlist
into an XNOR. The check ended with no answer after 17 minutes, because the
search found no relation between the registers. Only exit 0 passes, so that
run fails the check too, but not with the difference that the fault test
asks for. An inverted output is found in 4 minutes with a two-frame trace,
and the fault target uses it.

Final netlists at 20522a1
-------------------------

``make equivalence`` on the final netlists of the flow at 20522a1 (the
slice as signed off at aeca4a9, the top after detailed routing), with the
control rule off as above:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
     - Time
     - Peak memory
   * - ``lce_slice``
     - final
     - equivalent
     - 34 s
     - 1.4 GB
   * - ``chintz_lce``
     - final, after detailed routing and repair on extracted wires
     - equivalent
     - 129 s
     - 5.6 GB

Both verdicts read: the checker accepted the certificate, with registers
free (not paired one to one), inputs held at ``scan_en=0`` and
``scan_mode=0``.


On run 39 (the flow of e9df72f, ``make equivalence`` at 61ccf05): both
levels equivalent, the slice in 29.7 s and the top in 134.6 s (5.6 GB), with
the same reading of the certificate.
