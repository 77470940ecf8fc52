..
   ---------------------------------------------------------------
   specification.rst : function, architecture and budgets
   ---------------------------------------------------------------

=========================================
RPC Cluster Timing Fitter: Specification
=========================================

1. Design
=========

The fitter takes hits from the six resistive-plate-chamber layers of one barrel
sector, forms clusters, builds track candidates around a seed in layer 2, fits
each candidate with a straight line and a crossing time, and sends one 64-bit
track word per candidate to the sector-logic serializer. It is built in IHP
SG13G2 at 137 MHz (7.30 ns) as a top level, ``rpc_fitter``, and four instances
of one hardened partition, ``fit_tile``.

Ports, word formats, registers and the outcome of every request that can meet
another are given in *RPC Cluster Timing Fitter: Interface*. This document gives
the arithmetic, which the reference model and the RTL follow bit for bit, and
the architecture with its budgets.

In the formulas below, ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``sat_n(x)`` clamps x to the signed n-bit range, and
``|x|`` is the magnitude.

2. Data flow
============

Each layer has its own hit input, conditioner and clusterer. The clusterer
writes cluster records into its own two-port 256x32 SRAM, a ring of eight
windows of 32 records. When all six layers have closed a window of the same
number, the candidate builder reads it and sends one candidate per seed to the
dispatcher. The dispatcher picks a tile with a free context, reads the weight
row of the candidate's mask from the coefficient table (four 64x64 SRAMs read
in parallel) unless that tile already holds it, and sends candidate and word
over the coefficient bus. A tile fits the candidate, may ask once for the row
of a reduced mask and fit again, and returns a result. The output merger sends
results as track words in the order in which they finish.

3. Conditioner
==============

For a hit with strip ``s`` and times ``ta`` and ``tb`` on layer N:

.. code-block:: text

   dt       = ta - tb                                   (signed 14 bits)
   position = sat_12((dt * VELOCITY_N) >>> 8)
   mean     = (ta + tb) >> 1                            (unsigned 13 bits)
   time     = sat_11(mean - OFFSET_N)

4. Clusterer
============

Hits of one window are taken in arrival order. A hit joins the open cluster when
its strip is exactly one above the strip of the cluster's last hit and
``|time - time of the cluster's last hit| <= CLUSTER_WINDOW``. Otherwise the
open cluster is closed and the hit opens a new one. The end marker closes the
open cluster and the window.

A closed cluster with first hit ``f`` and last hit ``l`` gives this record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:20
     - ``position``
     - ``(position_f + position_l) >>> 1``
   * - 19:9
     - ``time``
     - smallest time of the cluster's hits
   * - 8:3
     - ``strip``
     - ``(strip_f + strip_l) >> 1``
   * - 2:0
     - ``width``
     - ``min(strip_l - strip_f, 7)``, the number of strips less one

Records are numbered 0 to 31 within a window in the order in which they close.
The 33rd and later clusters of a window are dropped and counted in
``CAP_DROPS_N``. A window may hold no cluster.

Hits dropped for strip order (*Interface*, section 2) take no part in
clustering. The record index is the SRAM address within the window
(address = 32 x ring slot + index). The clusterer also keeps, for each window
in the ring, the window number, the record count and the strip of its first
record, and a 64-bit strip map with a 1 at the strip of each record. Each ring
slot has its own map, which only the records of the window in that slot write,
so no later window changes the map of a window that waits for its search.

5. Candidate builder
====================

For window W, each record of layer 2 is a seed, taken in index order. For each
other layer L, a record c is inside the road of seed s when

.. code-block:: text

   |strip_c - strip_s|       <= ROAD_STRIPS
   |position_c - position_s| <= ROAD_POSITION

The chosen record of layer L is the one inside the road with the smallest
``|position_c - position_s|``, and of those the one with the lowest index. The
candidate's mask has bit 2 set and bit L set for every layer with a chosen
record. Its hit for layer L is the chosen record's position and time, and zero
where the mask bit is 0. A seed whose mask has fewer than three bits set gives
no candidate and is counted in ``SEED_DROPS``. The candidate's tag is the
window number W and the seed's index.

