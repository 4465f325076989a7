First synthesis and placement
=============================

The whole RTL at 4 lanes was synthesized and placed at both levels for the
first time, on the designed floorplan (slice 218 x 64.8 um, die 344 x
550 um), with the slow corner, 5% derates and 22 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Placed utilization
     - WNS
     - TNS
   * - ``lce_slice``
     - 40,914
     - 7,637
     - 63%
     - -4.9 ps
     - -4.9 ps
   * - ``chintz_lce`` (slices as blocks)
     - 222,634
     - 52,752
     - 83% of the die
     - -2,106.6 ps
     - -12,164 ns

The top's worst paths::

    Startpoint: u_receive.u_unpacker.read_entry[1]$_SDFFE_PP0P_
    Endpoint: u_receive.u_unpacker.stage1_data[189]$_DFFE_PP_
    ... load_slew59623/Y (BUFx3_ASAP7_75t_L)   198.0   480.6
    ... load_slew59927/Y (BUFx3_ASAP7_75t_L)   201.2  1004.7
                                                 -2106.6   slack (VIOLATED)
    Startpoint: u_transmit.u_packer.a_first[7]$_DFF_P_
    Endpoint: u_transmit.u_packer.alloc_seq[2]$_SDFFE_PP0P_
                                                 -1923.8   slack (VIOLATED)

Diagnosis: both paths gather, in one cycle, from registers that belong to
single slices and so spread along the whole height of the east strip (the
packer's frame arrivals into its offset allocation, the unpacker's buffer
select into its first drain stage). Half the path is repeaters on wires of
200 um and more. The top also came out at four times its planned cells, most
of it in the unpacker (67,000 cells), the packer (53,000) and the receive
crossbar (43,000). A trial global route of the top overflowed on 450,000 to
910,000 tracks and did not converge.

What followed: the packer and the unpacker are being rebuilt so that the
decision logic sits between central registers and each slice's registers
reach it over plain wires; synthesis gates register clocks (next record);
the slice outline grows to hold 63% after routing.

The slice's own placement met timing; its global route converged with 36%
of its tracks in use.
