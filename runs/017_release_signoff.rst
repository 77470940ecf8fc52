..
   ---------------------------------------------------------------
   017_release_signoff.rst : make signoff for release 1.1
   ---------------------------------------------------------------

==============================================
Run 017: Sign-off for Release 1.1
==============================================

1. Run
======

Run 017 is ``make signoff THREADS=7 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 766713b with an empty build folder, followed by
``signoff run --release`` at both levels on the same build. It differs from
release 1.0 (runs 015 and 016) in the routed ``fix`` stage of the top
(``flow/common/fix.tcl``), which now applies three rules instead of one, and
in an empty signoff/pending. The layout of both levels rebuilt from the RTL in
5 minutes; every stage before ``fix`` equals run 015's at the same thread
count, and the fix stage made the same edits as on run 016's database.

2. The fix stage
================

Release 1.0 left two items open at the top: setup at the slow corner missed by
0.075 ns on 11 endpoints of the track stream's input path, and the clock slew
at the typical corner was 183.1 ps against 150 ps on two capture registers of
the coefficient bus. Both had their cause in a single cell.

*Clock slew.* The leaf buffer ``clkbuf_leaf_28__001017_`` (buf_4) stands in
the band between the table rows and drives two registers: ``row_capture[154]``
25 um away, and ``row_capture[36]``, 121 um away on the far side of the lower
table SRAM row. The SRAM blocks Metal1 to Metal4, so the wire detours round
the macro: the net carries 150 fF of wire for 2 pins, and the buffer's own
output edge is 165 ps at the typical corner. The rule: a clock pin whose slew
at the typical corner exceeds 130 ps moves, with the sinks within 40 um of
it, to a copy of its leaf buffer that is placed beside it and fed from the
leaf's own input net. The parent net (``clknet_4_4__f__001017_``, below the
SRAM row) has 7 loads, so the copy keeps it within the fanout limit of 8; the
stage stops if a parent has no room.

*Setup.* Hold repair had put delay cells on the ``trk_ready`` input path
(one dlygate4sd3 of 0.678 ns at the slow corner behind the port buffer, and
others on neighbouring branches), although the hold paths through them kept
0.40 to 0.49 ns at the fast corner. The rule: on each path that fails setup
at the slow corner, a hold delay cell becomes the shortest of buf_2,
dlygate4sd1 and dlygate4sd2 with which every corner's hold slack through it
stays at least 0.10 ns; paths from ``scan_en`` and ``test_mode``, which the
flow times free and sign-off holds in the functional mode, are left out.

The stage's edit list (build/rpc_fitter/reports/fix_edits.rpt), with the
flow's own extraction before the edits:

.. code-block:: text

   clock leaf: clkbuf_fix_0 (sg13g2_buf_4) beside u_coefficient_bus.row_capture[36]$_DFF_P_/CLK,
               on clknet_4_4__f__001017_, takes 1 of 2 sinks of clkbuf_leaf_28__001017_;
               slew 177.8 ps at typical
   delay cell: hold37028 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2, setup -0.118 -> 0.439 ns, hold 0.494 -> 0.271 ns
   delay cell: hold38841 sg13g2_dlygate4sd2_1 -> sg13g2_buf_2, setup -0.020 -> 0.163 ns, hold 0.398 -> 0.327 ns
   delay cell: hold38851 sg13g2_dlygate4sd2_1 -> sg13g2_buf_2, setup -0.057 -> 0.159 ns, hold 0.402 -> 0.330 ns
   delay cell: hold38844 sg13g2_dlygate4sd2_1 -> sg13g2_buf_2, setup -0.051 -> 0.135 ns, hold 0.396 -> 0.321 ns
   delay cell: hold37029 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2, setup -0.068 -> 0.467 ns, hold 0.478 -> 0.268 ns
   diode: antenna_fix_0 on net34637 at g_layer[1].u_clusterer.u_store.u_macro/B_ADDR[2]
   14 nets routed again

Only the new and resized cells were legalized, and only the 14 nets whose
pins changed were routed again; the router reported no violation and the
router's antenna check no net. Sign-off before and after, on the same
database up to the ``eco`` stage:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 016
     - Run 017
   * - Setup, slow, functional (ns)
     - -0.075, 11 endpoints
     - +0.020, ``queue_count[1]`` to ``trk_data[48]``
   * - Hold, fast (ns)
     - +0.082
     - +0.082
   * - Clock pin slew, typical (ps)
     - 183.1 on 2 pins
     - 71.1
   * - Clock latency and skew, slow (ns)
     - 3.562, 0.446
     - 3.562, 0.446