Records are sorted by strip within a window, at most one a strip. The strip
map of a window (section 4) gives the builder the index of each record from
the strips below it. It searches each layer from the first record of
``strip_s - ROAD_STRIPS`` or above and reads only the records inside the strip
road. The reads of a window therefore depend on its own records alone, and
never on later windows of the ring.

6. Coefficients
===============

Row m of the table holds the least-squares weights for mask m, as described in
*Interface*, section 5.2. They are computed outside the chip from the layer
radii ``r_L`` (the ``RADIUS_N`` settings); ``scripts/coefficient_table.py``
writes them. For the n layers of mask m (n of 3 or more):

.. code-block:: text

   Sr = sum r_L,  Srr = sum r_L^2,  D = n*Srr - Sr^2
   wa_L = div((Srr - Sr*r_L) * 2^11, D)
   wb_L = div((n*r_L - Sr) * 2^19, D)
   wt_L = div(2^11, n)

``div(p, q)`` is the integer quotient rounded half away from zero, so the table
is exact in integers. Weights of layers outside the mask are 0, rows with fewer
than three layers are all 0, and every weight is clamped to the signed 14-bit
range. The fitter itself uses only what the table holds, so
bit-exactness depends on the table and not on this rule.

7. Fit
======

7.1 Sums
--------

For a candidate with hits ``(x_L, t_L)``, mask m and the row of mask m:

.. code-block:: text

   A = sum over L in m of wa_L * x_L
   B = sum over L in m of wb_L * x_L
   T = sum over L in m of wt_L * t_L
   intercept = sat_16((A + 2^10) >>> 11)
   slope     = sat_16((B + 2^10) >>> 11)
   time      = sat_16((T + 2^10) >>> 11)

Rounding is half up. The sums are exact (no intermediate truncation).

7.2 Residuals and refit
-----------------------

After the first pass, for each layer L in m:

.. code-block:: text

   predicted_L = intercept + ((slope * r_L + 128) >>> 8)
   residual_L  = x_L - predicted_L                      (exact)

The worst layer is the one with the largest ``|residual_L|``, and of those the
lowest L. If that magnitude is greater than ``RESIDUAL_CUT`` and m has four or
more bits set, the worst layer is removed from the mask and the candidate is
fitted again (7.1) with the row of the reduced mask. The refit takes the three
sums only, and there is no second refit. The result is that of the last pass,
with the mask that it used and ``refit`` set when a refit happened.

7.3 Lanes
---------

A tile has ``LANES`` signed multipliers (3 in this build). A first pass takes 24
products: the six products of each of B, A and T, and then, once the slope is
rounded, six slope-by-radius products. A refit takes the 18 products of its three
sums. Products of layers outside the mask are formed all the same, with a zero
hit and a zero weight. With six lanes a first pass occupies the lanes for 4
cycles and a refit for 3. The tile's eight contexts share the lanes, which take
one context's products each cycle. A refit whose word has arrived goes ahead of
every first pass, and among refits, and among first passes, the context taken
first is served first. Candidates of equal work sent to one tile therefore
leave it in the order in which they were sent.

8. Flow control
===============

8.1 Stall
---------

The stall is ``trk_valid`` and not ``trk_ready``, registered once. It is
registered in several copies that are loaded in the same cycle: one beside each
tile's ``stall`` pin and one for each region of the top (output merger, table
strip, front end). While a copy is 1, every pipeline register of its region
holds in the next cycle, through the region's clock gates. The register port,
the register file, the stall copies, the input side of the hit skid buffers and
the output skid buffer never stall.

Because the stall depends on a waiting track word and not on ``trk_ready``
alone, the pipeline keeps moving while no word is waiting, and a serializer that
raises ``trk_ready`` only after it sees ``trk_valid`` cannot deadlock the chip.

The SRAMs take part in the stall as pipeline stages: their read enables are
held at 0 while their region is stalled, and their outputs hold between reads.

