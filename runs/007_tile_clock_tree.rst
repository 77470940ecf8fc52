..
   ---------------------------------------------------------------
   007_tile_clock_tree.rst : leaf span of the tile's clock tree
   ---------------------------------------------------------------

===============================
Run 007: Tile Clock Tree Leaves
===============================

1. Run
======

The first clock tree of ``fit_tile`` was built on the placed three-lane tile
(5,359 registers behind 22 clock gates) with the fanout limit of 8 as the
leaf size, a skew bound of 0.12 ns and leaves of at most 60 um across. The
tree met timing but took 2,458 buffers, most of them driving two or three
registers.

.. code-block:: text

   [INFO CTS-0018]     Created 2458 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:283, 2:914, 3:536, 4:108, 5:49, 6:115, 7:39..
   [INFO CTS-0901]  Latency 1242.2 - 1319.8 ps, skew 77.6 ps, largest slew at a register 79.6 ps

2. Cause and fix
================

The builder fills a leaf up to eight registers only within the given span.
The registers of the eight contexts are spread over the tile, and each gated
branch clusters only the registers of its own gate, so a 60 um span rarely
held eight registers of one branch. The table compares spans on the same
placed database. Slack is the setup slack at the slow corner after the tree
and its repair.

.. list-table::
   :header-rows: 1

   * - Leaf span (um)
     - Clock buffers
     - Latency (ps)
     - Skew (ps)
     - Slew at registers (ps)
     - Setup WNS (ns)
     - Cell area (um2)
   * - 60
     - 2,458
     - 1,242 to 1,320
     - 78
     - 80
     - +1.174
     - 543,621
   * - 100
     - 1,586
     - 1,397 to 1,511
     - 114
     - 102
     - +1.171
     - 535,907
   * - 150
     - 1,296
     - 1,339 to 1,428
     - 89
     - 84
     - +1.131
     - 536,587
   * - 200
     - 893
     - 1,167 to 1,243
     - 76
     - 101
     - +1.040
     - 532,463

Leaves of up to 200 um span are now the flow's default. Most leaves then
drive eight registers, the tree is the shortest of the four, and its slew at
the slow corner stays under the 150 ps that sign-off allows at the typical
one. The 0.13 ns of setup slack that it costs is not needed.

3. Not checked
==============

The trials ran with ideal wires from the placement. The chosen tree was later
routed and passed sign-off's clock checks (run 008).
