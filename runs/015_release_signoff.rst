..
   ---------------------------------------------------------------
   015_release_signoff.rst : make signoff for release 1.0
   ---------------------------------------------------------------

==============================================
Runs 015 and 016: Sign-off for Release 1.0
==============================================

1. Runs
=======

Run 015 is ``make signoff THREADS=7 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a fresh clone of commit a58ff73 with an empty build folder. While the
tile's sign-off ran, the clone was brought forward to commit b84e1d5, which
changes documents and signoff/pending only, so that the top's run would list
its setup miss as pending. The layout of both levels rebuilt from the RTL in
about 10 minutes, and it equals build E of run 014 (the same routed repair
summary, at the same thread count).

The tile passed. The top's sign-off failed its antenna check in its third
minute, on one net, and was stopped there so that its cores could go to the
fix. The rest of ``make signoff`` (hand-off, density and the own checks) ran
on to the end on that layout.

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   FAIL  antenna   0 of 1 items passed, 156 s
           fail nets: 1 nets break an antenna rule: net34637 on Metal3 at
           g_layer[1].u_clusterer.u_store.u_macro/B_ADDR[2] (ratio 248.91, at most 200.00)

The router's own antenna check had passed the same net. Run 016 takes run
015's routed and repaired database, adds a diode beside that pin in the new
routed stage (``flow/common/fix.tcl``, pins listed in
``flow/rpc_fitter/antenna_fixes.txt``), routes the net again, finishes the
layout, and runs the top's sign-off with ``--record`` in a clone of commit
f424891 on a copy of run 015's build.

A first start of run 016 was spoiled: a floorplan check started in the same
build with another thread count rebuilt the top from its floorplan, since the
layout stages' content stamps include the router's command line, thread count
included, while sign-off was reading the layout. That run was stopped, the
build copied again and the fix redone at 7 threads before sign-off started
over.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS fit_tile (--release): 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL rpc_fitter (not signed off): 28 passed; failed: clocks; open: slack;
                not applicable: frozen, rebuilt, faults, record

The top's two items of run 016 are below. The setup miss stood in
signoff/pending when the run began. The clock slew row was added while the
run was under way, after the check had failed, and the run read the list
before it, so the verdict is FAIL. A run of the clocks check alone on the
same layout with the row in place reads ``OPEN clocks 14 of 16 items
passed``, so a whole run would read SIGNOFF OPEN with these two rows. ``signoff run --release`` was not run at the top, where any open
item fails it.

.. code-block:: text

   OPEN  slack    fail setup/func/slow_1p08V_125C: -0.074701 ns (at least 0), trk_ready to
                  u_output_merger.trk_data[50]$_DFFE_PP0P_/D; 11 of 34329 endpoints miss,
                  by 0.4083 ns in all
   FAIL  clocks   fail slew/func/typ_1p20V_25C: 183.1 ps (at most 150),
                  u_coefficient_bus.row_capture[36]$_DFF_P_/CLK; 2 of 15686 pins over
   PASS  antenna  1 of 1 items passed
   PASS  drc      with the extra rules, 0 markers
   PASS  lvs      12 of 12 items passed

3. Figures
==========

The table gives the main figures of both levels, the tile's from run 015 and
the top's from run 016.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_tile``
     - ``rpc_fitter``
   * - Setup slack, slow (ns)
     - +0.763
     - -0.075 (open)
   * - Hold slack, fast (ns)
     - +0.096
     - +0.082
   * - Clock latency and skew, slow (ns)
     - 1.244, 0.138
     - 3.562, 0.446
   * - Clock slew (ps)
     - 53
     - 183 at the typical corner (fails)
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

The hand-off views of run 015 read in a plain timing session and gave sign-off's
slack at every endpoint, in both modes at both corners, with a largest
difference of 0.008 ps. Run 016's views were not written again; its layout
differs by one diode and the wire of one net.

4. Own checks
=============

Every own check of ``make signoff`` passed in run 015, on the layout before
the diode, and each planted fault failed as it must. ``make top-flat``,
``make top-clocks``, ``make top-check``, ``make gds-layers`` and ``make
top-sram-inputs`` were run again on run 016's layout and passed; the stricter
antenna rules, the density rules and the gate-level checks were not.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan, tile and top
     - 12 and 13 items pass
   * - SRAM input cones
     - 2,928 input pins, 441 registers, no miss
   * - Flat timing, stall and bus
     - every group met; worst setup +0.331 ns (slow), worst hold +0.124 ns
       (fast); between registers the whole design reads -0.019 ns at slow
   * - Flat clocks
     - SRAM lead 0.888 to 1.092 ns; tiles 0.024 to 0.073 ns ahead of the
       top's median at slow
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
     - pass at both levels

``make signoff`` took 119 minutes and exited 2, for the top's stopped
sign-off alone.

5. Open points
==============

* The setup miss of 0.075 ns on the track stream's input path (section 2 of
  the README) is listed after three attempts.
* The clock slew of 183 ps at the typical corner is on the leaf net of
  ``clkbuf_leaf_28__001017_`` (buf_4), a leaf of the capture registers' gated
  tree. The buffer stands in the band between the table rows beside
  ``row_capture[154]`` and also drives ``row_capture[36]``, which placement
  put 121 um away on the far side of the lower table SRAM row, so the leaf's
  wire crosses the SRAM on the upper layers. It was found by this run and is
  not mended; a leaf that stays on one side of the row, or a larger buffer,
  should clear it before the top is signed off again.
* The stricter antenna rules, the density rules and the gate-level checks
  were not run again on run 016's layout, and its hand-off views were not
  written again.
* CI was run on clean clones with an empty home: at commit 9a72da0 with 4
  threads, 15 steps passed in 1,364 s, and at commit 13c66bf with the default
  8 threads, 15 steps passed in 820 s. Later commits change documents only.