8.2 Credits
-----------

The dispatcher holds 8 credits for each tile. Sending a candidate to a tile takes
one, and the credit returns when that tile's result leaves its queue in the
output merger. The merger keeps a queue of 8 results for each tile, which
therefore never overflows.

8.3 Table reads
---------------

The table gives one row each cycle. Refit requests take precedence over new
candidates. A new candidate whose mask is already held by a tile with a credit
goes to that tile without a table read, so a refit word and a reuse candidate
can share a cycle. Every table write clears the dispatcher's record of held
words.

9. Units and internal interfaces
================================

The top holds these units. Each is one module in its own file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``hit_input``
     - 6
     - Two-entry skid buffer at the pins, ``hitN_ready`` from a register;
       per-layer window state for 2.2 and 2.3 of *Interface*
   * - ``conditioner``
     - 6
     - Section 3, two register stages
   * - ``clusterer``
     - 6
     - Section 4, ring control, strip map, window numbers
   * - ``sram_cluster``
     - 6
     - Wrapper of the 256x32 two-port SRAM
   * - ``candidate_builder``
     - 1
     - Section 5, window alignment, stop control of 2.3
   * - ``dispatcher``
     - 1
     - Credits, held-word record, table-read arbitration, refit queue
   * - ``coefficient_table``
     - 1
     - Four ``sram_coef`` read in parallel, register access while drained
   * - ``coefficient_bus``
     - 1
     - Capture registers at the SRAM pins and the strip registers that
       drive all four tiles
   * - ``output_merger``
     - 1
     - Per-tile result queues, round robin, output skid buffer
   * - ``stall_control``
     - 1
     - Stall copies
   * - ``register_port``
     - 1
     - ``cfg_clk`` side of the register port and its handshake
   * - ``register_file``
     - 1
     - ``clk`` side: settings, counters, status, table access
   * - ``fit_tile``
     - 4
     - Hardened partition

Wrappers hide the kit cells: ``sram_cluster``, ``sram_coef``, ``clock_gate``
(``sg13g2_slgcp_1``, test enable from ``scan_en``), ``synchronizer`` and
``reset_synchronizer``.

9.1 Resets inside the top
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Used by
   * - ``rst_port_n``
     - ``reset_synchronizer`` of ``rst_n`` on ``clk``
     - The ready registers of ``hit_input`` and the valid registers of the
       output skid buffer
   * - ``rst_core_n``
     - ``synchronizer`` of ``rst_port_n`` on ``clk``, bypassed in test mode
     - Every other ``clk`` register of the top
   * - tile reset copies
     - one register of ``rst_core_n`` beside each tile, bypassed in test mode
     - The tiles' ``rst_n``, so that each tile's reset tree starts at its
       own pin
   * - ``cfg_rst_sync_n``
     - ``reset_synchronizer`` of ``cfg_rst_n`` on ``cfg_clk``
     - ``register_port``

Registers that drive SRAM pins have no reset. Their enables come from logic on
``rst_core_n``, which asserts at a clock edge, so an access that has started
completes with stable inputs.

9.2 Front end to back end
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``cand_valid``, ``cand_ready``
     - 1 each
     - Candidate stream from the builder to the dispatcher
   * - ``cand_hits``, ``cand_mask``, ``cand_tag``
     - 138, 6, 13
     - As ``fit_cand_*`` of the tile
   * - ``front_drained``
     - 1
     - Every layer stopped (*Interface*, 2.3) and no window or candidate
       left in the front end
   * - ``order_drop``, ``cap_drop``
     - 6 each
     - One-cycle pulses per layer for the counters
   * - ``seed_drop``, ``window_drop``
     - 1 each
     - One-cycle pulses for the counters

Settings come from ``register_file`` as registered signals: ``run``,
``cluster_window``, ``road_strips``, ``road_position``, ``residual_cut``,
``velocity`` (6 x 8), ``offset`` (6 x 13) and ``radius`` (6 x 12).

