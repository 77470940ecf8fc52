..
   ---------------------------------------------------------------
   integration.rst : notes for chip integration
   ---------------------------------------------------------------

==============================================
RPC Cluster Timing Fitter: Integration Notes
==============================================

1. Block
========

``rpc_fitter`` is one hard block in IHP SG13G2. It holds the four ``fit_tile``
partitions and ten SRAMs, merged into its GDS, and it is placed in the chip
as one macro beside the TDC block. These notes describe release 1.4 (run 028,
commit 555befa). Each figure names the run that measured it, and runs before
025 were made on earlier releases. The sign-off command gives SIGNOFF PASS
for ``fit_tile`` and ``rpc_fitter``, and every own check passes on the
layout.

2. Hand-off views
=================

2.1 Views
---------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
from the finished layout. The table below lists them. Nothing of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - GDS
     - ``LEVEL.gds``
     - Final layout, the top with the tiles and SRAMs merged
   * - Netlist
     - ``LEVEL.v``
     - Routed netlist without fill cells
   * - Abstract
     - ``LEVEL.lef``
     - Final layout, obstructions cut to the outline (section 3)
   * - Timing models
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - One session a corner on the final layout
   * - Parasitics
     - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Sign-off's extraction of the final layout
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift``
     - Written back by the timer, port budgets resolved (section 7)
   * - Spare cells
     - ``LEVEL_spares.txt``
     - Every spare cell of the final layout with its master, placed origin
       and group
   * - Build stamp
     - ``build.txt``
     - Layout hash, extraction report and the hash of every view

The parasitics are sign-off's extraction, not the layout flow's own
``final_*.spef``, because the signed-off slack rests on them. The flow
extracts with sign-off's extractor and settings, but counts the metal fill
(section 10), which sign-off's extraction does not read. ``make handoff`` takes the extraction of the last sign-off run
where that run read this very layout (its report holds the hash of
``final.def``), and otherwise runs sign-off's extraction and timing alone for
the level. ``make signoff`` writes the views after both sign-off runs for
that reason.

2.2 Checks
----------

At the end of ``make handoff`` each folder is checked by
``scripts/check_views.py``. Every view must be present and non-empty, name its
level, carry the same signal ports bit by bit in the netlist, abstract, timing
models and extractions, and match its hash in ``build.txt``. The extraction's
sign-off report must name the same layout, and the spare list must be read
from the final layout. The top's GDS must hold the tile
four times, the 256x32 SRAM six times and the 64x64 SRAM four times, each
with its drawn layers, and no shape may lie in the notch. A planted copy of
the top's folder (``tests/cases/handoff_views_bad.py``) must fail each of
these items (``make handoff-faults``).

On the layouts of run 013, with the layout stages kept as they stood
(``HANDOFF_KEEP``) and sign-off's extraction taken from that run, ``make
handoff`` took 8 minutes at ``THREADS=2``. Writing the views adds about a
minute, and running sign-off's extraction and timing for the tile added 3
minutes where no sign-off run matched its layout. The top's was not timed.

3. Outline and notch
====================

The block is an L whose notch, at the upper right, takes the TDC block. The
table gives the outline of run 013, with the origin at the lower left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 3820.32 x 3823.68 um
   * - Inner corner of the notch
     - (2194.08, 1639.68) um
   * - Notch
     - 1626.24 x 2184.00 um
   * - Die polygon
     - (0, 0), (0, 3823.68), (2194.08, 3823.68), (2194.08, 1639.68),
       (3820.32, 1639.68), (3820.32, 0)

A LEF macro has a rectangular ``SIZE``, which is the bounding box. The L is
given on the ``OVERLAP`` layer as one polygon, which marks the notch as the
neighbour's for placement and overlap checks. The obstructions on GatPoly,
Metal1 to TopMetal1 and the kit's LOCKED layers are rectangles that tile the
L, so that nothing obstructs the notch. No pin lies in it, and the GDS has no shape there. The
abstract writer itself covers the bounding box on every occupied layer, so
``flow/common/views.tcl`` cuts its obstructions to the die polygon
(``flow/common/outline_lef.py``) whenever the outline is not a rectangle.

