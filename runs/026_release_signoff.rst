..
   ---------------------------------------------------------------
   026_release_signoff.rst : tap drivers, port clocks, release 1.4
   ---------------------------------------------------------------

=============================================================
Run 026: Tap Drivers, SRAM Leads and Port Clocks, Release 1.4
=============================================================

Run 025 left release 1.4 open on the top's spare reach (212.6 um against
200 um). The mend (no spare group set on a cell that global placement left
over a macro) moves every placement after it, and its layout lost the setup
margin. This record covers the analysis of that layout, the flow changes
that followed, each judged on the stage that it changes, and the ``make
signoff`` run of the result. The RTL, the constraints and the tile are those
of run 025.

1. The layout of the spare mend
===============================

The head of main (commit 20eca08, the spare mend of 448f49c) was laid out
again in a fresh clone with an empty top build folder, and its final DEF
reproduced run 025's second layout. Sign-off's timing, clock items and
``make top-clocks`` were run on it:

.. code-block:: text

   slack         setup +0.113 ns  trk_ready -> u_stall.stall_tile[0]
   port_skew     0.64415 ns (at most 0.5), g_layer[0].u_hit_input.count[0]$_DFF_PP0_/CLK at 3.957,
                 mean 3.313; 41 of 571 port registers over
   top-clocks    FAIL sram_lead: g_layer[2].u_clusterer.u_store.u_macro/A_CLK leads by 0.715 ns
                 FAIL sram_lead: u_coefficient_table.g_macro[2].u_sram.u_macro/A_CLK leads by 0.723 ns

The setup end is the stall copy for tile 0, 1.3 mm along the bottom edge
from ``trk_ready``. Its path held three repeaters with 0.28 to 0.29 ns edges
(a buf_2 at 0.40 ns on 389 um), under the fix stage's margin threshold of
0.30 ns.

The two clock misses have one cause. The tree stage hangs each SRAM's
clock tap (a buf_16) on the first tree net early enough, and the tree
builder had sized that net's buffer for its own branches. Four taps stood on
one buf_2 net of 430 um (``clknet_10_6_0_clk``), two on another buf_2, and
two more on buf_2 nets alone. The buffer took 0.46 ns, the taps came out
late, and the branch below it, which holds the input registers of layers 0
and 1, came 0.6 ns after the port registers' mean. In run 025's released
layout the taps had stood on buf_8 and buf_16 nets.

2. Changes
==========