9.3 Tile pins
-------------

The tile registers every input at its pin but ``stall``, which goes straight
to its clock gates. Its constraints give each pin the budget below, counted
from the mean clock arrival at the tile's registers, with a minimum of 0.0 ns
everywhere. The table strip's registers drive the four tiles' bus pins, and
the register file drives their setting pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Other end at the top
     - Budget (ns)
   * - ``fit_*``
     - Strip registers in the table strip, up to 2 mm of wire
     - 3.0 in
   * - ``setting_*``
     - Register file in the left leg, up to 4 mm of wire
     - 4.0 in
   * - ``rst_n``
     - Reset copy beside the tile
     - 1.0 in
   * - ``stall``
     - Stall copy beside the tile
     - 0.8 in
   * - ``res_*``, ``refit_*``
     - Output merger's capture and the dispatcher's refit queue
     - 2.5 out
   * - ``test_mode``, ``scan_in*``, ``scan_out*``
     - Chain links at the top
     - 1.0 (10.0 in ``shift``)

9.4 Size
--------

The planned size of the top's own logic is 67,000 cells, buffers and tie cells
aside. The synthesis of the RTL frozen for release 1.1 gives 66,373 (run
013). Release 1.2 moves the freeze to commit fd803b9, whose registered
selection in the output merger, head registers in the clusterers and
address decode in the register file add about 1,200 cells (67,579 in run
019, build H, before the decode). Release 1.4 adds a strip map for each
window of each clusterer's ring and the builder's road counts, and removes
the bus registers that the top kept beside each tile; its top holds
76,444 cells, buffers and tie cells aside (80,012 after synthesis, run 028).
The first estimate of 15,000 took the candidate builder for one search engine
and the clusterers for plain comparators. The builder instead runs one road
search per non-seed layer in parallel, each over eight cluster records with
their window and position compares, and each clusterer keeps a group index
for each of its eight windows in the ring (a 64-bit strip map since release
1.4). The table below shows
how the cells divide between the units. The shares come from a synthesis that
keeps the hierarchy (run 014, 64,943 cells in all, open synthesis with the kit's slow
library), since the flow's own synthesis flattens the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - ``candidate_builder``, five road searches and the seed engine
     - 26,787
     - 41%
   * - ``clusterer``, six
     - 15,385
     - 24%
   * - ``conditioner``, six
     - 6,544
     - 10%
   * - ``output_merger``
     - 5,563
     - 9%
   * - ``coefficient_bus``
     - 3,046
     - 5%
   * - ``dispatcher``
     - 2,613
     - 4%
   * - ``register_file``
     - 2,419
     - 4%
   * - ``hit_input``, six
     - 2,134
     - 3%
   * - ``register_port``, ``coefficient_table``, resets, stall copies
     - 452
     - 1%

10. Throughput and latency
==========================

10.1 Throughput
---------------

A tile with ``LANES`` lanes spends 24/``LANES`` cycles on a first pass and
18/``LANES`` on a refit. With one candidate in four refitted, the array of four
tiles gives

.. code-block:: text

   capacity = 4 / (0.75 x 24/LANES + 0.25 x (24 + 18)/LANES)

which is 0.84 candidates a cycle with six lanes and 0.42 with three. This build
has three lanes (runs/006_lane_count.rst), so its goal is 400 candidates per
1,000 cycles, the specification's 800 scaled by ``LANES``/6.

The windows feed seeds at n/(h+1) a cycle, for n seeds and h hits on the
busiest layer, so the sustained run uses single-strip clusters, equal on all
layers. A candidate holds a context and a credit from dispatch until its result
leaves the merger. With the depths of 10.2 that is about 22 cycles without a
refit and 39 with one, 26 on average, which at 0.105 candidates a cycle per tile
keeps about three of the eight contexts busy.

10.2 Latency
------------

