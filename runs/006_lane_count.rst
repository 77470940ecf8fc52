..
   ---------------------------------------------------------------
   006_lane_count.rst : choice of the tile's lane count
   ---------------------------------------------------------------

============================
Run 006: Tile Lane Count
============================

1. Run
======

The first syntheses of ``fit_tile`` (RTL at commit acf97fb, slow corner,
7.30 ns, registers kept, eight contexts) gave the counts below for each lane
count that divides 24. The same RTL was then simulated with the top-level
bench (``+test=workload`` and ``+test=latency``) at each candidate setting.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cells without buffers
     - Flops
     - Area (um2)
   * - 6
     - 23,502
     - 22,033
     - 5,254
     - 426,756
   * - 4
     - 23,449
     - 22,036
     - 5,464
     - 432,540
   * - 3
     - 21,734
     - 20,257
     - 5,359
     - 411,698

2. Choice
=========

The lane count is the one whose tile comes nearest the planned 16,000 cells,
which is 3. The tile stays far above the plan with any lane count, because the
eight contexts (9,972 cells at six lanes, most of them the flops of the stored
words and hits) and not the lanes set its size. The real size is recorded
here and in the README; nothing was cut to reach the estimate.

The bench figures at each setting are below.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``candidates_per_kcycle``
     - Goal
     - ``latency_cycles``
     - Limit
   * - 6 lanes, 8 contexts
     - 837
     - 800
     - 50
     - 56
   * - 3 lanes, 8 contexts
     - 420
     - 400
     - 56
     - 56

With three lanes the array gives 0.42 candidates a cycle, 5% above the goal
scaled by ``LANES``/6, and the latency run meets its limit with no cycle to
spare. Any later stage added on the fit path must therefore be paid for
elsewhere in the chain.

3. Weakness found
=================

The same bench failed with 4 and with 6 contexts a tile (a track word with
zeroed fields, and a word with no candidate outstanding), so the RTL only works
with ``CONTEXTS`` = 8, the value of this build. It is listed among the known
weaknesses in the README.
