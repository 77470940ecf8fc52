..
   ---------------------------------------------------------------
   design_review.rst : faults found in the plan and their fixes
   ---------------------------------------------------------------

=========================================
RPC Cluster Timing Fitter: Design Review
=========================================

1. Scope
========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading followed. Each finding below
is a case that fails on the plan as first written. The fix is now part of the
specification, and the last column names the bench run (``+test=NAME``), check
or flow step that covers it. Where the cover is not yet in place, the column
says so.

2. First review
===============

The table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stall was registered at the top and again at every tile input, so
       with ``trk_ready`` low for one cycle the top froze a cycle before the
       tiles; a result present only in that cycle was lost and the next one
       taken twice
     - high
     - ``stall`` is the one tile input not registered in the tile; the top's
       copy beside each tile is the only stage and drives the tile's clock
       gates
     - ``backpressure`` run (single-cycle drops, every word once and
       bit-exact); flat timing of the stall to every tile gate enable at both
       corners (``make top-flat``, runs/011_top_route.rst)
   * - R2
     - Rewriting row 0x3F during full-mask traffic takes eight writes, so a
       candidate could read half-old weights, and tiles kept the old word
       while 0x3F candidates kept coming
     - high
     - Settings and table writes need ``RUN`` at 0 and an empty pipeline, else
       ``reg_err``; every table write clears the held-word record
     - ``registers`` run (write during traffic refused, results unchanged;
       write while drained used by the next candidate, also where a held word
       would have been reused)
   * - R3
     - Eight two-strip clusters a layer take 17 transfers a window, so the
       builder got 0.47 seeds a cycle and the sustained run measured the input
     - medium
     - The seed rate is n/(h+1); the sustained run uses single-strip clusters,
       equal on all layers
     - ``workload`` run; two-strip rate checked in ``limits``
   * - R4
     - With 8 lane cycles for a refit the array gave exactly 0.8 candidates a
       cycle, and fill, drain or a refit share of 0.255 gave 794 to 797
     - high
     - A refit takes the three sums only (3 lane cycles), so a refitted
       candidate takes 7 and the array gives 0.84; the run counts the steady
       span and makes exactly every fourth candidate refit
     - ``workload`` run (``candidates_per_kcycle``, ``refit_permille``)
   * - R5
     - 64 clusters on one layer overran the 32 slots of a window into the
       window being read, so both SRAM ports met on one address
     - high
     - The first 32 clusters of a window are kept, the rest dropped and counted,
       in RTL and model alike
     - ``limits`` run (33 and 64 clusters with the ring full)
   * - R6
     - Strips 10, 30, 12 on one layer gave an unsorted list, so the builder
       missed strip 12 for a seed at 12
     - medium
     - A hit whose strip is not above the last kept strip is dropped and
       counted
     - ``limits`` and ``random`` runs
   * - R7
     - One waiting context per tile left the lanes idle for the 6-cycle refit
       round trip, giving 0.59 candidates a cycle
     - high
     - Contexts per tile, a new first pass whenever lanes are free; see also
       R11
     - ``workload`` run
   * - R8
     - Hold was timed only at the fast corner, but the SRAMs' hold times are
       largest at the slow corner (about 1.05 ns on ``A_DIN``)
     - high
     - Setup and hold at both corners with 5% derates; SRAM inputs buffered
       for hold at the slow corner; fast corner with the m55C SRAM views
     - sign-off slack items for hold in both modes at both corners, and the
       flat timing (runs/011_top_route.rst)
   * - R9
     - The first outline left 1,030 um of core under the notch for 1,040 um of
       strips, and 14 um2 a cell undercounted scan flip-flops
     - medium
     - The outline is derived from the stack of strips at 18 um2 a cell, and
       again from the first synthesis
     - floorplan check in CI; sign-off placement and macros
   * - R10
     - A seed at strip 62 with 31 clusters before the road cost about 28 extra
       reads, so the latency reached about 73 cycles
     - medium
     - The clusterer keeps a strip map of each window in its ring; each
       search starts at the first record in the road of the window's first
       seed and ends once the records of the seed's road have landed
     - ``latency`` run, crowded windows

3. Findings of this project
===========================

The plan's figures were recomputed against the pipeline as built. These
findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Four contexts a tile do not cover the time that a candidate holds one.
       A credit is out from dispatch (about 5 cycles to the tile) through the
       first pass (about 11), the refit round trip and pass (about 17 more
       for one in four) and the merger (about 3), about 28 cycles on average.
       At 0.21 candidates a cycle per tile that needs 5.9 contexts, and four
       contexts give at most 4 x 4 / 28 = 0.57 candidates a cycle
     - high
     - Eight contexts a tile and eight credits; the credit returns when the
       result leaves the merger's queue for that tile. The build has three
       lanes (runs/006_lane_count.rst), which halves the rate per tile; the
       eight contexts were kept, since the RTL works only with eight
     - ``workload`` run
   * - R12
     - A result that left a tile was counted free at once, while the merger
       could hold several results of that tile behind the output; with four
       tiles finishing together its queues could overflow
     - medium
     - The merger keeps a queue of eight results a tile, and the credit of a
       candidate returns only when its result leaves that queue
     - ``backpressure`` and ``workload`` runs

