..
   ---------------------------------------------------------------
   024_eco_trial.rst : the trial patch on release 1.3
   ---------------------------------------------------------------

==============================================
Run 024: Trial Patch on Release 1.3
==============================================

1. Run
======

Run 024 applies the trial patch to the top of release 1.3, built by
``make signoff`` from commit 17072b6 (run 023). Its spare placement covers
every free row site (228 groups at the top, 68 in the tile), so the groups
of run 022 no longer exist under the same numbers and the patch was written
again with the same design: a spare buffer on three register outputs in
different units and a spare inverter pair on a fourth, each group about
1 mm from its net, one of them in the output merger's strip under the tile
row. Run 022 stays the record of the trial on the first layout with
spares.

The patch was prepared on a layout equal to the release up to the top's
``eco`` stage, and tried in full on the first attempt at the release
(commit fd5e46e, whose fix stage differs), where it and its stricter
antenna and density rules passed. On the release itself, at commit
4a8c3d9 (eco/release.txt holding the release's DEF hash), the release
check passed and the patch gave the same edits, routes, fill removal and
slacks as on the first attempt, in 551 s. The runs took the release's
final layouts as they stood (``ECO_KEEP``), with the patch stage at 4
threads.

.. code-block:: text

   make top-eco-trial-layout ECO_KEEP="build/fit_tile/final.odb build/fit_tile/fit_tile.lef build/rpc_fitter/final.odb"
   make top-eco-trial-checks ECO_KEEP="build/fit_tile/final.odb build/fit_tile/fit_tile.lef build/rpc_fitter/final.odb"
   signoff run signoff/rpc_fitter_eco_trial.toml -j 10
   make top-eco-faults PATCH_THREADS=1

2. First choice of spares
=========================

The first patch took the buffer of group 086 for the clusterer's net and
the buffer of group 063 for the coefficient bus. Group 063 sits in the
strip at the foot of the channel between tiles 0 and 1. Both failed in the
routing step (runs/reports/eco_first_choice_024.txt).

The router left four markers on the tie net of group 086
(``spare_086_low_1``) at (1315.6, 1850.4), where the tie net, rerouted
after the buffer's input left it, meets the group's o21ai gate. The
buffer of group 078 serves instead.

The net from ``slot_capture[19]`` down the channel to ``spare_063_buf/A``
broke the antenna rules on Metal2, and the stage joined three spare
diodes to it in three rounds without curing it:

.. code-block:: text

   Layer: Metal2
     Cumulative area ratio:  656.40
     Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Layer: Metal3
     Cumulative area ratio:  681.88
     Required ratio: 133572.00 (Cumulative area)

The 1 mm Metal2 run in the channel reaches the buffer's gate through Via1,
and the register's output joins it only through Metal3. The diodes lift
the limit on Metal3 alone, so the router joined them through Metal3 as
well, and they do nothing for the Metal2 run. The patch now takes
``slot_capture[77]`` over tile 2 and the buffer of group 123, which lies in
the strip 40 to 80 um east of the channel between tiles 1 and 2, so that
the wire runs along the strip before it reaches the gate. It routed clean
at once, with no antenna violation.

3. Trial
========

The stage's report, kept in runs/reports/eco_patch_024.txt with the timing
of release and trial, gives the routes, the fill, the checks and the
comparison with the release:

.. code-block:: text

   held 108309 nets
   routed 13 nets, 8790.6 um
   fill: 439 shapes removed on Metal2
   fill: 291 shapes removed on Metal3
   router markers 0
   antenna violations on changed nets 0
   electrical violations on changed nets 0
   cells moved 0, added 0, removed 0
   masks changed: Metal1 net (8/0), Metal2 net (10/0), Metal2 fill (10/22), Via1 pin (19/0), Via2 pin (29/0), Metal3 net (30/0), Metal3 fill (30/22)
   wall time 551 s
   PASS

On the first attempt's layout the stage took 563 s. Of those, the routing step took 21 s (the route itself 19 s), the
finish step 4 minutes with its extraction and GDS, and the comparison of
both GDS files 5 minutes. ``make top-eco-trial-layout`` took 10.3 minutes
with the timing of release and trial and the trial's views. The table
gives the shapes that changed, per GDS layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes only in the release
     - Shapes only in the trial
   * - Metal1 (8/0)
     - 14
     - 25
   * - Via1 (19/0)
     - 10
     - 21
   * - Metal2 (10/0)
     - 22
     - 121
   * - Via2 (29/0)
     - 21
     - 212
   * - Metal3 (30/0)
     - 9
     - 106
   * - Metal2 fill (10/22)
     - 439
     - 0
   * - Metal3 fill (30/22)
     - 291
     - 0
   * - Via3 to TopMetal2, every datatype
     - 0
     - 0

The table gives the slack through each patched net before and after, on
the flow's extraction with the fill, each the worst path through the net
at its corner, measured on the release as the finish step measures the
trial.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net (spare group)
     - Setup before, slow (ns)
     - Setup after, slow (ns)
     - Hold before, fast (ns)
     - Hold after, fast (ns)
   * - ``g_layer[4].u_clusterer.write_data[9]`` (078)
     - 6.104
     - 4.081
     - 0.175
     - 0.748
   * - ``u_coefficient_bus.slot_capture[77]`` (123)
     - 6.291
     - 4.686
     - 0.172
     - 0.592
   * - ``u_candidate_builder.g_layer[2].g_seed.u_seed.address_sequence[2]`` (199)
     - 6.387
     - 4.246
     - 0.175
     - 0.797
   * - ``u_dispatcher.slot_cand_hits[118]`` (115, inverter pair)
     - 6.176
     - 4.049
     - 0.167
     - 0.735

Setup through the nets fell by 1.6 to 2.1 ns and hold rose by 0.4 to
0.6 ns. The slowest edge is 1.42 ns at the slow corner, at the output of
``address_sequence[2]``, which now drives 1.05 mm of wire. The whole top's
timing is the same before and after in both modes (``make
top-eco-trial-timing``), as the table gives.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Release setup, slow (ns)
     - Release hold, fast (ns)
   * - func
     - +0.169
     - +0.101
     - +0.169
     - +0.101
   * - shift
     - +4.639
     - +0.101
     - +4.639
     - +0.101

4. Own checks
=============

``make top-eco-trial-checks`` ran on the release's trial in 31 minutes,
the stricter antenna rules beside the density rules
(runs/reports/eco_checks_024.txt holds the first attempt's, whose verdicts
and figures are the same). The table gives the verdicts.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Check
     - Verdict
     - Figures
   * - Stricter antenna rules
     - PASS
     - no marker in 31 rules (26 minutes)
   * - Density rules
     - PASS
     - Metal2 38.97%, Metal3 37.96% after the cleared fill; the Metal1 to
       Metal5 window rules mark 8, 8, 10, 8 and 8 windows that cross the
       die outline, each within the limit inside the die (31 minutes)
   * - Timing with the fill
     - PASS
     - func +0.176 ns setup slow, +0.101 ns hold fast; shift +4.639 ns and
       +0.101 ns, the same as the release (+0.169 ns setup on the first
       attempt's layout)
   * - Reset coupling
     - PASS
     - 2,857 reset nets, worst 0.323 of the supply, on the fast extraction
       of a first sign-off run of the trial that was stopped (section 5)
   * - Planted faults (``make top-eco-faults``)
     - PASS
     - each of the four faults failed as planted

On the first attempt's trial the reset coupling could not run, since no
sign-off extraction of the trial existed yet. The faults ran with
``PATCH_THREADS=1`` beside the density rules, to keep within 4 threads. The release check refused the record of zeros. With the
real record in eco/release.txt it refused the release's ``final.def`` with
one comment line added, and by hand also the ``final.def`` of the layout
that the patch was prepared on.

5. Sign-off
===========

The trial's sign-off ran in the build of release 1.3 (clone of 4a8c3d9),
after the release's own runs, with the trial's configuration:

.. code-block:: text

   signoff run signoff/rpc_fitter_eco_trial.toml -j 12

A first start of it, beside the release's sign-off, was stopped for
memory; the reset coupling check of section 4 read that start's fast
extraction, which it had finished. The check lines of the second start, as
they stood when this record was written:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        15 of 15 items passed, 68 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  crossings    6 of 6 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  grid         7 of 7 items passed, 305 s
   PASS  parasitics   3 of 3 items passed, 403 s
   PASS  electrical   19 of 19 items passed, 403 s
   PASS  slack        42 of 42 items passed, 420 s
   PASS  corners      12 of 12 items passed, 423 s
   PASS  gatesim      22 of 22 items passed, 435 s
   PASS  macros       15 of 15 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 654 s
   PASS  frozen       13 of 13 items passed, 672 s
   PASS  power        4 of 4 items passed, 674 s
   PASS  rtl          6 of 6 items passed, 699 s
   PASS  exceptions   3 of 3 items passed, 763 s
   PASS  clocks       16 of 16 items passed, 775 s
   PASS  constrained  19 of 19 items passed, 818 s
   PASS  sdc          23 of 23 items passed, 841 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  routing      6 of 6 items passed, 1103 s
   PASS  lvs          12 of 12 items passed, 1502 s

The DRC item was still running after an hour when this record was
written, so the trial's verdict is not known; every other item passed, the
``frozen`` item among them (13 of 13).

The ``[frozen]`` item compares the trial with the release's final DEF and
keeps the logic, the clock tree, the pins, the outline and the base
layers, and holds Via3 to TopMetal2 unchanged; the spare buffers and the
inverter pair pass its logic rule. The goals on cells added, removed and
moved are judged at the end of the run and were not yet reported.

6. Unchecked
============

The trial's sign-off had not ended its DRC item when this
record was written, so its verdict is not known. The reset coupling check
read the fast extraction of the stopped first start, not of the run whose
lines are given. The density rules ran on release 1.3 in ``make signoff``
and on the trial, and pass on both; their figures were not set side by
side. No patch net broke the antenna rules in the trial, so the spare
diode step was only exercised on the first choice, where it failed as
section 2 describes. The cleared fill was not drawn again.
