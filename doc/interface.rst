..
   ---------------------------------------------------------------
   interface.rst : ports, words, registers and ordering rules
   ---------------------------------------------------------------

=====================================
RPC Cluster Timing Fitter: Interface
=====================================

This document gives everything that is seen at the ports and registers of
``rpc_fitter`` and of its partition ``fit_tile``. A testbench can be written
from it and from the arithmetic in the specification (section 4 to 8 of
*RPC Cluster Timing Fitter: Specification*). All values are two's complement
where a field is called signed.

1. Top-level ports
==================

The top level has the ports below. ``N`` is the layer, 0 to 5.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Compute clock, up to 137 MHz (7.30 ns)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - Slow-control clock, up to 40 MHz, in any phase relation to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``cfg_clk`` domain, active low
   * - ``hitN_data``
     - in
     - 32
     - ``clk``
     - Hit word, or window number on an end marker
   * - ``hitN_end``
     - in
     - 1
     - ``clk``
     - The transfer is the end marker of a bunch window
   * - ``hitN_valid``
     - in
     - 1
     - ``clk``
     - Transfer offered
   * - ``hitN_ready``
     - out
     - 1
     - ``clk``
     - Transfer accepted when ``hitN_valid`` is also 1; driven by a register
   * - ``trk_data``
     - out
     - 64
     - ``clk``
     - Track word
   * - ``trk_valid``
     - out
     - 1
     - ``clk``
     - Track word offered; driven by a register
   * - ``trk_ready``
     - in
     - 1
     - ``clk``
     - Serializer accepts the track word
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is 1
   * - ``reg_err``
     - out
     - 1
     - ``cfg_clk``
     - Access refused, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode: reset synchronizers bypassed; 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - 
     - Scan chain outputs; chains 0 to 7 are the top's, chains
       8 + 4t to 11 + 4t are those of tile t

Valid/ready streams follow the usual rule: a transfer happens on a rising
``clk`` edge at which both are 1. Once ``hitN_valid`` or ``trk_valid`` is 1,
the word and the valid stay unchanged until the transfer.

2. Hit stream
=============

A hit transfer (``hitN_end`` = 0) carries one strip hit. An end marker
(``hitN_end`` = 1) closes the current bunch window of that layer and carries no
hit.

The hit word carries the fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:26
     - ``strip``
     - Strip number, 0 to 63
   * - 25:13
     - ``time_a``
     - Arrival time at end A, unsigned, 100 ps bins
   * - 12:0
     - ``time_b``
     - Arrival time at end B, unsigned, 100 ps bins

The end marker's word carries the TDC window number in bits 7:0. Bits 31:8 are
ignored. Window numbers increase by one from window to window and wrap from
255 to 0.

Within a window the strips of a layer must arrive in increasing order. A hit
whose strip is not above the strip of the last kept hit of the same window
is dropped and counted in ``ORDER_DROPS_N``.

2.1 Acceptance
--------------

``hitN_ready`` is 0 while ``rst_n`` is low, while the ``clk`` domain leaves
reset, and while ``RUN`` is 0 and layer N is stopped (see 2.3). A layer may
also hold ``hitN_ready`` at 0 for back-pressure (a full cluster ring or a
stalled pipeline). No layer waits for another layer to accept a transfer, except
as described in 2.3.

2.2 Start after reset
---------------------

After ``rst_n``, each layer discards its transfers up to and including its first
end marker, whose window number it records. Discarded transfers are not
counted. The first complete window that a
layer keeps is the one after that marker. A layer that has discarded up to a
marker is called synchronized.

A window is fitted only when all six layers have closed a window of the same
number. A layer drops its oldest waiting window (closed, and neither fitted nor
dropped yet) and counts it in ``WINDOW_DROPS`` once another synchronized layer
can no longer close a window of that number. That is the case when the other
layer's oldest waiting window is ahead of it, or when the other layer has no
waiting window and its last end marker, the synchronizing one included, carries
the same number or one ahead of it. A number a is behind a number b, and b ahead
of a, when b - a modulo 256 is from 1 to 127 (serial number arithmetic). The
drop does not wait for the next window of the other layers. Layers therefore
realign by themselves after a reset of the fitter alone, and a window is never
built from two different bunch windows.

2.3 Stopping with RUN
---------------------

