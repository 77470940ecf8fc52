..
   ---------------------------------------------------------------
   025_release_signoff.rst : crowded windows, far-apart stops, release 1.4
   ---------------------------------------------------------------

=======================================================================
Run 025: Crowded Windows, Far-Apart Stops, the Final Proof, Release 1.4
=======================================================================

Release 1.4 mends three design faults of release 1.3, runs the equivalence
proof of both final netlists inside ``make signoff``, and lays the block out
again. This record covers the mends and their tests, the layout attempts
and ``make signoff`` for the release.

1. Mends and their tests
========================

Each mend has a case in the project's own testbench that failed on release
1.3's RTL (commit 6350e85) and passes on release 1.4's. The table gives the
cases, their runs and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Case
     - Run
     - Release 1.3 RTL
     - Release 1.4 RTL
   * - Crowded windows: the group below the seed's road and the road full
       on every other layer, seed on each strip of a group, refitted
     - ``latency``
     - 59 cycles at ``ROAD_STRIPS`` 1 (seed 24), 65 and 66 at 3; 11 of 16
       windows over 56
     - 52 cycles at ``ROAD_STRIPS`` 1 and 56 at 3, every window
   * - Layers synchronized 1, 10 and 12 windows apart, ``RUN`` cleared
       before the leading layers keep a window, every TDC sending on
     - ``drain``
     - ``DRAINED`` stays 0 (2,013 cycles and more), ``WINDOW_DROPS`` 0; at
       12 apart layer 0 cannot close the target
     - ``DRAINED`` rises, ``WINDOW_DROPS`` 1, 10 and 12, equal to the model
   * - ``cfg_rst_n`` after a write has crossed, another write offered in
       reset at the next ``cfg_clk`` edge, ``clk`` at 7.3 and 15 ns
     - ``registers``
     - at 15 ns the other write's data lands in its own register
       (``RESIDUAL_CUT`` reads 0x3F7 for 0x20)
     - only the crossed write's register changes

Crowded windows. The builder's search engine read every record from the
first index of the 8-strip group below the seed's road, one a cycle, and
ended a search only on a record beyond the road or the window's last. The
clusterer now keeps a 64-bit strip map of each window (one bit a record
centre, in place of the eight group indexes) and the strip of its first
record. At the take the builder counts, on each layer, the records below the
road of the first seed, and each engine starts its window there. An engine
copies the map of its window, sums its group indexes a cycle later, skips a
seed to the exact index of its road's first record and ends the search once
the road's records (counted from the map) have landed. Entries of windows
that have left the queue now leave the record buffer without waiting for a
seed, since a crowded window's leftovers had held the next window's reads
back by three cycles (59 instead of 56 at ``ROAD_STRIPS`` 3 in the first
cut). The top's synthesis grew from 71,028 to 86,038 cells and 1,676
registers (the maps, the slot multiplexers and the counts), and its
standard-cell area by 16%.

Stops. A head was dropped only when all six ring heads were valid, so a
layer that synchronized on a later marker and kept no window held every
other layer's windows in place, and ``builder_idle`` waited for them. A head
is now lost when another layer's head is ahead of it, or when another
synchronized layer with nothing in its input, conditioner or ring has a last
window at or after it; the decision is registered, and drops still go one
layer at a time. The model follows the same rule.

Request fields. The register port loaded its request fields at every
``cfg_clk`` edge of its reset while ``reg_req`` was high, although a request
that had crossed could still be loaded by the ``clk`` side afterwards. The
fields now load only on a start outside the port's reset. Sign-off's design
check refuses a testbench reference into the design, so the case is a port
test, and it shows the fault only with ``clk`` at 15 ns, where the ``clk``
side loads the fields after the next ``cfg_clk`` edge.

The whole bench passes 15 of 15 items on the RTL. Mutants: 26 of 30 at the
top (86.7%, control 95%), the same survivors as in release 1.3 (3, 9, 28,
29), which run 014 lists. Survivor 28 (``entry_newer`` stuck at 0 in a
search engine) drops one of the three ends of a search; with the road count
ending searches, no run shows its effect at the ports, and no test was
added for it in this release.

2. The final proof in ``make signoff``
======================================

