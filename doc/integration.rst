..
   ---------------------------------------------------------------
   integration.rst : notes for chip integration
   ---------------------------------------------------------------

==============================================
RPC Cluster Timing Fitter: Integration Notes
==============================================

1. Hand-off views
=================

``make handoff`` builds the views below for each level from the routed
database and gathers them in ``build/handoff/LEVEL/``. Nothing of them is
committed. The views of commit a0ed50b were built so (runs/012_top_signoff.rst).

.. list-table::
   :header-rows: 1

   * - View
     - ``rpc_fitter``
     - ``fit_tile``
   * - GDS
     - ``build/rpc_fitter/final.gds``, tiles and SRAMs merged
     - ``build/fit_tile/final.gds``
   * - LEF abstract
     - ``build/rpc_fitter/rpc_fitter.lef``
     - ``build/fit_tile/fit_tile.lef``
   * - Liberty
     - ``rpc_fitter_{slow,typ,fast}.lib``
     - ``fit_tile_{slow,typ,fast}.lib``
   * - Netlist
     - ``final.v``
     - ``final.v``
   * - Parasitics
     - ``final_{slow,fast}.spef``
     - ``final_{slow,fast}.spef``
   * - Constraints
     - ``constraints/rpc_fitter.sdc``
     - ``constraints/fit_tile.sdc``

Each Liberty view was written in a session with one corner loaded and from
constraints without driving cells, so that the clock-to-output of one corner
never stands in another corner's view.

2. Placement in the chip
========================

The block is an L whose notch, at its upper right, takes the TDC block. The hit
pins lie on the two notch edges, layers 0 to 2 on the upright edge and 3 to 5
on the flat one, so the TDC abuts them with short wires. The track output and
the clocks are on the bottom edge, the register port and the test pins on the
left edge (*Specification*, section 11.4).

No shape of the block lies in the notch, and nothing is drawn on TopMetal2,
which belongs to the chip grid.

The block carries no metal fill, which the chip's fill step adds. The kit's
density rules, run on the tile's GDS alone (run 013), pass the front-end
layers (Activ 37.0%, GatPoly 21.4%) and find the metals below their minimum
of 35% (Metal1 31.9%, Metal2 11.4%, Metal3 12.7%, Metal4 19.0%, Metal5 12.1%),
with no TopMetal1 or TopMetal2 at all. The top's GDS was not run against the
density rules.

3. Supplies
===========

The block's supply pins are its TopMetal1 straps, 12 um wide at a pitch of
78.72 um per net. The chip grid on TopMetal2 must drop onto every strap, at
least once every 3.2 mm along it, to keep the block's drop within its share of
1.8% (the tile holds 1.2% of the 3% per rail). TopMetal2 lines wider than
5 um that run side by side for more than 50 um need 5 um of space between them.

4. Clocks and resets
====================

``clk`` (137 MHz) and ``cfg_clk`` (40 MHz) are asynchronous and enter on the
bottom edge. ``rst_n`` and ``cfg_rst_n`` may be asserted at any time, but must
meet the minimum lengths of *Interface*, section 7, with both clocks running.
The detector's TDC need not be reset with the block: after ``rst_n`` each layer
realigns on the window numbers of the end markers.

5. Port timing
==============

The port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``hitN_*``
     - ``clk``
     - 2.55 ns
   * - ``trk_*``
     - ``clk``
     - 3.65 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 11.0 ns
   * - ``scan_*``
     - shift, 25 MHz
     - 10.0 ns

6. Test
=======

The block has 24 scan chains: chains 0 to 6 on ``clk`` and chain 7 on
``cfg_clk`` at the top, and chains 8 + 4t to 11 + 4t inside tile t. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clock ports run at 25 MHz.
``test_mode`` also bypasses the reset synchronizers, so that the tester
controls every reset from the pins.

The SRAMs' BIST ports are tied off, and their ``A_DLY`` and ``B_DLY`` pins are
tied to 1 as the memory's datasheet asks.