The latency limit is 56 cycles from the transfer of the last hit of a window
(its last end marker) to its track word, with no other traffic and the
candidate refitted. Seeds of the window ahead of the candidate's count as
other traffic, and each adds its own search. Clusters of the other layers do
not. Each search engine starts its window at the first record in the road of
the window's first seed, reads the records of a seed's road one a cycle and
ends the search once they have landed, so that records outside the road cost
nothing and each record in a road beyond the first adds one cycle. A road
holds at most 2 x ``ROAD_STRIPS`` + 1 records, one a strip, and the engines
of the five layers search side by side. The table gives the depths of this
build at three lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Hit input, conditioner, clusterer and builder, to the first
       candidate, with one record in each road
     - 10
   * - Further records in the fullest road, at most 2 x ``ROAD_STRIPS``
     - 0 to 6
   * - Dispatch, table read, capture and strip registers, to the tile's
       input registers
     - 5
   * - First pass, residuals and refit decision, to ``refit_valid``
     - 12
   * - Refit request to the refit word in the tile's input register
     - 8
   * - Refit pass, rounding and saturation, to ``res_valid``
     - 10
   * - Merger capture, queue and output skid buffer, to ``trk_valid``
     - 3
   * - Total
     - 48 to 54

The latency run measures 50 cycles at ``ROAD_STRIPS`` 1 and 54 at 3 with
every strip of the road and of the group below it filled on every other
layer, for each place of the seed in its group, and at most 48 on its other
isolated windows. The same crowded window takes 54 cycles, and a seed at
strip 63 behind 31 records on every other layer 51, when one layer sends the
window's last end marker after the other layers, the seed layer among them,
have sent up to six later windows with records. At ``ROAD_STRIPS`` 3 the chain
has two cycles to spare at three lanes. With six lanes the fit stages are
three cycles shorter each.

11. Floorplan and power grid
============================

11.1 Outline
------------

The die is an L with the notch at the upper right, where the TDC block abuts.
It is a polygon in the layout database, so rows, supply straps, routes and pins
end at its edges, and no shape of the design lies in the notch. The core keeps
at least 20 um from every die edge, notch edges included. Core edges lie on
the site grid (0.48 um across, 3.78 um up) and die edges on a 3.36 um grid,
where both track pitches meet.

The outline is fixed. It is the one that the floorplan's rule gave at RTL
freeze, from the macros and the synthesized cell area: the bottom leg as wide
as the tile row with 60 um at each end, and as high as the bottom strip, the
tile row, the band over it and the two table rows with the band between them,
and the left leg wide enough to bring the core to the planned utilization of
52%. Utilization counts every instance (flops at their scan size, SRAMs and
tile outlines) of the synthesized netlist over the area of the L. The die
and notch are given as figures in the layout settings, so a change in cell
count moves utilization and not the die, and the floorplan stops if a leg
can no longer hold its macros and bands. The tile's outline is fixed in the
same way at 885.12 x 937.44 um, the size that 60% gave. The floorplan check
(``make top-check``, ``make tile-check``) measures the utilization so and
fails it beyond half a point from 52% at the top and 60% in the tile.

The table below gives the outline and the utilization of release 1.4 at
the floorplan, before spares and repair (run 028).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die bounding box
     - 3820.32 x 3823.68 um (14.61 mm2)
   * - Notch
     - 1626.24 x 2184.00 um
   * - Core area of the L
     - 10.74 mm2
   * - Instance area
     - 5.63 mm2
   * - Utilization on the L, floorplan
     - 52.4%
   * - Tile die
     - 885.12 x 937.44 um (0.83 mm2)
   * - Tile utilization, floorplan
     - 60.0%

11.2 Regions
------------

The regions follow the data flow, as the table below gives. The placer is free
within the rows, so the table names where each unit is pulled, not a fence.

.. list-table::
   :header-rows: 1

   * - Region
     - Height
     - Contents
   * - Bottom strip
     - 100 um
     - Output merger, track and clock pins, stall copies by the tiles' stall
       pins
   * - Tile row
     - tile height
     - ``u_tile0`` to ``u_tile3`` left to right, plain channels of 39.84 um
   * - Band over the tiles
     - 240 um
     - Coefficient bus along the strip to the tiles' pins, its strip
       registers
   * - Table rows
     - 2 x 64.36 um and a 160 um band
     - Coefficient SRAMs, their capture registers, dispatcher
   * - Left leg
     - rest of the L
     - Cluster stores, conditioners, clusterers, candidate builder, register
       port and file

