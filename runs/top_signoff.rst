Top sign-off and flat timing
============================

The top's layout of run 24 (the flow at 20522a1: detailed routing, final
views and GDS of c4ec363, whose later commits change only the flat timing's
annotation count and the project's configuration) went through
``signoff run`` one group of checks at a time, each with its own output
folder, because a whole run at the top's size is expected to exceed this
machine's 48 GB. The slice's GDS under the copies is the one that its whole
run at aeca4a9 judged (the same stream of the same DEF; see below).

Flat timing
-----------

``make flat-timing`` at 20522a1: the top's own view (slices by their
timing views) against the flat view (each slice copy by the slice's routed
netlist and its own SPEF by ``read_spef -path``), each mode and corner in a
session of its own. Slack in ps, TNS in ns; the clock columns are the mean
arrival and the spread over the top's port registers, in ps::

                            setup WNS           setup TNS            hold WNS            hold TNS          port clock
    mode   corner       top      flat       top      flat       top      flat       top      flat      mean    spread
    func   slow     -220.40   -220.00    -34.87    -34.18    -23.70    -27.10     -2.59     -3.51    635.40    117.70
    func   fast        0.00      0.00      0.00      0.00    -12.60    -13.20     -0.01     -1.13    403.90     73.50
    shift  slow        0.00      0.00      0.00      0.00    -23.70    -27.10     -2.59     -3.51    635.40    117.70
    shift  fast        0.00      0.00      0.00      0.00    -12.60    -13.20     -0.01     -1.13    403.90     73.50

Setup agrees between the views within 0.7 ps; hold inside the slices reads
3.4 ps worse flat at the slow corner and 0.6 ps at the fast one, so the
slice's hold margin at its own level (+4.4 ps at sign-off) is nearly used up
across the boundary. The flat view counts 134,746 registers (59,818 of the
top, 9,366 in each slice).

The first run of the check failed on its annotation count: 948 carry
outputs of adders with no load were counted as loaded, because an adder's
carry output reaches its sum output through the cell. 20522a1 counts only a
fanout into another cell or a port.

Sign-off groups
---------------

Each group ran on the layout of run 24 with the configuration of its day;
later commits added only the die-area goal, the allowance for the unread
write-data bits and the register port's crossing entries, which the
structure, crossings and goals checks read. The logic group ran before
the last two, and those two checks ran again after them. Runs stopped by
the system for memory (several groups side by side filled the 48 GB) are
named as such; their checks ran again in a later group where the table
says so. Times are each check's finish from its run's start, with other
runs beside it.

.. list-table:: Top sign-off by groups, 20522a1
   :header-rows: 1

   * - Group (output folder)
     - Check
     - Result
     - Figure or first fault
   * - timing
     - slack
     - OPEN, 29 of 36 items
     - setup -186.1 ps func SS (612 of 124,913 endpoints, -29.95 ns),
       -1.5 ps func TT; ``chan_out`` -79.4 ps func SS; hold -16.4 ps SS,
       -9.7 ps TT, both modes (126 endpoints at SS); FF setup +73.7 ps,
       hold +4.3 ps
   * - timing
     - electrical
     - FAIL, 7 of 13
     - slew over 320 ps at 589 pins (SS), 441 (TT), 438 (FF), worst
       1.016 ns at ``u_station_b.stage[297]``
   * - timing
     - parasitics, corners
     - PASS
     - one set of RC rules serves both corners
   * - timing
     - clocks, sdc, constrained, exceptions
     - not finished when this record was written
     - the run was still in these checks after 2 hours 45 minutes
   * - layout
     - placement, grid, macros, power
     - PASS
     - die 231,040 um2, core 227,390 um2, 1,001.9 mW on the workload (each
       slice at its own run's 105.4 mW)
   * - layout
     - routing
     - FAIL, 4 of 6
     - 28 shorts on M2 and M3 near (307, 211); the rule check's router
       session was stopped by the system for memory (exit -9)
   * - layout
     - ir
     - FAIL, 0 of 2
     - 16.73% on VDD (117 mV at ``u_slice_7``, 194.8, 39.1 um), 17.76% on VSS
       (124 mV at ``u_slice_0``), against 2%
   * - logic
     - size
     - OPEN
     - 157,710 cells against 96,000, buffers and ties aside
   * - logic
     - equiv, rtl
     - PASS
     - rtl: 522 of 184,339 compare points rest on 20,000 random cycles
       (the ingress ports' new hash registers)
   * - logic, then crossings
     - structure
     - FAIL, then PASS with the allowance
     - 24 unread inputs, ``reg_wdata[31:8]``
   * - logic, then crossings
     - crossings
     - FAIL, 2 of 5, then 7 of 8 with the entries
     - 60 unlisted crossings of the register port, then only the
       ``cfg_rst_n`` bypass mapped to an OA222 with a consensus term
   * - decks
     - lvs
     - FAIL, 6 of 7
     - 23 shorts traced in the GDS, VDD to three signal nets among them
   * - decks
     - drc
     - not finished when this record was written
     - the kit's deck was still running on the 576 MB GDS after 70 minutes
   * - function (stopped for memory after coverage), function2
     - lock, design, bench, coverage, gatesim, mutants
     - PASS
     - bench 16 of 16, coverage 3 of 3, gatesim 24 of 24 (the final
       netlists of both levels, flat), mutants 3 of 3
   * - function2
     - levels
     - PASS
     - the slice's whole run at aeca4a9 on this GDS
   * - function2
     - goals
     - ERROR, 7 of 9
     - ``rx_throughput_margin`` -0.012 (listed); ``die_area_um2`` not
       measured in this run (the layout group measured 231,040 um2)
   * - function2
     - record
     - ERROR
     - ``runs/signoff.csv`` has no row for the top, which takes a whole run
       with ``--record``
   * - function2
     - faults, rebuilt
     - N/A
     - none listed

Every failing item is listed in ``signoff/pending`` with its figure.


The slice's GDS
---------------

The GDS stream writes the time of streaming into every library and cell
record. A rerun of the slice's final stage after c4ec363 gave a GDS that
differed from the one the slice's sign-off run had judged in these dates
alone: with the 201 date fields set to 21:33:51, the time of the first
stream, it was the same file byte for byte (the same SHA-256), and that file
was put back before the top's GDS was streamed again. A stream that writes
fixed dates would make such reruns equal without it; the flow does not do so
yet.
