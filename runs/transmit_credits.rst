Transmit line credits of the slices
===================================

The testbench's sustained workload measured 1.960 lines a cycle on transmit
and 1.958 on receive at 813a0a4, against 2.000 (LANES / 2)::

    workload: window of 1000 cycles, 1960 lines in, 1963 frames sent, 1963 frames received, 1958 lines out, 7.08 words a frame

The workload keeps every slice input busy, so each idle cycle there is lost
for good. With counters added to a copy of the RTL, the eight slice inputs
were idle for 153 cycles of the window. In 39 of them the crossbar held a
request but no credit for the slice. In most of the others no stream offered
a line, because the mesh ports had fallen out of step after such a stall:
a port has one cycle of slack in its own credit loop (an entry is reused
every seven cycles, against eight at full rate), so a line that waits a
cycle at a busy slice stalls its port.

Diagnosis: a slice slot is taken from the line's first input chunk until
five cycles after its frame's last output chunk, when the line credit has
passed the slice's two output registers and the crossbar's counter and the
next line has crossed the crossbar's two stages. At one line every four
cycles the four slots allow 16 cycles. Frames of up to four chunks need 16
at most, but a frame of five chunks (raw, or a dictionary frame of 17 words
or more) needs 17, and one queued behind a long frame needs more. Measured
from grant to the returning credit at the crossbar, 48 lines of the window
took 16 cycles or more, where four credits cover 15.

Fix (a5df343): the crossbar grants one line more than the slice's four
slots and keeps one waiting line beside each slice's second stage. A line
that finds every slot claimed waits there and is sent on a cycle after the
slice's credit arrives; every other line passes straight through. The slice
is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 813a0a4
     - a5df343
   * - transmit lines a cycle, workload
     - 1.960
     - 2.000
   * - receive lines a cycle, workload
     - 1.958
     - 1.992
   * - slice input idle cycles in the window, all slices
     - 153
     - 10
   * - transmit and receive latency, spread between slices
     - 22, 21, 0
     - 22, 21, 0
   * - top cells in synthesis (slices as blocks), flops among them
     - 148,911, 55,131
     - 158,698, 59,819
   * - worst slack at placement, ingress ports and crossbar
     - -27.3 and -26.6 ps
     - -115.1 and -78.2 ps
   * - top WNS and TNS at placement
     - -343.5 ps, -30.3 ns
     - -173.0 ps, -12.3 ns

After the fix::

    workload: window of 1000 cycles, 2000 lines in, 1994 frames sent, 1992 frames received, 1992 lines out, 7.09 words a frame

Every testbench run passes at a5df343, and the transmit unit bench passes
with its hold check now watching the grants, because a waiting line may
reach its slice while hold is high. Placement was run once for each commit
in a build of its own, with the slice views of another build, so its
figures carry the usual spread between placements (the packer's worst path
moved from -320 to -57 ps with no change there). The waiting lines add
4,608 flops to the west strip, and the ingress and crossbar paths, whose
logic is otherwise unchanged, lost 50 to 90 ps there.

Still open: receive at 1.992. With the fix the slices' receive outputs waited
26 cycles of the window for a merge credit. The merge queue's two lines cover
a loop of seven cycles against eight, and an egress port busy with another
slice's line takes the spare cycle. A copy with three merge entries per slice
reached 1.996 and 166,159 cells, and was not committed. The rest comes from
the receive path running at its full rate in every cycle. A line that comes
out later than any before it, such as a raw frame that takes five chunks
into its slice and waits for its second flit, leaves a gap at its egress
port that cannot be made up. With three merge entries each egress port was
still idle for two cycles of the window.

Not run: the clock tree, routing and sign-off timing of the top, and the
full sign-off.