11.3 Macros
-----------

Macros are found by master name and placed in the order of their instance
names. Rows are removed under every macro and 20 um around it, which also keeps
the channels between tiles free of cells. The four coefficient SRAMs stand in
two rows of two, centered on the tile row. The lower row is mirrored, so that
the pins of both rows face the band between them and the band over the tiles is
left to the bus. With the lower row's pins facing the tiles, as first planned,
global routing overflowed in that band on 2.7% of the die; with the rows facing
each other, on 0.3%. The cluster stores stand in two columns of three, low in
the left leg. Layers 0 to 2 take the column along the notch and layers 3 to 5
the column at the left edge, pins down onto a 100 um band under each row.

11.4 Pins
---------

Every pin is placed on a track, six tracks from its neighbour and 1 um deep, on
the edges below. Pins on the notch edges stand back from the notch's corner by
their layer's spacing, since a pin shape that touches the notch leaves the
router no legal way in.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - Upright notch edge
     - ``hit0`` to ``hit2``, each beside the band under its own store
     - Metal3
   * - Flat notch edge
     - ``hit3`` to ``hit5``, from 40 um beside the inner corner outward
     - Metal2
   * - Bottom
     - ``clk``, ``cfg_clk`` and ``rst_n`` in the middle, ``trk_`` on both
       sides, ``scan_in`` and ``scan_out`` bits 8 to 23 under the middle of
       the tile whose chains they carry
     - Metal2
   * - Left
     - ``cfg_rst_n`` and ``reg_`` above the stores, ``scan_en``,
       ``test_mode`` and scan bits 0 to 7 beside tile 0
     - Metal3

The tile has ``fit_*``, ``refit_*`` and ``setting_*`` on its top edge, facing
the table, and every other pin on its bottom edge.

11.5 Clock tree
---------------

The top's clock tree is the tree builder's, from the clock port on the bottom
edge, with at most eight sinks a leaf buffer (the kit's fan-out limit). The
tiles enter it as sinks at their clock pins, with the insertion delay of their
timing views. After the tree is built, each tile's clock pin takes buf_4 delay
cells until its arrival plus the tile's own median insertion (1.15 ns at the
slow corner) is within 0.06 ns of the top's register median, since the
builder left the tiles' registers up to 0.26 ns ahead of the top's.

The SRAMs give read data 5.15 to 5.40 ns after their clock at the slow corner,
so their port clocks (``A_CLK``, ``B_CLK``) are tapped 1.0 ns ahead of the
registers' leaves, each through a buffer of its own; their BIST clocks stay
tied off. Read data then has 1 ns more, and their inputs 1 ns less of over
3 ns of slack. A tree buffer that drives a tap takes the tap's size (buf_16),
since the tree builder sized it for its own branches. On the routed layout
an SRAM that leads the register median by more than 1.1 ns takes buf_4
delay buffers in front of its clock pins, and one that leads by less than
0.9 ns takes its tap from the tree net above. A register next to a data
port whose clock comes more than 0.35 ns after the mean of those registers
takes its clock from the net above its leaf, where its setup and hold
allow, to keep sign-off's port skew bound of 0.5 ns.

Each tile has its own tree, built with a skew bound of 0.12 ns and at most
eight sinks a leaf buffer. The bound steers the tree builder. Sign-off judges
skew between the registers that face each other, and ``make top-clocks`` gives
the arrivals at every register of both levels. A trunk placed along the legs
of the L, with region taps balanced so that the tiles' and the top's register
medians meet, was built and measured (run 014), and built again on the RTL of
release 1.2 (run 019). It met the medians and halved the top's spread, but
sign-off found it worse in setup and hold each time, so the stock tree stays.
The reset trees, the trunk nets that a level builds and every net into an
asynchronous reset pin whose pins span over 50 um are routed at twice each
layer's spacing.