4. Second review
================

A second reading of the plan gave six cases. Each held for the plan as
written. The table gives the decision taken.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The road and the fit use position along the strip, but the lists are
       sorted by strip: a seed at strip 10, position 500, missed the cluster
       at strip 60, position 505, or the full search cost 30 reads a seed
     - high
     - The road is defined on strip and position together, and the record
       carries its strip, so the strip-ordered search from the first record
       of the strip road is complete
     - ``limits`` run (a cluster near in position but outside the strip road
       is not chosen)
   * - S2
     - One first-pass and one refit word register per tile: a waiting
       candidate's word was overwritten by the next candidate's, or a second
       refit's
     - high
     - Each context holds its own word; a reuse copies the held word into the
       context; a refit word replaces only its own context's word
     - ``random`` and ``workload`` runs (mixed masks, several refits in
       flight)
   * - S3
     - A serializer that raises ``trk_ready`` only after ``trk_valid`` saw the
       stall active from the start and the chip hung
     - high
     - The stall is ``trk_valid`` and not ``trk_ready``, registered; the
       output skid buffer holds two words
     - ``ready_after_valid`` run
   * - S4
     - After ``rst_n`` with the detector running, one layer closed window 8 as
       its first and another window 7, and windows stayed one apart for good
     - high
     - End markers carry the window number; each layer discards up to its
       first marker after reset, and the builder drops a head that another
       layer has passed, by a later head or by the marker it synchronized on,
       until all six numbers agree
     - ``realign``, ``resets`` and ``drain`` runs
   * - S5
     - The asynchronous assertion of ``rst_n`` could change SRAM address and
       enables between clock edges and corrupt table rows that are meant to
       survive the reset
     - high
     - Inside the ``clk`` domain the reset asserts at a clock edge, two edges
       after ``rst_n``; registers that drive SRAM pins have no reset, so an
       access that started completes with stable inputs. Only ``hitN_ready``
       and ``trk_valid`` clear at once
     - not shown by RTL simulation; recovery and removal of the internal
       reset are timed at sign-off. ``make top-sram-inputs`` checks the
       layout: every register that reaches an SRAM input through buffers
       alone is unreset, the rest of each input's cone is reset only from the
       core reset, and no port reaches a pin
   * - S6
     - Clearing ``RUN`` while one layer had closed window 7 and another had
       not left the window open for good, so every write got ``reg_err``
     - high
     - On a stop each layer keeps accepting until all six have closed the same
       window, then stops; ``STATUS.DRAINED`` reports it
     - ``drain`` run

5. Closure findings
===================

