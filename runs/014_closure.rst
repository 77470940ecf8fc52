..
   ---------------------------------------------------------------
   014_closure.rst : closure of run 013's open points by class
   ---------------------------------------------------------------

==================================
Run 014: Closure by Class
==================================

1. Scope
========

Run 013 left the top at SIGNOFF OPEN on size and mutants and listed seven
weaknesses. This record takes each class to its cause and gives the figures
before and after. Each was built and measured on its own from commit 255c15a
and then merged; the merged flow is signed off in run 015. The mutant tests
are recorded in runs/014_mutants.rst.

2. Outline
==========

The locked limits now fix the outline: the top's die at most 14,610,000 um2
(3820.32 x 3823.68 um) and the tile's at most 830,000 um2 (885.12 x 937.44
um), the sizes that 52% and 60% gave at freeze. The top's size limit became
67,000 cells, against 66,373 from synthesis. The floorplans used to derive
the die from the cell area. They now take the die and notch from the layout
settings and fit the core inside them, so that a change in cell count moves
utilization and not the die. The core's notch corner moved out by 1.92 um,
since it now snaps inside the fixed die edge, and the slack at the routed
repair stayed as it was.

.. code-block:: text

   floorplan: die 3820.32 x 3823.68 um, notch 1626.24 x 2184.00 um
   floorplan: core on the L 10735326 um2, instances 5579965 um2, utilization 52.0%
   PASS outline: die 3820.32 x 3823.68 um, notch 1626.24 x 2184.00 um, settings die
        3820.32 x 3823.68 um, notch 1626.24 x 2184.00 um

