..
   ---------------------------------------------------------------
   010_top_place.rst : placement of the top level
   ---------------------------------------------------------------

===============================
Run 010: Top Level Placement
===============================

1. Run
======

``make top-place`` took ``rpc_fitter`` from its RTL (tiles at three lanes,
commit 2023e18 and later) through synthesis, the L-shaped floorplan, the power
grid and placement, with the tile entering as the views of its own layout. The
first placement (flow at commit f01d86f) used the views of the placed tile, the
last (flow at commit cfd4549) those of the finished tile. Slacks are with ideal
clocks, 5% derates and the setup uncertainty of 0.219 ns.

.. image:: rpc_fitter_place.png
   :width: 480

2. Figures
==========

The table gives the figures of the last placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells, macros included
     - 69,263
     - 83,441
   * - Flops
     - 15,654
     - 15,654, all scan
   * - Instance area (um2)
     - 5,299,809
     - 5,680,492
   * - Die, notch (um)
     - 3820.32 x 3823.68, notch 1629.60 x 2184.00
     -
   * - Utilization on the L
     - 0.520 with scan flops
     - 0.530
   * - Setup WNS, slow (ns)
     - -1.698 by the estimate of synthesis
     - +0.698
   * - Hold WNS, slow and fast (ns)
     -
     - +0.430 and +0.159
   * - Scan chains (flops)
     -
     - 7 x 2,223 on ``clk``, 92 on ``cfg_clk``

The 69,263 cells of synthesis stand against the limit of 45,000, which is known
and listed as pending. Nothing was cut to reach it.

3. Hold into the SRAMs
======================

The first placement met setup but missed hold at both corners, every failing end
being an SRAM input driven straight from a register.

.. code-block:: text

   slow   setup WNS  -0.089 ns  TNS    -0.108 ns  hold WNS  -0.675 ns  TNS   -70.985 ns
   fast   setup WNS   1.795 ns  TNS     0.000 ns  hold WNS  -0.280 ns  TNS   -28.964 ns

      0.30    0.31 ^ u_coefficient_table.g_macro[2].u_sram.u_macro/A_BM[32]
      0.93    0.98   library hold time
                    -0.67   slack (VIOLATED)

The SRAM views ask 0.93 ns of hold at the slow corner, against a clock-to-output
of 0.30 ns. A hold repair at placement to 0.1 ns (commit c5d204d) met it with 356
buffers. The SRAMs are now clocked 1 ns ahead of their registers (run 011), and
placement gives their clock pins that lead as ideal latency, so that the same
inputs meet hold without padding. The table compares the three placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Hold repair
     - SRAM clock lead
   * - Hold WNS, slow (ns)
     - -0.675
     - +0.134
     - +0.430
   * - Hold WNS, fast (ns)
     - -0.280
     - +0.101
     - +0.159
   * - Hold buffers
     - 0
     - 356
     - 21
   * - Setup WNS, slow (ns)
     - -0.089
     - -0.089
     - +0.698

The setup miss of the first placement lay on ``u_tile3/scan_out[2]`` to
``scan_out[22]``, where the placed tile's view gave 2.19 ns from its clock to
the pin. The finished tile's view gives less, and the path now has slack.

4. Worst setup paths
====================

The worst paths of the last placement run from the cluster stores' window
control into the candidate builder, 25 to 40 cells deep.

.. code-block:: text

      slack  cells  startpoint -> endpoint
      0.698     32  g_layer[1].u_clusterer.take_slot[0] -> u_candidate_builder.g_layer[5].g_search.u_search.index[5]
      0.777     25  u_register_file.velocity[15] -> g_layer[1].u_conditioner.first_high[17]
      0.832     34  u_candidate_builder.g_layer[0].g_search.u_search.pair_distance[0][1] -> u_candidate_builder.cand_hits[22]

A trial global route on the first placement overflowed 351 gcell edges by 498
tracks, all with free tracks, Metal2 most, and read -1.131 ns of setup on the
register file's read multiplexer and the hit input buffers. Run 011 repairs on
the global routes and then on extracted wires.

5. Floorplan check
==================

``make top-check`` passes all eleven checks on the placed top. With
``tests/cases/check_floorplan_bad_top.tcl`` as ``LAYOUT_EDIT`` (a cell in the
notch and one in the channel between tiles 1 and 2, a Metal3 wire across the
notch, a layer 3 pin on the upright notch edge, table bank 1 not mirrored, the
first flop of chain 7 on ``clk`` and a supply strap on TopMetal2) it fails as
below and passes the rest.

.. code-block:: text

   FAIL keepouts: 0 cells outside the core, 0 in 0 keep-outs, 2 faults in the
        1629.60 x 2184.00 um notch, 1 cells in macro halos {cell _054604_}
        {net planted_notch_wire} _054633_
   FAIL pin_sides: 1 of 414 pins on the wrong edge {hit3_valid on notch_upright, not notch_flat}
   FAIL macro_orientation: 14 macros, 1 turned {u_coefficient_table.g_macro[1].u_sram.u_macro R0}
   FAIL chain_membership: 15654 scan flops, 0 on no chain, 0 links inverted {chain 7 mixes clocks clk cfg_clk}
   FAIL chain_clocks: ... {chain 7 on 'clk cfg_clk', not cfg_clk}
   FAIL chain_lengths: lengths by clock clk {2223 2223 2223 2223 2223 2223 2224 92}
   FAIL layers: 1 shapes above TopMetal1 {supply VDD on TopMetal2}
   check_floorplan: 4 passed, 7 failed

The first version of the check failed the good layout on chain 1, because repair
had put two inverters between the stages of ``u_core_reset``. The check now
follows the first stage to its second through such cells.

6. Flat timing
==============

``make top-flat`` on the placed top and the finished tile, with the top's wires
estimated from its placement and ideal clocks, meets setup and hold in every
group at both corners and in both modes. The worst figures of ``func`` mode are
below; the whole design misses hold into the SRAMs by 0.570 ns here, since the
flat run has no SRAM clock lead.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Stall copies to the 141 clock gate enables
     - +3.201
     - +0.276
   * - Stall copies to all their ends
     - +1.803
     - +0.106
   * - Table read into the capture registers
     - +0.644
     - +1.847
   * - Strip to each tile's register stage
     - +3.114
     - +0.177
   * - Register stage into each tile
     - +4.070
     - +0.299

7. Not checked
==============

Clocks are ideal and the top is not routed here, so skew, DRC, antennas and IR
drop are for run 011 and sign-off. The layout flow holds ``test_mode`` at 0, so
the reset bypass of ``shift`` mode is not timed by it (run 011).
