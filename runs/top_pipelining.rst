Top placement after pipelining the packer and the unpacker
==========================================================

The packer and the unpacker were rebuilt so that each slice's registers
reach the central logic over plain wires, with the decisions between central
registers; the receive crossbar's merge is steered by registered requests
and grants; the die grew to 380 x 608 um with the slice outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5daf99d
     - 738c49d
   * - top WNS at placement
     - -1,463.8 ps
     - -527.0 ps
   * - top TNS at placement
     - -1,651 ns
     - -42.5 ns
   * - top cells (slices as blocks)
     - 156,191
     - 149,954
   * - transmit latency, receive latency
     - 21, 20
     - 22, 21
   * - workload lines a cycle, transmit and receive
     - 1.952, 1.948
     - 1.968, 1.968

The worst paths left are the packer's offset sums into its allocation (500
to 580 ps of logic), the ingress offer logic (about 650 ps of low-threshold
gates) and the output ports gated by a reset register hundreds of microns
away::

    Note: the latest path runs from transmit_rst_n$_DFF_P_/QN to mesh_tx_credit[2]

Not done: the clock tree and routing of the top. The top still has 2.3
times the cells that the size check allows.
