..
   ---------------------------------------------------------------
   019_closure.rst : builds toward release 1.2
   ---------------------------------------------------------------

==============================================
Run 019: Builds toward Release 1.2
==============================================

1. Runs
=======

Run 019 is the series of top-level builds that decided release 1.2's RTL and
flow. Each is ``make handoff-layout THREADS=6`` into a build folder of its
own, followed by ``signoff run signoff/rpc_fitter.toml --only timing`` on the
finished layout. The tile was rebuilt with each change of the common flow
and stayed within +0.536 to +0.763 ns of setup slack. Builds are named by
letter below; the commits are those of main when each was started, with the
change under test on top.

Release 1.1 (run 017) met setup at the top by +0.020 ns at sign-off, on the
output merger's path from ``queue_count[1]`` to ``trk_data[48]``:

.. code-block:: text

   u_output_merger.queue_count[1]$_DFFE_PP0P_/CLK  3.8860  (launch through the merger's clock gate)
   rebuffer12510/Y (sg13g2_inv_4)      244.3 fF  0.2550
   rebuffer12497/Y (sg13g2_inv_4)       44.4 fF  0.3344
   _063632_/Y (sg13g2_nand4_1)          22.2 fF  0.4751
   rebuffer25958/X (sg13g2_buf_2)      236.2 fF  0.6351
   _073749_/Y (sg13g2_nor3_1)            6.5 fF  0.5322
   hold38840/X (sg13g2_dlygate4sd2_1)    6.4 fF  0.3664
   u_output_merger.trk_data[48]$_DFFE_PP0P_/D  10.5359, required 10.5560, slack 0.0201

Of its 6.65 ns of data, 2.6 ns sat in the five cells above, each a single
drive on a long net or a hold delay cell, and the rest in 44 cells of the
decode from the counts through the non-empty flags and the round-robin grant
into the 32-to-1 selection of 64-bit words. The launch clock came through the
merger's gated tree 0.32 ns after the capture clock of ``trk_data``.

2. Builds
=========

The table gives each build's change and sign-off's verdict on timing at the
slow (setup) and fast (hold) corners in the functional mode; the shift mode
was never the worst.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup (ns), where
     - Hold (ns)
   * - A
     - Merger flags and grant registered; loadless clock buffers removed;
       reset trees double spaced
     - -0.151, register file read (``address`` to ``read_value_q``)
     - +0.066
   * - B
     - A with the clock trunk of run 014
     - -0.428, register file read, 27 ends
     - -0.045, SRAM data inputs
   * - C
     - Merger selection registered one-hot, control on the free clock;
       slews bounded at 0.6 ns in every stage
     - -0.336, ``scan_in`` into tile 3 (between registers +0.003)
     - +0.057
   * - D
     - C with the clock trunk
     - -0.297, conditioner, 132 ends
     - -0.111, SRAM data inputs
   * - E
     - C with the slew bound only after the tree, and sign-off's extraction
       in the flow (run 018)
     - +0.014, clusterer ``take_slot`` into the candidate builder
     - +0.063
   * - F
     - E with setup timed on the fill's load in the routed stages
     - -0.049, ``scan_in`` into tile 2
     - -0.063, after the fix stage's clock edits
   * - G
     - F with the clusterer's head registered and buf_16 SRAM clock taps
     - -0.181, ``scan_in`` into tile 3 (between registers +0.082)
     - +0.089
   * - H
     - G with the tiles' clock pins delayed to the top's register median,
       and the fix stage's repeater rule
     - -0.062, ``stall_merger`` into a merger entry's clock gate
     - not measured
   * - I
     - H with the register file's read decode registered
     - -0.298, ``scan_in`` into tile 3
     - not measured
   * - J
     - I with nets into asynchronous reset pins double spaced
     - -0.167, ``scan_in`` into tile 3
     - +0.075
   * - K
     - J with each tile's scan pins under the tile (commit 5a0c021, the
       first release attempt, run 020)
     - -0.104, ``hit4_data[7]`` into ``hit_ready``; recovery -0.142 from
       ``rst_n``; slew 3.7 ns on a reset tree net
     - +0.097
   * - L
     - K's routed database with the fix stage's rules for slow nets,
       buffer runs and heavy loads (commit 239588a)
     - +0.104, ``stall_merger`` into the merger's clock gate
     - +0.097

