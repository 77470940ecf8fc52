..
   ---------------------------------------------------------------
   005_tile_place.rst : placement of the committed fit partition
   ---------------------------------------------------------------

=========================================
Run 005: Placement of the Committed Tile
=========================================

1. Run
======

``make tile-place`` at commit acf97fb placed ``fit_tile`` from its first
committed RTL, with the flow of run 004 and a second check of both supply grids
after placement. Slacks include the scan flops, the clock gates, 5% derates and
the setup uncertainty of 0.219 ns, with ideal clocks.

.. image:: fit_tile_place.png
   :width: 480

2. Figures
==========

The table gives the figures of synthesis and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 23,574
     - 26,680
   * - Flops
     - 5,254
     - 5,254, all scan
   * - Cell area (um2)
     - 427,061
     - 523,244
   * - Utilization
     - 0.600 with scan flops
     - 0.623
   * - Die (um)
     -
     - 895.20 x 952.56
   * - Setup WNS, slow, flow and ``func`` (ns)
     - met by 0.04 in the estimate
     - +1.043
   * - Setup WNS, slow, ``shift`` (ns)
     -
     - +28.084
   * - Hold WNS, fast, ideal clocks (ns)
     -
     - +0.032
   * - Scan chains (flops)
     -
     - 1,313, 1,314, 1,313, 1,314

A trial global route found no overflow and 2.12 m of wire. The grid's own
analysis gave a static drop of 0.29% on each supply at 40 mW, an estimate with
an input activity of 0.1 and no clock tree. The placed netlist is equal to the
RTL and the floorplan check passes all ten checks. Sign-off's early checks,
run with a provisional design file since the tile has none yet, pass with the
port budgets of section 4 added to the configuration.

3. Worst paths
==============

The worst setup paths at the slow corner are listed below. Cells counts the
cells between the launching and the capturing flop.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Cells
     - Start
     - End
   * - +1.043
     - 32
     - ``u_residual.magnitude[22]``
     - ``u_result.res_tag[5]``
   * - +1.044
     - 31
     - ``u_operands.multiplicand[27]``
     - ``u_lanes.product[82]``
   * - +1.048
     - 34
     - ``u_operands.multiplicand[62]``
     - ``u_lanes.product[166]``
   * - +1.053
     - 29
     - ``u_operands.operand_context[1]``
     - ``u_lanes.difference[101]``
   * - +1.531
     - 20
     - ``rst_n``
     - ``cut[0]`` (recovery)

The residual-to-result path (worst residual, refit decision, result tag), the
multipliers and the operand differences sit within 0.02 ns of each other, 28 to
34 cells deep. The margin of 1.04 ns over the target covers what the clock
tree and routed wires usually cost here, about 0.6 ns.

4. Open points
==============

The tile's sign-off configuration gives no port budgets yet, so ``sdc`` fails
in sign-off's early run. Entries for the constraints' budgets (requests and
settings 1.0 ns in, ``stall`` 0.8 ns, results 2.5 ns out, scan ports 1.0 ns in
``func`` and 10.0 ns in ``shift``) make all four early groups pass. The tile
is larger than planned (895 x 953 um against 680 x 720 um), which the top's
floorplan has to take. Clocks are ideal and the tile is not routed, so hold,
DRC, antennas and the IR drop at sign-off are still open.