11.6 Power grid
---------------

The top's grid has the layers below. The TopMetal1 straps are the top's supply
pins and drop onto the tiles' Metal5 pins. Metal5 stripes cross the SRAMs'
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, upright on Metal4). Nothing
is drawn on TopMetal2. The tile's grid is Metal1 rails, Metal4 straps of 1.0 um
every 25.2 um and Metal5 straps of 2.2 um every 50.4 um, which are its supply
pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one net (um)
     - Role
   * - Metal1
     - 0.44
     - every row
     - Rails
   * - Metal4
     - 2.0
     - 39.36
     - Straps
   * - Metal5
     - 2.0
     - 75.6
     - Straps
   * - TopMetal1
     - 12.0
     - 78.72
     - Straps and supply pins, 30% of the core
   * - Metal5 over each SRAM
     - 2.0
     - 9.0
     - Macro grid

11.7 Static IR drop
-------------------

The 3% limit per rail is shared out as 1.2% in the tile and 1.8% at the top,
since the drops add. The top's share is 19.4 mV of 1.08 V. At a current density
of 110 mA/mm2 (a tile of 100 mW on 0.86 mm2), the path from a TopMetal1 strap
to a cell adds the drops below.

.. list-table::
   :header-rows: 1

   * - Part
     - Drop (mV)
   * - Metal1 rail between Metal4 straps
     - 0.05
   * - Via stack from Metal1 to Metal4
     - 0.45
   * - Metal4 between Metal5 straps
     - 0.15
   * - Via from Metal4 to Metal5
     - 0.37
   * - Metal5 between TopMetal1 straps
     - 0.30
   * - Via from Metal5 to TopMetal1
     - 0.09
   * - Total
     - 1.4

A TopMetal1 strap adds 1.7e-9 x s^2 V between feed points s um apart, so the
chip grid must feed every strap at least every 3.2 mm. Static analysis of the
placed top at 524 mW, with the tiles estimated at 100 mW each and 15% input
activity, gave a worst drop of 0.89% on VDD and 0.97% on VSS, both at clock
gates not yet buffered by the clock tree. These figures are estimates until
the power of the sign-off workload is known.

11.8 Spare cells
----------------

Both levels carry groups of spare cells, so that a fix found after the base
masks are made can be built by a change of metal and via masks alone. Every
group is the same at both levels. It holds the cells below, 19 in all and
219.5 um2, which together build a small change: a decode (NAND, NOR, the
AND-OR-invert and OR-AND-invert), a sticky status bit (the flip-flop and a
gate before it), a gated enable, a mux on a read path, an inverter pair or a
buffer on a long net. The tie cells hold the inputs of the unused cells and
give a patch its constants. The two antenna diodes mend an antenna violation
on a patched net, since a metal-only change can add no cell.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Count
     - Area (um2)
   * - ``nand2_0``, ``nand2_1``
     - sg13g2_nand2_1
     - 2
     - 14.5
   * - ``nor2_0``, ``nor2_1``
     - sg13g2_nor2_1
     - 2
     - 14.5
   * - ``inv_0``, ``inv_1``
     - sg13g2_inv_2
     - 2
     - 14.5
   * - ``buf``
     - sg13g2_buf_4
     - 1
     - 14.5
   * - ``aoi``
     - sg13g2_a21oi_1
     - 1
     - 9.1
   * - ``oai``
     - sg13g2_o21ai_1
     - 1
     - 9.1
   * - ``mux``
     - sg13g2_mux2_1
     - 1
     - 18.1
   * - ``xnor``
     - sg13g2_xnor2_1
     - 1
     - 14.5
   * - ``dff``
     - sg13g2_sdfrbpq_1
     - 1
     - 63.5
   * - ``tiehi``
     - sg13g2_tiehi
     - 1
     - 7.3
   * - ``tielo_0`` to ``tielo_3``
     - sg13g2_tielo
     - 4
     - 29.0
   * - ``diode_0``, ``diode_1``
     - sg13g2_antennanp
     - 2
     - 10.9

