..
   ---------------------------------------------------------------
   013_release_signoff.rst : make signoff from a clean checkout
   ---------------------------------------------------------------

==============================================
Run 013: Sign-off from a Clean Checkout
==============================================

1. Runs
=======

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` was run
twice, each time in a fresh clone with an empty build folder. The first run,
at commit 17fc42f, rebuilt both levels from the RTL to GDS and their hand-off
views in 4 minutes, ran the tile's sign-off in 7 minutes and the top's in 68,
of which DRC took 66, and then the project's own checks; it took 79 minutes
in all. The checks added after it (section 4) were run on its build. The
second run, at commit 7a90b12, holds every check of the target. It took 110
minutes, with the top's stricter antenna run stopped after 22 of them (see
below).

In the second run every step passed except the stricter antenna rules. The deck
read its relative report path against the GDS's folder, failed to write the
report and still exited 0. The counting script then failed the tile on the
missing report, as it must, and the top's run, which would have met the same
fault, was stopped. The planted fault had passed for the wrong
reason, since its count was only negated. The paths are now absolute and the
planted fault must show its markers (commit 3227960), and ``make
antenna-strict`` was run again on the second run's build at that commit.

Both runs built the same layout: the final netlists of both levels are equal
byte for byte between the two clones and the working build, and the tile's
figures equal those recorded before in runs/signoff.csv.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, rebuilt,
                levels, goals, faults, record
   SIGNOFF FAIL rpc_fitter (not signed off): 28 passed; failed: record; open:
                mutants, size; not applicable: frozen, rebuilt, faults
   FAIL  record  fail pending/*: nothing fails under the pending row
                 rpc_fitter:record: remove the row

In the first run the top's only failed item was the pending row of its own
record, which that run had just written. The row was removed (commit
d100f01), and the second run gave the tile the same verdict and the top the
one below, with the same figures, so that runs/signoff.csv did not change.

.. code-block:: text

   SIGNOFF OPEN rpc_fitter (not signed off): 28 passed; open: mutants, size;
                not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   OPEN  size     fail cells: 66373 cells (at most 45000), buffers and ties aside
   OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc      3 of 3 items passed, 3987 s
   PASS  lvs      12 of 12 items passed, 1060 s
   PASS  slack    42 of 42 items passed

3. Figures
==========

The table gives sign-off's figures, equal in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_tile``
     - ``rpc_fitter``
   * - Setup slack, slow corner (ns)
     - +0.763
     - +0.121
   * - Hold slack, fast corner (ns)
     - +0.096
     - +0.064
   * - Setup slack in ``shift``, slow corner (ns)
     - +27.667
     - +4.581
   * - Clock latency, slow corner (ns)
     - 1.244
     - 3.499
   * - Clock skew, slow corner (ns)
     - 0.138
     - 0.500
   * - Port register skew, slow corner (ns)
     - 0.073 (at most 0.3)
     - 0.188 (at most 0.5)
   * - Cells, buffers and ties aside
     - 20,443
     - 66,373, tiles aside
   * - Registers
     - 5,359
     - 15,686
   * - Cell area (um2)
     - 544,540
     - 1,698,982
   * - Die (um)
     - 885.12 x 937.44
     - 3820.32 x 3823.68, notched
   * - Power, workload run (mW)
     - 17.6
     - 191.5
   * - Static drop, worst rail
     - 0.050% (share 1.2%)
     - 0.139% (share 1.8%)
   * - DRC markers
     - 0
     - 0
   * - Line and branch coverage
     - 97.9%, 97.2%
     - 98.3%, 97.5%
   * - Mutants caught
     - 27 of 30, control 17 of 20
     - 25 of 30, control 19 of 20

4. Own checks
=============

Every own check of the target passed in the first run: no shape on TopMetal2
in either GDS, the floorplan and scan checks of both final layouts (11 items
each), the flat timing of the stall and the coefficient bus in both modes,
the state recovery on the final netlists (16 unused codes in the tile, 11 at
the top), the four-state reset runs and the scan shift through all 4 chains
of the tile and all 24 of the top. Each planted fault failed.

The flat timing's groups keep at least +0.695 ns of setup (``stall_merger``)
and +0.126 ns of hold (the bus strip into tile 1's stage). Across the whole
design it reads +0.035 ns of setup at the slow corner, on
``u_output_merger.trk_data[0]``, where the top's sign-off reads +0.121 ns;
the flat run uses the flow's extraction, sign-off its own.

The checks below were added after the first run and were run on its build.
The second run gave the same results for the first five, and the density
run stays outside ``make signoff``. Its stricter antenna step, run again at
commit 3227960 on its build, found no marker at either level in 50 minutes,
and the planted fault showed its 14 markers.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SRAM inputs
     - 10 SRAMs, 2,928 input pins of which 2,068 tied, 441 registers in the
       cones of the rest, two of them (``stall_front``, ``stall_strip``)
       reset from the core reset, no miss
   * - Channels between tiles
     - 39.84 um each, at most 40
   * - Clock arrivals, slow corner
     - SRAM port clocks lead the top's median register by 0.875 to
       1.052 ns; spread 0.159 ns in each tile and 0.514 ns at the top, whose
       register file counters arrive last; tile medians 0.202 to 0.309 ns
       ahead of the top's
   * - Clock arrivals, fast corner
     - lead 0.343 to 0.428 ns; spread 0.051 ns in each tile, 0.193 ns at
       the top
   * - Stricter antenna rules
     - no marker in either GDS (tile 5 minutes, top 40 minutes); the
       planted gate on a Metal1 plate gives 14 markers
   * - Density, tile alone
     - Activ 37.0% and GatPoly 21.4% pass; Metal1 31.9%, Metal2 11.4%,
       Metal3 12.7%, Metal4 19.0% and Metal5 12.1% are under the 35%
       minimum, and TopMetal1 and TopMetal2 are empty, since the block has no
       metal fill

5. Open points
==============

The core reset reaches its registers through chains of repair buffers after
the test-mode multiplexer: the worst recovery path, into
``u_output_merger.capture_valid[1]``, passes 46 buffers and keeps +0.204 ns
at the slow corner in the flat timing. A reset tree built as a tree would be
shorter and faster.

The top's global route ends with 1,321 tracks of overflow on 981 gcell edges
against the adjusted capacity, none short of tracks, and the detailed route
has no violation.

The top's density was not run, and no metal fill is drawn at either level.
