Integration notes
=================

These notes are for the chip team that places Chintz-LCE, one engine per
inter-socket link. The ports and registers are specified in the interface
description, and the function in the specification.

Neighbours
----------

- The mesh stops on the west edge must reset their credit counters and beat
  phase for these ports with ``rst_n``. Otherwise a reset of the engine
  alone leaves credits or half lines behind.
- After reset a mesh stop holds back its initial egress credits
  (``mesh_rx_credit``) until it has received the first ingress credit
  (``mesh_tx_credit``) of the same port. The engine sends that credit only
  once its own counters run, so no initial credit is lost whichever side
  leaves reset first.
- The link layer on the east edge delivers only flits that passed its CRC,
  in order, and replays flits that were already encoded. It never asks the
  engine to roll back. It carries the ``start`` and ``flush`` fields with
  the flit and protects them as data.
- The through channel enters on the north edge and leaves on the south edge
  two ``clk`` cycles later. It has no reset and runs while ``rst_n`` is
  low, so the mesh stops above and below see no break when the engine is
  reset.

Clocks and resets
-----------------

- ``clk`` enters at the middle of the west edge and ``cfg_clk`` at the
  south-west corner. They are asynchronous to each other.
- ``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time, for
  at least eight cycles of their clock; both edges are synchronized inside.
  Outputs change only at rising edges of their own clock: ``reg_ack``,
  ``reg_error`` and ``reg_rdata`` on ``cfg_clk``, the others on ``clk``.
  ``link_tx_valid`` and ``mesh_tx_credit`` change to low at the third
  ``clk`` edge after ``rst_n`` falls, and ``link_rx_ready`` and
  ``mesh_rx_valid`` at the fourth, so all four are sampled low from the
  fifth edge on. The neighbours ignore them while ``rst_n`` is low.
- Port timing is given against the mean clock arrival at the port
  registers: mesh ports 330 ps, link ports 300 ps, through channel 370 ps
  and register port 2.2 ns, in each direction.

Test
----

- ``scan_mode`` = 1 bypasses the reset synchronizers and lets ``scan_en``
  open every clock gate. Both clocks shift at 200 MHz.
- There are 36 chains: four per slice (``scan_in[4s+3:4s]`` for slice
  ``s``), three for the top on ``clk`` and one on ``cfg_clk``. Synchronizer
  flops are not scanned.

Power
-----

- We take the processor's bump array as 16 um pads at a 50 um pitch for each
  rail, feeding the M9 straps across each pad's footprint. A different
  array changes the static drop, which is held to 2.0% at the top and 1.0%
  in each slice.
- The array's registration is ours: VDD pads stand over every eighth VDD
  strap of M9 from the westernmost, in rows at y = 25 + 50 i um; VSS pads
  over every eighth VSS strap from the westernmost, in rows at y = 50 + 50 i
  um. M9 carries 2 um straps of each rail every 6.25 um, so a 16 um pad
  anywhere covers at least two straps of its rail. The analysis feeds each
  pad only on the strap under its centre, at points every 2 um under the pad
  (``signoff/chintz_lce.power.toml``, written by ``make power-sources``).
- The analysis uses 3 mW per SRAM macro and the activity of the testbench's
  sustained workload.

Views
-----

``make`` builds the hand-off views of each level from the repository: the
netlist, the GDS, the LEF abstract, a Liberty view per corner, the SPEF of
each corner and the SDC of each mode. The slice's views are those the top
was built with. Figures that rest on the SRAM's typical-only timing view are
estimates.
