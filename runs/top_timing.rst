Top placement with timing repair and the rebuilt through channel
================================================================

These runs took the top's placement from -527 ps to the figures below. Each
is the placement stage of the flow at the slow corner, with the slices' slow
views, 5% derates and 22 ps of setup uncertainty; figures come from the
stage's own reports and from a full endpoint report of its database.

Control paths across the die
----------------------------

The first placement with repair showed control signals that crossed the die
between a register and logic: a slice's clearing output into the control
block's OR tree (-260 ps), the transmit reset register gating the mesh
credits (-99 ps), the register decode into the read data (-149 ps), the
ring's leave decision as the enable of the 512 link data flops, and the
clock gate behind it (-527 ps)::

    -527.0  clockgate$_2379 (from u_transmit.u_packer.slot_seq[3][4])
    -259.9  u_slice_7/rx_clearing -> u_control.flush_request
    -148.8  u_regs.address[15] -> u_regs.read_data[2]

Each got a register at its own end (commits 825d964, bcdfda3, c7d317b), and
repair at placement was turned on for the top. Everything but the through
channel then came within 23 ps (run 2).

Through channel
---------------

The channel's 600 wires run on M7 over the slices, where no cell can stand,
and repair buffered them from the strips hundreds of microns away::

    u_station_b.chan_out[583] -> chan_out[583]
      _241996_/Y INVx2 (outside the station's fence)   120.4
      rebuffer19515/Y BUFx3 at x 84.8 (west strip)      246.4
      output3009/Y BUFx3 at x 304.5 (east strip)        257.3
      slack                                            -525.4

The inverter behind each station flop went by making the station drive its
flops' inverted outputs (813a0a4). Strong buffers in the station gaps were
then tried in three ways:

.. list-table::
   :header-rows: 1

   * - Run
     - Channel
     - WNS (ps)
     - Worst other path (ps)
   * - A
     - inverting stations only
     - -197.4 (chan_out)
     - -53.5
   * - B
     - one BUFx12f a segment before the timing-driven placement, not held
     - -228.0 (chan_out)
     - -75.6
   * - 3 and C
     - the same, held from repair before the timing-driven placement
     - -1,165.6 and -989.0
     - the same (unpacker drain)
   * - 4
     - held only after the timing-driven placement
     - -266.0 (chan_out)
     - -222.6

Holding the wires before the timing-driven placement left the rest of the
top far worse in both runs (10,000 to 12,700 buffers inserted after it,
against about 2,000), and the placer itself buffers the channel. The flow
now rebuilds the channel after the placer's electrical repair: every buffer
on a segment is taken out, one BUFx12f goes beside the station flop, and the
wires are held from later repair (``flow/channel_chintz_lce.tcl``). Run 5 did
this after timing repair, which had stopped early on the unbuilt channel
(RSZ-9960) and left the rest at -251 ps; from run 7 on the rebuild comes
ahead of timing repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst
   * - baseline
     - f1e44d7
     - -527.0
     - -42.5
     - 961
     - clock gate of the link data
   * - 2
     - 825d964
     - -386.6
     - -14.6
     - 182
     - chan_out; all else within 23 ps
   * - 5
     - 39477fb
     - -251.4
     - -10.1
     - 189
     - link_rx_ready, unpacker drain
   * - 7
     - c7d317b, rebuild ahead of repair
     - -85.3
     - -1.5
     - 55
     - unpacker parse, ingress input
   * - 8
     - 03d122e
     - -142.2
     - -0.27
     - 9
     - unpacker output registers into slice 7
   * - 10
     - b0bec21
     - +11.1
     - 0.0
     - 0
     - hold +7.6 ps

Run 10 adds the transmit crossbar's waiting lines (``transmit_credits.rst``)
and meets the period at placement with 11.1 ps to spare, hold 7.6 ps, at
72% utilization and 15.7% SLVT cells::

    wns max 0.0
    tns max 0.0
    Design area 162801 um^2 72% utilization.
    Cells 186017, of which SLVT 29203 (15.7%)
    worst slack max 11.1
    worst slack min 7.6

The placement still moves by 100 ps or more between runs whose netlists
differ slightly, so the margin is thin. Runs 3 to 10 ran at 8 threads, which
the flow now fixes, since its results repeat exactly only at one thread
count. Not checked in these runs: the clock tree and routing.

A fence of 16 um beside each slice for the unpacker's output registers (run
9) took the rest of the east strip's room from the placer's other cells,
which placed the regions one by one: the packer's ring then missed by
1,118 ps and TNS reached -1,041 ns, so the fence was not kept.
