..
   ---------------------------------------------------------------
   021_release_signoff.rst : the top's margin, and make signoff for release 1.2
   ---------------------------------------------------------------

==============================================
Run 021: The Top's Margin and Release 1.2
==============================================

Run 020 signed off both levels at commit 239588a but left two targets of
release 1.2 open at the top: sign-off's setup slack at the slow corner was
+0.104 ns against +0.15 ns, and timing with the fill (``make fill-timing``)
read -0.075 ns on 2 ends. Run 021 finds both ends' causes in run 020's
sign-off report, adds two rules to the routed ``fix`` stage, tries them on
run 020's layout (build M), and then runs ``make signoff`` for the release
from an empty build folder.

1. Causes
=========

Sign-off's setup report of run 020 (functional mode, slow corner) gives the
two ends.

The output merger's main clock gate takes the stall as its enable, from one
register of the stall control. The path ran through 23 buffers and inverters:

.. code-block:: text

   u_stall.stall_merger$_DFF_PP0_/CLK     3.5552   (19 buffers into the tree)
   u_stall.stall_merger$_DFF_PP0_/Q       3.9466
   rebuffer6630 ... rebuffer6620          6.7970   (19 repeaters along the bottom strip)
   load_slew36087/X (sg13g2_buf_4)  116.3 fF  7.0561
   load_slew36088/X (sg13g2_buf_4)  170.4 fF  7.4960
   load_slew36089/X (sg13g2_buf_8)  167.7 fF  7.8336
   load_slew36090/X (sg13g2_buf_8)  163.6 fF  8.1765
   u_output_merger.u_gate.u_cell/GATE     8.2308
   gate's clock 8.6525 (1.353 ns after the edge, 9 buffers into the tree),
   uncertainty -0.219, setup -0.170: required 8.3352, slack +0.1044

The register sits at x = 1,059 um at the bottom of the die and the gate at
x = 456 um, 615 um apart. The repeater tree that repair built for the
stall's other loads runs east to x = 3,530 um and the gate hangs at the end
of its last branch, which comes back west: 5.7 mm of wire between the
register and the gate. The gate's clock arrives 2.2 ns before the register's,
which is the nature of a clock gate high in the tree, so the enable has
little time; the detour used 4.3 ns of it.

``hit5_data[18]`` enters on the notch's lower edge at x = 2,529 um and goes
to layer 5's head register at (1,503, 2,359) um, through the port buffer,
five buffers and two gates:

.. code-block:: text

   input external delay                          5.7693
   input25610/X (sg13g2_buf_1)       49.2 fF     0.3597   edge 0.317
   rebuffer29149/X (sg13g2_buf_2)   145.2 fF     0.5458   edge 0.467
   load_slew32114/X (sg13g2_buf_1)   30.4 fF     0.4207
   load_slew39539/X (sg13g2_buf_4)  361.1 fF     0.4224   edge 0.535
   load_slew50707/X (sg13g2_buf_1)    8.5 fF     0.7120   (its input edge 0.535)
   load_slew50786/X (sg13g2_buf_2)   51.4 fF     0.2539
   _073007_/Y (sg13g2_a22oi_1)                   0.1631
   load_slew35878/X (sg13g2_buf_2)  105.2 fF     0.3508
   _084841_/Y (sg13g2_o21ai_1)                   0.2853
   head_data[18] D                               9.3845, required 9.5674, slack +0.1829

The route is direct, about 1.9 mm, but small buffers drive its long nets,
and their slow edges (up to 0.535 ns, under the 0.6 ns bound) slow the next
cell too: the 8.5 fF stage takes 0.712 ns. Counted with the fill, both paths
lose more, which made the two failing ends of ``make fill-timing``.

The fix stage's rules of run 019 act only on failing paths, and repair's
own setup pass leaves such paths alone once they meet its margin on its
estimates.

2. Fix
======

Two rules join the fix stage (flow/common/fix.tcl). Both act on every path
whose setup slack at the slow corner, with the fill's load, is under
``fix_setup_target`` = 0.15 ns, the release's margin at sign-off; paths from
the test ports stay out, as for the other rules.