Closing the design against its limits showed faults of the plan that no
earlier reading had found. The table gives each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first full synthesis gave the top 66,373 cells against the planned
       15,000. The plan had counted the candidate builder as one search engine
       and the clusterers as plain comparators, while the builder runs five
       road searches over eight records each and every clusterer keeps a
       group index for each of its eight windows
     - medium
     - The planned size is 67,000 cells (*Specification*, section 9.4), and
       the outline is fixed at its freeze size so that the die does not
       follow the cell count
     - sign-off's size and goals items; the floorplan check's outline item
   * - C2
     - The plan gave the core reset as one net from one synchronizer to every
       register of the top. Routed, repair built it into chains of up to 46
       buffers, and the worst recovery path kept +0.204 ns of 7.30
     - medium
     - The core reset is built as a buffer tree after placement, at most four
       levels deep with eight loads a buffer, and repair may not change it
     - sign-off's recovery and removal slack; the tree stage stops if repair
       changed a tree net (run 014)
   * - C3
     - The plan left the top's clock to the stock tree builder. It clocked the
       tiles' registers 0.20 to 0.31 ns ahead of the top's and spread the
       top's registers over 0.51 ns at the slow corner, which the hold repair
       between the levels then had to pay for
     - medium
     - The stock tree stays, and the tree stage delays each tile's clock
       pin until the tile's registers meet the top's median. A placed trunk
       along the legs of the L, built again on the RTL of release 1.2, was
       worse at sign-off in setup and hold both times (runs 014 and 019;
       *Specification*, section 11.5)
     - ``make top-clocks`` and ``make top-flat`` (runs 014, 015 and 020)
   * - C4
     - The plan drew no metal fill. The kit's density rules on the tile's GDS
       found Metal1 to Metal5 at 11 to 32% against 35%, and its abstract,
       which obstructs Metal1 to Metal5, would keep the chip's fill out
     - medium
     - Each level draws its own metal fill before the final extraction; the
       minimums on layers that a level must leave empty, and the top's active
       area, are left to the chip (*Integration Notes*, section 10)
     - ``make density`` in ``make signoff`` (run 014)
   * - C5
     - Sign-off's extraction reads no metal fill, so its slack is that of the
       unfilled wires. Counted as grounded metal, the fill cost every one of
       the top's 200 worst setup ends of release 1.1 from 0.010 to 0.293 ns,
       and setup at the top failed by 0.157 ns
     - high
     - The routed stages extract each layout again with the fill that the
       finish stage will draw and repair setup on that load; the finished
       layout is timed with its fill as an own check (*Integration Notes*,
       section 10)
     - ``make fill-timing`` in ``make signoff`` (runs 018, 020 and 021)
   * - C6
     - The top closed setup at sign-off with +0.020 ns. Its repair judged a
       third of sign-off's wire resistance, left single-drive cells on long
       nets at slews up to 2 ns, and the output merger decoded its grant in
       line on the way into the track word
     - high
     - The flow extracts as sign-off does and bounds slews at 0.6 ns after
       the tree; the merger, the clusterer's head and the register file's
       read decode are registered without a cycle more on the track path;
       the tiles' clock pins meet the top's median and their scan pins sit
       under them (run 019). The fix stage gives a load at the end of a
       repeater run that wanders far from the straight line a repeater of
       its own, and upsizes slow repeaters on paths under the margin; the
       stall into the output merger's clock gate had crossed the bottom
       strip and back (run 021)
     - sign-off's slack items; ``make extraction-compare`` and ``make
       fill-timing`` (runs 018, 020 and 021)
   * - C7
     - Two strip maps shared by the even and the odd ring slots let the
       first record of a window two slots later take over the map of a
       window not yet searched, which was then read in record order. The
       crowded window took 62 cycles, and a seed at strip 63 behind 28
       records 81, when other layers had sent two later windows before the
       window's last end marker
     - high
     - One strip map a ring slot, which only the window in that slot
       writes (*Specification*, section 4)
     - ``latency`` run, later-window cases (2 to 6 later windows, layers 1
       and 4 last); ``make bench-faults`` runs it on maps shared by slots of
       one parity, which must fail
   * - C8
     - With one map a slot the top started at 53.5% utilization against
       52%. The top registered every bus and setting bit a second time
       beside each tile (2,008 bits), although the tile registers each of
       these inputs at its pin
     - medium
     - The table strip's registers and the register file drive the tiles'
       pins, and the tile's input budgets follow (*Specification*,
       section 9.3); the top starts at 52.4%
     - the floorplan check's utilization item; ``make top-flat`` times the
       strip and the settings into each tile

6. Spare cells and metal-only changes
=====================================

A reading of the plan for spare cells and a metal-only ECO stage found the
faults below before the work began. The table gives each with its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ``[frozen]`` table whose ``layers`` named the masks that a patch
       changes would fail by construction, and would leave unchecked the
       masks where the router moves neighbours
     - high
     - The trial's configuration freezes the masks that a patch must leave
       unchanged (Via3 to TopMetal2) with the base layers, the logic, the
       clock tree, the pins and the outline (*Integration Notes*, section 12)
     - the trial's sign-off run (run 024)
   * - S2
     - A patched net across the die that ends on a small gate can break the
       antenna rules, and a metal-only change can add no cell to mend it
     - high
     - Every spare group holds two antenna diodes that a patch joins by
       metal; the patch stage joins the nearest free one where its antenna
       check fails, and stops where it cannot
     - ``make antenna-strict`` on the trial (run 024); the diode step itself
       has not been needed by a patch yet
   * - S3
     - A rebuild at another thread count is another layout than the
       released masks, so an ECO on it would not match the silicon's base
     - high
     - The layout stages run at ``LAYOUT_THREADS`` (6, the release's) apart
       from the checks' threads; ``make signoff`` records the commit, the
       thread count, the tool versions and each level's DEF and GDS hash,
       and the ECO stage stops unless the rebuilt DEF's hash matches
       ``eco/release.txt``
     - ``make top-eco-faults`` (a wrong hash must stop the stage)
   * - S4
     - A spare flip-flop with its clock and reset tied cannot be used by
       metal alone, since the tree's leaves and the reset buffers are full
     - medium
     - The spare flip-flops are sinks of the ``clk`` tree and of the core
       reset tree, built with them in place, within the trees' fanout limits
     - sign-off's electrical items (fanout) and clock items (run 023)
   * - S5
     - A spare flip-flop put to use under its spare name would pass the scan
       checks while no chain reaches it
     - medium
     - The scan checks know an unused spare flip-flop by its connections (D,
       SCE and SCD tied, Q open), not by its name; any other flop must be on
       a chain
     - ``make check-faults``: a spare flop joined to a functional net off the
       chains fails chain membership