The pins on the two notch edges stand 0.21 um inside the edge, their layer's
spacing, since the layout closes the notch with an obstruction that a pin
touching the edge would short against. The abstract leaves a corridor of the
pin's own width free from each of these 210 pins to the edge, and the TDC
block's wire must enter it at no more than that width and overlap the pin.

The TDC block abuts both notch edges and may take the whole notch. The block's
core stands at least 20 um back from every die edge, the notch edges
included, and the hit streams' budgets of section 7 assume the short wires of
that abutment.

TopMetal2 is not obstructed, since neither level draws on it and the chip grid
needs it.

4. Pins
=======

Every pin is 0.2 um wide and 1 um deep, on a track. The table lists the signal
pins of runs 020 and 021 by edge and layer, with the span of their centres along the
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - Bottom (y = 0)
     - Metal2
     - 69
     - x 1791.36 to 2027.52
     - ``trk_valid``, ``trk_ready``, ``trk_data[63:0]``, ``clk``,
       ``cfg_clk``, ``rst_n``
   * - Bottom (y = 0)
     - Metal2
     - 32
     - x 512.64 to 532.80, 1437.12 to 1457.28, 2361.60 to 2381.76 and
       3286.08 to 3306.24
     - ``scan_in`` and ``scan_out`` bits 8 to 11, 12 to 15, 16 to 19 and 20
       to 23, under tiles 0 to 3
   * - Left (x = 0)
     - Metal3
     - 18
     - y 120.96 to 163.80
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - Left (x = 0)
     - Metal3
     - 85
     - y 2434.32 to 2646.00
     - ``cfg_rst_n`` and the register port ``reg_*``
   * - Upright notch edge (x = 2194.08)
     - Metal3
     - 105
     - y 1680.84 to 2187.36
     - ``hit0_*`` at 1681 to 1767, ``hit1_*`` at 1865 to 1950, ``hit2_*`` at
       2102 to 2187
   * - Flat notch edge (y = 1639.68)
     - Metal2
     - 105
     - x 2234.88 to 2574.72
     - ``hit3_*`` at 2235 to 2333, ``hit4_*`` at 2356 to 2454, ``hit5_*`` at
       2477 to 2575

5. Supplies and grid
====================

The supply pins ``VDD`` and ``VSS`` are the top's TopMetal1 straps, 12 um
wide, upright, at a pitch of 78.72 um for each net (51 shapes of ``VDD`` and
52 of ``VSS`` in the abstract). They run the height of each leg and drop onto
the tiles' Metal5 straps and, through a Metal5 grid over each SRAM, onto the
SRAMs' supply pins. Nothing of the block lies on
TopMetal2, which belongs to the chip grid. That grid must cross every strap
and drop onto it with TopVia2. Its lines wider than 5 um that run side by side
for more than 50 um need 5 um of space between them (TM2.bR).

The 3% static drop allowed on each rail is shared out as 1.2% in the tile and
1.8% at the top, since the drops add. Sign-off measured the drops below on the
workload's power with every TopMetal1 strap held at the supply, so the chip
grid's own drop down to the straps is not in them and must fit the chip's
share.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, run 028
   * - ``fit_tile``
     - 1.2%
     - 0.057%
   * - ``rpc_fitter``
     - 1.8%
     - 0.070% (0.84 mV)

6. Clocks
=========

``clk`` (137 MHz, 7.30 ns) and ``cfg_clk`` (40 MHz, 25.0 ns) are asynchronous
and enter on the bottom edge. In shift mode both run at 25 MHz. Each has its
own tree inside the block.

In release 1.4 (run 028) sign-off's clock latency of ``clk`` at the top, the
mean arrival at its port registers counted from the clock port, is 3.560 ns
at the slow corner, 2.224 ns at the typical and 1.468 ns at the fast corner,
and that of ``cfg_clk`` is 1.546, 1.043 and 0.746 ns. The ``clk`` latency is the
insertion delay from which the port budgets of section 7 count. ``make
top-clocks`` times the arrival at every register and SRAM clock pin on
sign-off's parasitics. The table gives its figures for release 1.4, with a
positive offset for a tile whose median comes after the top's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - Median arrival at the top's registers
     - 3.710
     - 1.531
   * - Spread of the top's registers
     - 0.424
     - 0.192
   * - Tiles' register medians against the top's
     - -0.069 to +0.149
     - -0.027 to +0.108
   * - Lead of the 16 SRAM port clocks over the top's median
     - 0.898 to 1.028
     - 0.351 to 0.426