Sign-off's register comparison sets aside six one-bit register arrays of
the builder (about 70 flops) because it pairs their flops with the wrong
elements, and its reason rested on an equivalence proof that neither
``make signoff`` nor CI ran. The new ``equiv`` step of ``make signoff``
proves the tile's and the top's final netlists against the RTL after the
top's sign-off run, and must find the difference that a planted fault
makes (the top's first and2 turned into an or2). On release 1.3's layout,
rebuilt here byte for byte (its final DEF has the recorded SHA-256), the
proof of the top took 15 s and 1.4 GB and found no difference, and the
planted fault was found. In run 025 the step passed in 1.6 minutes: no difference at either level,
and the planted fault found.

3. Layout attempts
==================

Three layouts were made, each from an empty build folder or from the stage
that its change touched, at ``LAYOUT_THREADS`` = 6. Release 1.4 is the
first, rebuilt by ``make signoff`` at commit 215e8ba. The flow changes of
the other two were taken out again (commit e92cbfb), and the spare mend
came back at 448f49c, because CI checks the spares on the top's placement
and failed on release 1.4's (212.6 um); a layout at the head of main is
therefore attempt B's first layout.

.. list-table::
   :header-rows: 1
   :widths: 12 34 27 27

   * - Attempt
     - Change
     - Result
     - Cause
   * - A, 34c73bf
     - The three mends, the final proof, SRAM taps moved up the tree when
       late
     - SIGNOFF PASS at both levels (top setup +0.252 ns, hold +0.078 ns),
       every own check but ``spares``: worst 212.6 um against 200 um
     - 23 of the 230 groups were set on cells that global placement had
       left over the tiles and SRAMs, and legalized up to 517 um away;
       one was set inside layer 1's store
   * - B, a8fb0bd and 24860a4
     - Such cells count for the area only; then the margin rule at 0.25 ns
     - ``spares`` passes (219 groups, 2.22%, worst 183.8 um); sign-off's
       slack alone gave +0.113 ns setup before the margin change, on
       ``trk_ready`` to ``u_stall.stall_tile[0]``; after it ``make
       top-clocks`` failed on two SRAMs at 0.723 and 0.724 ns, and the
       top's sign-off step was killed for memory (the trial's DRC ran
       beside it)
     - One tap was aimed at its SRAM's own leaf, 0.19 ns after the
       register median that the check counts from; the other's buffer drove
       the long way from the tree (277 ps at the typical corner), and the
       fix stage's repeater took its lead
   * - C, a3c168c
     - SRAM taps aimed at the register median less 1.0 ns, their buffers
       halfway to the SRAM; the layout again from the tree stage
     - sign-off's clock item fails on port skew, 0.648 ns against 0.5 ns
       (``u_output_merger.track_sent`` at 3.987 ns, mean 3.339 ns); setup
       +0.056 ns (conditioner to clusterer record, 57 cells), hold +0.069
       ns; the run was stopped after the top's sign-off had failed
     - not analysed in this run

The layout is deterministic at a fixed thread count: attempt A's top was
built twice, in two build folders, with equal route and ``eco`` DEFs, and
attempt B's stages up to ``eco`` came out equal when they were run again
after the settings changed. The tile is the same in all three attempts and
in release 1.3 (equal final DEF).

4. Run
======

Release 1.4 was built in a fresh clone of commit 34c73bf with an empty build
folder, by ``make handoff-layout`` (34 minutes). The clone then moved to
commit 215e8ba, whose later commits change documents and the reason text of
one sign-off exception only, and ``make signoff SIGNOFF_FLAGS=--record``
rebuilt nothing and ran every step (87 minutes, status 1 on ``spares``).

.. code-block:: text

   tile-signoff         PASS    8.4 min
   antenna-top          PASS   19.7 min
   antenna-tile         PASS    2.4 min
   floorplan            PASS    1.2 min
   spares               FAIL    0.0 min
   sram-inputs          PASS    0.0 min
   gds-layers           PASS    0.1 min
   check-faults         PASS    0.7 min
   density              PASS   31.3 min
   gate-fsm             PASS    0.1 min
   gate-faults          PASS    0.1 min
   bench                PASS    1.3 min
   gate-scan            PASS    0.1 min
   fill-timing          PASS    0.3 min
   top-signoff          PASS   70.1 min
   reset-coupling       PASS    0.3 min
   extraction           PASS    0.3 min
   top-clocks           PASS    0.4 min
   top-flat             PASS    0.5 min
   top-flat-fault       PASS    0.7 min
   handoff-tile         PASS    1.5 min
   equiv                PASS    1.6 min
   handoff-top          PASS    7.9 min
   handoff-faults       PASS    0.2 min

The layout record (build/release.txt) gives commit 215e8ba, layout threads
6 and these hashes:

.. code-block:: text

   fit_tile_def_sha256   11a4031004e8d1f9c08fb2bb76e75455276bb408c33fb5d11be6587b09c5a13d
   rpc_fitter_def_sha256 6fbe89be0cb60be8c7f146d8599549b796819cf78f7d6a07a421606f8b7c2350

The tile's final DEF equals release 1.3's. The ``spares`` step failed on the
top:

.. code-block:: text

   PASS groups: 230 groups of 19 cells, 0 incomplete
   PASS share: 4370 spares, 50494.8 um2, 2.31% of 2184269.1 um2 of standard cells without fill
   FAIL distance_aoi: worst 212.6 um from rebuffer36644 to spare_105_aoi, 22 of 124841 cells farther
   FAIL distance_oai: worst 212.6 um from rebuffer7428 to spare_105_oai, 18 of 124841 cells farther
   check_spares: 5 passed, 9 failed

The far cells are tie cells of layer 1's store and repair buffers at
(1,815 to 1,833, 1,932) um, in the channel under that SRAM. The group meant
for them (``spare_123``) had been set at (1,833, 2,040) um, inside the SRAM,
where a cell stood over the macro after global placement, and was
legalized 78 um above it.

After ``make signoff``, ``signoff run --release`` was run on the same build
at each level, beside each other (the top's in 31 minutes):

.. code-block:: text

   SIGNOFF PASS rpc_fitter: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fit_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The tile's first ``--release`` run failed its ``record`` item, because the
clone's runs/signoff.csv had been put back to the commit's copy, which lacks
the new figure ``bench_latency_crowded_cycles``; with run 025's record in
place (the copy committed with this record) it passed, and so did the
top's.

5. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.4 is not signed off: ``make spares`` fails at the top, and the
miss stands in signoff/pending. Every other own check passes, and every
planted fault fails as planted.

6. Figures
==========

The table gives the figures of release 1.4 beside release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 025)
     - Release 1.3 (run 023)
   * - Top setup, slow; hold, fast (sign-off)
     - +0.252 ns, +0.078 ns
     - +0.204 ns, +0.069 ns
   * - Top shift mode, setup slow, hold fast
     - +5.092 ns, +0.078 ns
     - +4.742 ns, +0.069 ns
   * - Tile setup, hold
     - +1.002 ns, +0.122 ns
     - +1.002 ns, +0.122 ns
   * - Timing with the fill, least slack
     - top +0.062 ns (hold, fast), top setup +0.172 ns
     - top +0.101 ns, top setup +0.176 ns
   * - Flat whole design, setup slow, hold fast
     - +0.163 ns, +0.078 ns
     - +0.202 ns, +0.069 ns
   * - SRAM clock lead over the top's median, slow
     - 0.904 to 1.207 ns
     - 0.728 to 0.943 ns
   * - Top register median, slow; spread
     - 3.926 ns; 0.798 ns
     - 3.708 ns; 0.636 ns
   * - Tiles' medians against the top's, slow
     - +0.153 to +0.302 ns
     - -0.094 to +0.000 ns
   * - Clock latency, skew (sign-off, slow); clock slew (typical)
     - 3.781 ns, 0.843 ns; 85.5 ps
     - 3.543 ns, 0.654 ns; 81.4 ps
   * - Static IR drop, tile and top
     - 0.058%, 0.082%
     - 0.058%, 0.077%
   * - Power, tile and top
     - 18.9 mW, 220.7 mW
     - 18.9 mW, 208.1 mW
   * - Top cells, buffers and ties aside; synthesis cells
     - 82,774; 86,038
     - 67,645; 71,028
   * - Top standard-cell area
     - 2,184,269 um2
     - 1,906,425 um2
   * - Spare groups at the top, share, worst distance
     - 230, 2.31%, 212.6 um (FAIL)
     - 228, 2.63%, 186.5 um
   * - Reset nets, worst coupled noise
     - 3,095 nets, 0.473 of the supply
     - 2,857 nets, 0.323 of the supply
   * - Mutants caught, tile and top
     - 96.7%, 86.7%
     - 96.7%, 86.7%
   * - Latency, worst
     - 56 cycles (crowded windows at ``ROAD_STRIPS`` 3)
     - 56 cycles on the run's windows

The clock reaches the top's registers 0.22 ns later than in release 1.3 and
the tiles' registers now come after the top's median, with 1,676 more
registers in the tree. The worst coupled noise on a reset net rose to 0.473
of the supply, under the 0.5 bound by a small margin.

7. Not done
===========

* ``make top-congestion`` was not run on release 1.4.
* The trial patch's sign-off DRC (run 024) was started again on release
  1.3's rebuilt layout and stopped before it ended, to leave the memory to
  ``make signoff``; its verdict is still unknown.
* The second attempt's ``make signoff`` lost its top sign-off step to the
  kernel's memory limit, because that DRC ran beside it; the third
  attempt's was stopped once its top sign-off had failed.
* CI (.ci/run) passed 16 of 16 steps on a clean clone of a3c168c with an
  empty HOME, in 15 minutes at ``THREADS`` = 6 beside a layout run. On a
  clean clone of 9303746, whose flow had release 1.4's inputs, its spares
  step failed on the top's placement (212.6 um), the other 15 passing;
  with the spare mend back (448f49c) it passed 16 of 16 in 17 minutes at
  ``THREADS`` = 14.
