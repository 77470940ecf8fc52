..
   ---------------------------------------------------------------
   002_tile_place.rst : placement of the fit partition
   ---------------------------------------------------------------

=================================
Run 002: Fit Partition Placement
=================================

1. Run
======

``make tile-place`` took ``fit_tile`` from RTL through synthesis at the slow
corner, the floorplan with scan flops, the power grid and placement with four
stitched chains and repair (flow at commit 0bada25, RTL of the partition as
first written, before its first commit). The layout flow times the functional
clock with ``scan_en`` and ``test_mode`` free, which holds every path of the
``func`` mode and the shift paths besides. Slacks include the scan flops, the
clock gates, 5% derates and the setup uncertainty of 0.219 ns, with ideal
clocks.

2. Figures
==========

The table gives the figures of each stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 30,718
     - 34,424
   * - Flops
     - 5,080
     - 5,080 (all scan)
   * - Cell area (um2)
     - 481,905
     - 578,955
   * - Utilization
     - 0.600 with scan flops
     - 0.625
   * - Die (um)
     -
     - 938.88 x 1001.70
   * - Setup WNS, slow (ns)
     - met by the estimate
     - +0.611
   * - Hold WNS, fast (ns)
     -
     - +0.050
   * - Scan chains
     -
     - 4 x 1,270 flops

The placed netlist is equal to the RTL (with ``scan_en`` held at 0), and
the floorplan check passes all ten of its checks. The ``func`` and ``shift``
constraints give +0.611 ns and +26.813 ns of setup slack on the same database.
A trial global route overflowed on 55 gcell edges, all with free tracks, with
Metal2 at 77% of its capacity.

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
   * - +0.611
     - 37
     - ``u_lanes.product_context[0]``
     - ``u_residual.magnitude[59]``
   * - +0.625
     - 35
     - ``u_lanes.product_context[0]``
     - ``u_residual.magnitude[19]``
   * - +0.641
     - 35
     - ``u_operands.multiplicand[50]``
     - ``u_lanes.product[138]``
   * - +0.642
     - 34
     - ``u_lanes.product_chunk[0]``
     - ``u_adder_tree.sum_total[27]``
   * - +1.432
     - 20
     - ``rst_n``
     - ``g_context[7].u_context.hits[77]`` (recovery)

4. Diagnosis
============

The placed tile meets the target of -0.37 ns with 0.61 ns to spare. That
margin is about what the clock tree and routed wires are known to cost here,
so the worst paths need attention before routing. The residual path selects
the hits and intercept of one of eight contexts by ``product_context`` and then
subtracts and takes the magnitude in the same cycle (37 cells). Registering the
selected context's operands one cycle earlier would take the eight-way
selection off it. The multiplier and adder-tree paths are 34 to 37 cells deep
and sit within 0.03 ns of it.

The tile is far larger than planned: 30,718 cells against 16,000, and a die of
938.88 x 1001.70 um against 680 x 720 um. Flops take 56% of the cell area
(5,080 flops, most of them in the eight contexts' words and hits). Four such
tiles do not fit the planned tile row of the top.

Repair added 3,930 buffers and 2,432 inverters, mostly in the fan-out trees of
``rst_n`` (up to 20 levels) and ``scan_en`` (922 cells, fan-out of 8 at most).

5. Not checked
==============

Clocks are ideal: there is no clock tree, no routing and no extraction, so hold
slack, DRC, antennas and IR drop are open. Sign-off's early checks on the
placed DEF, run with a provisional design file, pass ``constrained`` and
``exceptions`` and fail ``sdc``, because the tile's sign-off configuration
gives no ``input_ns`` and ``output_ns`` for its ports yet. With entries for the
budgets of the tile's constraints added, all four groups pass.
