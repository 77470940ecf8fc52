..
   ---------------------------------------------------------------
   028_release_signoff.rst : one map a slot, bus registers, release 1.4
   ---------------------------------------------------------------

====================================================================
Run 028: One Strip Map a Slot, No Bus Copy at the Tiles, Release 1.4
====================================================================

Run 027's shared strip maps made a window's latency depend on later
windows, and the top's starting utilization came back above 52% once each
ring slot had its own map again. This record covers the latency fault, its
test, the three area attempts and the release run, laid out from an empty
build folder.

1. Later windows
================

With two maps a clusterer, shared by the even and the odd ring slots, the
first record of a window two slots later took over the map of a window not
yet searched, which was then read in record order. A window waits for its
last layer, so the other layers can be several windows ahead. The latency
run now sends the window's last end marker on layer 1 or layer 4 after the
other layers, the seed layer among them, have sent 0 to 6 later windows with
one hit each (commit 95063d6). On run 027's RTL (87579c2):

.. code-block:: text

   later windows: seed at strip 41, 12 other clusters a layer, 1 later windows, layer 1 last at cycle 18, 56 cycles
   later windows: seed at strip 41, 12 other clusters a layer, 2 later windows, layer 1 last at cycle 20, 62 cycles
   later windows: seed at strip 63, 31 other clusters a layer, 1 later windows, layer 1 last at cycle 37, 53 cycles
   later windows: seed at strip 63, 31 other clusters a layer, 2 later windows, layer 1 last at cycle 39, 81 cycles
   BENCH FAIL

From two later windows on, every case took 62 or 81 cycles, on either late
layer. Each ring slot now has its own map, written in place by its window's
records, and the owner fields, the mapped flags and the builder's in-order
fallback are gone; a window without records is masked by its count of zero.
Every case then takes 56 and 53 cycles, the same as with no later window
(54 and 51 after the bus change of section 2).
``make bench-faults`` runs the latency run on maps shared by slots of one
parity, which stops at the first case with two later windows (commits
f0c3308 and e899cd8).

2. Area
=======

One map a slot put the top back above the target. The floorplan check's
count (flops at their scan size, SRAMs and tile outlines, over 10,736,692
um2 of L) was taken on the synthesized netlist of each attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells after synthesis
     - Registers
     - Instances at the floorplan
     - Starting utilization
     - Synthesis estimate of the clock's margin
   * - 1: one map a slot, plain enables
     - 84,762
     - 16,671
     - 5,772,319 um2
     - 53.8%
     - 0.08 ns
   * - 2: each map behind its own clock gate (95063d6)
     - 81,798
     - 16,671
     - 5,745,174 um2
     - 53.5%
     - 0.05 ns
   * - 3: no bus registers beside the tiles (345f90e)
     - 80,208
     - 14,655
     - 5,624,188 um2
     - 52.4%
     - 0.05 ns

The attempts were synthesized on release 1.3's tile views; the release
build, with the tile's new budgets, reads 52.4% (80,012 cells, 5,625,470
um2). The gates take the hold multiplexers out of the 2,560 map bits. The third
attempt rests on the tile itself: every bus and setting input of
``fit_tile`` goes into a register at its pin, so the 502 bits a tile that
the top registered beside each tile were a second stage of the same wires.
The table strip's registers now drive the four tiles, the register file's
settings go straight to the setting pins, and the tile's budgets for these
pins are 3.0 and 4.0 ns (1.0 ns before). A refitted candidate crosses the
bus twice, so the latency run's worst case went from 56 to 54 cycles. The
bench passes every run; the back-pressure run's worst latency under
contention is 209 cycles at seed 2 (220 in run 027, 203 with attempt 2).

3. Layout
=========

The first layout (commit 40354b2, a fresh clone and an empty build folder)
met timing in the flow: global routing left -0.390 ns on the register
file's read path, which the routed ``eco`` stage repaired (+0.194 ns), and
the ``fix`` stage ended at +0.174 ns setup and +0.038 ns hold, after two
delay buffers on layer 3's store clock cut its write data's hold. Its
``make signoff`` failed two items:

.. code-block:: text

   FAIL distance_dff: worst 361.0 um from u_output_merger.g_queue[3].g_entry[1].word[62]$_DFF_P_ to spare_207_dff, 1858 of 117294 cells farther, 216 spares, at most 200 um
   fail port_skew/func/slow_1p08V_125C/clk: 0.50322 ns (at most 0.5), u_output_merger.g_queue[3].g_entry[6].word[20]$_DFF_P_/CLK at 3.519, mean 3.016; 1 of 574 port registers over

