..
   ---------------------------------------------------------------
   023_release_signoff.rst : spare cells, the fix stage's cases, release 1.3
   ---------------------------------------------------------------

=====================================================
Run 023: Spare Cells, the Fix Stage and Release 1.3
=====================================================

Release 1.3 adds spare cell groups to both levels, so that a fix found after
the base masks are made can be built by a change of metal and via masks
alone, and readies a metal-only patch stage (run 024 proves it on this
release). This record covers the spare insertion, the fix stage's cases on
the new layout, and ``make signoff`` for the release from an empty build
folder.

1. Spare insertion
==================

The groups (*Specification*, section 11.8) are created in the placement
stage, after the port buffers and before timing repair, and legalized with
the rest. A first layout (build A, commit 733982d) set the groups down over
the placed standard cells alone, at 120 - 20 um in the tile and 200 - 40 um
at the top. The tile met its bound (worst 113.1 um), but the top did not:

.. code-block:: text

   PASS groups: 187 groups, all complete
   PASS share: 2.19% of the standard-cell area without fill
   FAIL distance: worst 361.1 um, 15 to 19 cells beyond 200 um for each kind
   cells beyond 195 um: 118 tile_diode_*, 13 load_slew*, 4 clock buffers

The far cells had come after the spares: the antenna diodes that the global
route stage sets beside each tile input, at the right end of the band over
the tile row, and repair and clock buffers in the channels between the
SRAMs and at the ends of the tile row, where no cell stood at placement.
The cover now takes in every free row site (rows less the macros), binned,
with the placed cells' area deciding where the rest of the share goes; the
top's margin is 35 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, run 023
     - Top, run 023
     - Top, build A
   * - Groups (19 cells each)
     - 68
     - 228
     - 187
   * - Spare area (um2)
     - 14,929
     - 50,056
     - 41,054
   * - Share of the standard-cell area, finished
     - 2.66%
     - 2.63%
     - 2.19%
   * - Worst distance to a spare of each kind (um)
     - 112.4 (bound 120)
     - 186.5 (bound 200)
     - 361.1
   * - Unused spare flops, counted apart from the chains
     - 68
     - 228
     - 187

The share lies above the preferred 2.5% and under the 3% limit at both
levels; covering the channels at the top cost 41 groups over build A.

A group's 19 cells span 41 um (x plus y) at the median at the top and 47 um
in the tile. Legalization split two of the top's groups: ``spare_112``,
whose site fell in the 40 um channel between the second and third tiles,
has cells at both ends of the channel, 1 mm apart, and ``spare_174``, at the
east end of the tile row, spans 990 um. The distance check takes each kind's
nearest spare, so it passes, but neither group serves a patch as one group.
A site in a channel narrower than a group is not refused yet.

Timing before and after, sign-off's figures at the slow (setup) and fast
(hold) corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 021)
     - Release 1.3 (run 023)
   * - Tile setup, hold (ns)
     - +0.763, +0.123
     - +1.002, +0.122
   * - Top setup, hold (ns)
     - +0.285, +0.097
     - +0.204, +0.069
   * - Tile power, top power (mW)
     - 17.6, 198.3
     - 18.9, 208.1

2. The fix stage on the new layout
==================================

The top's layout with spares is the second on which the fix stage's rules
ran (runs 019 to 021 rebuilt one layout). Each rule stays general and logs
its edits (runs/reports/fix_edits_023.txt). The table gives the rules that
fired.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cases in run 023
     - Found
   * - Clock leaf (typical slew over 130 ps)
     - 3
     - a leaf that reaches ``spare_129_dff`` (244 ps), and the taps of the
       stores of layers 2 and 5 (192 and 146 ps), where the new buffer
       takes both SRAM clock pins
   * - Margin, first pass
     - 7
     - slow repeaters on the hit input paths of layers 0, 4 and 5, one at
       -0.215 ns
   * - Macro pins (new)
     - 5
     - an SRAM data pin at 0.669 ns, four tile inputs at 0.50 to 0.52 ns
   * - Diode (listed pins)
     - 2
     - the SRAM address pin of earlier releases, and ``spare_112_dff/SCD``
       (section 4)
   * - Detour of a neighbour (new)
     - 4 and 2 after the first route, 2 after the second
     - nets of 215 to 506 um brought back at 651 to 1,344 um; none left
   * - Margin, second pass (new)
     - 2
     - another path to layer 4's hit input register
   * - Net in pieces (new)
     - 1
     - the tie net ``spare_041_low_0``
   * - Delay cell, slow net, buffer run, heavy load, detour
     - 0
     - no failing path, and no repeater run off the straight line

