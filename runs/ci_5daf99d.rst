CI at 5daf99d
=============

The test command ran on a clean worktree at 5daf99d in 25 minutes (one run,
four threads a step). It passed, with the top's placed setup miss open in
``signoff/pending``.

- Testbench: all twelve runs pass at both levels (``signoff run --only
  lock,design,bench``). Figures: ``bench_tx_lines_per_cycle=1.952``,
  ``bench_rx_lines_per_cycle=1.948``, ``bench_tx_latency_max=21``,
  ``bench_rx_latency_max=20``, both slice spreads 0.
- Reference model: 35 tests pass.
- Synthesis with clock gates: the slice 38,459 cells (9,358 registers), the
  top 156,191 cells (52,803 registers).
- Placement: the slice 65.5% with no negative slack; the top -1,463.8 ps
  WNS and -1,651 ns TNS.
- Early sign-off: SIGNOFF PARTIAL at both levels (lock, placement, sdc,
  constrained and exceptions pass). The top's constraint checks took 16
  minutes of the 25.
- Floorplan and scan check: every item passes at both levels; 36 chains at
  the top; SLVT 17.6% of the slice's cells and 25.7% of the top's.

What followed: the top's setup miss stays listed until the packer and
unpacker rework lands; throughput under 2.000 is the next miss of the
testbench.
