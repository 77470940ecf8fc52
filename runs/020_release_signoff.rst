..
   ---------------------------------------------------------------
   020_release_signoff.rst : make signoff for release 1.2
   ---------------------------------------------------------------

==============================================
Run 020: Sign-off for Release 1.2
==============================================

1. Run
======

Run 020 is the first cut of release 1.2. Its two open margin targets at the
top were closed by the fix stage's detour and margin rules, and release 1.2
is run 021 at commit f51c3ed (runs/021_release_signoff.rst).

Run 020 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 239588a. Its build folder held the layout of both levels: every
stage up to the top's ``eco`` from a fresh clone of commit 5a0c021 with an
empty build folder (run 019, build K), which differs from 239588a only in
the fix stage's script, and the top's ``fix``, ``finish`` and ``views``
stages rebuilt at 239588a (build L). The content stamps of every stage
matched, so ``make`` rebuilt nothing, and the run went straight to the
steps of ``make signoff``: the sign-off command at each level and the own
checks side by side on 15 cores (``scripts/run_steps.sh``). The layout of
both levels from the RTL took 31 minutes in build K, and the fix stage with
its finish 12 minutes in build L. The fix stage's edits are in
runs/reports/fix_edits_020.txt: repeaters at two SRAM clock taps and one
coefficient bus register, the split of one reset tree net, 30 of a run of 60
buffers on the port reset's input, one upsized buffer behind a hit input,
and the listed diode.

The top's first sign-off run inside ``make signoff`` passed every check but
DRC, which was still running after 57 minutes, when a second sign-off run of
the top (``--release``) was started beside it; the machine's memory limit
then ended the first (a 12.8 GB process). The top's run was started again
alone, with ``--record``, once the other was stopped (section 2). The checks
that read sign-off's extraction took it from the first run, whose
parasitics were complete; the second run extracts the same layout again.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS fit_tile (--release): 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rpc_fitter (--release): 31 passed; not applicable: frozen, rebuilt, faults

The check lines and the main slack and clock items are in
runs/reports/signoff_020.txt, and ``--record`` wrote runs/signoff.csv.

The top's ``--release`` run came later, alone on the machine, on the same
build, in a clone of commit 1ef4732 (later than 239588a by documents and
signoff/pending only): 31 checks passed, ``record`` among them against the
committed runs/signoff.csv. It took 23 minutes, its DRC ending at 1,381 s,
against 4,913 s in the ``--record`` run; its largest process held 14.7 GB.

3. Own checks
=============

Every step of ``make signoff`` and its time, from build/signoff_steps:

.. code-block:: text

   tile-signoff         PASS   11.2 min  build/signoff_steps/tile-signoff.log
   antenna-top          PASS   30.7 min  build/signoff_steps/antenna-top.log
   antenna-tile         PASS    4.2 min  build/signoff_steps/antenna-tile.log
   floorplan            PASS    1.6 min  build/signoff_steps/floorplan.log
   sram-inputs          PASS    0.1 min  build/signoff_steps/sram-inputs.log
   gds-layers           PASS    0.2 min  build/signoff_steps/gds-layers.log
   check-faults         PASS    0.8 min  build/signoff_steps/check-faults.log
   density              PASS   46.8 min  build/signoff_steps/density.log
   gate-fsm             PASS    0.1 min  build/signoff_steps/gate-fsm.log
   gate-faults          PASS    0.1 min  build/signoff_steps/gate-faults.log
   bench                PASS    5.3 min  build/signoff_steps/bench.log
   gate-scan            PASS    0.2 min  build/signoff_steps/gate-scan.log
   fill-timing          FAIL    0.5 min  build/signoff_steps/fill-timing.log
   top-signoff          FAIL   57.3 min  build/signoff_steps/top-signoff.log
   reset-coupling       PASS    0.6 min  build/signoff_steps/reset-coupling.log
   extraction           PASS    0.6 min  build/signoff_steps/extraction.log
   top-clocks           PASS    0.8 min  build/signoff_steps/top-clocks.log
   top-flat             PASS    1.1 min  build/signoff_steps/top-flat.log
   top-flat-fault       PASS    1.2 min  build/signoff_steps/top-flat-fault.log
   handoff-tile         PASS    2.6 min  build/signoff_steps/handoff-tile.log
   handoff-top          PASS   18.9 min  build/signoff_steps/handoff-top.log
   handoff-faults       PASS    0.2 min  build/signoff_steps/handoff-faults.log
   top-signoff again    PASS   85.4 min  (alone, by hand, 21:12 to 22:37)

