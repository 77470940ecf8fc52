..
   ---------------------------------------------------------------
   027_release_signoff.rst : shared strip maps, reset leaves, release 1.4
   ---------------------------------------------------------------

==================================================================
Run 027: Shared Strip Maps, Short Reset Leaves, Release 1.4
==================================================================

Run 026 left release 1.4 open on the coupled noise of one reset net, and
the top started at 54.3% utilization against the 52% that the requirements
give, a miss that the floorplan check did not see because it judged the
layout setting in place of the measured figure. This record covers the
check, the area and reset mends, the bench check for a mutant that the new
RTL's draw brought, and the release run, laid out from an empty build
folder.

1. Floorplan check
==================

``make top-check`` and ``make tile-check`` now count every instance of the
synthesized netlist that the floorplan reads (flops at their scan twin's
size, SRAMs and tile outlines) over the core of the L, and fail beyond half a
point from the target (commit 69e588c). On run 026's build the tile read
60.0% (489,819 um2) and the top 54.3% (5,834,168 um2), which failed. A copy
of the tile's netlist with a twin of every tenth cell fails at 66.0% in
``make check-faults``.

2. Area of the crowded-window mend
==================================

Register names of the synthesized top at commit 4c31070 and at release
1.3's RTL (6350e85) put nearly all of the 1,676 added registers into the
strip maps: 2,560 for the eight slot maps of five layers (in place of
1,920 group-index registers), 320 for the clusterers' open-window maps, 315
for the registered head copies and 320 for the search engines' copies,
with their 64-bit 8:1 multiplexers. The drop rule and the register port
mend add little.

Commit 4d63b99 gives each clusterer two maps, one for the even and one for
the odd ring slots. A window's first record takes its map over from the
window two slots before it, and each map names the slot that owns it. A
search engine reads its slot's map in place of a copy, and skips or ends a
search on the road's record indexes only while its slot owns the map; a
window whose map was taken over starts at record 0 and is read in record
order, as before the mend.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 RTL
     - 4c31070
     - 4d63b99, two maps
     - Four maps (not committed)
   * - Cells after synthesis, macros aside
     - 71,028
     - 86,038
     - 72,529
     - 
   * - Registers
     - 15,950
     - 17,626
     - 14,771
     - 15,411
   * - Instances at the floorplan, flops at scan size
     - 5.58 mm2
     - 5,834,168 um2
     - 5,560,569 um2
     - 5,631,725 um2
   * - Starting utilization on the L
     - 52.0%
     - 54.3%
     - 51.8%
     - 52.5%
   * - Synthesis estimate of the clock's margin
     - 0.13 ns
     - 0.16 ns
     - 0.17 ns
     - 0.11 ns

The bench passed 15 of 15 runs. The latency run is cycle for cycle the same
as at 4c31070 (crowded windows 52 cycles at ``ROAD_STRIPS`` 1 and 56 at 3,
latency 56). Under contention the timing differs: the ``backpressure``
run's worst latency went from 205 to 220 cycles at the same 420
candidates per 1,000 cycles; with four maps it stayed at 205. The drain,
realign and resets runs follow other timings and pass. Two maps were
chosen as the only ones under 52%.

3. Mutant 106
=============

The new RTL changed the mutation check's draw, and one control mutant
survived: in layer 2's hit input, ``~hit_end`` stuck at 0 in
``permit_next``, so that while ``RUN`` is 0 the layer takes its permit from
a plain hit's low bits read as a window number and drops ``hit2_ready`` for
a cycle inside a window. No data is lost. The bench now knows when ``RUN``
has been cleared, checks that no layer accepts a transfer past the end
marker of its stop target while ``RUN`` is 0, and that a layer inside a
window keeps its ready at 1 then; the drain run clears ``RUN`` in one sparse
window with ``trk_ready`` held (commit 842f567). The mutant fails the drain
run in Verilator and in the four-state simulator (``hit2_ready fell inside
window 140 while RUN was 0``), and sign-off's control draw is caught in
full.

4. Reset leaves
===============

Run 026's miss, ``reset_tree1_0_8_net`` at 0.522 of the supply, was a leaf
of the port reset's tree that joined two track output registers and the
core reset synchronizer at the bottom edge with four hit input registers at
the notch: 2.6 mm from pin to pin and 4.4 mm of wire, 55% of its
capacitance coupled. A neighbour ran beside it on TopMetal1 for 945 um at
single spacing although the net carries the double-spacing rule. Its
median leaf spanned 123 um, and 12 of 269 leaves over 1 mm. The reset tree
stage now splits a leaf group at its median once its sinks span more than
600 um (commit 178144f). On run 026's netlist the flow's extraction then
gave a worst reset net of 0.433 (a repair buffer's net) against 0.491 for
run 026's own layout.

5. Layout and the capacitance rule
==================================

The tile's stages and then the top's ran in a fresh clone, in a build folder
that began empty (commits 178144f and 4d63b99; the tile's inputs are the
same at both). The tile's final DEF equals release 1.3's. The top's flow
ended at +0.133 ns setup and +0.106 ns hold, and global routing overflowed
the adjusted capacity by 1,916 tracks on 1,323 gcell edges, 0 at full
capacity (runs/rpc_fitter_congestion_027.png).

Its first ``make signoff`` failed sign-off's electrical check on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew46307/X 324.7 fF (at most 300)

The pin is a buf_1 on a 2-pin net that the routed ``eco`` stage made heavy:
75 fF after detailed routing, 334 fF after ``eco`` on the flow's extraction.
The fix stage had no rule on capacitance. It now reads each output pin's
max_capacitance from the slow Liberty and gives a driver whose net carries
more than 85% of it a larger size (commit 92b9ed6). That run was stopped
in its DRC; every item that had ended passed (setup +0.226 ns, hold +0.101
ns, port skew 0.247 ns, control mutants 100%), and ``make reset-coupling``
on its extraction gave 0.347. Only the top's ``fix`` stage and what follows
it were redone; the rule took two buf_1 to buf_2 (net42864 at 0.337 pF and
net178 at 0.263 pF).

6. Run
======

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in the same clone at
commit 92b9ed6 and ended with status 0 (runs/reports/signoff_027.txt): every
step passed, the top's sign-off in 88 minutes.

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   fit_tile_def_sha256   11a4031004e8d1f9c08fb2bb76e75455276bb408c33fb5d11be6587b09c5a13d
   rpc_fitter_def_sha256 eb8c01f9b313245d2463388d7d3faef8ed728d515c24623b6e04185a25d54857

Top setup +0.226 ns slow, hold +0.107 ns fast; shift +4.991/+0.107 ns; port
skew 0.247 ns; clock latency 4.010 ns, skew 0.706 ns, slew 83.5 ps; SRAM
leads 0.928 to 1.084 ns; tiles' medians -0.005 to +0.045 ns from the top's;
fill timing +0.106 ns or more (top setup +0.136 ns); flat +0.207/+0.106 ns;
reset coupling 2,666 nets, worst 0.347; spares top 213 groups, 2.57%,
187.8 um; IR 0.093%; 196.6 mW; 70,018 logic cells; mutants 86.7%, control
100%; both final netlists proven equal to the RTL.

``signoff run --release`` on this layout, after ``make signoff``:

.. code-block:: text

   SIGNOFF PASS fit_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpc_fitter: 31 passed; not applicable: frozen, rebuilt, faults

CI was not run on the commits of this record.
