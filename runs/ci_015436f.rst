CI run at 015436f
=================

The test command (``make test`` through ``.ci/run``, with an empty home
folder) passed on a fresh clone of commit 015436f in 66 minutes, most of them
in the top's early sign-off run (32 minutes) and the two mutant checks
(13 minutes). The top's placement gave the same database as run 10 of
``top_timing.rst`` (162,801 um2, 186,017 cells, no setup or hold miss).

::

    PASS  mutants      3 of 3 items passed, 250 s            (lce_slice)
    PASS  mutants      3 of 3 items passed, 547 s            (chintz_lce)
    figures: bench_lanes=4 bench_tx_lines_per_cycle=2 bench_rx_lines_per_cycle=1.988
             bench_tx_latency_max=22 bench_rx_latency_max=21
             bench_tx_latency_slice_spread=0 bench_rx_latency_slice_spread=0
    35 passed in 0.34s                                       (reference model)
    PASS  sdc          21 of 21 items passed, 1897 s         (chintz_lce, early)
    PASS  channels     gaps 1.89, 9.99, 1.89, 1.89, 1.89, 9.99, 1.89 um (at most 12.0)
    PASS flow-chintz_lce-place-setup: 0.0 ps
    PASS flow-chintz_lce-place-hold: 0.0 ps
    EXIT 0

Not in this run: the top's clock tree and routing, which the flow does not
yet have, and coverage, which joins CI at RTL freeze.
