..
   ---------------------------------------------------------------
   003_tile_grid.rst : Metal4 straps of the tile's power grid
   ---------------------------------------------------------------

==================================
Run 003: Tile Power Grid Straps
==================================

1. Cause
========

The tile's share of the static IR drop is 1.2% of the supply. On the placed
tile of run 002, the grid's own analysis at the slow corner (1.08 V), fed over
every strap, gave the following at 60 mW. The power is an estimate with an
input activity of 0.1 and no clock tree, so the clock tree will add to it.

.. code-block:: text

   Total power      : 6.05e-02 W
   Worstcase IR drop: 1.15e-02 V
   Percentage drop  : 1.07 %

Most of the drop lies in the Metal1 rails between Metal4 straps 50.4 um apart,
which left little room for the tree.

2. Trials
=========

Each trial placed the tile again from the same floorplan and ran a trial global
route. The table gives the drop on VDD and VSS and the gcell edges that
overflow.

.. list-table::
   :header-rows: 1

   * - Metal4 straps
     - Drop VDD
     - Drop VSS
     - Overflow
   * - 2.2 um at 50.4 um (run 002)
     - 1.07%
     - 1.09%
     - 55
   * - 2.2 um at 33.6 um
     - 0.53%
     - 0.84%
     - 1,122
   * - 2.2 um at 25.2 um
     - 0.36%
     - 0.61%
     - 2,105
   * - 1.0 um at 25.2 um (run 003)
     - 0.43%
     - 0.57%
     - 45

Wide straps carry via stacks from Metal1 as wide as themselves, which take
Metal2 and Metal3 tracks at every rail: Metal2 capacity fell from 79,626 to
69,690 tracks with the 2.2 um straps at 25.2 um. Straps of 1.0 um keep the
short rail spans with narrow stacks.

3. Result
=========

Run 003 keeps 1.0 um straps at 25.2 um. Setup slack at the slow corner is
+0.599 ns, the floorplan check passes all ten checks and the placed netlist is
still equal to the RTL. The drop is an estimate on a placed tile, and sign-off's
own IR check on the routed tile is still to come.