Each tile's clock pin is delayed towards the top's median on the tree stage's
estimates. The SRAMs give read data 5.15 to 5.40 ns after their clock at the
slow corner, so their port clocks are tapped about 1.0 ns ahead of the
registers' leaves (*Specification*, section 11.5). A tap that the tree
stage finds late moves up the tree, and the tree buffer that drives a tap
takes the tap's size. ``make top-clocks`` expects a lead of 0.75 to 1.25 ns
at the slow corner. Run 028 recorded no latency for the tile from its own
port in the top.

After routing, the flow's ``fix`` stage gives a clock pin whose slew exceeds
130 ps at the typical corner a repeater of its leaf buffer's size beside it,
on the leaf net, so that the parent net and the other branches keep their
load. In run 028 it put repeaters at the clock pins of the stores of layers 4
and 5. The same stage gives a register next to a data port whose clock comes
more than 0.35 ns after the mean of those registers the net above its leaf
(none in run 028; the registers at the scan ports are not counted, while
sign-off counts them), and puts buf_4 delay buffers in front of an SRAM that
leads the register median by more than 1.1 ns on the flow's wires (one each at
the stores of layers 1 and 3 in run 028). It acts on data paths by rule and
logs each edit: on paths under 0.15 ns of setup slack at the slow corner with
the fill's load, a load at the end of a repeater run far longer than the
straight line gets a repeater of its own, and slow repeaters take a larger
size. In run 021 the output merger's clock gate enable, which the stall
register reached through 23 repeaters and 5.7 mm of wire, took one inverter
beside the register, and four buffers behind ``hit5_data[18]`` took larger
sizes.

7. Port budgets
===============

7.1 Budgets by mode
-------------------

The budgets count from the mean clock arrival at the block's registers. An
input delay of 2.55 ns, for example, lets the data reach the pin 2.55 ns after
the clock edge reaches the registers, which is the insertion delay of section
6 after the edge at the clock port. Every
minimum delay is 0.0 ns. Every input is driven by ``sg13g2_buf_4`` in the
timing, every output loads 10 fF, and ``trk_*``, ``reg_ack``, ``reg_rdata``,
``reg_err`` and ``scan_out`` load 20 fF. The table gives the maximum input and
output delays.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``hitN_*``
     - ``clk``
     - 2.55
     - 2.55
   * - ``trk_*``
     - ``clk``
     - 3.65
     - 3.65
   * - ``reg_*``
     - ``cfg_clk``
     - 11.0
     - 11.0
   * - ``scan_in``, ``scan_out``, ``test_mode``
     - ``clk`` (chain 7: ``cfg_clk``)
     - 3.65
     - 10.0
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 10.0

The clock periods are those of section 6, with a setup uncertainty of 3% of
each period (0.219 ns and 0.75 ns, 1.2 ns in shift) and a hold uncertainty of
0.05 ns. Cells and nets carry 5% early and late derates.

7.2 Hand-off constraints
------------------------

