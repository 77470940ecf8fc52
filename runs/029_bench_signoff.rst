..
   ---------------------------------------------------------------
   029_bench_signoff.rst : two bench checks, release 1.4 again
   ---------------------------------------------------------------

=====================================================
Run 029: Tile Order and Lagging-Layer Stop, Sign-Off
=====================================================

Two one-line faults of the RTL passed every run of the bench. One lets a
tile serve a younger context before an older one, which changes only which
of a tile's candidates leaves first; the scoreboard matches track words in
any order. The other builds the stop target from layers 4 and 5 alone
whenever one of layers 0 to 3 is synchronized, which shows only when both
layers 4 and 5 are behind at the stop; the drain run's stop cases had only
layer 0 behind.

1. Checks
=========

The age order is now stated in *Specification*, section 7.3. The latency
run ends with a case in which a table write clears the held rows and eight
straight, unrefitted tracks of one window go to one tile; their words must
leave in index order. The drain run stops three more times after
``rst_n`` with layers 4 and 5 behind layers 0 to 3 (by 6 and 6, 3 and 9,
8 and 2 windows), their end markers 30 cycles after their hits so that
they are still closing windows when ``RUN`` is cleared. Each fault is a
patch in tests/cases that ``make bench-faults`` applies, and the run must
fail on it:

.. code-block:: text

   age_order: failed as it must
   latency: FAIL rtl ... (eight tracks to one tile: word 0 is ... index 7 window 15), expected index 0 of window 15, full mask, no refit)
   stop_target: failed as it must
   bench-run: FAIL +test=drain +seed=8  (layers 0 0 0 0 6 6 windows behind: DRAINED not set 2014 cycles after RUN was cleared (STATUS 00000000, target 179))

On the correct RTL the words leave as ``0 1 2 3 4 5 6 7`` and every stop
case drains. The eleven runs take 11.7 s of simulation together (10.2 s
before). The sign-off draw of mutants is unchanged (top 26 of 30 and 20
of 20).

2. Run
======

The layout of commit b9912fc was built from an empty build folder on a new
machine, and ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` then ran at
commit 16136b4, which changes no stage's input. Both final DEFs equal run
028's, so the release layout is unchanged and the bench, gate simulation
and mutants were run with the new checks (runs/reports/signoff_029.txt).

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   fit_tile_def_sha256   63bd379af38638ba4b2c8719ff810fe72c63b8af7ac47bfea26bc7cb34cc8871
   rpc_fitter_def_sha256 26a38f891b40e1f806e36ee04d45acf3f3f1d52d5e88e1942af9cda549acbd05

Every step of ``make signoff`` passed, ``check-faults`` included. The
figures are run 028's (top setup +0.301 ns slow, hold +0.101 ns fast). The
release bars (``signoff run --release``) were not run again; run 028 passed
them on the same DEFs.
