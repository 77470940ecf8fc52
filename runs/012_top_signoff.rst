..
   ---------------------------------------------------------------
   012_top_signoff.rst : first sign-off runs of the top level
   ---------------------------------------------------------------

=================================
Run 012: Top Level Sign-off Runs
=================================

1. First run
============

``signoff run signoff/rpc_fitter.toml`` on the routed top of run 011 (layout
at commit 2dbead2) failed these items, besides DRC, which was stopped unfinished
once the layout had to change.

.. code-block:: text

   FAIL  size         fail cells: 66257 cells (at most 45000), buffers and ties aside
   FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   FAIL  crossings    fail unlisted/func: 85 crossings with no [[crossing]] entry:
                      u_register_file.answer_err (clk) to u_register_port.reg_err ...
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      u_coefficient_bus.row_capture[46]$_DFF_P_/Q 304.2 fF (at most 300)
   FAIL  equiv        fail registers: 1 of 15654 registers' next states differ from
                      the synthesised netlist: u_register_file.state[2]
   ERROR lvs          error inside/fit_tile: nothing shows that this macro is clean
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  rtl          fail registers: 2772 of 15589 registers' next states differ
                      from the RTL: u_candidate_builder.cand_hits[0] ...

2. Causes and fixes
===================

Synthesis names the shared tie-low net after ``scan_out[0]``, which the RTL ties
low, and that net also feeds ``u_register_file.state[2]``. When the stitch gave
each scan output a net of its own, the tie net kept the port's name, and the
netlist that sign-off writes joined it to the port again. That one fault gave
both the two drivers on ``scan_out[0]`` and the changed next state of
``state[2]``. The stitch now renames such a net (commit 6c12352).

The register port's handshake was not listed: its request and answer levels and
the synchronized running state of the ``clk`` domain are now synchronizer
crossings, and the request and answer fields qualified ones.

The capture flop at 304 fF was a repair without headroom against sign-off's
extraction; the routed repair of the top now keeps 10% of capacitance and slew
in hand.

The LVS error came from the tile's report, which a later partial run of the
tile's bench had replaced. The tile's full sign-off was run again, and CI's
partial runs now write to folders of their own.

The rebuilt top then missed setup by 0.227 ns at the slow corner on the
register file's read multiplexer (43 cells, ``u_register_file.address[5]`` to
``answer_rdata[4]``). The read now takes a cycle of its own (commit 92372d4),
which the ``cfg_clk`` handshake hides. This is the last RTL change before the
freeze.

3. Second run
=============

On the layout of commit 92372d4 the second run passed structure, crossings,
equivalence with the synthesized netlist, slack (42 of 42 items), clocks,
LVS, IR drop and power, with size and mutants open. Two items still failed.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad
                      between: hit5_data[1]
   FAIL  rtl          fail registers: 2771 of 15621 registers' next states differ
                      from the RTL: u_candidate_builder.cand_hits[0] ...

The placement's setup repair had removed the input buffer of ``hit5_data[1]``.
Every setup repair of the flow now runs with ``-skip_buffer_removal``.

The builder's registers cannot be paired one by one with the RTL, but the
equivalence proof of the same final netlist against the RTL, from any reachable
state, finds no difference (``make top-equiv``, verdict EQUIVALENT). They are
listed under ``[[retimed]]`` in the top's sign-off configuration, so that what
they feed rests on the random runs, as the configuration's reason says.

4. Figures
==========

The table compares the routed top before and after these fixes, by the flow's
own timing after the routed repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run, final layout
   * - Setup WNS, slow (ns)
     - +0.153
     - -0.002 (``scan_en`` into ``u_tile3`` in the flow's own mode, where
       ``scan_en`` is free; not a path in ``func`` or ``shift``)
   * - Hold WNS, fast (ns)
     - +0.106
     - +0.100

5. Final run
============

On the final layout (commit a0ed50b, all setup repairs keeping port buffers,
builder listed as retimed) the run gave the items below before DRC, in 15
minutes with 12 cores.

.. code-block:: text

   OPEN  size         fail cells: 66644 cells (at most 45000), buffers and ties aside
   PASS  structure, placement, bench, antenna, crossings, equiv, coverage, grid,
         parasitics, electrical, slack, corners, macros, gatesim, constrained,
         exceptions, clocks, sdc, routing, power, rtl, ir, lvs
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

DRC then passed (front and back rules, well rules and all six parts of the
extra rules, 0 markers, 57 minutes), as did levels and goals. The verdict was
``SIGNOFF FAIL rpc_fitter: 28 passed; failed: record; open: mutants, size``:
the run was not made with ``--record``, so runs/signoff.csv had no row for the
top. A partial run then recorded the size and placement figures only.

The tile passed its own full run again on the same flow (SIGNOFF PASS, 27
passed). CI's script passed on a clean clone of commit 9fea6ac in 19 minutes
(``ci: 12 passed, 0 failed``).