``constraints/*.sdc`` find the register at the mean arrival with a helper of
the sign-off command. The hand-off constraints do without it: each is written
back by the timer after the constraints were read on the final layout with
sign-off's extraction (``scripts/handoff_sdc.tcl``). The budgets then name
that register with ``-reference_pin``. The writer runs in openroad on the
DEF, as sign-off reads the layout, since the layout tool's database and the
netlist alone both put the top's mean arrival 1.3 ps off sign-off's and named
another register. The register at the mean differs from corner to corner, so
each mode has one file for each corner. A file taken to another corner moved
port slack by up to 12 ps on the tile.

Each file reads in a plain timer session (``sta``) on the routed netlist with
sign-off's extraction, on-chip variation and recovery and removal checks on.
``scripts/compare_sdc_slack.tcl`` compares every endpoint's worst slack with
the one that sign-off recorded, and fails above 1 ps. The table gives the
worst slack of run 013 in that session and the largest difference at any
endpoint.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
     - Largest difference (ps)
   * - ``fit_tile``, ``func``
     - +0.763
     - +0.345
     - +4.115
     - +0.096
     - 0.00
   * - ``fit_tile``, ``shift``
     - +27.667
     - +0.345
     - +28.337
     - +0.096
     - 0.00
   * - ``rpc_fitter``, ``func``
     - +0.121
     - +0.279
     - +2.125
     - +0.064
     - 0.00
   * - ``rpc_fitter``, ``shift``
     - +4.581
     - +0.279
     - +6.341
     - +0.064
     - 0.03

8. Resets
=========

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port. Both
assert asynchronously and leave through reset synchronizers, and both clocks
must run during a reset. The table gives the minimum lengths of the
*Interface* specification, section 7.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 5 ``cfg_clk`` and 8 ``clk`` cycles, 125 ns at the nominal clocks
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` and 4 ``clk`` cycles, 100 ns

The wire from each reset pin to its synchronizers is bounded to one ``clk``
period and has no hold check. Inside the top each synchronized reset reaches
its registers through a buffer tree of its own, at most four levels deep with
eight loads a buffer, which repair leaves as built. The tiles take their reset
from four registered copies beside them. ``hitN_ready`` and ``trk_valid`` clear as soon
as ``rst_n`` falls, and no hit is accepted after a reset until ``RUN`` is set.
The TDC block need not be reset with the block, since each layer realigns on
the window numbers of the end markers after ``rst_n``.

The reset trees, and every net into an asynchronous reset pin whose pins
span over 50 um, are routed at twice each layer's spacing. The noise that
switching neighbours couple into a reset net is estimated on sign-off's
fast-corner extraction as Rd·Cc/tr·(1 − exp(−tr/(Rd·Ctot))), at most
Cc/Ctot, with Rd the slope of the driver's delay over load and tr the
fastest edge of an aggressor's driver into its own wire. The Liberty gives
no noise immunity for ``RESET_B``, so the limit is half the supply. ``make
reset-coupling`` runs the estimate, and ``make reset-coupling-fault`` shows
it failing on a copy of the extraction with one reset tree net's coupling
raised. In release 1.4 (run 028) it covers 2,538 nets of the top, the
worst at 0.211 of the supply. The reset tree splits a leaf whose sinks span
more than 600 um, since a 4.4 mm leaf had reached 0.522 in run 026. The
estimate takes every neighbour as switching together at the design's
fastest edge, so it is an upper bound; no simulation of the reset pins'
noise immunity was run.

9. Test
=======

The block has 24 scan chains, each within one clock domain. The table gives
their lengths in run 013.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 6, at the top
     - ``clk``
     - 2,227 to 2,228
   * - 7, at the top
     - ``cfg_clk``
     - 92
   * - 8 + 4t to 11 + 4t, in tile t
     - ``clk``
     - 1,339 to 1,340

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clock ports run at
25 MHz, so a full load of the longest chain takes 2,228 cycles (89 us).
``test_mode`` also bypasses the reset synchronizers, so that the tester holds
both resets inactive from the pins while it shifts. In functional use
``test_mode`` and ``scan_en`` must be tied to 0. The SRAMs' BIST ports are
tied off inside the block, and their ``A_DLY`` and ``B_DLY`` pins are tied to
1 as the memory's datasheet asks.

10. Fill and density
====================

Both levels carry their own metal fill, drawn in the finish stage before the
final extraction and the GDS. The tile's abstract obstructs Metal1 to Metal5,
so the chip's fill could not reach inside it, and fill drawn in the flow is
seen by the flow's extraction, the timing views and sign-off's DRC. The tile
fills Metal1 to Metal5 and the top Metal1 to TopMetal1. Nothing is drawn on
TopMetal2 or in the notch, and fill keeps 1 um inside the die edge.

Three minimums are left to the chip. TopMetal2 belongs to the chip's grid at
both levels, and TopMetal1 to the top's straps over the tile. The tile's
global minimum on Metal2 and Metal3 (35%) cannot be reached at the kit's fill
spacing, and it is met by the top that contains the tile. The top's active
area is 31.8% against the kit's global minimum of 35% (run 021; 17 of its
800 um windows were under 25% in run 017). Its rows are full of filler cells, over which no device
layer may be drawn, so the active and poly fill is the chip's front-end fill
step. That step was not run on the block's GDS here.

The table gives each layer's density in percent after fill, from the kit's
density rules (``make density``, run 021).

.. list-table::
   :header-rows: 1

   * - Level
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - ``fit_tile``
     - 37.0
     - 21.4
     - 41.0
     - 27.9
     - 30.0
     - 37.0
     - 43.0
     - 0
   * - ``rpc_fitter``
     - 31.8
     - 23.7
     - 46.0
     - 39.5
     - 38.4
     - 46.8
     - 44.4
     - 51.9

Sign-off's extraction does not read the fill, so its slack is that of the
unfilled wires. The finish stage's extraction puts the fill shapes on the
ground net, so that the same extractor counts each of them as grounded metal.
Fill is floating, so this bounds its load from above. ``make fill-timing``
times each level on that extraction in both modes at the slow and fast
corners, and fails on a negative slack or a loaded driver without
parasitics. On the layouts of release 1.1 (run 018) the fill adds 8.6% to the
tile's wire capacitance, its setup slack at the slow corner falls from 0.763
to 0.536 ns, and the top's falls from +0.020 to -0.157 ns, on the output
merger's track word. The routed stages of release 1.2 repair setup on the
fill's load, and on its layouts (run 021) the fill takes the tile from +0.763
to +0.536 ns and the top from +0.285 to +0.212 ns at the slow corner; hold at
the fast corner keeps +0.118 ns in the tile and +0.100 ns at the top. The
hand-off timing views are written with the fill.

11. Known limits of the views
=============================

The timing models are extracted from each level's final layout with the
layout flow's own extraction, which counts the fill as grounded metal
(section 10), and they hold only the paths seen at the ports.
The top's model is written with the tiles as their own timing models. Timing
at the chip with ``rpc_fitter_*.lib`` is therefore an estimate. The
block's own figures in these notes come from sign-off's flat timing of the
layout, and chip sign-off should time the block from its netlist and
extraction.

Sign-off's extraction scales only the capacitance between corners (1.12 at
slow, 1.00 at typical, 0.88 at fast), and the resistance is the same at every
corner. The SRAMs' fast views are characterized at -55 C and the cells' at
-40 C.

The abstract obstructs the whole L on every layer up to TopMetal1, so the chip
can route over the block only on TopMetal2. Its pins carry antenna areas, but
its obstructions hold no detail of the block's wiring.

12. Metal-only patches
======================

A release is changed after sign-off by a patch that touches metal and via
masks only. The patch joins and cuts pins of cells that are already placed,
the spare cells among them, and no cell is added, removed or moved. The
frozen design's RTL and scripts stay as they are, so that ``make`` rebuilds
the release, and the patch stage works on that release's ``final.def``.

The top carries 216 spare groups and the tile 68, set down so that every
free row site lies within 200 um of a whole group at the top and 120 um in
the tile (Specification, section 11.8). A cell that global placement leaves
over a macro places no group, since its group would be legalized far from
it (run 025), and every spare is held where the first legalization sets
it (run 028). In release 1.4 every cell lies within 187.9 um of a spare of
each kind at the top and 111.1 um in the tile (run 028). The hand-off
folder of each level
lists every spare with its master, placed origin and group
(``LEVEL_spares.txt``, section 2.1), from which a patch takes its spares.

A chip team asks for a patch by sending the release it applies to (the
commit and the ``rpc_fitter_def_sha256`` or ``fit_tile_def_sha256`` of
build/release.txt), the change in function as an RTL difference against
the frozen RTL, and a test that shows it, if the bench does not. The block
answers with a patch file in ``eco/``, the RTL and test change as a patch in
``eco/`` that ``make`` applies to a copy, and the result's GDS, views and
sign-off report. On every patch the project checks:

* the bench with the patched RTL, and its equivalence with the patched
  layout's netlist (sign-off's ``equiv`` and ``rtl`` against the patched
  RTL, or against the released RTL for a patch that keeps the function);
* that the rebuilt start equals the release (the DEF's SHA-256);
* that no cell moved, was added or removed, and that every mask outside
  the patch's own is unchanged (the stage's comparison, and sign-off's
  ``[frozen]`` table with ``base_layers`` and ``layers``);
* the sign-off command on the result with the patch's configuration, and
  the stricter antenna rules, the density rules, the timing with the fill
  and the coupled noise on the reset nets.

A patch within a tile changes the tile's GDS and views, and the top is
then signed off again with the patched tile in all four places.

12.1 Masks
----------

A patch may change Metal1, Via1, Metal2, Via2 and Metal3, five of the 13
metal and via masks. A net that crosses the die needs one horizontal and
one vertical layer, which Metal3 and Metal2 give. The cells' pins lie on
Metal1, so the way into a pin may change Metal1 and Via1. Any higher layer
for the long runs would add its own mask and every cut below it. Via3 to
TopMetal2 therefore stay exactly as released, and the trial's sign-off
configuration holds them in its ``[frozen]`` table.

The tile's abstract obstructs Metal1 to Metal5, so a patch wire passes the
tile row only in the 40 um channels between tiles, the bottom strip and the
band over the tiles. A net whose released wire uses Via3 or a layer above
can't be routed again within these masks, and the stage stops on it.

12.2 Patch file
---------------

A patch is a text file in ``eco/`` with one edit a line. Lines that begin
with ``#`` are comments, and any other line that the stage can't read stops
it. Names are written as in the netlist or as the DEF escapes them. The
table gives the edits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edit
     - Meaning
   * - ``cut INST/PIN``
     - The pin leaves its net and is left open.
   * - ``join INST/PIN NET``
     - The pin joins ``NET``. A spare's input that is on a tie net leaves it
       first. A ``NET`` that does not exist is created, as a new net
       between spares. A pin on any other net must be cut first.

After the edits, every changed net with a load must have exactly one
driver, and no input that a ``cut`` opened may be left open. A buffer is
inserted by cutting the loads from their net, joining a spare buffer's
input to that net, and joining the loads to a new net on the buffer's
output.

12.3 Patch stage
----------------

The stage runs in four steps, each with its log in the result's ``logs/``
folder.

1. ``flow/common/patch_route.tcl`` reads the release's DEF and makes the
   edits on the database. Every net that no edit touches is then turned
   into a special net that holds its own shapes, so that the router can
   neither move nor rip it. The fill is taken out of this session, since
   the router would keep clear of it as of drawn metal. The changed nets
   lose their wires and are routed again from Metal1 to Metal3, with
   antenna violations cured by metal alone. A changed net that still
   breaks the antenna rules takes the nearest free spare diode
   (``spare_G_diode_K``) and is routed again, for up to three rounds, and
   the stage fails if one is left. It also
   fails on a marker that the router leaves, and if the router added or
   moved a cell or drew outside the masks. A marker at a spare's pin most
   often means that held wires hem the pin in, and a spare of another group
   may serve. Note that a diode helps only where the router joins it to the
   gate's wire on the failing layer or below. A spare gate at the foot of a
   long Metal2 run down a channel kept its violation on Metal2 with three
   diodes joined through Metal3 (run 024), and a spare set off the
   channel's line, whose wire turns onto Metal3 before the gate, serves
   there.
2. ``flow/common/patch_splice.py`` puts the routed changed nets into a copy
   of the release's DEF. Every other line of that DEF is kept as it stands.
3. ``flow/common/patch_finish.tcl`` removes each fill shape that a new wire
   or via comes closer to than the fill's spacing from drawn metal. No
   window is filled again, and fill on the masks above stays. It then
   checks the supplies, placement and constraints, counts the router's
   markers, the antenna violations of the changed nets and the library's
   slew, load and fanout limits that their pins break (each must be 0), logs
   the slack through each changed net and its slowest edge, and writes ``final.odb``, ``final.def``, ``final.v`` without fill
   cells, ``final.sdc``, the extraction at each corner and ``final.gds`` as
   the finish stage does.
4. ``scripts/patch_compare.py`` compares the result with the release. It
   compares the shapes of the top cell and its vias on every GDS layer and
   datatype, polygon for polygon, and the placement of every cell in the
   DEF. It writes ``reports/eco_patch.rpt`` with the edits, the nets
   routed, the fill removed, the masks that changed, the cells moved and
   the wall time. It fails on a moved, added or removed cell and on a
   changed mask outside Metal1 to Metal3.

The table lists the make targets.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Action
   * - ``top-eco-trial``
     - The layout below, then sign-off of the trial with
       signoff/rpc_fitter_eco_trial.toml. It stops at once when the result
       folder is not build/eco_trial/rpc_fitter, which that configuration
       reads
   * - ``top-eco-trial-layout``
     - Rebuilds or reuses the release, checks its DEF against
       eco/release.txt, applies eco/trial.patch into build/eco_trial/,
       times the release and the trial in both modes, and writes the
       trial's abstract and timing views
   * - ``top-eco-trial-checks``
     - Stricter antennas, density, timing with the fill and, after the
       trial's sign-off, coupled noise on the reset nets, on the trial
   * - ``top-eco-trial-views``
     - Abstract and timing views of the trial
   * - ``top-eco-release``
     - The release check alone
   * - ``top-eco-faults``
     - The release check on a wrong record and on the release's DEF with
       one line added, the stage on a patch whose net has wire on Metal4,
       and the comparison on a result with a moved cell and a Metal5 box;
       each must fail

The release check reads the line ``rpc_fitter_def_sha256 HEX`` of
eco/release.txt and stops the trial before the patch if the rebuilt
``final.def`` has another SHA-256, because a patch names cells and nets of
one layout. The value is recorded from the release run. eco/release.txt
holds release 1.3's value, for which the trial below was written.

12.4 Trial
----------

The trial patch (eco/trial.patch) is written for release 1.3 and runs at
commit 6350e85, whose ``make`` rebuilds release 1.3's layout; release
1.4's layout has other nets, and no patch was written for it. It puts a
spare buffer onto three nets in different units and a spare inverter pair
onto a fourth, each from a spare group about 1 mm away, so that the new
wires cross a good part of the die. One of them crosses the tile row
through the channel between tiles 1 and 2 to a group in the output
merger's strip under tile 2. Each net is driven by a register with over
6 ns of setup slack. The table gives the nets, their spares with the
place of the spare (from ``rpc_fitter_spares.txt``) and the slack through
the net before and after, on the flow's extraction with the fill (run 024).

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 9 9 9 9

   * - Net
     - Spares
     - Spare at x, y (um)
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ``g_layer[4].u_clusterer.write_data[9]``
     - ``spare_078_buf``
     - 1150.08, 1685.88
     - 6.104
     - 4.081
     - 0.175
     - 0.748
   * - ``u_coefficient_bus.slot_capture[77]``
     - ``spare_123_buf``
     - 1970.40, 86.94
     - 6.291
     - 4.686
     - 0.172
     - 0.592
   * - ``u_candidate_builder.g_layer[2].g_seed.u_seed.address_sequence[2]``
     - ``spare_199_buf``
     - 1229.76, 1617.84
     - 6.387
     - 4.246
     - 0.175
     - 0.797
   * - ``u_dispatcher.slot_cand_hits[118]``
     - ``spare_115_inv_0``, ``spare_115_inv_1``
     - 1803.84, 1391.04 and 1807.68, 1391.04
     - 6.176
     - 4.049
     - 0.167
     - 0.735

The patch routes 13 nets, the four tie nets that the spares' inputs left
among them, with 8.8 mm of wire on Metal2 and Metal3, and removes 439 fill
shapes on Metal2 and 291 on Metal3. Only Metal1 to Metal3 and their vias
and fill change, and no cell moves. The slowest edge on a patch net is
1.42 ns at the slow corner, on a register's output that now drives about
1 mm of wire. The library allows 2.5 ns, while the flow keeps its own
nets to 0.6 ns. The whole design's slack is unchanged in both modes. The
stage took 563 s, of which the route took 19 s. The stricter antenna rules,
the density rules, the timing with the fill and the coupled noise on the
reset nets pass on the trial. Its sign-off (run 024) passed every item
that ended, ``frozen`` and LVS among them; its DRC did not end in that run,
and a second DRC run in run 025 was stopped to leave the memory to ``make
signoff``, so the trial's DRC verdict is not known.
