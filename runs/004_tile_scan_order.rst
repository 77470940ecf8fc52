..
   ---------------------------------------------------------------
   004_tile_scan_order.rst : scan chain order and placed timing
   ---------------------------------------------------------------

=====================================
Run 004: Tile Scan Order and Timing
=====================================

1. Run
======

``make tile-place`` at commit b46a902 placed ``fit_tile`` from its revised RTL
(before the partition's first commit): 23,574 cells after synthesis, 5,254 of
them flops, 427,061 um2. The layout flow now holds ``test_mode`` at 0 and
times ``scan_en`` from the clock edge (commit 0cf30bc), and orders each scan
chain by bands of rows first.

2. Cause and fix
================

The stitch sorts each half strip by position across its band and then by
band. Tcl's sort is stable, so the last sort must take the main key, and the
two were in the wrong order: each chain went across the strip first and
zigzagged between bands. The mean scan link was 61 um, and the links took
322 mm of wire. With the sorts swapped the links shrink to a third. The table
compares both orders on the same power grid database and RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mean scan link (um)
     - 61
     - 24
   * - Scan links in all (mm)
     - 322
     - 125
   * - Trial global route wire (m)
     - 2.70
     - 2.13
   * - Overflowing gcell edges
     - 9
     - 0
   * - Setup WNS, slow (ns)
     - +0.976
     - +1.142

Stitching after the timing-driven placement instead gave 17 um links and
+1.128 ns, no better, so the chains stay stitched on the first placement,
where the timing-driven placement still sees them.

3. Figures
==========

The placed tile has 26,311 cells and 521,638 um2 of cell area at 62% of a
888.48 x 945.00 um core (die 895.20 x 952.56 um). Setup slack is +1.142 ns at
the slow corner in the layout flow and in ``func`` mode, and +28.164 ns in
``shift`` mode; hold with ideal clocks is +0.047 ns at the fast corner. The four
chains hold 1,313, 1,314, 1,313 and 1,314 flops. The floorplan check passes
all ten checks and the placed netlist is equal to the RTL.

The worst setup paths now run through the multipliers, 31 to 36 cells deep.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Cells
     - Start
     - End
   * - +1.142
     - 35
     - ``u_operands.multiplicand[61]``
     - ``u_lanes.product[166]``
   * - +1.145
     - 36
     - ``u_operands.multiplicand[1]``
     - ``u_lanes.product[26]``
   * - +1.164
     - 31
     - ``u_operands.operand_context[2]``
     - ``u_lanes.difference[50]``
   * - +2.060
     - 11
     - ``rst_n``
     - ``g_context[2].u_context.word[70]`` (recovery)

4. Not checked
==============

As in run 002, clocks are ideal and the tile is not routed. The tile is still
larger than planned (895 x 953 um against 680 x 720 um).
