..
   ---------------------------------------------------------------
   011_top_route.rst : clock tree, routing and GDS of the top
   ---------------------------------------------------------------

===================================
Run 011: Top Level Tree and Routing
===================================

1. Run
======

``make top-finish`` (flow at commit 618058d) took the placed top of run 010
through the clock tree and repair at both corners, global routing with repair
and antenna diodes at the tile pins, detailed routing up to TopMetal1, the ECO
repair on extracted wires, fill and the GDS, merged with the kit's SRAM layouts
and the finished tile's GDS. The tile entered as the views of its own finished
layout. Slacks below are from extracted parasitics after routing, with the
tree propagated, 5% derates and the setup uncertainty of 0.219 ns.

.. image:: rpc_fitter_route.png
   :width: 480

2. Figures
==========

The table gives the figures of each stage. Overflow counts the gcell edges over
their adjusted capacity; all of them had free tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Router markers
   * - Placement
     - 83,441
     - +0.698 / 0
     - +0.430 / +0.159
     -
     -
   * - Clock tree
     - 86,947
     - +0.516 / 0
     - +0.137 / +0.053
     -
     -
   * - Global route, repaired
     - 90,693
     - -1.250 / -57.665
     - +0.189 / +0.088
     - 617
     -
   * - Detailed route
     - 90,705
     - -1.208 / -7.618
     - +0.183 / +0.060
     -
     - 0
   * - ECO repair, final
     - 91,262
     - +0.153 / 0
     - +0.260 / +0.106
     -
     - 0

At the end the top holds 5,772,745 um2 of instances (1,674,201 um2 of them
cells, the rest tiles and SRAMs), 0.538 of the core on the L, and 8.39 m of
signal wire, none on TopMetal2. The fast corner has over
1.9 ns of setup slack at every stage. The tree of ``clk`` has 3,191 buffers and
a latency of 1.91 to 3.22 ns, the tiles' own 1.1 ns included, and its registers
lie 528 ps apart by the timer. The antenna check of the router finds nothing,
and the floorplan check passes all eleven checks on the final layout. The GDS
holds the tile's 308,301 instances and all ten SRAMs, and the final netlist
is equal to the RTL (by the equivalence checker, with ``scan_en`` at 0 and the
tiles and SRAMs compared at their pins).

3. Causes and fixes
===================

3.1 SRAM read data
------------------

The balanced tree clocked the SRAMs at 3.4 ns, later than the registers that
capture their read data, and the read paths missed on the global routes.

.. code-block:: text

   -0.754     21  u_coefficient_table.g_macro[1].u_sram.u_macro/A_DOUT[14] -> u_coefficient_bus.row_capture[78]
      3.40 ^ u_coefficient_table.g_macro[1].u_sram.u_macro/A_CLK
      5.47    8.87 ^ u_coefficient_table.g_macro[1].u_sram.u_macro/A_DOUT[14]

Each SRAM now takes its clock through a buffer of its own from the first tree
net 1 ns earlier than its leaf (commit 808c2e7). The first version put that
buffer at the SRAM, and one ``sg13g2_buf_2`` of the tree then drove five long
branches, 1.05 ns late, which cost hold on the hit inputs of that branch
(-0.505 ns flat). With the buffer at the tap's driver, the SRAM clocks arrive at
2.25 to 2.51 ns. On the final layout the worst read path has +0.714 ns (a
cluster store) and the table read +1.159 ns in flat timing. The SRAM inputs
keep 0.234 ns of setup, on the read enable of a cluster store, and 0.106 ns of
hold.

3.2 Pins on the notch edges
---------------------------

The first detailed route left 210 shorts, one at each hit pin.

.. code-block:: text

   [WARNING DRT-9950] 210 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: hit0_data[0]). No wire mends them.
   Short              105    105   (Metal2, Metal3)

The pins now stand back from the notch by their layer's spacing (commit
9a37f13), and every later route has no marker.

3.3 Hold margin
---------------

With a hold margin of 0.1 ns on every end, repair on the global routes put
2,078 hold buffers in, among them 1.26 ns of delay cells on ``trk_ready``, whose
setup then failed by 0.47 ns after routing. Since the SRAM inputs no longer need
it, the top repairs hold to the flow's 0.05 ns, and 787 hold buffers go in at
global route.