Each change was judged on a sign-off run of the layout's timing and clock
items (``--only parasitics,slack,clocks``) and on ``make top-clocks``, and
only the stages that it touches were redone. The table gives them in order.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Commit
     - Change
     - Result
   * - 20eca08
     - The spare mend, as run 025 left it
     - setup +0.113 ns; port skew 0.644 ns, 41 of 571 over; SRAM leads
       0.715 to 1.226 ns, two under 0.75
   * - f7ce3c0
     - Fix stage: the margin rule takes repeaters with edges over 0.25 ns
       (was 0.30); the fix stage only
     - setup +0.186 ns (``trk_ready`` to ``trk_data[49]``); the three
       repeaters of the tile 0 stall copy took the next size
   * - 246f55f
     - Fix stage, second pass: an SRAM tap under 0.9 ns of lead takes its
       input from the tree net above, while the arrivals there promise a
       lead nearer 1.0 ns
     - setup +0.194 ns, hold +0.085 ns; table SRAM 2's tap moved up; port
       skew 0.596 ns (the buf_2 lost one tap's load); layer 2's store stayed
       at 0.775 ns in the flow, since the net above promised 1.23 ns
   * - 12af292
     - Tree stage: a tree buffer that drives a tap takes the tap's size
       (buf_16), before and after late taps move up; from the tree stage on
     - setup +0.237 ns, hold +0.061 ns; port skew 0.523 ns, one register
       over (``u_output_merger.track_sent``); SRAM leads 0.980 to 1.267 ns,
       four over 1.25
   * - 6fdac4b
     - Fix stage: an SRAM leading by more than 1.1 ns takes buf_4 delay
       buffers in front of its clock pins; a port register more than
       0.35 ns after the mean (flow's wires) takes its clock from the net
       above its leaf where its setup and hold allow
     - the release, section 3

Two rules for the routed ``eco`` stage were tried on the route database in
a probe and not committed: sizing the slow tree buffers on the paths of late
SRAMs and port registers, and moving late leaves up the tree before repair.
One size step on the four-tap buffer would have taken another SRAM to
1.29 ns, and the leaf moves, timed on estimated wires after each move, made
other port registers later by up to 0.2 ns, so they did not converge.

3. Run
======

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 65b83a6. Its build folder was a copy of the one in which the
changes above had been judged: the tile's stages and the top's up to
placement came from the layout of 20eca08, and the top's tree, route and
``eco`` stages from that of 12af292, and make redid only the top's ``fix``
stage and what follows it, since the stages are redone on a change of their
inputs' content. The first run of the ``fix`` stage at 6fdac4b stopped in
its summary report, after its edits, because the new rule's slack helper
had taken the name of the timer's own ``worst_slack``; commit 65b83a6
renamed it, and the stage ran again. The layout stages took 28 minutes and the
steps 132, and ``make signoff`` ended with status 1, on ``reset-coupling``.

.. code-block:: text

   tile-signoff         PASS   11.4 min
   antenna-top          PASS   31.6 min
   antenna-tile         PASS    3.5 min
   floorplan            PASS    1.9 min
   spares               PASS    0.1 min
   sram-inputs          PASS    0.0 min
   gds-layers           PASS    0.2 min
   check-faults         PASS    1.2 min
   density              PASS   47.3 min
   gate-fsm             PASS    0.1 min
   gate-faults          PASS    0.1 min
   bench                PASS    1.9 min
   gate-scan            PASS    0.1 min
   fill-timing          PASS    0.4 min
   top-signoff          PASS  105.8 min
   reset-coupling       FAIL    0.5 min
   extraction           PASS    0.6 min
   top-clocks           PASS    0.8 min
   top-flat             PASS    1.1 min
   top-flat-fault       PASS    1.4 min
   handoff-tile         PASS    3.1 min
   equiv                PASS    3.0 min
   handoff-top          PASS   14.1 min
   handoff-faults       PASS    0.3 min

The layout record (build/release.txt) gives commit 65b83a6, layout threads
6 and these hashes:

.. code-block:: text

   fit_tile_def_sha256   11a4031004e8d1f9c08fb2bb76e75455276bb408c33fb5d11be6587b09c5a13d
   rpc_fitter_def_sha256 879e9e099fac2c4115afca4ee679f061468b8b61776cc85da84329a3fee0a4c6

The tile's final DEF equals release 1.3's and run 025's. The fix stage's
edits (runs/reports/fix_edits_026.txt) were three clock-leaf repeaters, two
port registers moved to the net above their leaf (``track_sent`` by
0.179 ns, one input register of layer 0 by 0.222 ns; five more of layer 0
at 0.351 ns stayed, since their fast hold slack was under the gain), three
margin upsizes, four slow macro inputs, two listed diodes and, in the
second pass, eleven buf_4 delay buffers in front of seven SRAMs.

4. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

The spares now pass at the top with 219 groups, 2.26% of the standard-cell
area and a worst reach of 184.1 um (mux), and in the tile as before
(112.4 um). Sign-off's port skew is 0.358 ns (``track_sent``, bound 0.5)
and ``make top-clocks`` gives SRAM leads of 0.918 to 1.057 ns. Every own
check passes but one, and every planted fault fails as planted. The coupled
noise estimate on the reset nets fails on one net:

.. code-block:: text

   net                  driver                           Cg fF    Cc fF   Rd ohm  tr ps  noise  limit  margin
   reset_tree1_0_8_net  reset_tree1_0_8 (sg13g2_buf_16)  335.22   410.82     112    9.0  0.522   0.50  -0.022
   net25718             rebuffer25718 (sg13g2_inv_4)      76.77    33.13     444   11.8  0.268   0.50   0.232
   reset_coupling: FAIL, 1 of 3083 reset nets

The net belongs to the core reset tree, whose drivers already are the
largest buffer; its coupled capacitance exceeds its capacitance to ground,
and the estimate takes every neighbour as switching together at the
design's fastest edge. Run 025's layout had its worst reset net at 0.473.
The mend (a second driver for such a net in the reset tree stage, or wider
spacing from its neighbours) needs another layout and top sign-off, which
did not fit in this run, so the miss stands in signoff/pending and release
1.4 is not signed off. ``signoff run --release`` was not run on this
layout; run 025's layout passed it at both levels, and the tile is
unchanged.

5. Figures
==========

The table gives the figures of release 1.4 beside those of run 025's
layout and of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 (run 026)
     - Run 025's layout
     - Release 1.3 (run 023)
   * - Top setup, slow; hold, fast (sign-off)
     - +0.238 ns, +0.055 ns
     - +0.252 ns, +0.078 ns
     - +0.204 ns, +0.069 ns
   * - Top shift mode, setup slow, hold fast
     - +5.083 ns, +0.055 ns
     - +5.092 ns, +0.078 ns
     - +4.742 ns, +0.069 ns
   * - Timing with fill, least slack; top setup, slow
     - +0.062 ns; +0.159 ns
     - +0.062 ns; +0.172 ns
     - +0.101 ns; +0.176 ns
   * - Sign-off port skew of ``clk``, slow
     - 0.358 ns
     - 0.383 ns
     - not recorded here
   * - SRAM clock lead over the top's register median, slow
     - 0.918 to 1.057 ns
     - 0.904 to 1.207 ns
     - 0.728 to 0.943 ns
   * - Clock latency and skew of ``clk``, slow; slew, typical
     - 3.173 ns, 1.164 ns; 87.2 ps
     - 3.781 ns, 0.843 ns; 85.5 ps
     - 3.543 ns, 0.654 ns; 81.4 ps
   * - Flat whole design, setup slow, hold fast
     - +0.237 ns, +0.055 ns
     - +0.163 ns, +0.078 ns
     - +0.202 ns, +0.069 ns
   * - Static IR drop at the top; power
     - 0.093%; 219.8 mW
     - 0.082%; 220.7 mW
     - 0.077%; 208.1 mW
   * - Reset nets, worst coupled noise
     - 0.522 of the supply (3,083 nets)
     - 0.473 (3,095 nets)
     - 0.323 (2,857 nets)
   * - Spares at the top: groups, share, worst reach
     - 219, 2.26%, 184.1 um
     - 230, 2.31%, 212.6 um
     - 228, 2.63%, 186.5 um

6. Not run
==========

``signoff run --release`` was not run on run 026's layout. The layout was
not built from an empty build folder at commit 65b83a6, so its final DEF
hash is not confirmed by a second build. ``make top-congestion`` was not
run. The trial patch still belongs to release 1.3 (commit 6350e85) and was
not made on release 1.4. CI ran on clean clones with an empty HOME: 16 of
16 steps on 12af292 (20 minutes at ``THREADS`` = 6) and on the commit of
this record (21 minutes at ``THREADS`` = 14).
