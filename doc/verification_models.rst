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
