Clock gating in synthesis
=========================

Most registers of the design load only on an enable (line buffers, queues,
frame slots), and each such bit cost a multiplexer cell. Synthesis now turns
those enables into the library's clock gates, and the scan swap ties every
gate's test enable to ``scan_en`` so that shift mode clocks every flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
   * - ``lce_slice``
     - 40,842
     - 34,539
   * - ``chintz_lce`` (slices as blocks)
     - 221,327
     - 154,180

The top is still 1.6 times the 96,000 cells that the size check allows for
its own logic. Not yet checked: the clock tree's skew with the gated
branches, which only the tree stage will show.
