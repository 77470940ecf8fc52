..
   ---------------------------------------------------------------
   008_tile_route.rst : first routed tile and its sign-off misses
   ---------------------------------------------------------------

==================================
Run 008: First Routed Fit Partition
==================================

1. Run
======

``make tile-views`` at commit 6d87579 took the three-lane ``fit_tile`` through
the new stages: clock tree with repair at both corners, global route with
repair and antenna diodes, detailed route on Metal1 to Metal5, fill, the
final netlist, parasitics and the GDS. Global routing ended without overflow,
the router left no marker and ``check_antennas`` found nothing. A partial
sign-off (``--only timing``) and then the whole sign-off were run on it.

2. Misses and causes
====================

The first timing run failed one item.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 199 ports meet logic with no buffer or pad between:
         fit_cand_hits[125], fit_cand_hits[126], fit_cand_hits[128], ... and 194 more

Repair had buffered only the ports whose nets were long. Placement now puts a
buffer on every port before its repair (510 inputs, 83 outputs), commit
0f0d62a. The whole run that followed failed three more checks.

.. code-block:: text

   FAIL  design       fail files: 1 named files do not exist: flow/fit_tile/config.mk
   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]]
                      what = "unread_input": test_mode
   ERROR record       runs/signoff.csv has no row for fit_tile: run once with --record

The design file named a flow file that does not exist, and was pointed at the
tile's settings (commit 9a8e694). The tile's clock gates take their test
enable from ``scan_en`` and its reset comes bypassed from the top, so
``test_mode`` is read by nothing inside it. It is listed under ``[[allow]]``
with that reason (commit 180555e). The record row is written by run 009.

Hold passed, but only by 0.048 ns at the fast corner, although the tile's
settings ask repair for 0.10 ns. The flow kept its repair margins in
``setup_margin`` and ``hold_margin``, which the SDC sets again (0.219 and
0.05 ns) each time it is read, so repair aimed at the SDC's values. The flow's
variables are now ``repair_setup_margin`` and ``repair_hold_margin``
(commit ac77941), and run 009 repairs hold once more on the extracted wires.

3. Figures
==========

The table gives sign-off's figures of the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow (ns)
     - +1.151
   * - Hold WNS, fast (ns)
     - +0.048
   * - Cell area (um2)
     - 540,503
   * - Signal wire (mm)
     - 1,565
   * - Power (mW)
     - 17.7
   * - Router markers, DRC markers, antenna violations
     - 0, 0, 0

4. Not checked
==============

Every check of the tile ran. The kit's density rules were not run, since the
tile has no metal fill of its own.
