..
   ---------------------------------------------------------------
   009_tile_signoff.rst : sign-off of the fit partition
   ---------------------------------------------------------------

==================================
Run 009: Fit Partition Sign-off
==================================

1. Run
======

``make tile-views`` at commit e4c2235 built ``fit_tile`` from its RTL (three
lanes, eight contexts) to the hand-off views, with the repair margins of the
settings in force (0.10 ns for setup and hold) and the ECO stage between the
detailed route and the finish. The ECO stage reads the routed database with
its extracted wires, repairs setup and hold, places only the new and resized
cells, and routes again the nets whose pins changed. ``signoff run
signoff/fit_tile.toml -j 8 --record`` then passed every check in 9 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record

.. image:: fit_tile_route.png
   :width: 480

2. Figures
==========

The table gives the flow's figures at each stage. Slacks before the route are
from the placement's wire estimate or the global routes, and after it from
the extracted wires. The last column is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Route
     - ECO
     - Sign-off
   * - Cell area (um2)
     - 513,276
     - 536,230
     - 541,323
     - 541,323
     - 544,732
     - 544,732
   * - Utilization
     - 63%
     - 66%
     - 66%
     - 66%
     - 67%
     - 66.7%
   * - Setup WNS, slow (ns)
     - +1.247 (ideal clock)
     - +1.312
     - +1.172
     - +1.003
     - +0.986
     - +1.045
   * - Hold WNS, fast (ns)
     - +0.085 (ideal clock)
     - +0.100
     - +0.101
     - +0.084
     - +0.108
     - +0.108
   * - TNS (ns)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The finished tile holds 27,525 cells without fill (5,359 registers, 918 clock
buffers, 22 clock gates) on a die of 885.12 x 937.44 um. Global routing ended
without overflow after four extra rounds, with Metal2 at 65% of its capacity. The router
left no marker, and antenna violations were cured by 79 jumpers in the route
and 14 in the ECO, with no diode. Sign-off's other figures follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, slow (ns)
     - 1.242
   * - Clock skew (ns)
     - 0.153
   * - Port register skew (ns)
     - 0.078
   * - Clock slew at registers, typical (ps)
     - 53
   * - Signal wire (mm)
     - 1,564
   * - Power (mW)
     - 17.8, of which the clock 5.5
   * - Static drop (% of supply)
     - 0.05, within the tile's 1.2
   * - DRC markers
     - 0

The ECO on the extracted wires found 23 ends under the hold margin and added
469 hold buffers. The hold slack that the flow reports after it equals
sign-off's to the picosecond.

3. Hand-off views
=================

The flow writes the following from the finished layout into the tile's build
folder: ``final.gds``, ``final.def``, ``final.v``, ``final.sdc``,
``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef``,
``fit_tile.lef``, and ``fit_tile_slow.lib``, ``fit_tile_typ.lib`` and
``fit_tile_fast.lib``, each Liberty file from a session of its own corner.

4. Not checked
==============

The kit's density rules were not run. The mutant run passed with six
survivors, which are the bench's to answer. The tile's views are not yet
checked against flat timing at the top.
