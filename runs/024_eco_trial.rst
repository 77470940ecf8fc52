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

The trial's sign-off run is not yet run. It is run in the build of release
1.3, where ``make top-eco-trial`` repeats the patch into
build/eco_trial/rpc_fitter and then runs ``signoff run
signoff/rpc_fitter_eco_trial.toml -j 10``, whose ``[frozen]`` table holds
the result against the release's build/rpc_fitter/final.def. Sign-off
writes its report to build/signoff/rpc_fitter_eco_trial/report.json.

.. code-block:: text

   make top-eco-trial ECO_KEEP="build/fit_tile/final.odb build/fit_tile/fit_tile.lef build/rpc_fitter/final.odb"

The trial's ``final.def`` in this run has the SHA-256
d390df9d65179bb7410ce5d05a166fc1e351b37900f81447ffbbceb1d187284f, and a
repeated patch should give the same file. The table is to be filled in
from that run.

.. list-table::
   :header-rows: 1

   * - Item (sign-off of the trial)
     - Result
   * - Verdict
     - not yet run
   * - Commit, and SHA-256 of the trial's ``final.def``
     - not yet run
   * - Frozen masks, cells moved, added and removed
     - not yet run
   * - DRC and LVS
     - not yet run
   * - Setup and hold in both modes at both corners
     - not yet run
   * - Reset coupling on its extraction
     - not yet run

6. Unchecked
============

The trial's sign-off run was not run, so the frozen check, DRC, LVS,
sign-off's timing and extraction, and whether sign-off's logic check
accepts the spare buffers and the inverter pair, are not known. The reset
coupling check waits for that run's extraction
(``make top-eco-trial-checks`` again after it). The density rules were not
run on release 1.3 itself, so the trial's densities are not compared with
the release's. No patch net broke the antenna rules in the trial, so the
spare diode step was only exercised on the first choice, where it failed
as section 2 describes. The cleared fill was not drawn again.
