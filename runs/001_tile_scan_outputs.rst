..
   ---------------------------------------------------------------
   001_tile_scan_outputs.rst : scan outputs joined on one net
   ---------------------------------------------------------------

===================================
Run 001: Tile Scan Outputs Joined
===================================

1. Run
======

The first placement of ``fit_tile`` from the RTL of the partition
(``make tile-place``, flow at commit 0c5c43e) met timing, and the placed netlist
was proved equal to the RTL. The floorplan check then failed on the scan chains.

.. code-block:: text

   FAIL chain_membership: 5080 scan flops, 0 on no chain, 0 links inverted
        {chain 0 breaks after g_context\[5\].u_context.word\[148\]$_DFFE_PN0P_}
        {chain 0 ends at '', not scan_out[0]} {chain 1 breaks after ...}
   check_floorplan: 9 passed, 1 failed

2. Cause and fix
================

The RTL ties the scan outputs low, and synthesis drives them from one tie cell
through a buffer each. The floorplan stage removes synthesis buffers, which
left all four ``scan_out`` ports on the tie cell's one net. The stitch then
took the port's net as its own for each chain in turn, so the buffer of chain 3
drove all four pins and chains 0 to 2 ended nowhere. The equivalence proof
could not see this, since it leaves the scan outputs out on both sides.

The stitch now disconnects each ``scan_out`` port and gives it a new net from
its chain's buffer (commit ecd0cf8). The table below compares the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Chains reaching their own ``scan_out``
     - 1 of 4
     - 4 of 4
   * - Chain lengths (flops)
     - 1270, 1270, 1270, 1270
     - 1270, 1270, 1270, 1270
   * - Floorplan check
     - 9 passed, 1 failed
     - 10 passed, 0 failed

3. Planted faults
=================

``tests/cases/check_floorplan_bad_layout.tcl`` edits the placed tile of run 002
with three faults: ``res_valid`` moved to the top edge, the first scan link of
chain 2 cut, and a pin shape of ``scan_en`` on TopMetal1. With it given as
``LAYOUT_EDIT``, the check fails each of them and passes the rest.

.. code-block:: text

   FAIL pin_sides: 1 of 596 pins on the wrong edge {res_valid on top, not bottom}
   FAIL chain_count: 3 chains in the layout, 4 in the settings, target 4
   FAIL chain_membership: 5080 scan flops, 1270 on no chain, 0 links inverted
        {chain 2 breaks after scan_in}
   FAIL layers: 1 shapes above Metal5 {pin scan_en}
   check_floorplan: 6 passed, 4 failed