* Detours: on such a path, a run of buffers and inverters between two other
  cells whose wire (the sum of its hops' Manhattan lengths) exceeds twice
  the straight distance from its driver to its last load, and that distance
  by 400 um, gives the last load a repeater of its own on the driver's net:
  one for each 800 um of straight distance, along the straight line, an
  inverter (``sg13g2_inv_8``) first where the run inverts and
  ``sg13g2_buf_8`` otherwise. The driver's other loads keep the run, and the
  repeaters that drove only that load are removed.
* Margin: on such a path, a buffer or inverter whose output edge at the
  slow corner is slower than 0.30 ns takes the next larger size of its kind.

Every edit is logged in the stage's report, and only the new and resized
cells move.

3. Trial on run 020's layout (build M)
======================================

Run 020's build folder was copied and ``make top-finish THREADS=6`` run on it
with the new rules, so that every stage up to the top's ``eco`` stayed as in
run 020. The fix stage made run 020's edits and these:

.. code-block:: text

   detour: u_output_merger.u_gate.u_cell/GATE leaves a run of 23 repeaters from u_stall.stall_merger$_DFF_PP0_/Q,
     5679 um of wire for 615 um straight, to detour_0_0 (sg13g2_inv_8); path to u_output_merger.u_gate.u_cell/GATE
     at -0.066 ns; 4 repeaters left without loads removed (load_slew36090, load_slew36089, load_slew36088, load_slew36087)
   margin: load_slew35878 sg13g2_buf_2 -> sg13g2_buf_4, edge 0.349 ns at slow, on a path to g_layer[5].u_hit_input.head_data[18]$_DFFE_PP_/D at -0.026 ns
   margin: load_slew39539 sg13g2_buf_4 -> sg13g2_buf_8, edge 0.591 ns at slow, on a path to g_layer[5].u_hit_input.head_data[18]$_DFFE_PP_/D at -0.026 ns
   margin: rebuffer29149 sg13g2_buf_2 -> sg13g2_buf_4, edge 0.478 ns at slow, on a path to g_layer[5].u_hit_input.head_data[18]$_DFFE_PP_/D at -0.026 ns
   margin: input25610 sg13g2_buf_1 -> sg13g2_buf_2, edge 0.355 ns at slow, on a path to g_layer[5].u_hit_input.head_data[18]$_DFFE_PP_/D at -0.026 ns

The slacks in these lines are the flow's, with the fill, when the rule
read them. No other path was under the target. A first version of the detour
rule read the timer's path from the wrong end and found nothing; a second
left the four buffers of the old branch driving nothing (one more loadless
driver in ``make fill-timing``'s count); the third, committed, removes them.

On build M, the flow's timing with the fill put the gate's enable at
+3.861 ns (the stall register's Q, one ``sg13g2_inv_8``, the gate) and the
head register's worst path at +1.186 ns, now from ``hit5_valid``.
``signoff run --only timing`` read setup +0.285 ns at the slow corner, on
``g_layer[3].u_conditioner.first_high[17]``, hold +0.097 ns at the fast
corner, and clock slew 73.0 ps; ``make fill-timing`` passed at both levels,
the top at +0.212 ns at the slow corner.

4. Run
======

Run 021 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit f51c3ed, with an empty build folder, started on 2026-12-27 at
00:14. The tile's ``signoff run --release`` and the top's were run
afterwards on the same build: the tile's in a clone of f51c3ed, whose record
of the tile's figures the run left unchanged, and the top's in a clone of
b879124, which commits the record that the run wrote.

The layout of both levels, with their finish and views, took 23 minutes.
Every stage up to the top's ``eco`` is equal byte for byte to run 020's (the
tile's routed DEF and the top's ``eco`` DEF compared), and the top's final
DEF equals build M's, so the fix stage's edits are those of section 3.

``make signoff`` took 115 minutes and ended with status 0. Every step and
its time, from build/signoff_steps:

.. code-block:: text

   tile-signoff         PASS   10.0 min
   antenna-top          PASS   25.2 min
   antenna-tile         PASS    3.5 min
   floorplan            PASS    1.3 min
   sram-inputs          PASS    0.0 min
   gds-layers           PASS    0.2 min
   check-faults         PASS    0.7 min
   density              PASS   37.6 min
   gate-fsm             PASS    0.1 min
   gate-faults          PASS    0.1 min
   bench                PASS    1.5 min
   gate-scan            PASS    0.1 min
   fill-timing          PASS    0.3 min
   top-signoff          PASS   74.7 min
   reset-coupling       PASS    0.3 min
   extraction           PASS    0.3 min
   top-clocks           PASS    0.4 min
   top-flat             PASS    0.6 min
   top-flat-fault       PASS    0.7 min
   handoff-tile         PASS    1.8 min
   handoff-top          PASS    7.5 min
   handoff-faults       PASS    0.2 min

The layout took 23 of the 115 minutes, the tile's sign-off the next 10 and
the top's 75, its DRC ending at 4,460 s; the own checks ran beside it. Every
planted fault of the own checks failed as planted.

5. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fit_tile (--release): 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpc_fitter (--release): 31 passed; not applicable: frozen, rebuilt, faults

``--record`` wrote runs/signoff.csv, committed in b879124. Of the recorded
figures only the top's moved: setup slack from +0.104 to +0.285 ns, power
from 198.308 to 198.298 mW, cell area by 40 um2 and wire length by 3.7 mm
less. The ``--release`` runs read that record; the tile's took
9 minutes, the top's 25 (its DRC ending at 1,502 s). The check lines are in
runs/reports/signoff_021.txt.

6. Figures
==========

The table gives the figures of run 021 beside run 020's (the first cut of
release 1.2, commit 239588a) and release 1.1's (run 017); sign-off's unless
named. The tile's layout is that of run 020, and its figures are unchanged
(setup +0.763 ns, hold +0.123 ns, clock slew 53.4 ps, IR drop 0.050%,
17.6 mW, 20,443 cells).

.. list-table::
   :header-rows: 1

   * - ``rpc_fitter``
     - Run 021
     - Run 020
     - Release 1.1 (run 017)
   * - Setup slack, slow, functional (ns)
     - +0.285, ``g_layer[3].u_conditioner.first_high[17]``
     - +0.104, the output merger's clock gate
     - +0.020
   * - Hold slack, fast (ns)
     - +0.097
     - +0.097
     - +0.082
   * - Setup slack, shift mode, slow (ns)
     - +5.143
     - +5.143
     - +4.452
   * - Timing with the fill, slow, functional (ns, own check)
     - +0.212 setup, +0.256 hold; fast +0.100 hold
     - -0.075 setup
     - -0.157 setup (run 018)
   * - Clock slew, typical (ps)
     - 73.0
     - 73.0
     - 71.1
   * - Clock latency and skew, slow (ns)
     - 3.066, 0.707
     - 3.066, 0.707
     - 3.562, 0.446
   * - Top register median and spread, slow (ns, ``make top-clocks``)
     - 3.165, 0.743
     - 3.165, 0.743
     - 3.703, 0.468
   * - Tile medians against the top's, slow and fast (ns)
     - +0.130 to +0.175, +0.021 to +0.064
     - the same
     - -0.073 to -0.024 (slow)
   * - SRAM clock lead over the top's median, slow and fast (ns)
     - 0.890 to 1.136, 0.360 to 0.483
     - the same
     - 0.888 to 1.092 (slow)
   * - Flat timing, whole design (ns, ``make top-flat``)
     - +0.273 setup slow (+0.285 between registers), +0.097 hold fast
     - +0.105, +0.097
     - +0.018, +0.082
   * - Flow's extraction against sign-off's, worst 200 ends (ns)
     - within 0.0001
     - within 0.0001
     - up to 0.176 (run 018)
   * - Reset nets, worst coupled noise (share of the supply)
     - 0.241 on 2,852 nets
     - 0.241 on 2,852 nets
     - not measured
   * - Global route overflow against the adjusted capacity (tracks)
     - 846 on 677 edges, all with free tracks; 0 at full capacity
     - not measured
     - 814
   * - Logic cells, buffers and ties aside
     - 67,732
     - 67,732
     - 66,491
   * - Static IR drop
     - 0.087%
     - 0.087%
     - 0.140%
   * - Power, workload run (mW)
     - 198.3
     - 198.3
     - 191.1
   * - Mutants caught
     - 86.7% (26 of 30)
     - 86.7%
     - 86.7%

Density after fill (``make density``), in percent at the top: Activ 31.8,
GatPoly 23.7, Metal1 46.0, Metal2 39.5, Metal3 38.4, Metal4 46.8, Metal5 44.4,
TopMetal1 51.9; the tile as in run 020. The congestion figure is from
``make top-congestion`` on run 021's tree stage, which equals run 020's;
its map is runs/rpc_fitter_congestion_021.png (runs/rpc_fitter_congestion.png
is run 016's).

The tile's timing views, which the top's sign-off reads, are written one
corner a session (flow/common/views.tcl); in run 021 their first
clock-to-output arc (``refit_valid``, smallest load and slew) reads 2.350 ns
in the slow view, 1.450 ns in the typical and 0.937 ns in the fast, so the
fast view does not carry the slow corner's delays.

The flat timing and clock reports (runs/reports/flat_timing.txt and
flat_clocks.txt), the fill timing (runs/reports/fill_timing_021.txt), the fix
stage's edits (runs/reports/fix_edits_021.txt) and the layout pictures in
runs/ are from this run.

7. Targets of release 1.2
=========================

Every target of release 1.2 is met at both levels:

* Sign-off's setup slack at the slow corner: +0.763 ns at the tile, +0.285
  ns at the top, in both modes (target +0.15 ns). Hold at the fast corner:
  +0.123 and +0.097 ns (target +0.05 ns).
* Timing with the fill: at least 0 in setup and hold at both levels, in both
  modes, at both corners; the least is +0.100 ns (the top's hold at the fast
  corner) and the top's setup at the slow corner is +0.212 ns.
* Every target of release 1.1: latency 56 cycles, 420 candidates per 1,000
  cycles, 250 refits per mille, IR drop, die areas, channels of 39.84 um,
  nothing on TopMetal2, density, mutants (96.7% and 86.7%), flat timing of
  the stall and the bus groups, and the ``bench`` step of ``make signoff``:
  the random-start reset on 6 seeds and back-pressure on 5 seeds each on the
  RTL, with the tile's final netlist, and with both final netlists.

signoff/pending is empty.

8. Not run
==========

* The rules of section 2 have run on one layout: run 020's, rebuilt
  identically here. Each found its cases on the first ends under the target;
  a rebuild with another thread count is another layout.
* The detour rule judges a run by its hops' Manhattan lengths, not its routed
  wire; the margin rule's threshold of 0.30 ns was set from the two paths it
  mends.
* CI ran on a clean clone of b879124 (section 5's record commit), which
  differs from f51c3ed only in runs/signoff.csv.
