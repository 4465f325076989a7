Verification models
===================

The dictionaries of the two ends must stay equal without any message between
them other than the flits, so we checked the synchronization and the two lane
pipelines in Murphi before their RTL was written. There are three models in
``model/murphi``, each at the smallest size at which words collide. ``make
model`` runs them with the Murphi checker (rumur, compiled with ``-O2
-mcx16``, four threads). It is not part of CI.

Every model has switches that put back a fault the design must not have.
``make model`` runs each model as written, which must pass, and once with each
switch set, which must fail. So every check has been seen to fail.

Message model
-------------

``link.m`` holds two engines joined by a lossless in-order link, one flit in
flight each way. Each engine has a transmit bank, a packer that fills flits
of two units with frames of one or two units, and a receiver with its mirror,
its synchronization flag and an unfinished frame. Flits carry the ``start``
and ``flush`` fields and the flush-back bit. A frame can straddle two flits.
Both ends start in reset, and after that one more event is allowed, a reset
of one end or a write of the flush register.

We check that:

* every delivered word equals the sent word, and lines arrive in order, with
  a line missing only where the receiver was reset or took a flush flit with
  the flush-back bit,
* the mirror equals the far bank whenever that direction is quiet,
* a flit that the receiver cannot expect (a tail without a frame, a header
  where a tail belongs, a wrong ``start``, data after the end marker) is an
  error,
* no state deadlocks, and from every state both ends can get back in step
  (a liveness property).

Lane models
-----------

``tx_lane.m`` is one transmit lane, cycle by cycle. A word entering the lane
is hashed and its set is read. In the next cycle the row comes from the bypass
or the bank, the word is compared, and the new row is registered. It is
written at the end of the third cycle. The bypass has the two entries that the
specification states, the write in flight and the write that landed at the
edge of the read. A read of the row written at the same edge is undefined,
and using it is an error. The clear walk writes every set once. The codes are
checked against the update rule applied in word order, and the bank must equal
that rule's result whenever the lane is empty.

``rx_lane.m`` is the same pipeline on the receive side. Rebuilt words (from
base-plus-delta, raw and literal codes) and hit codes enter at the same depth.
A hit code carries set and way and takes its word in the mirror stage. The
far end's bank is part of the model and only sends a hit code for a word that
it holds. Every word that leaves must be the word that was sent, and the
mirror must equal the far bank whenever the lane is empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``link.m``
     - 6,605,811
     - 24,437,335
     - 88 s
     - no error, liveness proved
   * - ``tx_lane.m``
     - 9,469
     - 66,404
     - below 1 s
     - no error
   * - ``rx_lane.m``
     - 14,335
     - 153,556
     - below 1 s
     - no error

.. list-table:: Fault switches
   :header-rows: 1

   * - Model and switch
     - Fault
     - Caught by
   * - ``link.m``, ``NO_FLUSH_BACK``
     - the flush flit after a reset asks for no flush-back (design review
       E1)
     - a frame cut by the reset meets a flush flit without flush-back
   * - ``link.m``, ``MERGE_AFTER_FLIT``
     - a request merges into a flush whose flit has left
     - the liveness property
   * - ``link.m``, ``TAIL_FROM_FLUSH``
     - an unfinished frame takes the flush flit as its tail (design review
       E2)
     - the mirror differs from the far bank
   * - ``tx_lane.m``, ``ONE_BYPASS``
     - only the write in flight is forwarded
     - an undefined read is used
   * - ``tx_lane.m``, ``OLDER_FIRST``
     - the older entry wins when both match
     - a wrong code
   * - ``tx_lane.m``, ``ENTER_IN_WALK``
     - a word enters in the last cycle of the clear walk
     - an undefined read is used
   * - ``rx_lane.m``, ``HIT_AT_WALK``
     - a hit takes its word from the bank when its code is walked (design
       review O3)
     - a wrong word leaves the lane

What we found
-------------

The design as specified passes all three models. The fault runs show which
of its rules carry the weight.

* A request that arrives after the flush flit has left must start a second
  flush. In the failing run end B sends a flush flit, end A takes it and then
  resets, and A's flush-back request reaches B while B is still in its clear
  walk. Merged, it is lost, and A discards B's flits for good.
* A frame is only ever cut at a flush flit after a reset of the far end, and
  that flush flit carries the flush-back bit. An ordinary flush never cuts a
  frame, because the packer sends its partial flit, tail included, ahead of
  the flush flit.
* Both bypass entries are needed, and the younger must win. The failing runs
  are two words of one set two cycles apart with an idle cycle or a word of
  another set between them, and three words of one set in a row.
* No word may enter the lane in the last cycle of a clear walk, because its
  read would meet the walk's write of the last set.
* On the receive side, reading the mirror for a hit ahead of the earlier
  words' updates fails at the smallest size too. A rebuilt word is followed
  in the next cycle of its lane by a hit on that same word in way 0.

What had to be decided
----------------------

These points are not spelled out elsewhere, and the specification should
carry them.