Build E failed sign-off's slew limit at one SRAM data input (0.603 ns against
0.595 ns) and build F the capacitance limit at an SRAM data output (78.3 fF
against 64 fF); both are the first builds in which the flow's wires equal
sign-off's, and both limits pass in builds G to J and L. Builds H and I were
judged on setup alone. Every build rolled its near-critical paths anew: six
families of paths (the merger's selection, the register file's read, the
clusterer's head into the builder, the ports into the tiles, the hit inputs
and the stall into the merger's clock gates) took turns at the worst end
within about 0.3 ns of each other. Build L is release 1.2: the stages up to
``eco`` are build K's, rebuilt from the same inputs, and the fix stage's
rules close what K missed.

3. Causes and fixes
===================

*Slews.* In release 1.1 and build A, up to half of each near-critical path
was single-drive cells on long nets with slews of 1.2 to 2.0 ns at the slow
corner, against the library's 2.5 ns: the register file's read multiplexer
(a nor2_2 into 245 fF at 1.58 ns and an a22oi_1 into 162 fF at 1.72 ns), the
coefficient answer (a nand4_1 into 108 fF at 1.96 ns) and the merger's
selects (an inv_2 into 324 fF at 0.95 ns). The flow now bounds every net's
slew at 0.6 ns from the clock tree's repair on. Set before the tree, the
bound made the tree builder four levels deeper: the top's latency at the tree
stage rose from 1.77-3.05 ns to 2.67-3.96 ns and the register median from
3.14 to 4.21 ns (build C), which every port budget then paid; set after it,
the tree stage reads 1.48-2.87 ns.

*Extraction.* Build E is the first with run 018's extraction, which equals
sign-off's net for net. The flow had read a third of sign-off's wire
resistance, so its repair left long resistive nets that sign-off then found
slow.

*Fill.* With the fill counted as grounded metal, every one of the top's 200
worst ends of release 1.1 lost 0.010 to 0.293 ns (run 018). The routed stages
now extract each layout a second time with the fill that the finish stage
will draw, in the extraction's session only, and time setup and the clock
slew bound on it; hold keeps the extraction without fill, whose lighter load
is its worse case. On the tile the routed repair's setup slack, +0.536 ns,
equals the finished, filled layout's.

*The merger.* Registering the flags and the grant (build A) still left a
decode of 32 selects of 64 loads each between the grant and the selection.
The release selects the head entry with a registered one-hot word, one copy
for each quarter of the track word, loaded with its next-state value, and
the control registers take the stall as an enable on the free-running clock
instead of the merger's gated tree. No cycle is added and the locked bench
passes.

*Logic paths of other units.* Among the top's 20 worst ends in builds A to
G, two other paths were mostly logic. The clusterer's ``take_slot`` runs
through the slot multiplexer, the candidate search and back through the
group lookup into the builder's group registers (58 cells, no net over
56 fF in build E); the clusterer's head window and count are now registers
loaded with their next-state value. The register file's read runs from the
address through its decode into a multiplexer over registers spread across
the die; the address is now decoded in a cycle of its own (one clk cycle
more per register access, inside the cfg handshake).