The floorplan check's new ``outline`` item fails on a planted settings file
with a tile die one row taller (``make check-faults``). The size row left
signoff/pending. The first estimate and its causes are in the
specification, section 9.3, from a synthesis that keeps the hierarchy (open
synthesis, ``synth`` with the kit's slow library, 64,943 cells).

3. Reset distribution
=====================

The core reset (the test-mode multiplexer after ``u_core_reset``) had 1,617
loads: 1,313 reset pins and 304 logic pins, 209 of them inverted. Placement
repair and the routed repair built 490 repeaters on it, in chains of up to 46.
``flow/rpc_fitter/reset_tree.tcl`` now finds the net by query (every
asynchronous reset pin followed back through repeaters to the logic that
drives it), removes the repeaters, and builds one tree per polarity: loads
are split at the median of the longer side into groups of at most eight, each
group is driven from its member nearest the centre, and each driver takes the
smallest buffer that gives 0.30 ns of slew at the slow corner. The tree's
nets and cells are then held from repair, and the placement stage stops if
repair changed a tree net. A planted run with the hold cleared before
``repair_design`` stopped there, in a scratch build that is not kept.

The table gives sign-off's timing of the core reset before and after, on
builds that differ only in the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Buffer depth over the loads, final (max / median)
     - 46 / 15
     - 4 / 4
   * - Repeaters on the core reset
     - 490
     - 234 tree cells
   * - Recovery slack, slow (ns)
     - +0.162
     - +4.003
   * - Removal slack, slow (ns)
     - +1.415
     - +1.681
   * - Recovery slack, fast (ns)
     - +4.199
     - +5.786
   * - Removal slack, fast (ns)
     - +0.517
     - +0.640
   * - Setup / hold slack of the design (ns)
     - +0.121 / +0.064
     - +0.129 / +0.084

The tiles take their reset from four registered copies in the coefficient bus,
each behind its own test-mode multiplexer, and are not part of this tree. The
router warns that switching neighbours could pull 13 to 15 of the tree's nets
by up to 0.79 of the supply, against one net before. Double spacing and the
largest buffers throughout did not clear the warning, and no sign-off check
measures it. The port reset ``rst_port_n`` keeps its repair chains and now has
the design's worst recovery slack, +0.609 ns at slow, into the ``hitN_ready``
registers.

4. Flat timing
==============

``make top-flat`` now reads the parasitics that sign-off extracted, one mode
and one corner a session, and fails on any driver with a load that has no
parasitics and on any end of a group that the netlist reaches and the timer
does not time. The planted SPEF without the ``trk_ready`` net fails it.

The difference to sign-off in run 013 (+0.035 against +0.121 ns) had two
causes, neither of them the parasitics:

* The two figures were of different ends. Sign-off's +0.121 ns is
  ``g_layer[4].u_conditioner.first_high[17]``, and sign-off read
  ``u_output_merger.trk_data[0]`` at +0.164 ns.
* ``trk_data[0]`` is a port path whose budget counts from the register at the
  mean clock arrival, chosen when the constraints are read. The flat session
  read them before any parasitics and took a register that arrives 0.129 ns
  later than sign-off's, which is the whole gap.

The flow's SPEF against sign-off's moved ``trk_data[0]`` by 0.001 ns and
``first_high[17]`` by 0.054 ns. Sign-off's extraction has 3.3 times the
total resistance (it sets the kit's via resistances) and 2% less capacitance.
The 225 drivers without parasitics are the same with both: 210 unused SRAM
outputs and 15 leaf buffers of the old tree that drove nothing, none with a
load. Port paths in flat timing are sign-off's to judge, and the report gives
the figures between registers beside the whole design's.

5. Register pairing
===================

Sign-off's register comparison could not pair 2,771 registers of the candidate
builder, all of which were listed as retimed. The cause is not a step of
synthesis. The comparison reads a one-bit unpacked array of the RTL (such as
``logic entry_valid [DEPTH]``) as a vector with element 0 in its top bit,
while synthesis names each flop by its element index, so these flops pair
with the wrong elements and every register that reads them differs. The
middle element of a three-element array, which the reversal leaves in place,
pairs. The synthesis options that were tried did not mend it.

.. list-table::
   :header-rows: 1

   * - Synthesis setting
     - Builder registers differing
     - Logic cells
   * - As built
     - 2,771
     - 66,373
   * - Provable mapping
     - 2,770
     - 66,892
   * - Power-up values kept, or block mapping
     - 2,771
     - 66,103
   * - No reset inputs named
     - 2,771
     - 66,386
   * - Arrays as single bits
     - 2,114, and 1,043 unpaired
     - 67,531
   * - Arrays as registers
     - 682, and 2,657 unpaired
     - 66,485

The list is now the builder's six one-bit register arrays (about 70 flops):
``pair_valid_q``, ``engine_free``, and the searches' ``entry_valid`` and
``pair_valid`` and the seed queue's ``queue_valid`` and ``queue_last``. With
them set aside the comparison proves all 15,639 registers' next states,
clocks and resets, 105 outputs and 5,012 macro inputs on the run 013 layout.
The lasting fix is in the RTL (packed vectors), which is frozen.

6. Metal density
================

The fill is drawn in the finish stage (``flow/common/fill.tcl``), at each
level up to its top layer, 1 um inside the die and never in the notch, and
``make density`` runs the kit's density rules on both levels in ``make
signoff``. The choice and the minimums left to the chip are in the
integration notes, section 10. Sign-off's own density check (``density =
true``) is not used: it judges TopMetal2, which the chip's grid owns, at
every level, and the tile's global minimum on Metal2 and Metal3, which the
kit's fill spacing cannot reach (34% of the die is left at that spacing).

On the tile, sign-off DRC with the main and extra rules and LVS pass with the
fill, in 1,209 s against 1,247 s without. Sign-off's extraction does not read
the fill, so its slack is unchanged (setup +0.7634 ns, hold +0.0964 ns). The
flow's extraction does, as the table shows.

.. list-table::
   :header-rows: 1

   * - Flow timing (ns)
     - Before fill
     - After fill
   * - Tile setup, slow
     - +0.796
     - +0.656
   * - Tile hold, fast
     - +0.108
     - +0.110

The unfilled tile's copy fails the kit's 25% window minimum on Metal2 to
Metal5 (``make density-fault``).

7. Top clock tree
=================

The stock tree of run 013 had 3.50 ns of latency and 0.50 ns of skew at slow;
the tiles' register medians arrived 0.20 to 0.31 ns ahead of the top's and the
register file's counters came last. A trunk was placed along the legs of the
L: five buffers from the port, six region taps and one tap a tile, trees built
below the taps only, gated nets first, and taps balanced with delay buffers
until their register medians met, each tile counted at its pin arrival plus
1.15 ns inside it. Built alone on commit 255c15a it gave the figures below.
Merged with the reset trees and the fill it did not close setup, and it was
set aside (section 9).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless given
     - Run 013
     - After
   * - Top register median / spread (ns)
     - 3.620 / 0.514
     - 2.645 / 0.254
   * - Top spread, fast (ns)
     - 0.193
     - 0.088
   * - Tile medians against the top's (ns)
     - -0.20 to -0.31
     - -0.04 to +0.06
   * - SRAM lead over the top's median (ns)
     - 0.875 to 1.052
     - 0.848 to 1.163
   * - Hold, bus strip into tile 1's stage (ns)
     - +0.126
     - +0.129
   * - Hold, stall into tile 0, all ends (ns)
     - +0.128
     - +0.120
   * - Clock buffers
     - 3,194 cells, 53,126 um2
     - 3,832 cells, 82,434 um2

The worst hold paths of both groups end at the top's register stages beside
tiles 0 and 1. In run 013 the capture clock came 0.14 ns (bus) and 0.17 ns
(stall) after the launch clock, 0.05 and 0.10 ns after the credit for the
shared part of the tree. Both are now 0.12 to 0.13 ns, or 0.06 ns after the
credit, and the rest of each slack is the short data path after hold repair.
The tree is built in passes, gated nets first, and each buffer gets back the
size of its own pass, since the later pass resized nearly all to the largest
and doubled the clock buffer area for under 10 ps on the medians. An earlier
region boundary put a clusterer register at 330.6 fF against its 300 fF limit
at sign-off, on a net that detoured round an SRAM; the leg's lower region now
ends at the stores' top edge.

8. Global route
===============

``make top-congestion`` routes the tree stage's database again with the flow's
layer adjustments and without them, and draws each run's overflowing gcell
edges over the die. On run 016's layout (runs/rpc_fitter_congestion.png)
the route has no overflow against the full track capacity. Against the
adjusted capacity every overflowing edge still has free tracks: the
adjustments keep a share of each layer for the detailed router's vias and pin
access, and the overflow is what the global route takes of that share.
Without them the router packs the crowded places tighter, and 3.4% of the die
lies above what its estimate says the detailed router can fill, against 0.3%
with them.

.. code-block:: text

   scale 1: 685 gcell edges exceed the adjusted capacity by 881 tracks; all have free tracks.
   scale 1: Tightest area (1454.4, 2131.2) (1483.2, 2160.0) um: 114% of what detailed routing can fill
   scale 0: Total  8497630  1157990  13.63%  0 / 0 / 0
   scale 0: Tightest area (2088.0, 2232.0) (2116.8, 2260.8) um: 136% of what detailed routing can fill

The flow's own global route of run 016 ends at 814 tracks on 698 edges,
against 1,321 on 981 in run 013. The map names three places:

* Vertical crossings over the SRAM rows. The SRAMs obstruct Metal1 to Metal4,
  so a route across a 64 um table row or a 137 um store has only TopMetal1
  upward, at 3.28 um pitch between the grid's straps.
* The left end of the lower table row, where the coefficient bus leaves the
  band between the table rows for the tiles' register stages.
* The notch edge beside the store column of layers 0 to 2, where the hit
  inputs enter.

With the trunk of section 7 a fourth place appeared in the middle of the
bottom strip, where the output merger's gated queue entries each took a tree
of buf_16 beside the clock port, and the overflow reached 5,942 tracks. A
wider table gap (120 um, on the stock tree) took the gap's vertical overflow
from 319 to 67 tracks, but the total rose from 1,330 to 1,591 as the crowding
moved into the front end of the left leg, so the gap stays at 40 um. Detailed
routing is clean in every build, and the overflow is left as the
adjustments' share.

9. Setup at the top after the merge
===================================

The classes above were built apart. Merged, the top missed setup at sign-off,
and the table gives each build that decided the release's configuration. All
were built from the same RTL with the fixed outline, the fill and the core
reset tree; sign-off ran ``--only timing`` on each finished layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock
     - Sign-off worst setup (ns), endpoints short
     - Worst path
   * - A
     - trunk, gated trees up to buf_16
     - -0.174, 3; recovery -0.074, hold -0.017
     - output merger ``queue_count`` to ``spare_data``; port reset into
       ``hit_ready``
   * - B
     - trunk, gated trees up to buf_8, port reset tree
     - -0.230, 61
     - output merger ``queue_count`` to ``spare_data``
   * - C
     - stock tree, port reset tree
     - -0.066, 11
     - ``trk_ready`` to ``u_output_merger.trk_data[50]``
   * - D
     - as B, routed repair allowed more area per period
     - -0.222, 58
     - output merger ``queue_count`` to ``spare_data``
   * - E
     - as C, routed repair allowed more area per period
     - -0.075, 11
     - ``trk_ready`` to ``u_output_merger.trk_data[50]``

In build A the bottom strip's global route overflowed by 5,942 tracks, most of
them on the trees of the output merger's gated clocks, which the tree builder
had made of buf_16 throughout; buf_8 at most (build B) halved it, and the
stock tree (build C) left 814. The merger's long path starts on the register
behind its main clock gate, whose tree under the trunk was seven levels deep,
and ends on registers of the strip's tap, which arrived 0.23 ns earlier. The
port reset reached the hit inputs through 48 repair buffers, 28 deep, and
missed recovery; it now has a tree of its own (13 cells, 3 deep), as does the
slow-control reset. In the flow's own timing the paths from ``scan_en`` into
the tiles, which sign-off never times for setup, stop the routed repair, which
reports that further steps would cost more area than they gain. Giving the
flow's ``scan_en`` an early budget made its timer check hold against that
budget and was taken back at once. The stock tree (build E) misses by the
least, on the track stream's input path, where hold repair had put a 0.68 ns
delay cell; it is the configuration of run 015.

Run 017 closes the miss with a fourth attempt at its cause, the delay cell
itself. The routed ``fix`` stage turns a hold delay cell on a failing setup
path into the shortest cell that keeps 0.10 ns of hold at every corner: the
0.68 ns cell and four shorter ones on neighbouring branches became buffers,
their hold paths keep 0.27 to 0.33 ns in the flow's timing, and sign-off reads
+0.020 ns of setup and +0.082 ns of hold (runs/017_release_signoff.rst). The
same stage splits the clock leaf that crossed the lower table SRAM row, which
had failed the clock slew limit in run 016.