* A receiver may come back in step on a flush flit that the far end sent
  before the receiver's own reset. That is correct, because the far end
  cleared its banks right after that flit, so the flush that answers the
  flush-back request is then redundant but harmless.
* Lines are lost only at a reset. These are the lines in the reset end's open
  flit, a frame that the reset cuts, and the flits in flight towards the reset
  end, which it discards until it sees a flush flit.
* A way-0 hit writes nothing, so the bank read two cycles behind it is
  valid and needs no forwarding. While its own write would be in flight, the
  model forwards its unchanged row, which gives the same result.
* The first word after a clear walk may enter in the cycle after the walk's
  last write, and not earlier.
* Every word, rebuilt or hit, enters the mirror stage at the same depth, and
  any stages ahead of it are a fixed delay for every word.

What the models leave out
-------------------------

* ``link.m`` has one lane with one set and two word values, so a word is
  never evicted. The lane models cover eviction.
* Data is checked in one direction only. The lines of the other end all carry
  one word, since each direction's data does not depend on the other's.
* Larger sizes did not fit in five minutes. A third word value searched
  about 175 million states, and a second event after power-up about 72
  million, without finding an error before the run was stopped.
* One slice stands for eight. A flush clears every slice at once, and the
  slices' banks do not interact.
* Replay by the link layer is not modelled, because it resends already
  encoded flits in order, which the lossless link already covers. Nor is the
  egress drain before a receive clear, which is taken as done when the clear
  ends.
* Slice enables are not modelled apart from the flush they start.
* The lane models have one lane, two sets and six word values, three to a
  set, and a walk of two cycles. Lanes have separate banks and do not
  interact. Counters and the write mask are left out, and a reset is only the
  start state, with the bank contents unknown.

Testbench cases
---------------

Each counterexample has a case. The files in ``tests/cases`` come from the
Python reference model through ``model/gen_cases.py``, which describes their
formats. ``make cases-check`` regenerates them and compares.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Case
   * - ``MERGE_AFTER_FLIT``
     - A flush of the engine, and a far-end flush flit with flush-back that
       arrives after the engine's flush flit has left but before its walk
       ends. The engine must send a second flush flit. This is a testbench
       sequence, with no data file.
   * - ``NO_FLUSH_BACK``, ``TAIL_FROM_FLUSH``
     - A far-end reset between the two flits of a raw frame (``far_end.hex``,
       slice 1). The cut frame is not delivered.
   * - ``ONE_BYPASS``
     - Lane words P, S, Q with P and Q in one set (``encodings.hex``). The
       same across two lines with one idle cycle between them needs the
       testbench's timing.
   * - ``OLDER_FIRST``
     - Lane words X, Y, Y of one set, and P, Q, P, R (``encodings.hex``).
   * - ``ENTER_IN_WALK``
     - A line whose every word is in set 127, first after reset
       (``encodings.hex``, first record) and first after a flush and after a
       far-end reset (``far_end.hex``). The testbench sends it as soon as
       the port accepts it.
   * - ``HIT_AT_WALK``
     - A base-plus-delta or raw line writes W in word 12, and the next line
       of the slice hits W in way 0, or X in way 1, with word 0
       (``encodings.hex``, and ``far_end.hex`` slices 2 and 6).

Line rates, two lanes and cut register writes
---------------------------------------------

A few runs hold the engine to figures that the models do not reach. The
``rates`` run feeds the receive side from the far end model and lets the
link take every transmitted flit at once. It times one slice receiving raw
frames back to back, one slice fed at full rate by all four mesh ports, and
the whole block with each slice offered a line every four cycles. The
``cut_write`` run cuts a write of 0x86 to ``ENABLE`` with ``cfg_rst_n`` from
50 ps to 2.05 ns after the ``cfg_clk`` edge that registered it, with that
edge in each quarter of the ``clk`` period, and changes the write data to
0xBA at the cut. The ``latency`` run starts with an incompressible line, and
``far_end`` adds a raw frame over three flits for every slice and dictionary
frames that hit the words of the line before. For every slice ``far_end``
also times a zero line (one pair) and a line of sixteen hits (a dictionary
frame of seven words, one pair at 4 lanes and two at 2), each alone at word
0 of a flit with the engine otherwise idle, against the receive latency
table. A dictionary frame of one pair takes a cycle more than other frames
of one pair, because the slice takes its hit mask in the cycle after pair 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Required
   * - ``rates``
     - ``slice_rx_cycles_raw``, ``slice_tx_cycles_13_words``,
       ``slice_tx_cycles_17_to_19_words``
     - at most 16 / LANES cycles a line
   * - ``rates``
     - ``block_tx_lines_per_cycle_8_words``,
       ``block_tx_lines_per_cycle_raw_slice``
     - LANES / 2 lines a cycle, at most two lines short in the window
   * - ``latency``
     - ``first_raw_frame_words``, ``first_raw_tx_latency``
     - 19 words, within the latency limit, and every later line delivered
   * - ``far_end``
     - ``rx_latency_three_flits``, ``rx_dictionary_lines_wrong``
     - within the latency limit for every slice, and no line wrong
   * - ``far_end``
     - ``rx_latency_zero_line``, ``rx_latency_dictionary_16_hits``
     - exactly 16 and 17 cycles at 4 lanes (20 and 21 at 2) for every slice
   * - ``cut_write``
     - ``cut_enable_writes_wrong``
     - none: ``ENABLE`` reads 0xFF with no flush or 0x86 with one

