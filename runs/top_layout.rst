Top clock tree and routing
==========================

These runs took the top past placement for the first time: the clock tree,
timing and hold repair at both corners, and global routing. Every run used
5 threads, so their figures differ slightly from the placement runs at 8
threads in ``top_timing.rst``. Timing is the flow's own, on placement
estimates at both corners with 5% derates. Detailed routing does not run
yet, and so the final views, the GDS, the sign-off timing run and the flat
timing have not run on the top.

Clock tree
----------

The tree builder's own tree from the clock pin (no trunk) reached the
registers between 506 and 620 ps, and the stations, whose gaps leave it no
room near their registers, set its latest arrivals::

    [INFO CTS-0901]  Latency 506.3 - 620.2 ps, skew 113.9 ps

The tree of ``flow/clock_tree_chintz_lce.tcl`` (described in the floorplan
notes) gives each strip quarter a tap and leaves the stations to leaf
buffers of their own. Before balancing, the west quarters arrived at about
455 ps and the east ones at 588 to 631 ps, behind the branches through the
gaps. A first version counted a clock gate where the gate stood, and gates
that the tree builder later moved beside their registers in the other strip
were then clocked 300 ps late. Another hung the gate of unpacker registers
that the placer had put into a station gap on a station leaf, and left it
driving them from the east strip::

    u_receive.u_unpacker.entry_data[3937]  arr 910.2 ps  slew 636.7 ps
      clockgate$_963 ICGx4 (343.5 151.2)   arr 645.0 ps

A gate now goes to the region of most of its registers, and only the
registers of a station's fence hang on its leaves.

.. list-table:: Clock tree stage at the slow corner
   :header-rows: 1

   * - Figure
     - Value
   * - registers (59,818)
     - 623.0 to 652.0 ps, mean 640.7 ps
   * - port registers (13,951)
     - 627.8 to 651.6 ps, mean 643.5 ps, spread 23.8 ps
   * - slice registers (pin plus 263.1 ps inside)
     - 616.1 to 649.1 ps
   * - taps before and after delay buffers
     - 376 to 631 ps, then 629 to 643 ps
   * - buffers built by the tree builder
     - 7,387
   * - setup WNS, TNS
     - -252.2 ps, -0.75 ns (``link_rx_valid`` to ``link_rx_ready``)
   * - hold WNS, TNS
     - -64.8 ps, -0.90 ns (``link_rx_data`` into the unpacker, fast corner)
   * - cells, area
     - 234,910, 167,805 um2 (74%)
   * - run time
     - 36 minutes, 9.3 GB

The tree's insertion delay is the weak point. Port budgets count from the
mean arrival without pessimism removal, so the 5% derates on about 640 ps of
clock cost some 64 ps of hold on every input register and as much setup on
every port path. Hold repair found 22,488 failing ends, inserted 48,000
buffers until it reached its limit, and left -64.8 ps. The east quarters sit
six repeaters and about 400 ps from the clock pin, and every other tap is
delayed to them. Repeaters 160 um apart gave the same arrivals as 80 um
apart. A faster trunk (wide or upper-layer wires on the branches) or a clock
pin nearer the column's middle would shorten the tree for everyone. The
tree is also balanced on placement estimates only, and nothing has yet shown
how far routing moves it.

Global routing
--------------

The first global route, on the flow of f1e44d7 with this tree, ended after
50 rounds with 100,129 tracks short, nearly all on M2, M4 and M6::

    [INFO GRT-9038] Overflow of the first routes: 854346 tracks on 228553 gcell edges
    [INFO GRT-9038] Overflow: 100129 tracks on 74478 gcell edges
    [WARNING GRT-1285] 3215 nets must cross the edge of the area from (0.0, 0.0) to (86.1, 608.0) um,
      but at these settings the router counts 1433 tracks across it