The worst setup path is now between registers inside the output merger, at
+0.020 ns; the ``trk_ready`` paths keep +0.4 ns. The flow's extraction and
sign-off's differ by up to 0.07 ns either way on these paths: the flow read
-0.118 ns on ``trk_data[50]`` before the edits where sign-off read -0.075, and
+0.094 ns on ``trk_data[48]`` after them where sign-off reads +0.020. The
margin at the top is therefore thin, and a rebuild that moves any cell may
lose it.

3. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fit_tile (--release): 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpc_fitter (--release): 31 passed; not applicable: frozen, rebuilt, faults

Both ``--release`` runs were started on the same build once each level's
``make signoff`` run had passed, with their own output folders. The check
lines and the main slack and clock items of both levels are in
runs/reports/signoff_017.txt, and ``--record`` wrote runs/signoff.csv.

4. Figures
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_tile``
     - ``rpc_fitter``
   * - Setup slack, slow (ns)
     - +0.763
     - +0.020
   * - Hold slack, fast (ns)
     - +0.096
     - +0.082
   * - Recovery, slow, and removal, fast (ns)
     - +1.538, +0.166
     - +3.388, +0.384
   * - Clock latency and skew, slow (ns)
     - 1.244, 0.138
     - 3.562, 0.446
   * - Clock slew, typical (ps)
     - 53.4
     - 71.1
   * - Logic cells, buffers and ties aside
     - 20,443
     - 66,491
   * - Die area (um2)
     - 829,747
     - 14,607,681
   * - Static IR drop
     - 0.050%
     - 0.140%
   * - Power, workload run (mW)
     - 17.6
     - 191.1
   * - Mutants caught
     - 29 of 30
     - 26 of 30
   * - Line and branch coverage
     - 98.7%, 98.6%
     - 98.5%, 98.5%
   * - Global route overflow, tracks on edges
     - not read
     - 814 on 698, none short of tracks
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The tile's figures equal run 015's: its layout rebuilt to the same result at
the same thread count.

5. Own checks
=============

Every own check of ``make signoff`` passed on run 017's layouts, and every
planted fault failed as it must; ``make signoff`` exited 0 after 178 minutes
(the top's DRC took 71 of them, and both ``--release`` runs and a CI run
shared the cores for its last hour).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan, tile and top
     - 12 and 13 items pass; channels 39.84 um
   * - SRAM input cones
     - 2,928 input pins of 10 SRAMs, 441 registers, no miss
   * - Flat timing, stall and bus
     - every group met in both modes; worst setup +0.331 ns (slow), worst
       hold +0.124 ns (fast); whole design +0.018 ns setup at slow and
       +0.082 ns hold at fast (runs/reports/flat_timing.txt)
   * - Flat clocks
     - SRAM lead 0.888 to 1.092 ns; tiles 0.024 to 0.073 ns ahead of the
       top's median at slow (runs/reports/flat_clocks.txt)
   * - Stricter antenna rules
     - no marker at either level
   * - Density
     - pass on the levels' own layers
   * - Gate-level state recovery, reset and scan
     - pass at both levels
   * - Resets from a random start
     - 6 seeds pass
   * - Back-pressure, 5 seeds on RTL and netlists
     - pass, every candidate accounted for
   * - Hand-off views and constraints
     - pass at both levels; the resolved constraints give sign-off's slack at
       every endpoint, largest difference 0.008 ps (fast setup)

Run 015's flat timing had read -0.019 ns between registers at the slow corner
outside the stall and bus groups; on run 017's layouts the whole design reads
+0.018 ns there, on the output merger's path that sign-off also names.

6. Open points
==============

* Setup at the top passes by 0.020 ns. The fix stage judged its edits on the
  flow's extraction, which differed from sign-off's by up to 0.07 ns either
  way on these paths.
* The fix stage's rules have run on one database: run 016's, and the same
  database again in this run's rebuild, with the same edits.
* The weaknesses listed in the README's status section stand as they were,
  apart from the flat timing point above.
* CI was run on clean clones with an empty home at 8 threads: at commit
  766713b, the commit of this run, 15 steps passed in 809 s, and at commit
  09ceb17, which adds this record, 15 steps passed in 809 s.