A cell is named ``spare_<group>_<instance>``, with the group as three digits
(``spare_012_buf``). Every input of the unused gates, and the flip-flop's D,
SCE and SCD, is tied low by the group's tie-low cells, at most eight inputs to
a cell (Liberty's fanout limit). Outputs, the tie-high output and the diodes'
pins are left open. The flip-flop's clock pin is a sink of the clock tree of
``clk`` and its reset pin a sink of the core reset tree, both built with the
spares in place, so that a patch can use the flip-flop by metal alone. Every
spare but the flip-flop is marked so that repair leaves it as placed. An
unused spare flip-flop is known by its connections (D, SCE and SCD tied, Q
open), and a spare that a patch puts to use must join a scan chain.

The groups are placed in the placement stage, after the port buffers and
before timing repair. A group is set down wherever the standard cells are,
so that every free row site lies within the level's bound of a whole group
(Manhattan distance, 120 um in the tile and 200 um at the top), less a
margin for the spread of a group and for legalization, since the clock tree,
repair and the antenna diodes later put cells into channels that hold none
at placement. Sites are chosen as a cover of the binned row sites, by a
shifted diagonal lattice and a greedy pass, and the rest of the level's
share goes where the placed cells are densest. A cell that global
placement has left over a macro counts for the area but places no group,
because legalization would move its group far from it: in release 1.4's
first layout 23 such groups ended up to 517 um from their sites (run 025).
Once the first legalization has set the groups down, every spare is held
where it stands, so that the repair's buffers and every later legalization
go round the groups: the legalization after the place stage's repair had
pushed spare flip-flops up to 273 um from their groups (run 028). The table
below gives the amount at each level in release 1.4 (run 028).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Groups
     - 68
     - 216
   * - Cells
     - 1,292
     - 4,104
   * - Area (um2)
     - 14,929
     - 47,421
   * - Share of the standard-cell area, placed
     - 2.90%
     - 2.88%
   * - Share of the standard-cell area, finished
     - 2.65%
     - 2.55%
   * - Bound on the distance to a whole group (um)
     - 120
     - 200
   * - Margin left for spread and legalization (um)
     - 20
     - 35

The share is judged on the finished layout, where the clock tree and repair
have added 10 to 18% of cell area. At both levels it lies a little above
2.5% because the cover takes in every free row site. The first layout with spares covered only
the placed cells (187 groups at the top, 2.2%), and there the antenna diodes
at the tiles' pins and the repair and clock buffers in the channels lay up to
361 um from a group.

Each spare flip-flop adds 2.94 fF to a leaf of the clock tree (Liberty's
typical corner) and about 3.6 uW at 137 MHz from its clock pin. That is
0.20 pF and 0.24 mW in each tile and 0.64 pF and 0.79 mW at the top.

12. Clocks and modes
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 7.30 ns
     - 0.219 ns
     - 0.05 ns
     - Compute pipeline, SRAMs, tiles
   * - ``cfg_clk``
     - 25.0 ns
     - 0.75 ns
     - 0.05 ns
     - Register port, asynchronous to ``clk``
   * - both, in ``shift``
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns
     - Scan shift

Setup and hold are timed at slow_1p08V_125C and fast_1p32V_m40C (SRAM views
fast_1p32V_m55C) with 5% early and late derates on cells and nets. In ``func``
mode ``scan_en`` and ``test_mode`` are 0; in ``shift`` both are 1. The only
paths between ``clk`` and ``cfg_clk`` are the register port's handshake
(through two-stage synchronizers, with request data held stable) and the
synchronized view of the ``clk`` domain's reset; they are bounded by a maximum
delay of one ``clk`` period and have no hold check. Scan chains stay within one
clock domain: eight at the top (chain 7 on ``cfg_clk``) and four in each tile,
passed to the top's ports.