3.4 Routed detours
------------------

After detailed routing the register file's read multiplexer misses, by
1.208 ns on the final layout. In the run before the BIST fix of 3.5 the worst
of its nets ran 863 um between pins 230 um apart, round the table rows, from an
``sg13g2_a22oi_1``.

.. code-block:: text

   0.17    2.13    1.75    6.70 ^ _074047_/Y (sg13g2_a22oi_1)
   0.14    2.52    2.71    9.40 v _078942_/Y (sg13g2_nand4_1)
                          -1.13   slack (VIOLATED)

A repair on the routes within the route stage, extracting at the nominal rules,
did not change it. The ECO stage repairs on the extracted wires of both corners
and routes the touched nets again (1,108 nets, 555 hold buffers), and the top
meets setup by 0.153 ns. The top's routed stage is that ECO (commit cfd4549).

3.5 SRAM BIST clocks
--------------------

The first proof of the final netlist failed on 16 points, the BIST clock pins
of every SRAM, which the tap had moved onto the early clock with the port
clocks because it took every pin named ``*_CLK``.

.. code-block:: text

   diagnosis: suspect: u_coefficient_table.g_macro[0].u_sram.u_macro.A_BIST_CLK (pin) net sram_clock_tap_6_clk
   Verdict: NOT-EQUIVALENT (exit 1)

The tap and the placement lead now take ``A_CLK`` and ``B_CLK`` by name, the
BIST clocks stay tied off as in the RTL, and the proof passes. The figures of
this record are those of the corrected layout.

4. Flat timing
==============

``make top-flat rpc_fitter_LAST=final`` linked the final netlists of the top
and the tile with their extracted parasitics at both corners. Every stall and
bus group meets setup and hold at both corners in ``func`` and ``shift`` mode.
The worst figures of ``func`` mode are below.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Stall copies to the 141 clock gate enables
     - +1.120
     - +1.614
     - +0.568
   * - Stall copies to all their ends
     - +0.234
     - +0.704
     - +0.201
   * - Table read into the capture registers
     - +1.159
     - +3.864
     - +1.352
   * - Strip to each tile's register stage
     - +1.394
     - +0.365
     - +0.125
   * - Register stage into each tile
     - +3.284
     - +0.944
     - +0.313

The stall's least setup slack is that of ``stall_front`` into a cluster store's
read enable, which the early SRAM clock shortens. Across the whole design,
``func`` mode gives +0.153 ns of setup and +0.002 ns of hold at the fast corner.
Only the open outputs of the SRAMs (221 drivers) have no parasitics. With
``tests/cases/flat_timing_bad.tcl`` (6 ns more on the stall copy of tile 2 and
0.9 ns of hold uncertainty) the script fails, among 54 lines:

.. code-block:: text

   FAIL stall_tile[2] to gates setup at slow: -3.276 ns
   FAIL bus into u_tile1 hold at fast: -0.537 ns

5. Open points
==============

In ``shift`` mode, ``rst_n`` reaches every register through the reset bypass of
test mode, bounded by a maximum delay of 7.30 ns, and misses by up to 2.426 ns
(``rst_n`` to ``u_coefficient_bus.g_tile[3].reset_copy``). The layout flow holds
``test_mode`` at 0 and never repairs this tree. A repair pass with
``test_mode`` at 1 after placement added 141 buffers and left a miss of
1.648 ns (against 1.825 ns without it), since the later stages rebuild the tree
with it at 0, so it was not kept.

The Liberty view of the 64x64 SRAM gives its ``A_DOUT`` pins a maximum
capacitance of ``6.4e-14`` in pF, so all 256 of them exceed it with any load,
and sign-off's electrical check needs them listed with a limit of the
constraints. Sign-off itself, IR drop, DRC and
LVS with the kit's decks and the stricter antenna deck were not run on this
layout. Paths of up to 61 cells from the cluster stores into the candidate
builder and of the register file's read multiplexer are the worst of the top
and leave 0.15 to 0.3 ns.