When ``RUN`` is cleared, each layer keeps accepting until all six layers have
closed the same window and none of them has accepted part of a later window.
The target window is the largest over the layers of the last closed window
number, counting a layer that has accepted a hit of a later window as being one
window further. A synchronized layer stops accepting after the end marker of
the target window. A layer that has not yet accepted any transfer since reset
stays stopped, and one that is still discarding continues until its first end
marker and then on to the target window, which counts that marker.
``STATUS.DRAINED`` is 1 once every layer is stopped and the pipeline
holds no window, candidate or track word. Setting ``RUN`` again resumes every
layer at the next window, so no window is ever split by a stop.

If the detector stops sending before the target window is closed on every
layer, ``DRAINED`` stays 0 until ``rst_n``.

3. Track stream
===============

One track word leaves for every candidate that was fitted. Words leave in the
order in which the tiles finish them, which can differ from the order of the
candidates. Each word carries the low bits of its window number and its
candidate index, so that it can be identified.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``intercept``
     - Signed position at radius 0, position units
   * - 47:32
     - ``slope``
     - Signed slope, position units per 256 radius units
   * - 31:16
     - ``time``
     - Signed crossing time, 100 ps bins
   * - 15:10
     - ``mask``
     - Layers used by the final fit
   * - 9
     - ``refit``
     - 1 if a hit was dropped and the candidate fitted again
   * - 8:4
     - ``index``
     - Candidate index: the seed's cluster index in the seed layer's window
   * - 3:0
     - ``window``
     - Window number, bits 3:0

``trk_valid`` is 0 while ``rst_n`` is low. A word that was offered when
``rst_n`` fell is lost.

4. Register port
================

The register port runs on ``cfg_clk``. A request starts at a rising edge at
which ``reg_req`` is 1 and no request is in progress. ``reg_we``,
``reg_addr`` and ``reg_wdata`` must be stable from that edge until the
acknowledge. ``reg_ack`` is then 1 for exactly one cycle, with ``reg_rdata``
(reads) and ``reg_err``. A request ends with its acknowledge cycle. If
``reg_req`` is still 1 at the next edge, that edge starts the next request.
``reg_rdata`` is 0 on writes and on refused reads.

An access takes 5 to 8 ``cfg_clk`` cycles at the nominal clocks, from the
edge that starts it to the end of its acknowledge cycle, and fewer while the
``clk`` domain is in reset, because every register but the port's own lives
in the ``clk`` domain behind a handshake crossing.

``reg_err`` is 1 when:

* the address is not in the map, or a read-only register is written;
* ``rst_n`` is low or the ``clk`` domain is leaving reset;
* a settings register or the coefficient table is written, or the table is
  read, while ``STATUS.DRAINED`` is 0. The access then has no effect.

While ``cfg_rst_n`` is low, ``reg_ack`` is 0 and no request starts.

5. Registers
============