``make two-lane-bench`` runs every bench entry on the RTL with ``LANES = 2``
in its package and nothing else changed, and CI runs it. At 2 lanes the
reference files of ``encodings`` and ``far_end`` are not read, because they
hold the frames of a 4-lane engine, and the raw latency table, which is for
4 lanes, is not applied. The short frames of ``far_end`` are held to the
receive table with the 2-lane slice stage (frame pairs + 11). A bench entry may name several runs, such as
``+test=encodings,collisions``, which then run one after another on one
engine, so that the bench stays within twelve entries.

Mutants left alive
------------------

The sign-off command's mutants check changes one bit of the RTL at a time
and runs the testbench on each change. A survivor gets a better test,
unless no input can make it change what the specification defines at the
ports. At the slice level the changed ``lce_slice`` stands in for all eight
slices, and at the top level only the instance named is changed. The check's
netlist starts every register at 1.

The draw at commit 3f8d37f left five survivors at the top and five at the
slice level. One of them now fails a run. A receive half whose
``frame_dict`` never loads (slice 101) holds 1 in that netlist, so every
frame of one pair completes a cycle late, and a zero line alone in a flit
takes 17 cycles from the link to its mesh port instead of the 16 of the
receive table (``far_end``). Planted by hand in a copy of the RTL, it fails
the same run in three forms. With the register held at 1 the zero lines of
every slice take 17 cycles. With it held at 0 a dictionary frame of one
pair takes 16 cycles instead of 17 and leaves with wrong words. With the
load removed the register stays unknown in the simulator's four states,
and the slices stop delivering lines. With the short frames in ``far_end``
the check (``make verify``) leaves 29, 90, 95 and 99 at the slice level and
the same five at the top.

The other nine pass every run in that netlist. They are equivalent, for
the reasons below, with the numbers of that draw:

* Slice 2's transmit clock gate held open (top 22) changes nothing,
  because a closed gate always finds its half idle with idle inputs, and
  the half's counts are added only after edges that the gate would have
  passed.
* ``walk_enable`` of ``lce_dict_dec`` stuck at 1 for ``hit`` (top 93,
  slice 90) changes nothing. The hit mask is frame word 2, which arrives in
  pair 0 at both lane counts and so lies in frame slot 0. That slot changes
  only at the edge before a cycle with ``walk_enable`` high, and a frame is
  rebuilt no later than the cycle whose edge writes the next frame's pair 0,
  so loading ``hit`` at every edge gives it the same value wherever it is
  used. Planted by hand, the mutant passes the unit testbenches of the slice
  and its receive half at 4 lanes, and that of the receive half at 2 lanes.
* ``frame_dict`` of slice 5 loaded at every edge (top 95) changes nothing.
  It is read only through ``walk_first``, which counts only with
  ``last_pair``, in the cycle after an edge that wrote a pair into frame
  slot 0. A pair goes to slot 0 only when it carries ``first``, because
  every frame starts with its first pair and no frame has pairs enough to
  carry the slot count round to 0. At that edge the original loads the
  register too, from the same pair.
* Bit 1 of the register port's ``wait_count`` set when an access is
  performed (top 102) changes nothing, because the count is read only
  while an access is taken, and every access loads it first.
* ``update_valid`` of receive lane 3 of slice 3 without its reset (top 109)
  changes nothing, because the clear walk that the reset starts clears it
  at the second reset edge, and until then every register that it feeds
  is held in reset.
* ``tx_clock_ran`` stuck at 1 (slice 95) changes nothing, because the
  transmit half's hit and miss counts are zero whenever its gate is
  closed. A slice is disabled only at a drain point after eight quiet
  cycles, and then takes no lines.
* ``walk_set`` of ``lce_slice_tx`` without its reset (slice 29) starts the
  walk during the reset and ends it early, but the flush that follows every
  reset clears every bank again from set 0 before any line is granted.
  The only trace at the ports is that the engine opens two cycles sooner
  after a reset, because the receive walks then decide when the walk has
  ended, and their status arrives two cycles before the transmit status.
  The specification only asks that nothing moves before the walk has ended,
  which still holds.
* ``walk_wait`` of the receive half without its reset (slice 99) changes
  nothing. It loads ``last_pair && walk_first`` at every edge, and
  ``pair_valid`` is reset at the first reset edge, so any start value is
  cleared at the second. In the cycle between them the clear walk is
  already running, so no frame enters the mirror feed, and every register
  that ``walk_wait`` reaches is held in reset. The one exception is the
  line queue's first entry, which may take a line that no count holds and
  which is written again before it is read. The slice's reset is a delayed
  copy of ``rst_n``, so it too lasts at least eight edges.
