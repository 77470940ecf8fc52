..
   ---------------------------------------------------------------
   014_mutants.rst : mutant survivors and the tests added for them
   ---------------------------------------------------------------

===============================
Run 014: Mutant Survivors
===============================

1. Starting point
=================

The mutant check of run 013 caught 25 of 30 mutants at the top, against a bar
of 26, and 27 of 30 at the tile. The survivors are listed below by their
numbers in sign-off's ``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Level
     - Mutant
     - Change
   * - ``rpc_fitter``
     - 3
     - ``u_tile2.g_context[0].u_context.word`` loses its reset
   * - ``rpc_fitter``
     - 9
     - ``first_strip[4]`` stuck at 1 in the clusterer's ``strip_span``
       (layer 5), which only the record's ``width`` field uses
   * - ``rpc_fitter``
     - 10
     - ``u_tile1.u_result.res_valid`` loses its reset
   * - ``rpc_fitter``
     - 28
     - ``~entry_offset[i][3]`` stuck at 0 in ``entry_newer`` of the layer 1
       search
   * - ``rpc_fitter``
     - 29
     - ``u_tile2.g_context[6].u_context.intercept`` loses its reset
   * - ``fit_tile``
     - 5
     - ``u_operands.operand_valid`` loses its reset
   * - ``fit_tile``
     - 16
     - ``u_result.res_tag[12]`` inverted
   * - ``fit_tile``
     - 29
     - ``u_result.refit_mask[3]`` inverted while no refit is requested

Sign-off's design check refuses every reference from a testbench into the
design, binds included, and the mutants run on a flattened netlist whose
names differ from the RTL's. A state inside the design is therefore checked
only where it reaches a port of the top or of the tile.

2. Tests added
==============

The ``resets`` run now ends with 24 pulses of ``rst_n`` about 2 ns long,
between two ``clk`` edges, with ``test_mode`` at 1 and dense traffic. Test mode
takes ``rst_n`` straight to every ``clk`` register, so a register without its
reset keeps its value past the pulse. A result register that was valid when
the pulse came sends a stray track word, which the scoreboard refuses
(mutant 10). The run also checks that ``hitN_ready`` and ``trk_valid`` are 0
right after ``rst_n`` falls. *RPC Cluster Timing Fitter: Interface*, section
7.1, now defines the reset in test mode.

The tile has a testbench of its own, ``tb_fit_tile``, listed as an extra bench
of ``signoff/fit_tile.toml``. It drives the tile's ports as the top does and
compares every result with the reference model, ``res_tag`` whole, although
the track word keeps only its bits 8:0 (mutant 16). It checks that the refit
and result fields hold between pulses (mutant 29) and that every output is 0
right after ``rst_n`` falls, including resets placed in a cycle with a request
or result on the port. *Interface*, section 8, now states both rules.

Each new check was seen to fail on a copy of the RTL with the fault planted by
hand: a ``res_valid`` of ``u_tile1`` without reset failed the ``resets`` run
with 16 stray words, and ``res_tag[12]`` inverted, ``refit_mask[3]`` toggling
between requests and a ``res_valid`` without reset each failed the ``tile``
run.

3. Results
==========

The table gives the mutant figures before and after, from
``signoff run signoff/NAME.toml --only bench,mutants -j 2`` (the tile on commit
533920b, the top on commit 87fac61 with ``--only
bench,coverage,mutants,gatesim``). Both benches pass on the RTL in every run,
and the top's bench also passes on both netlists (gatesim, 20 of 20 items),
with line coverage 98.3% and branch coverage 98.0%.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Run 013
     - This run
     - Caught by
   * - ``rpc_fitter``, all
     - 25 of 30
     - 26 of 30
     - 10 by ``resets``
   * - ``rpc_fitter``, control
     - 19 of 20
     - 19 of 20
     - 
   * - ``fit_tile``, all
     - 27 of 30
     - 29 of 30 (27 by the top's bench alone)
     - 16 and 29 by ``tile``
   * - ``fit_tile``, control
     - 17 of 20
     - 19 of 20 (17 by the top's bench alone)
     - 99 and 105 by ``tile``

The ``resets`` run took 0.42 s before and about 0.8 s after, and the ``tile``
runs take 0.03 s each. The top's mutant check alone took 922 s on two cores,
against 713 s on four in run 013. The last simulation of each of its 50
mutants took 34.2 s in all, against 36.0 s in run 013, so the added pulses do
not lengthen the check. The tile's mutant check took 280 s on two cores. The extra bench does not count at a release, where the
tile's figure is that of the top's bench.

Sign-off's gate-level check runs only the top's bench, which passed on the
tile's synthesized and final netlists (``--only coverage,gatesim``, 20 of 20
items; line and branch coverage 97.9%). Both ``tile`` runs were also built by
hand on the two flattened tile netlists that this check writes, and passed
from three random starts and from all ones.

4. Survivors
============

The mutants below change no value at any port of their level under any input
that the interface allows, so no test at the ports can catch them. They stay
survivors.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Level
     - Mutant
     - Reason
   * - ``rpc_fitter``
     - 3, 29
     - A context's ``word`` is loaded when the context is allocated, and its
       ``intercept`` by the intercept sum of each pass, before any chunk of
       that pass reads them. The radius chunks wait for the intercept sum, and
       the result is taken after it. A reset sends every context to ``IDLE``,
       so the value kept through a reset is overwritten before it is read.
   * - ``rpc_fitter``
     - 9
     - The ``width`` field (record bits 2:0) is written to the cluster store
       but never read: the search keeps record bits 31:3 only
       (``capture_data``). The interface gives no port or register that
       shows it.
   * - ``rpc_fitter``
     - 28
     - ``entry_newer`` is read only by the search's terminator. A record of a
       newer window reaches the buffer only after the engine has moved past
       the seed's window and every read of that window has landed, because
       reads land in issue order. With the engine one to seven windows ahead
       of the seed, ``engine_offset[3]`` is 0, ``issued_all`` is 1 and
       ``in_flight`` 0, so ``done`` is already 1 without the term. This rests
       on the search's own bound that buffered records are never more than
       eight windows from the seed, which was not proved here.
   * - ``fit_tile``
     - 5
     - After any reset, a kept ``operand_valid`` lets one product of context 0,
       chunk 0 through, with both operand registers reset to 0. It starts a
       slope sum of zero in ``partial[0]``, which the next chunk 0 of that
       context restarts, and it never ends a sum or reaches the residual
       decision.
   * - ``rpc_fitter``, control
     - 106
     - ``~hit_end`` stuck at 1 in ``permit_next`` can drop ``hitN_ready`` for one
       cycle after a hit while ``RUN`` is 0. ``permit`` returns the next cycle
       from ``permit_idle``, since the window is still open, and a one-cycle
       drop of ready is allowed back-pressure.
   * - ``fit_tile``, control
     - 106
     - Without ``!stall`` the word gate of context 0 also pulses in stalled
       cycles, but its inputs (the input register and the held word) are
       frozen then, so it loads the value that it will hold after the stall.
       The check's own proof reports a difference one cycle from a start of
       zeros, which is consistent with the word register loading a cycle
       early, and neither bench shows any difference at the ports.

These are reasoned arguments. No equivalence proof was run for them: the
mutant check's own proof gave no answer within its time on either level.

The top's pending row for mutants was removed, as the top now passes its bar.