The 3,215 nets were the through channel's, whose inverters and repair
buffers stood in the strips. The channel rebuild of 813a0a4 and 03d122e
removed them. On that flow the overflow fell to 2,689 tracks and stopped
falling after 30 rounds; 2,300 of them were in the two station gaps, where
channel wires ran along the gap from registers spread over its whole width
to their pins::

    violation type: Horizontal congestion
      srcs: net:chan_out[112] net:chan_out[144] ... net:channel_segment37039
      comment: capacity:19 usage:27 congestion:8
      bbox = (124.8300, 148.7700) - (125.4000, 149.3400)

A fence of only the channel's width brought it to 1,836 tracks, because the
placer then filled the rest of each gap with unpacker and packer cells. The
flow now places every station register at the x of its bit's pins, in a row
of the gap picked by the bit, ahead of the channel rebuild
(``flow/stations_chintz_lce.tcl``), and uses adjustments of 0.15 instead of
the slice's 0.25 on M2 to M5.

.. list-table:: Global routing
   :header-rows: 1

   * - Flow
     - Overflow (tracks)
     - Where
   * - f1e44d7
     - 100,129
     - west edge of the column, channel detours
   * - ed7e21a
     - 2,689
     - station gaps, column corners
   * - fence of the channel's width
     - 1,836
     - gap ends
   * - registers at their pins, 0.15
     - 5, then 4 gcell edges after repair
     - east strip near (337, 108)

Global routing took 1.8 minutes, repair on its routes 11 minutes.

Detailed routing
----------------

Detailed routing stops before its first pass::

    [ERROR DRT-0073] No access point for u_slice_0/tx_clearing (lce_slice).
      3269 pins have none (lce_slice/clk FS: 3, lce_slice/clk N: 4, ...)

The slices' edge pins are on M4 and M6 tracks of the slice, and the
floorplan places the slices exactly on the rows. A pin is on a top track
only where the slice's offset from the top's grid is right for its layer.
Snapping the slices in y (``place_macro`` without ``-exact``) puts an R0
slice on both grids, but fails on MX::

    [ERROR MPL-0005] Couldn't align pin u_slice_1/tx_out_data[35] from the RightWayOnGridOnly
      layer M6 with the track-grid.

With the platform's track offsets (M4 at 12 nm, pitch 48 nm; M6 at 16 nm,
pitch 64 nm) a mirrored slice needs its y at 42 nm modulo 48 for M4 and at
34 nm modulo 64 for M6, which no y meets, whatever the slice's height. Either
the slices are all placed R0, or the slice's edge pins go on one of the two
layers, or the tracks of both levels get other offsets. Each changes the
floorplan or the slice, so none is made here.

To see what lies behind pin access, one trial outside the flow took the
clock tree database of run 13, placed all eight slices R0 with
``place_macro`` snapping them to the tracks (each moved 0.006 to 0.126 um),
and routed it globally and in detail. Pin access passed, and detailed routing
went from 125,019 violations after its first pass to 879, then stopped after
five rounds and 21 minutes with 7,950::

    Violations left: 3584 Short on M6, 3080 Rect Only on M6, 492 Metal Spacing on M6, ...
    [WARNING DRT-9910] 7950 violations are left after 5 rounds; this call does not close the route.

About 7,000 of them are the supply vias from M7 down to the slices' M6
supply pins, which the power grid had placed for the slices' old
positions, so they say nothing of a flow in which the slices are snapped
before the grid is built. The rest lie in the east strip (end-of-line rules
on M2 to M5). Nothing of this trial is in the flow.

Not run
-------

Detailed routing, fill, the final DEF, netlist and SPEF, the top's GDS with
the slice's, the layout picture, ``signoff run --only slack,electrical`` and
``make flat-timing`` on the top. ``flow/flat_timing.tcl`` ran once, on the
placed top with estimated parasitics and the slice's final netlist and SPEF,
to try the linking, the SPEF paths and the annotation count.