Spare group 207 stood at the full right end of the bottom strip. The first
legalization kept its members together; the one after the place stage's
timing repair, which adds about a thousand buffers, set its flip-flop
250 um to the left, and 60 of the 216 spare flip-flops ended 65 to 273 um
from their groups. Every spare is now held where the first legalization
sets it (commit 555befa). The late register is the head of scan chain 4:
sign-off counts the registers at the scan ports among the port registers
(574), the fix stage's port rule does not (560), so it never saw it. The
rule was not changed; in the release layout no register at a scan port
lies more than 0.3 ns from the mean on the flow's wires. That layout's
sign-off was stopped in its DRC once the spare fault was known.

The release layout (555befa) rebuilt both levels, the tile too, whose
spares are held as well. The top's stages gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - place
     - +0.525
     - +0.162
   * - cts
     - +0.083
     - +0.055
   * - groute
     - +0.027
     - +0.088
   * - route
     - -0.270
     - +0.053
   * - eco
     - +0.201
     - +0.103
   * - fix
     - +0.201
     - +0.101

Global routing ended at 992 tracks over the adjusted capacity on 763 gcell
edges, none at full capacity (1,219 on 902 in the first layout). The fix
stage put repeaters at the clock pins of the stores of layers 4 and 5, one
delay buffer each in front of the stores of layers 1 and 3, upsized 88
drivers of slow tile pins and one inverter near its load limit, and two
listed diodes (runs/reports/fix_edits_028.txt). Legalization split spare
group 145 into two halves about 250 um apart before the groups were held;
the spare check passes.

4. Run
======

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 555befa whose build folder began empty (runs/reports/signoff_028.txt).
Every step passed but ``check-faults``: the spare check's planted fault
moves the spare xnor gates, which the placement now holds, and the check
stopped on ``ODB-0359 Attempt to change the origin of FIRM instance``
instead of failing its items. The planted input releases the gates first
since commit a775e81, which changes no stage's input, and ``make
check-faults`` then passed in the same build folder (CI at 555befa had
failed the same step, 15 of 16).

.. code-block:: text

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
   fit_tile_def_sha256   63bd379af38638ba4b2c8719ff810fe72c63b8af7ac47bfea26bc7cb34cc8871
   rpc_fitter_def_sha256 26a38f891b40e1f806e36ee04d45acf3f3f1d52d5e88e1942af9cda549acbd05

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 028
   * - Starting utilization, top
     - 51.8%
     - 52.4%
   * - Cells after synthesis, top
     - 72,529
     - 80,012
   * - Top cells, buffers and ties aside
     - 70,018
     - 76,444
   * - Latency, worst case (cycles)
     - 56 (62 and 81 with later windows, not run then)
     - 54
   * - Top setup, slow / hold, fast (ns)
     - +0.226 / +0.107
     - +0.301 / +0.101
   * - Shift setup / hold (ns)
     - +4.991 / +0.107
     - +5.344 / +0.101
   * - Tile setup / hold (ns)
     - +1.002 / +0.122
     - +1.166 / +0.123
   * - Clock latency, skew, slew
     - 4.010 ns, 0.706 ns, 83.5 ps
     - 3.560 ns, 0.463 ns, 93.1 ps
   * - Port skew (ns)
     - 0.247
     - 0.178
   * - SRAM clock leads, slow (ns)
     - 0.928 to 1.084
     - 0.898 to 1.028
   * - Fill timing, least slack (ns)
     - +0.106
     - +0.100
   * - Reset coupling, worst of the supply
     - 0.347 (2,666 nets)
     - 0.211 (2,538 nets)
   * - Spares, top
     - 213 groups, 2.57%, 187.8 um
     - 216 groups, 2.55%, 187.9 um
   * - Global route over adjusted capacity (``top-congestion``)
     - 1,916 tracks on 1,323 edges
     - 331 tracks on 234 edges
   * - IR drop, top
     - 0.093%
     - 0.070%
   * - Power, workload run
     - 196.6 mW
     - 171.5 mW
   * - Mutants caught, top (control)
     - 86.7% (100%)
     - 86.7% (100%)

Both final netlists were proven equal to the RTL, and the planted fault was
found. The bus into the tiles keeps at least +1.281 ns of setup and
+0.808 ns of hold at the slow corner in ``make top-flat``, the settings at
least +2.633 ns.

``signoff run --release`` on this layout: ``fit_tile`` SIGNOFF PASS, 29
checks. ``rpc_fitter`` SIGNOFF PASS, 31 checks.

CI (``.ci/run``, empty HOME, clean clone) passed 16 of 16 at a775e81 in about
20 minutes at ``THREADS=6``, beside the top's ``--release`` run; at 555befa
it had failed ``layout-check-faults`` alone, as above.
