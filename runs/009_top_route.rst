..
   ---------------------------------------------------------------
   009_top_route.rst : clock tree, routing and GDS of the top
   ---------------------------------------------------------------

===================================
Run 009: Top Level Tree and Routing
===================================

1. Run
======

``make top-finish`` (flow at commit cfd4549) took the placed top of run 008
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
     - 86,968
     - +0.516 / 0
     - +0.130 / +0.050
     -
     -
   * - Global route, repaired
     - 90,859
     - -0.784 / -1.164
     - +0.158 / +0.079
     - 503
     -
   * - Detailed route
     - 90,873
     - -1.513 / -2.836
     - +0.183 / +0.060
     -
     - 0
   * - ECO repair, final
     - 91,774
     - +0.300 / 0
     - +0.248 / +0.104
     -
     - 0

At the end the top holds 5,779,999 um2 of instances (1,681,455 um2 of them
cells, the rest tiles and SRAMs), 0.539 of the core on the L, and 8.43 m of signal wire, none on TopMetal2. The fast corner has over
1.9 ns of setup slack at every stage. The tree of ``clk`` has 3,191 buffers and
a latency of 1.91 to 3.22 ns, the tiles' own 1.1 ns included, and its registers
lie 528 ps apart by the timer. The antenna check of the router finds nothing,
and the floorplan check passes all eleven checks on the final layout. The GDS
holds the tile's 308,301 instances and all ten SRAMs.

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
2.35 to 2.61 ns. On the final layout the worst read path has +0.727 ns (a
cluster store), the table read +1.031 ns in flat timing, and the SRAM inputs
keep 1.451 ns of setup and 0.104 ns of hold.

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
it, the top repairs hold to the flow's 0.05 ns, and 903 hold buffers go in at
global route.

3.4 Routed detours
------------------

After detailed routing, one net of the register file's read multiplexer ran
863 um between pins 230 um apart, round the table rows, from an
``sg13g2_a22oi_1``.

.. code-block:: text

   0.17    2.13    1.75    6.70 ^ _074047_/Y (sg13g2_a22oi_1)
   0.14    2.52    2.71    9.40 v _078942_/Y (sg13g2_nand4_1)
                          -1.13   slack (VIOLATED)

A repair on the routes within the route stage, extracting at the nominal rules,
did not change it. The ECO stage repairs on the extracted wires of both corners
and routes the touched nets again: 2,039 nets, 399 buffers and 500 hold
buffers, and the top meets setup by 0.300 ns. The top's routed stage is that
ECO (commit cfd4549).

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
     - +1.377
     - +1.630
     - +0.577
   * - Stall copies to all their ends
     - +0.909
     - +0.697
     - +0.188
   * - Table read into the capture registers
     - +1.031
     - +3.880
     - +1.367
   * - Strip to each tile's register stage
     - +1.494
     - +0.368
     - +0.123
   * - Register stage into each tile
     - +3.387
     - +0.969
     - +0.324

Across the whole design, ``func`` mode gives +0.300 ns of setup and +0.009 ns
of hold at the fast corner. Only the open outputs of the SRAMs (237 drivers)
have no parasitics. With ``tests/cases/flat_timing_bad.tcl`` (6 ns more on the
stall copy of tile 2 and 0.9 ns of hold uncertainty) the script fails, among 48
lines:

.. code-block:: text

   FAIL stall_tile[2] to gates setup at slow: -3.298 ns
   FAIL bus into u_tile1 hold at fast: -0.526 ns

5. Open points
==============

In ``shift`` mode, ``rst_n`` reaches every register through the reset bypass of
test mode, bounded by a maximum delay of 7.30 ns, and misses by up to 1.825 ns
(``rst_n`` to ``u_output_merger.queue_write[11]``). The layout flow holds
``test_mode`` at 0 and never repairs this tree. A repair pass with
``test_mode`` at 1 after placement added 141 buffers and left a miss of
1.648 ns, since the later stages rebuild the tree with it at 0, so it was not
kept. The Liberty view of the 64x64
SRAM gives its ``A_DOUT`` pins a maximum capacitance of ``6.4e-14`` in pF, so
all 256 of them exceed it with any load, and sign-off's electrical check needs
them listed with a limit of the constraints. Sign-off itself, IR drop, DRC and
LVS with the kit's decks and the stricter antenna deck were not run on this
layout. Paths of up to 61 cells from the cluster stores into the candidate
builder are the worst of the top and leave 0.3 ns.