The edits are those of runs/reports/fix_edits_023.txt. The flow's timing
with the fill after the stage reads +0.174 ns at the slow corner in the
functional mode (``hit0_data[4]`` into layer 0's hit input register).

Four cases were new, each with its cause:

* The router rips up the neighbours of the nets that the stage routes
  again and may lead one far round. On the first try of this layout a
  246 um net came back at 1,918 um, with a 2.8 ns edge on a ``buf_1``, and a
  hit input path fell to -0.224 ns. A neighbour that comes back over twice
  as long and 100 um longer is now routed again, twice at most.
* The margin rule saw the worst path to each end only. After its edits the
  next path to the same hit input register held the end at +0.065 ns (flow
  timing with the fill), and the reroute had moved others. The rule now
  runs a second time on the routed and extracted result (+0.167 ns on the
  first layout with it, +0.174 ns on the release).
* An SRAM data pin (``A_DIN[11]`` of layer 1's store) had a 0.65 ns edge at
  sign-off against the SRAM view's 0.595 ns bound, behind a ``buf_2`` on a
  routed detour; the flow bounds slews at 0.6 ns. A repeater whose edge at a
  macro input exceeds 0.50 ns now takes the next size.
* The extraction of ``spare_041_low_0`` (a group spread over 70 um of the
  bottom strip by legalization) left the tie cell cut off from its eight
  loads, and sign-off's parasitics item failed on it. The router's own
  checks had passed the net. A net whose extraction does not join its
  driver to every load is now routed again; once was enough.

The fix stage now takes about 22 minutes at the top, against 8.5 in
release 1.2, most of it in the two extra extractions.

3. Clock skew and the tiles' arrivals
=====================================

``make top-clocks`` times the clock arrivals at every register of both
levels, one corner a session, on sign-off's parasitics. The table gives
them at the slow corner beside release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Release 1.3
     - Release 1.2
   * - Top registers: median, spread (ns)
     - 3.708, 0.636
     - 3.165, 0.743
   * - Tiles' medians against the top's (ns)
     - +0.000, -0.037, -0.070, -0.094
     - +0.175, +0.161, +0.144, +0.130
   * - SRAM clock lead over the top's median (ns)
     - 0.728 to 0.943
     - 0.890 to 1.136
   * - Sign-off's clock latency and skew (ns)
     - 3.543, 0.654
     - 3.066, 0.707

The clock reaches the top's registers 0.54 ns later than in release 1.2.
The tree was built again on a placement that holds 228 more sinks, the
spare flip-flops, spread over every free row site, and with 50,000 um2
more cells in the rows; its depth and the top's median grew with it. The
tiles' clock pins are delayed toward the median that the tree stage
estimates, and now land on it or up to 0.094 ns before it, where release
1.2 overshot by 0.13 to 0.18 ns. The SRAMs' clock taps lead the registers
around them by a fixed advance, and the top's later median leaves less
lead; the fix stage's clock-leaf rule then put a buffer between the tap
of layer 5's store and both its clock pins (slew 146 ps at typical), which
delays both pins by that buffer's delay; its size was not measured apart.
Its lead of 0.728 ns misses the plan's
1.0 +/- 0.25 ns by 0.022 ns, and ``make top-clocks`` fails on it (section
4). Sign-off's clock and hold items pass.

4. Run
======

Release 1.3 took three runs of ``make signoff SIGNOFF_FLAGS=--record``,
each in a fresh clone with an empty build folder, at the default thread
counts (``LAYOUT_THREADS`` = 6, ``SIGNOFF_JOBS`` = 10, ``CHECK_JOBS`` = 5).

* At fd5e46e (06:05), the layout took 38 minutes and the tile's sign-off
  passed (setup +1.002 ns, hold +0.122 ns). The top's sign-off failed its
  antenna item on the tie net of group 112 (``spare_112_low_3``, ratio
  6,894.65 on TopMetal1 against 5,984, at ``spare_112_dff/SCD``), which the
  router's own check had passed. The run was stopped there; its other
  items up to that point passed. Its layout is the one on which run 024's
  patch was first tried.
* At af1c510 (07:05), the pin was listed in
  flow/rpc_fitter/antenna_fixes.txt, and the fix stage stopped with
  ODB-0373: the diode could not join the tie net, which the flow marks
  dont_touch.
* At 17072b6 (07:32), the fix stage clears the mark for the diode's
  connection. This is release 1.3. The layout of both levels took
  37 minutes (the top's fix stage 22 of them), and its stages up to the
  top's ``eco`` are equal byte for byte to the first attempt's. Every own
  check but one passed (the step lines below). The top's sign-off step was
  killed by the kernel for memory at 15 minutes, after its timing, power,
  logic and antenna items had passed: beside it ran, besides the own
  checks, the tile's ``--release`` run and the own checks of run 024's
  trial, which ``make signoff`` does not start. Those extra runs were
  stopped, and the top's sign-off was run again alone with the same
  command (``signoff run signoff/rpc_fitter.toml -j 10 --record``, into
  its own folder), which is the verdict below. The steps after the top's
  sign-off (hand-off, flat timing, clock arrivals, extraction comparison,
  reset coupling) read the killed run's extraction, whose parasitics item
  had passed; the layout is the same.

.. code-block:: text

   tile-signoff         PASS     8.1 min
   top-signoff          FAIL    15.1 min
   sram-inputs          PASS     0.1 min
   spares               PASS     0.1 min
   gate-fsm             PASS     0.1 min
   gds-layers           PASS     0.3 min
   gate-faults          PASS     0.1 min
   check-faults         PASS     1.2 min
   floorplan            PASS     1.8 min
   gate-scan            PASS     0.2 min
   fill-timing          PASS     0.6 min
   bench                PASS     2.8 min
   top-flat             PASS     0.9 min
   top-flat-fault       PASS     1.1 min
   reset-coupling       PASS     0.3 min
   antenna-top          PASS    27.8 min
   extraction           PASS     0.3 min
   handoff-tile         PASS     2.1 min
   top-clocks           FAIL     0.6 min
   antenna-tile         PASS     4.8 min
   density              PASS    39.2 min
   handoff-top          PASS    15.7 min
   handoff-faults       PASS     0.2 min

``make signoff`` wrote the layout record of the release (build/release.txt):

.. code-block:: text

   # Layout record, written by make release-record
   commit 17072b69ad5c95904ad67e5ebd1849fd70a4c2d9
   layout_threads 6
   tool gatesyn 0.19.0 source=058d8684d804 build=rules
   tool laypnr 0.25.0 source=a6fef608b6be build=plain
   tool eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
   tool poppy 2026-12-14 3b6340a265dc
   fit_tile_def_sha256 11a4031004e8d1f9c08fb2bb76e75455276bb408c33fb5d11be6587b09c5a13d
   fit_tile_gds_sha256 e8b15d8b1fe2ec2058a6cc3404baf5aa44e2b5ba7ff85ea0851c61cc00d7a98d
   rpc_fitter_def_sha256 e3c9bff69edb912aacf713fcfc639709816adcf0ff477336dfc3a2f04ef4709c
   rpc_fitter_gds_sha256 868f66c353b6e07711b8356d03ad9e041d4357938e7ac2ef845d38c933b3ffc0

The DEF hashes repeat: the tile's final DEF and the top's stages up to
``eco`` equal those of the first attempt. The GDS hashes do not, since the
stream carries its time of writing (the tile's GDS hash of the first
attempt differs with the same DEF), so an ECO checks the DEF.

``make signoff`` took 78 minutes and ended with status 2, on the killed
top sign-off step and on ``top-clocks`` (section 3).

5. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fit_tile (--release): 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpc_fitter (--release): 31 passed; not applicable: frozen, rebuilt, faults

``--record`` wrote runs/signoff.csv: the tile's figures from the tile's
step of ``make signoff``, the top's from its run alone, which took 74
minutes, its DRC ending at 4,454 s, beside the checks of run 024's trial. The ``--release`` runs
read that record: the tile's in its own folder beside the top's sign-off
step, the top's alone afterwards (24 minutes, its DRC ending at
1,422 s). The check lines are in
runs/reports/signoff_023.txt.

6. Figures
==========

The table gives release 1.3's figures beside release 1.2's (run 021),
sign-off's unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 023)
     - Release 1.2 (run 021)
   * - Top setup slack, slow, functional (ns)
     - +0.204
     - +0.285
   * - Top hold slack, fast (ns)
     - +0.069
     - +0.097
   * - Top setup slack, shift mode, slow (ns)
     - +4.742
     - +5.143
   * - Tile setup and hold (ns)
     - +1.002, +0.122
     - +0.763, +0.123
   * - Timing with the fill, least slack (ns, own check)
     - tile +0.119, top +0.101 (top setup +0.176)
     - tile +0.118, top +0.100 (top setup +0.212)
   * - Top clock slew, typical (ps)
     - 81.4
     - 73.0
   * - Top clock latency and skew, slow (ns)
     - 3.543, 0.654
     - 3.066, 0.707
   * - Flat timing, whole design (ns, own check)
     - +0.202 setup, +0.069 hold
     - +0.273 setup, +0.097 hold
   * - IR drop, tile and top
     - 0.058%, 0.077%
     - 0.050%, 0.087%
   * - Power, tile and top (mW)
     - 18.9, 208.1
     - 17.6, 198.3
   * - Top cells, buffers and ties aside
     - 67,645
     - 67,732
   * - Top cell area without the tiles (um2)
     - 1,906,425
     - 1,818,911
   * - Mutants caught, tile and top
     - 96.7%, 86.7%
     - 96.7%, 86.7%
   * - Reset coupling, worst (own check)
     - 0.323 of the supply, 2,857 nets
     - 0.241 of the supply, 2,852 nets
   * - Global route over the adjusted capacity
     - 2,458 tracks on 1,849 edges, 0 at full
     - 846 tracks on 677 edges, 0 at full

The top's setup and hold margins fell by 0.08 and 0.03 ns and stay over
the release's +0.15 and +0.05 ns. The top's power rose by 9.8 mW, about
0.8 mW of it in the spare flip-flops' clock pins (*Specification*, section
11.8) and the rest in the deeper clock tree and the spare cells' leakage
and wire, which were not measured apart.
