Receive credits of the slice
============================

The testbench's sustained workload, with the link looped back, measured
1.156 lines a cycle on transmit and 1.160 on receive, against the goal of
2.000 (LANES / 2).

Diagnosis: the slice returned a receive credit only when a line's last chunk
entered its output register, about 12 to 14 cycles after the frame's first
chunk had arrived. With two credits a slice took 0.14 lines a cycle against
the 0.25 it must take, and the receive buffers in the top filled, so
``link_rx_ready`` was high in only half the cycles and held up the transmit
side as well.

Fix: the slice has four frame slots (three decoded lines queued ahead of the
mirror stage) and returns a credit as each frame enters the mirror stage. A
frame enters only while the output buffer is sure to have room, so the
fixed-depth mirror stage never stalls.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - receive lines a cycle, workload
     - 1.160
     - 1.948
   * - transmit lines a cycle, workload
     - 1.156
     - 1.952
   * - slice receive rate, 2-chunk frames, unit bench
     - 0.142
     - 0.250
   * - ``lce_slice`` cells, synthesis without gating
     - 38,896
     - 45,189

Still open: 1.952 and 1.948 are under 2.000. At the mesh ports the sources
wait for ingress credits, so the transmit side's credit loop limits now.