*Fix stage.* In build F the stage met SRAM clock pins over the typical slew
bound on taps whose parent nets were full. Its rule then made the tap
buffer the largest, and elsewhere put a copy on the parent net beside the
SRAM; both slowed every sibling branch, and the flow's setup went from
+0.196 to -0.269 ns and hold at the slow corner to -0.066 ns. The rule now
puts a repeater of the leaf's size beside the slow pins on the leaf net
itself. Run again on build F's routed database it made eight repeaters at
the SRAM taps and left hold at +0.253 ns, as before the edits. The cause,
buf_8 SRAM taps driving the long way from the tree, was cured in build G
(buf_16), where the stage found no slow clock pin.

Build K missed three items at sign-off that no rule covered, each in a
class that earlier builds had shown too:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst reset_tree_1_15/A 3.695 ns (at most 2.507)
   fail recovery/func/slow_1p08V_125C: -0.14179 ns, rst_n to u_port_reset.stage2$_DFF_PN0_/RESET_B
   fail setup/func/slow_1p08V_125C: -0.10433 ns, hit4_data[7] to g_layer[4].u_hit_input.hit_ready$_DFF_PP0_/D

The reset tree's level-2 buffer drove eight buffers across 2 mm; the port
reset's input ran through 60 buffers in a row, each driving 3 to 50 fF, for
7.2 ns; and the hit input went through four buf_2, the last into 305 fF at a
0.97 ns edge. Three rules were added, each general: a buffer's net whose far
loads see an edge over 2.0 ns at the slow corner shares its loads with a
copy of the buffer placed among the far half; on a path that still fails
setup or recovery, a run of more than eight buffers keeps every other one;
and a cell whose output edge is over 0.6 ns on such a path takes a larger
size. Clock, port and reset tree buffers are kept out of the last two. On
build K's database the stage made these edits, besides three clock
repeaters and the listed diode:

.. code-block:: text

   slow net: reset_tree_2_0_net of reset_tree_2_0, 4.771 ns at a load, 4 of its 8 loads to split_0
   heavy load: load_slew50706 sg13g2_buf_2 -> sg13g2_buf_4, edge 1.029 ns at slow, on a path to
               g_layer[4].u_hit_input.hit_ready$_DFF_PP0_/D at -0.309 ns
   buffer run: 30 of 60 buffers in a row removed, from load_slew29109, on a path to
               u_port_reset.stage2$_DFF_PN0_/RESET_B at -0.227 ns

The stage's slacks are on the flow's extraction with the fill, hence lower
than sign-off's. A first version of the buffer-run rule took clock tree
buffers on the launch path into the count and was stopped before it
routed; clock nets are now excluded. Sign-off then passed timing and the
electrical limits on the result (build L).

*Clock trunk.* The trunk along the L (run 014, section 7) was built again on
the new RTL with the reset trees and the fill (builds B and D). Sign-off
measured it worse than the stock tree both times: by 0.277 ns of setup and
0.111 ns of hold on the first RTL, and on the second by 127 more failing
ends and 0.168 ns of hold (setup -0.297 against -0.336 ns, whose stock-tree
miss is one port path). Both failed hold at the SRAM data inputs, whose taps
the trunk's balance aims through its own estimates. The stock tree stays.

*Ports into the tiles.* Builds C, F and G miss setup only on ``scan_in`` into
tiles 2 and 3 in the functional mode, whose budget references the top's
register median: the tiles' clock pins arrived so early that their
registers led the top's median by up to 0.26 ns, on top of a 3.5 mm wire
from the test pins on the left edge. The tree stage now delays each tile's
clock pin until its arrival plus the tile's own insertion (1.15 ns) is
within 0.06 ns of the top's register median.

*Reset nets.* The reset trees route at double spacing. On sign-off's
fast-corner extraction their coupling fell from 2,166 fF to 195 fF and the
estimated coupled noise of the worst from 0.44 to 0.15 of the supply
(``make reset-coupling``, build G against release 1.1). The same check found
the buffered ties that hold the resets of unreset flops at up to 0.60 of the
supply at single spacing, against a limit of half the supply; nets into
asynchronous reset pins that span over 50 um now route at double spacing
too.
