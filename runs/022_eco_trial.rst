..
   ---------------------------------------------------------------
   022_eco_trial.rst : the patch stage and its trial on the top
   ---------------------------------------------------------------

==============================================
Run 022: Patch Stage and Trial Patch
==============================================

1. Run
======

Run 022 brings up the metal-only patch stage (Integration Notes, section 12)
and applies the trial patch to the top. The stage was first run on a copy of
release 1.2's top (run 021), which has no spares, with two patches that
keep the function: a load cut from its net and joined again, and the swapped
inputs of one NAND (tests/cases/eco_swap.patch). The trial then ran on a
copy of the top with spares, whose ``final.def`` has the SHA-256 in
eco/release.txt. Both copies were taken as they stood (``ECO_KEEP``), and
every layout session ran at 4 threads.

.. code-block:: text

   make top-eco-trial-layout ECO_KEEP="build/fit_tile/final.odb build/fit_tile/fit_tile.lef build/rpc_fitter/final.odb"
   make top-eco-trial-views
   make top-eco-faults

The sign-off run of the trial (``make top-eco-trial``) was not part of this
run.

2. First trial: two router markers
==================================

The first trial routed its 13 nets in 60 s, and the router ended with two
markers that it could not clear in 31 rounds:

.. code-block:: text

   1 at ( 1132.94 1620.33 ) - ( 1133.10 1620.46 ): pins or wires hemmed in by obstructions or supply wires
   1 at ( 2148.86 1395.81 ) - ( 2149.06 1396.00 ): pins or wires hemmed in by obstructions or supply wires

The first lies at the output pin of ``spare_150_buf`` against the ``VDD``
rail on Metal1, the second between ``eco_trial_dispatcher_inverted`` and a
fill shape on Metal2. The routing step read the fill with the DEF, and the
router kept clear of it as of drawn metal, so that it had fewer ways out of
the spares' pins among the held wires. The routing step did not look at the
markers, and only the finish step's check stopped the stage, 4 minutes
later.

The routing step now takes the fill out of its session, since the finish
step clears the fill off the new wires anyway, and fails on any marker that
the router leaves. The second trial routed the same nets in 19 s with no
marker and 9.5 mm of wire instead of 10.1 mm.

3. Trial
========

The stage's report, kept in runs/reports/eco_patch_022.txt with the timing
of release and trial, gives the routes, the fill, the checks and the
comparison with the release:

.. code-block:: text

   held 102887 nets
   routed 13 nets, 9490.0 um
   fill: 623 shapes removed on Metal2
   fill: 304 shapes removed on Metal3
   router markers 0
   antenna violations on changed nets 0
   electrical violations on changed nets 0
   cells moved 0, added 0, removed 0
   masks changed: Metal1 net (8/0), Metal2 net (10/0), Metal2 fill (10/22), Via1 pin (19/0), Via2 pin (29/0), Metal3 net (30/0), Metal3 fill (30/22)
   wall time 500 s
   PASS

The stage ran twice on the trial, at commits 0dc29b4 (with the finish
step's limit check not yet committed) and bef9602, and wrote the same
``final.def`` both times; the figures here are the second run's. Of its
500 s, the routing step took 19 s. The rest went to the finish
step, whose extraction takes 3 minutes, and to the comparison of both GDS
files, which took 4.5 minutes on release 1.2. The table gives the shapes
that changed, per GDS layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes only in the release
     - Shapes only in the trial
   * - Metal1 (8/0)
     - 12
     - 28
   * - Via1 (19/0)
     - 9
     - 24
   * - Metal2 (10/0)
     - 16
     - 102
   * - Via2 (29/0)
     - 14
     - 181
   * - Metal3 (30/0)
     - 8
     - 93
   * - Metal2 fill (10/22)
     - 623
     - 0
   * - Metal3 fill (30/22)
     - 304
     - 0
   * - Via3 to TopMetal2, every datatype
     - 0
     - 0

The whole top's timing on the flow's extraction with the fill is the same
before and after in both modes. The table gives it (``make
top-eco-trial-timing``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Release setup, slow (ns)
     - Release hold, fast (ns)
   * - func
     - +0.330
     - +0.078
     - +0.330
     - +0.078
   * - shift
     - +5.062
     - +0.078
     - +5.062
     - +0.078

The slack through each patched net fell by 1.9 to 2.5 ns for setup and rose
by 0.5 to 0.7 ns for hold (Integration Notes, section 12.4). A register's
output now drives about 1.1 mm of wire to its spare, with edges of 1.3 to
1.7 ns at the slow corner, under the library's 2.5 ns and over the 0.6 ns
that the flow keeps its own nets to.

The own checks of the finished top ran on the trial, as
``top-eco-trial-checks`` runs them. The stricter antenna rules find no
marker in 31 rules (26 minutes). The density rules pass on the level's own
layers, with Metal2 at 39.35% and Metal3 at 37.69% after the cleared fill;
the kit's Metal3 window rule marks 9 windows that cross the die outline,
against 8 on release 1.2, and each meets the limit inside the die (32
minutes). ``make fill-timing`` (``FILL_TIMING_LEVELS=rpc_fitter``) passes in
both modes and corners, with +0.329 ns of setup at the slow corner. The abstract and the three timing views of the trial were written
in 36 s. The planted faults of ``make top-eco-faults`` failed as planted.

4. Unchecked
============

The density rules were not run on the release with spares itself, so the
trial's densities are compared with release 1.2's only. The sign-off run of
the trial, with its ``[frozen]`` table, was not run, so
the frozen check, DRC and LVS of the trial are not known, nor whether
sign-off's logic check accepts the spare buffers and the inverter pair as
buffers. The reset coupling check needs sign-off's extraction of the trial
and could not run. No patch net broke the antenna rules, so the spare diode
step was not exercised. The cleared fill was not drawn again.
