..
   ---------------------------------------------------------------
   table.rst : runs of the flow and their figures
   ---------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, with the commit of the
flow that made it. Slacks are at the slow corner for setup and the fast corner
for hold, in nanoseconds, with ideal clocks before the clock tree. A run that
reached sign-off gives sign-off's slacks. Overflow is that of a trial global
route on the placed database, or of the flow's own global route once there is
one, counted in gcell edges. DRC counts the router's markers and those of the
kit's deck. Area is the cell area of the layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - ``fit_tile``
     - 0c5c43e
     - Placement, scan check failed
     - +0.553
     - 0
     - +0.050
     - not run
     - not routed
     - 578,133
   * - 002
     - ``fit_tile``
     - 0bada25
     - Placement
     - +0.611
     - 0
     - +0.050
     - 55
     - not routed
     - 578,955
   * - 003
     - ``fit_tile``
     - 5e66dd2
     - Placement
     - +0.599
     - 0
     - +0.050
     - 45
     - not routed
     - 577,866
   * - 004
     - ``fit_tile``
     - b46a902
     - Placement
     - +1.142
     - 0
     - +0.047
     - 0
     - not routed
     - 521,638
   * - 005
     - ``fit_tile``
     - acf97fb
     - Placement
     - +1.043
     - 0
     - +0.032
     - 0
     - not routed
     - 523,244
   * - 007
     - ``fit_tile``
     - daf06a9
     - Clock tree, leaf span trials
     - +1.040
     - 0
     - +0.051
     - not run
     - not routed
     - 532,463
   * - 008
     - ``fit_tile``
     - 6d87579
     - Sign-off, three checks failed
     - +1.151
     - 0
     - +0.048
     - 0
     - 0
     - 540,503
   * - 009
     - ``fit_tile``
     - e4c2235
     - Sign-off passed
     - +1.045
     - 0
     - +0.108
     - 0
     - 0
     - 544,732
   * - 010
     - ``rpc_fitter``
     - cfd4549
     - Placement
     - +0.698
     - 0
     - +0.159
     - 351
     - not routed
     - 1,581,948
   * - 011
     - ``rpc_fitter``
     - 618058d
     - GDS, after the ECO repair
     - +0.153
     - 0
     - +0.106
     - 617
     - 0 by the router, deck not run
     - 1,674,201
   * - 012
     - ``rpc_fitter``
     - 92372d4
     - Sign-off run, items in runs/012
     - +0.270
     - 0
     - +0.097
     - not read
     - DRC stopped; extra rules 0 on four of six parts
     - 5,822,021 with tiles and SRAMs
   * - 012
     - ``fit_tile``
     - a0ed50b
     - Sign-off passed on the final flow
     - +0.763
     - 0
     - +0.096
     - 0
     - 0
     - 544,540
   * - 012
     - ``rpc_fitter``
     - a0ed50b
     - Final layout, sign-off in runs/012
     - -0.002 (flow mode only)
     - -0.002
     - +0.100
     - not read
     - see runs/012
     - 5,797,526 with tiles and SRAMs
   * - 013
     - ``fit_tile``
     - 7a90b12
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +0.763
     - 0
     - +0.096
     - 4
     - 0
     - 544,540
   * - 013
     - ``rpc_fitter``
     - 7a90b12
     - ``make signoff`` from a clean checkout, SIGNOFF OPEN (size, mutants)
     - +0.121
     - 0
     - +0.064
     - 1,321, none short of tracks
     - 0
     - 5,797,526 with tiles and SRAMs
   * - 014 A
     - ``rpc_fitter``
     - c8f4ce0
     - Final layout, trunk, gated trees up to buf_16; sign-off timing
     - -0.174
     - -0.432
     - -0.017
     - 5,942, none short of tracks
     - 0 (router)
     - not kept
   * - 014 B
     - ``rpc_fitter``
     - 4dab46f with the tree buffers of f24f661
     - Final layout, trunk, gated trees up to buf_8, port reset tree;
       sign-off timing
     - -0.230
     - -5.151
     - met
     - 6,215, none short of tracks
     - 0 (router)
     - not kept
   * - 014 C
     - ``rpc_fitter``
     - 4dab46f with the clock of a58ff73
     - Final layout, stock tree, port reset tree; sign-off timing
     - -0.066
     - -0.342
     - met
     - 814, none short of tracks
     - 0 (router)
     - not kept
   * - 014 D
     - ``rpc_fitter``
     - e0f6ae4
     - As B, routed repair with more area per period; sign-off timing
     - -0.222
     - -3.826
     - met
     - 6,215, none short of tracks
     - 0 (router)
     - 5,818,840 with tiles and SRAMs
   * - 014 E
     - ``rpc_fitter``
     - a58ff73
     - As C, routed repair with more area per period, the layout of run 015;
       sign-off timing
     - -0.075
     - -0.407
     - met
     - 814, none short of tracks
     - 0 (router)
     - 5,804,406 with tiles and SRAMs
   * - 015
     - ``fit_tile``
     - a58ff73
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +0.763
     - 0
     - +0.096
     - not read
     - 0
     - 544,540
   * - 015
     - ``rpc_fitter``
     - a58ff73
     - ``make signoff`` from a clean checkout; sign-off stopped at the
       antenna check (1 net)
     - -0.075
     - -0.408
     - +0.082
     - 814, none short of tracks
     - 1 antenna net
     - 5,804,406 with tiles and SRAMs
   * - 016
     - ``rpc_fitter``
     - f424891
     - Run 015's database with a diode at one pin, sign-off SIGNOFF FAIL (clock slew; setup open)
     - -0.075
     - -0.408
     - +0.082
     - 814, none short of tracks
     - 0
     - 5,804,412 with tiles and SRAMs
   * - 017
     - ``fit_tile``
     - 766713b
     - ``make signoff`` from a clean checkout, SIGNOFF PASS and ``--release``
       PASS
     - +0.763
     - 0
     - +0.096
     - not read
     - 0
     - 544,540
   * - 017
     - ``rpc_fitter``
     - 766713b
     - ``make signoff`` from a clean checkout, with the fix stage's clock
       leaf and delay cell rules; SIGNOFF PASS
     - +0.020
     - 0
     - +0.082
     - 814, none short of tracks
     - 0
     - 5,804,396 with tiles and SRAMs
   * - 018
     - ``fit_tile``
     - 4152a72
     - Run 017's layout timed with its metal fill, grounded, on sign-off's
       extractor
     - +0.536
     - 0
     - +0.098
     - as run 017
     - as run 017
     - 544,540
   * - 018
     - ``rpc_fitter``
     - 4152a72
     - Run 017's layout timed with its metal fill, grounded, on sign-off's
       extractor; setup fails
     - -0.157
     - -0.697
     - +0.083
     - as run 017
     - as run 017
     - 5,804,396 with tiles and SRAMs
   * - 019
     - ``rpc_fitter``
     - 239588a
     - Twelve rebuilds toward release 1.2 (builds A to L), each judged by
       sign-off's timing items; build L passes them
     - +0.104
     - 0
     - +0.097
     - not measured
     - not measured
     - 5,917,491 with tiles and SRAMs (build L)
   * - 020
     - ``fit_tile``
     - 239588a
     - ``make signoff``; SIGNOFF PASS, and ``--release`` passes
     - +0.763
     - 0
     - +0.123
     - as run 019
     - 0
     - 544,721
   * - 020
     - ``rpc_fitter``
     - 239588a
     - ``make signoff`` on run 019's build K; the top's run again alone;
       SIGNOFF PASS, and ``--release`` passes
     - +0.104
     - 0
     - +0.097
     - not measured
     - 0
     - 1,818,947 (cells), 5,917,491 with tiles and SRAMs
   * - 021
     - ``rpc_fitter``
     - f51c3ed
     - Fix stage's detour and margin rules tried on run 020's build (build
       M), sign-off's timing items
     - +0.285
     - 0
     - +0.097
     - as run 020
     - not run
     - 1,818,911 (cells)
   * - 021
     - ``fit_tile``
     - f51c3ed
     - ``make signoff`` from an empty build; SIGNOFF PASS, and ``--release``
       passes
     - +0.763
     - 0
     - +0.123
     - as run 019
     - 0
     - 544,721
   * - 021
     - ``rpc_fitter``
     - f51c3ed
     - ``make signoff`` from an empty build; SIGNOFF PASS, and ``--release``
       passes
     - +0.285
     - 0
     - +0.097
     - 846 tracks on 677 edges against the adjusted capacity, 0 at full
     - 0
     - 1,818,911 (cells), 5,917,454 with tiles and SRAMs
   * - 022
     - ``rpc_fitter``
     - bef9602
     - Trial patch on the release with spares: 13 nets routed on Metal1 to
       Metal3, no cell moved, stage PASS; sign-off not run
     - +0.330 (flow)
     - 0
     - +0.078 (flow)
     - not run
     - 0 (router)
     - as the release with spares
   * - 023
     - ``fit_tile``
     - 17072b6
     - Release 1.3 with 68 spare groups, ``make signoff`` from an empty
       build; SIGNOFF PASS, and ``--release`` passes
     - +1.002
     - 0
     - +0.122
     - not measured
     - 0
     - 562,226
   * - 023
     - ``rpc_fitter``
     - 17072b6
     - Release 1.3 with 228 spare groups; SIGNOFF PASS (run alone after
       the step in ``make signoff`` was killed for memory); ``make
       top-clocks`` fails on one SRAM lead (0.728 ns)
     - +0.204
     - 0
     - +0.069
     - 2,458 tracks on 1,849 edges against the adjusted capacity, 0 at full
     - 0
     - 1,906,425 (cells)
   * - 024
     - ``rpc_fitter``
     - 4a8c3d9
     - Trial patch on release 1.3 (commit 17072b6): 13 nets routed on
       Metal1 to Metal3, no cell moved, stage PASS; stricter antenna,
       density, fill timing and reset coupling pass; sign-off: every item
       but DRC passed, ``frozen`` among them; DRC unfinished
     - +0.177 (flow)
     - 0
     - +0.101 (flow)
     - not run
     - 0 (router)
     - as release 1.3
   * - 025
     - ``rpc_fitter``
     - 215e8ba
     - Release 1.4, layout of 34c73bf: SIGNOFF PASS at both levels, every
       own check but ``spares`` (212.6 um against 200 um); two later
       layouts (a8fb0bd with 24860a4, and a3c168c) lost the setup margin
       (+0.113, +0.056 ns) and the port skew (0.648 ns), and were taken
       out again
     - +0.252
     - 0
     - +0.078
     - not measured
     - 0
     - 2,184,269 (cells)
   * - 026
     - rpc_fitter
     - 65b83a6
     - Release 1.4, the spare mend's layout (+0.113 ns setup, port skew
       0.644 ns, two SRAM leads under 0.75 ns) mended by the fix stage's
       margin rule at 0.25 ns, the tap drivers sized in the tree stage, SRAM
       delay buffers and a port register moved up its tree in the fix
       stage; SIGNOFF PASS at both levels and every own check but
       ``reset-coupling`` (0.522 of the supply)
     - +0.238
     - 0
     - +0.055
     - not measured
     - 0
     - 2,124,526 (cells)
   * - 027
     - ``rpc_fitter``
     - 92b9ed6
     - Release 1.4 with two strip maps shared by the ring slots (51.8%
       starting utilization), reset leaves split at 600 um and the fix
       stage's capacitance rule; SIGNOFF PASS at both levels, every own
       check, ``--release`` passes. The shared maps let later windows take
       a window's latency to 62 and 81 cycles (run 028)
     - +0.226
     - 0
     - +0.107
     - 1,916 tracks on 1,323 edges against the adjusted capacity, 0 at full
     - 0
     - 1,818,800 (cells)
   * - 028
     - ``rpc_fitter``
     - 40354b2
     - First layout with one strip map a slot and no bus registers beside
       the tiles (52.4%): ``spares`` fails (a spare flop set 250 um from
       its group, 361 um at worst) and sign-off's port skew (0.503 ns at
       the head of scan chain 4); sign-off stopped in its DRC
     - +0.174 (flow)
     - 0
     - +0.038 (flow)
     - 1,219 tracks on 902 edges (flow's route), 0 at full
     - not run
     - not measured
   * - 028
     - ``rpc_fitter``
     - 555befa
     - Release 1.4, spares held after the first legalization; SIGNOFF
       PASS at both levels, every own check on the layout (``check-faults``
       passed again at a775e81 after its planted input was mended)
     - +0.301
     - 0
     - +0.101
     - 331 tracks on 234 edges against the adjusted capacity, 0 at full
     - 0
     - 1,860,342 (cells)
   * - 029
     - both
     - 16136b4
     - Release 1.4 layout rebuilt from an empty folder (DEFs equal run
       028's) and signed off again with the tile order and lagging-layer
       stop checks; SIGNOFF PASS at both levels, every own check
     - +0.301
     - 0
     - +0.101
     - as run 028
     - 0
     - 1,860,342 (cells)