Every register is 32 bits wide. Unused bits read as 0 and are ignored on
write. Settings return to their defaults on ``rst_n``. Counters saturate at
65535 and clear on ``rst_n``. A counter read during traffic may lag the ports
by a few ``clk`` cycles, and counts are exact once ``DRAINED`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Default
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x52504346
     - Block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``RUN``: accept hits. Always writable
   * - 0x0002
     - ``STATUS``
     - RO
     - 
     - Bit 0 ``DRAINED`` (2.3), 0 while ``RUN`` is 1; bit 1 ``RUN``, equal to
       ``CONTROL.RUN``
   * - 0x0003
     - ``CLUSTER_WINDOW``
     - RW, S
     - 5
     - Bits 7:0, largest time difference between adjacent hits of a cluster
   * - 0x0004
     - ``ROAD_STRIPS``
     - RW, S
     - 1
     - Bits 1:0, road half-width in strips
   * - 0x0005
     - ``ROAD_POSITION``
     - RW, S
     - 64
     - Bits 11:0, road half-width in position units
   * - 0x0006
     - ``RESIDUAL_CUT``
     - RW, S
     - 32
     - Bits 15:0, largest residual kept without a refit
   * - 0x0010 + N
     - ``VELOCITY_N``
     - RW, S
     - 64
     - Bits 7:0, unsigned propagation factor of layer N
   * - 0x0018 + N
     - ``OFFSET_N``
     - RW, S
     - 0
     - Bits 12:0, unsigned time offset of layer N
   * - 0x0020 + N
     - ``RADIUS_N``
     - RW, S
     - see 5.1
     - Bits 11:0, signed radius of layer N about the reference radius
   * - 0x0030 + N
     - ``ORDER_DROPS_N``
     - RO
     - 0
     - Hits dropped on layer N for strip order
   * - 0x0038 + N
     - ``CAP_DROPS_N``
     - RO
     - 0
     - Clusters dropped on layer N beyond 32 in a window
   * - 0x0040
     - ``SEED_DROPS``
     - RO
     - 0
     - Seeds with fewer than three layers in the road
   * - 0x0041
     - ``WINDOW_DROPS``
     - RO
     - 0
     - Windows dropped by alignment (2.2)
   * - 0x0042
     - ``TRACKS``
     - RO
     - 0
     - Track words sent, modulo 65536
   * - 0x1000 to 0x11FF
     - ``TABLE``
     - RW, S
     - none
     - Coefficient table, word k of row m at 0x1000 + 8m + k

Access S marks the settings: their writes need ``DRAINED``, as do all table
accesses.

5.1 Radius defaults
-------------------

``RADIUS_0`` to ``RADIUS_5`` reset to -320, -192, -64, 64, 192 and 320.

5.2 Coefficient table
---------------------

Row m (0 to 63) holds the weights for layer mask m, 256 bits as eight 32-bit
words. Word k holds row bits 32k+31 to 32k. The row holds, for each layer L,
three signed 14-bit weights:

.. list-table::
   :header-rows: 1

   * - Row bits
     - Weight
   * - 14L+13 : 14L
     - intercept weight ``wa_L``
   * - 84+14L+13 : 84+14L
     - slope weight ``wb_L``
   * - 168+14L+13 : 168+14L
     - time weight ``wt_L``
   * - 255 : 252
     - unused, read as written

The table has no reset and keeps its contents through both resets, except that a
table write that is in progress when ``rst_n`` falls may leave that row
undefined. Every table write also makes the tiles fetch the row again for their
next candidate.

6. Where requests meet
======================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Settings write while candidates are in flight
     - Refused with ``reg_err``; no candidate ever sees a setting change
       between its passes
   * - Table write or read during traffic
     - Refused with ``reg_err``
   * - Table write while drained, then a candidate with that mask
     - The candidate uses the new row, even if a tile held the old one
   * - ``CONTROL`` write while traffic flows
     - Accepted; clearing ``RUN`` starts the stop of 2.3
   * - Cluster store: clusterer writing and builder reading
     - Always different windows of the ring; a layer whose ring is full holds
       ``hitN_ready`` at 0
   * - ``rst_n`` alone, during traffic
     - Candidates, windows and track words in flight are lost; settings
       return to defaults; table contents are kept; an access in progress is
       answered with ``reg_err``, except one acknowledged in the first two
       ``cfg_clk`` cycles after the fall, which carries its normal answer
   * - ``cfg_rst_n`` alone
     - An access in progress is abandoned without acknowledge; the ``clk``
       domain and its settings are unchanged (a write whose request had
       already crossed may have taken effect)
   * - Both resets together
     - Both of the above
   * - Access in the first ``cfg_clk`` cycle after ``cfg_rst_n`` ends
     - Served normally
   * - Access in the first ``cfg_clk`` cycle after ``rst_n`` ends
     - Answered with ``reg_err`` until the ``clk`` domain has left reset,
       then served
   * - Hit offered in the first ``clk`` cycle after ``rst_n`` ends
     - Not accepted (``RUN`` is 0)

7. Resets
=========

``rst_n`` must stay low for at least 5 ``cfg_clk`` cycles and 8 ``clk``
cycles (125 ns at the nominal clocks). ``cfg_rst_n`` must stay low for at
least 4 ``cfg_clk`` cycles and 4 ``clk`` cycles (100 ns). These lengths let the
synchronizers of both domains and the request handshake see the reset before
it ends. Both clocks must run during a reset.

Inside the ``clk`` domain, ``hitN_ready`` and ``trk_valid`` clear as soon as
``rst_n`` falls. The rest of the top enters reset two ``clk`` edges later, at a
clock edge, so that an SRAM never sees its inputs change between edges, and
the tiles one edge after that. The port logic leaves reset two ``clk`` edges
after ``rst_n`` rises, the rest of the top four and the tiles five. ``RUN`` is
0 after the reset, so no hit is accepted until it is set.

7.1 Reset in test mode
----------------------

With ``test_mode`` at 1, ``rst_n`` bypasses the synchronizers and the tile
reset copies and reaches every ``clk`` register that has a reset at once. A
pulse of 2 ns or more then clears the ``clk`` domain as a full reset does,
even when it begins and ends between two ``clk`` edges: ``hitN_ready`` and
``trk_valid`` are 0 while it lasts, no candidate, window or track word that
was in flight leaves afterwards, settings return to their defaults and the
table keeps its contents. ``test_mode`` must change only while ``rst_n`` is 1
and no sooner than 8 ``clk`` edges after ``rst_n`` rose, so that the
synchronizers hold 1 again when they take over.

8. Partition ``fit_tile``
=========================

``fit_tile`` fits candidates sent by the top. Every input but ``stall`` is
captured in a register inside the tile, and every output leaves a register.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Compute clock
   * - ``rst_n``
     - in
     - 1
     - Reset from the top's synchronizer
   * - ``stall``
     - in
     - 1
     - Freezes every register of the tile in the next cycle
   * - ``fit_cand_valid``
     - in
     - 1
     - A candidate for this tile
   * - ``fit_cand_hits``
     - in
     - 138
     - Six hits, layer L at bits 23L+22 to 23L: position (12) above time (11)
   * - ``fit_cand_mask``
     - in
     - 6
     - Layers present
   * - ``fit_cand_tag``
     - in
     - 13
     - Window number (12:5) and candidate index (4:0)
   * - ``fit_cand_reuse``
     - in
     - 1
     - Take the weights from the tile's held word, not from the bus
   * - ``fit_word_valid``
     - in
     - 1
     - A weight word for this tile
   * - ``fit_word_refit``
     - in
     - 1
     - The word answers a refit request of context ``fit_word_context``
   * - ``fit_word_context``
     - in
     - 3
     - Context of a refit word
   * - ``fit_word``
     - in
     - 252
     - Row bits 251 to 0
   * - ``setting_cut``
     - in
     - 16
     - ``RESIDUAL_CUT``
   * - ``setting_radius``
     - in
     - 72
     - ``RADIUS_0`` to ``RADIUS_5``, layer L at bits 12L+11 to 12L
   * - ``refit_valid``
     - out
     - 1
     - Refit request
   * - ``refit_context``
     - out
     - 3
     - Context that waits for the word
   * - ``refit_mask``
     - out
     - 6
     - Mask of the refit
   * - ``res_valid``
     - out
     - 1
     - A result
   * - ``res_tag``
     - out
     - 13
     - Tag of the candidate
   * - ``res_mask``
     - out
     - 6
     - Final mask
   * - ``res_refit``
     - out
     - 1
     - The candidate was fitted twice
   * - ``res_intercept``, ``res_slope``, ``res_time``
     - out
     - 16 each
     - Results
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Four scan chains

A first-pass candidate that is not a reuse arrives with its word in the same
cycle (``fit_word_valid`` = 1, ``fit_word_refit`` = 0). That word becomes the
context's word and the tile's held word. A reuse candidate copies the held
word, and may follow the word that it reuses in the next cycle. A refit word
replaces only the word of its own context. A refit word and a reuse candidate
can arrive in the same cycle. The top sends a candidate only to a tile with a
free context (8 contexts a tile) and never sends a reuse after a table write
until the tile has received a new word.

``refit_valid`` and ``res_valid`` are one-cycle pulses, counted in unstalled
cycles: a pulse that is present when ``stall`` rises stays on the port until the
stall ends and is then taken once.

Between pulses, ``refit_context`` and ``refit_mask`` hold the fields of the
last refit request, and ``res_tag``, ``res_mask``, ``res_refit`` and the three
results hold those of the last result. ``res_tag`` is the whole
``fit_cand_tag`` of the candidate, although the track word keeps only its
window bits 8:5. Every output is 0 as soon as ``rst_n`` falls, before any
clock edge. In test mode the tile's ``rst_n`` follows the top's pin (7.1), so
a pulse between two edges clears the tile as a longer reset does.