``make signoff`` itself took 88 minutes and ended with status 2, from
``fill-timing`` and from the top's first sign-off run. The top's second run
took 85 minutes; its DRC ended 82 minutes after its start.

``fill-timing`` fails at the top, in the functional mode at the slow corner,
with the fill counted as grounded metal:

.. code-block:: text

   setup     -0.075      -0.101        2  u_output_merger.u_gate.u_cell/GATE
   FAIL setup: worst slack -0.075 ns at u_output_merger.u_gate.u_cell/GATE

The two ends are the output merger's main clock gate, whose enable is the
stall from one register of the stall control across the 3.8 mm bottom strip,
and ``hit5_data[18]`` into its head register; sign-off, without the fill,
reads them at +0.104 and +0.183 ns. Every other session of both levels
meets (runs/reports/fill_timing_020.txt). The item stands in signoff/pending.

4. Figures
==========

The table gives the figures of both releases at each level; sign-off's
unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_tile``, 1.2
     - ``fit_tile``, 1.1
     - ``rpc_fitter``, 1.2
     - ``rpc_fitter``, 1.1
   * - Setup slack, slow, functional (ns)
     - +0.763
     - +0.763
     - +0.104
     - +0.020
   * - Hold slack, fast (ns)
     - +0.123
     - +0.096
     - +0.097
     - +0.082
   * - Setup with the fill, slow, functional (ns, own check)
     - +0.536
     - +0.536 (run 018)
     - -0.075
     - -0.157 (run 018)
   * - Clock latency and skew, slow (ns)
     - 1.244, 0.138
     - 1.244, 0.138
     - 3.066, 0.707
     - 3.562, 0.446
   * - Top setup slack, shift mode, slow (ns)
     - 
     - 
     - +5.143
     - +4.452
   * - Clock slew, typical (ps)
     - 53.4
     - 53.4
     - 73.0
     - 71.1
   * - Top register median and spread, slow (ns, ``make top-clocks``)
     - 
     - 
     - 3.165, 0.743
     - 3.703, 0.468
   * - Tile medians against the top's, slow (ns)
     - 
     - 
     - +0.130 to +0.175
     - -0.073 to -0.024
   * - SRAM clock lead over the top's median, slow (ns)
     - 
     - 
     - 0.890 to 1.136
     - 0.888 to 1.092
   * - Flat timing, whole design (ns, ``make top-flat``)
     - 
     - 
     - +0.105 setup, +0.097 hold
     - +0.018 setup, +0.082 hold
   * - Reset nets, worst coupled noise (share of the supply)
     - 
     - 
     - 0.241 on 2,852 nets
     - 0.44 on the tree, 0.61 on ties (run 019's probe)
   * - Buffers that drive nothing (final DEF)
     - 0
     - 0
     - 0
     - 14
   * - Logic cells, buffers and ties aside
     - 20,443
     - 20,443
     - 67,732
     - 66,491
   * - Static IR drop
     - 0.050%
     - 0.050%
     - 0.087%
     - 0.140%
   * - Power, workload run (mW)
     - 17.6
     - 17.6
     - 198.3
     - 191.1

5. Targets of release 1.2
=========================

Sign-off's setup slack at the slow corner of at least +0.15 ns is met at the
tile (+0.763 ns) and missed at the top (+0.104 ns), on the stall into the
output merger's clock gate; hold of at least +0.05 ns at the fast corner is
met at both. Timing with the fill of at least 0 is met at the tile and at
the top in every session but the functional mode at the slow corner. The
three attempts at the top's margin are those of run 019; every target of
release 1.1 is still met (section 4 and the README's table).

6. Not run
==========

* The layout stages up to the top's ``eco`` were not built again from an
  empty folder at 239588a; they are run 019's build K of 5a0c021, whose inputs
  to those stages equal 239588a's by their content stamps (section 1).
* ``make signoff`` itself ended with a failure, from ``fill-timing`` and from
  the top's first sign-off run, which the memory limit ended; the top's
  verdict above is that of its second run, started by hand with the same
  command as the step's.
* ``make top-congestion`` (global-route overflow) was not run for this
  release.

