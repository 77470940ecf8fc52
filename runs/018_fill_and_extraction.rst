..
   ---------------------------------------------------------------
   018_fill_and_extraction.rst : fill and extraction on release 1.1
   ---------------------------------------------------------------

==============================================
Run 018: Fill and Extraction on Release 1.1
==============================================

1. Run
======

Run 018 measures the layouts of release 1.1 (run 017, commit 766713b) as they
stand, before any change to the flow. It times both levels with their metal
fill, which sign-off's extraction does not read, and compares the flow's
extraction with sign-off's on the routed stages before the fill (the tile's
``eco``, the top's ``fix``). No layout stage was run again. The commands, with
run 017's build folder as ``BUILD`` and the outputs in a folder of this run's
own:

.. code-block:: text

   make fill-timing fill-timing-fault BUILD=RUN017 FILL_TIMING_DIR=OUT fit_tile_LAST=final rpc_fitter_LAST=final
   make -k extraction-compare extraction-compare-fault BUILD=RUN017 EXTRACTION_DIR=OUT

The extraction that followed from it (section 2) was then run on the same
databases through the flow's ``extract_corners``, and both checks were run
again on its SPEF files (``FILL_SPEF_DIR``, ``EXTRACTION_SPEF_DIR``). The
reports are in runs/reports/fill_timing_018.txt and
runs/reports/extraction_018.txt.

2. Extraction against sign-off
==============================

Run 017's record found the fix stage's extraction up to 0.07 ns apart from
sign-off's on the paths it touched. Over sign-off's 200 worst setup ends at
the slow corner, in the functional mode, on the same database and
constraints, it is further apart than that:

.. code-block:: text

   rpc_fitter  Compared less reference:  mean -0.0387 ns, from -0.1265 to +0.1763 ns
   fit_tile    Compared less reference:  mean -0.0612 ns, from -0.1010 to +0.0332 ns

Sign-off runs OpenROAD's extractor on ``final.def`` with the kit's rules
file, after setting each cut layer to the LEF's resistance (22 ohm for
``Cont``, 20 ohm for ``Via1`` to ``Via4``, 4 and 2.2 ohm for the top vias), and
scales the corners by ``*C_UNIT`` alone (1.12 slow, 0.88 fast), so that its
resistance is nominal at every corner. Its extractor reads no fill, and its
SPEF equals, net for net, an extraction of the unfilled ``fix.def``. The
flow differed in three ways. The kit's ``setRC.tcl``, which every stage
sources, writes its via values into the database (2 ohm a cut, a tenth of the
LEF's), and the layout tool's extractor reads them there. The flow scaled
resistance by 1.10 and 0.90. And the layout tool's extractor is not
sign-off's. The table gives the per-net sums of the top at the slow corner
(``make extraction-compare``).

.. list-table::
   :header-rows: 1

   * - Sum over the 93,861 nets of both files
     - Flow, release 1.1
     - Sign-off
     - Ratio
   * - Capacitance (fF)
     - 1,614,469
     - 1,579,986
     - 1.022
   * - of it to ground
     - 700,071
     - 1,007,421
     - 0.695
   * - of it coupling
     - 914,398
     - 572,565
     - 1.597
   * - Resistance (ohm)
     - 5,706,622
     - 18,846,071
     - 0.303
   * - Resistance, median net over 50 ohm
     -
     -
     - 0.196

Too little resistance makes long, via-heavy nets fast and too much
capacitance makes every net slow, so the errors partly cancelled and the
ends moved either way. Each cause was taken out in turn on the top's
database. The table gives the effect over the same 200 ends.

.. list-table::
   :header-rows: 1

   * - Extraction of the top's ``fix`` stage
     - Mean (ns)
     - Range (ns)
   * - Flow, release 1.1
     - -0.039
     - -0.127 to +0.176
   * - Layout tool's extractor, LEF vias, resistance nominal
     - -0.073
     - -0.140 to +0.006
   * - The same, the layout tool's older extraction engine
     - -0.036
     - -0.082 to +0.007
   * - OpenROAD's extractor on a DEF of the stage
     - 0.000
     - -0.000 to +0.000

With the vias mended the layout tool's default engine still gives 1.6 times
sign-off's coupling, and 1.04 times the capacitance of the median net. Its
older engine matches sign-off's sums within 0.5% but not net by net (10% of
the nets over 2 fF are 2% or more light, 10% are 6% or more heavy).
``extract_corners``
(``flow/common/setup.tcl``) therefore writes a DEF of the stage and runs
OpenROAD's extractor on it as sign-off does (``flow/common/extract.tcl``),
and scales capacitance alone (commit 3c4c033). On run 017's databases its
sums and per-net ratios equal sign-off's, and the 200 ends agree within
0.0001 ns at both levels.

Two differences remain between the flow's timing and sign-off's, and both
stay under 0.02 ns over these ends:

* The port budgets take their reference register from the clock arrivals
  when the constraints are read. The routed stages read them before the
  wires, and the top's port paths then had 0.059 ns more slack (0.035 ns in
  the flow's two-corner session). They are now read again after the
  extracted wires (``extract_corners``, ``load_stage`` and the routed
  repair), which leaves 0.0013 ns.
* On the same SPEF the layout tool's timer reads -0.013 to +0.002 ns
  against sign-off's own figures at the top (the largest on the candidate
  builder's ``capture_data`` registers), and -0.002 to 0.000 ns on the
  tile.

3. Timing with fill
===================

The finish stage draws the fill before its own extraction, and the tile's
timing views are written from that extraction. Sign-off extracts the same
layout without the fill. ``make fill-timing`` times each level on the flow's
extraction of the filled layout, one mode and corner a session. Release 1.1's
own ``final_*.spef`` came from the layout tool's extractor with the faults of
section 2. The new extraction puts the fill shapes on the ground net for
OpenROAD's extractor, which otherwise reads no fill. Fill is floating, so
this is an upper bound on its load. On the tile it adds 8.6% to the wire
capacitance, against 5.3% in the layout tool's extractor.

The table gives the worst setup slack at the slow corner and the worst hold
slack at the fast corner, in ns. "Unfilled" is sign-off's figure of run 017.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, unfilled
     - Setup, fill, release extraction
     - Setup, fill grounded
     - Hold, unfilled
     - Hold, fill, release extraction
     - Hold, fill grounded
   * - ``fit_tile``, func
     - +0.763
     - +0.656
     - +0.536
     - +0.096
     - +0.114
     - +0.098
   * - ``fit_tile``, shift
     - +27.667
     - +27.639
     - +27.614
     - +0.096
     - +0.114
     - +0.098
   * - ``rpc_fitter``, func
     - +0.020
     - -0.125, 7 ends
     - -0.157, 7 ends
     - +0.082
     - +0.099
     - +0.083
   * - ``rpc_fitter``, shift
     - +4.452
     - +4.297
     - +4.179
     - +0.082
     - +0.099
     - +0.083

Setup at the top fails with fill in the functional mode at the slow corner.
Every one of the 200 worst ends loses slack with the fill grounded (0.010 to
0.293 ns, mean 0.113 ns), and the top's worst ends lose most:

.. code-block:: text

   FAIL setup: worst slack -0.157 ns at u_output_merger.trk_data[48]$_DFFE_PP0P_/D
   setup     -0.157      -0.697        7  u_output_merger.trk_data[48]$_DFFE_PP0P_/D
   hold       0.258       0.000        0  u_output_merger.g_queue[3].g_entry[3].word[20]$_DFF_P_/SCD

Hold keeps its margin at both levels, and every loaded driver is annotated in
every session (the top's 240 drivers without parasitics drive nothing). The planted faults fail as
they must: the tile without the parasitics of ``rst_n`` fails on that driver,
and a setup uncertainty of 3.65 ns and a hold uncertainty of 1 ns fail setup
at -2.775 ns and hold at -0.836 ns.

4. The top's worst setup ends
=============================

The table lists the 20 worst setup ends of the top in sign-off's run 017
(``sta.tsv``, functional mode, slow corner), with the unit each lies in and
its slack with the fill grounded. 14 lie in the output merger, on paths from
``queue_count[1]`` and ``queue_count[8]`` to the track word and spare
registers, and 7 of the 20 fail with fill.

.. list-table::
   :header-rows: 1

   * - End
     - Unit
     - Unfilled (ns)
     - Fill grounded (ns)
   * - ``trk_data[48]``
     - ``u_output_merger``
     - +0.020
     - -0.157
   * - ``trk_data[31]``
     - ``u_output_merger``
     - +0.047
     - -0.071
   * - ``spare_data[43]``
     - ``u_output_merger``
     - +0.059
     - -0.084
   * - ``write_data[23]``
     - ``g_layer[0].u_clusterer``
     - +0.100
     - -0.125
   * - ``trk_data[43]``
     - ``u_output_merger``
     - +0.100
     - -0.041
   * - ``answer_rdata[9]``
     - ``u_register_file``
     - +0.124
     - -0.064
   * - ``trk_data[45]``
     - ``u_output_merger``
     - +0.125
     - +0.008
   * - ``first_high[17]``
     - ``g_layer[0].u_conditioner``
     - +0.125
     - +0.001
   * - ``g_queue[3].g_entry[5].word[24]`` (scan input)
     - ``u_output_merger``
     - +0.134
     - +0.050
   * - ``spare_data[45]``
     - ``u_output_merger``
     - +0.135
     - +0.019
   * - ``cand_hits[1]``
     - ``u_candidate_builder``
     - +0.137
     - -0.156
   * - ``spare_data[0]``
     - ``u_output_merger``
     - +0.143
     - +0.047
   * - ``trk_data[0]``
     - ``u_output_merger``
     - +0.161
     - +0.066
   * - ``first_low[17]``
     - ``g_layer[0].u_conditioner``
     - +0.167
     - +0.043
   * - ``spare_data[21]``
     - ``u_output_merger``
     - +0.180
     - +0.074
   * - ``trk_data[57]``
     - ``u_output_merger``
     - +0.197
     - +0.037
   * - ``trk_data[27]``
     - ``u_output_merger``
     - +0.203
     - +0.093
   * - ``spare_data[27]``
     - ``u_output_merger``
     - +0.203
     - +0.094
   * - ``trk_data[18]`` (from ``trk_ready``)
     - ``u_output_merger``
     - +0.204
     - +0.173
   * - ``first_low[16]``
     - ``g_layer[0].u_conditioner``
     - +0.206
     - +0.084

5. Changes
==========

* Commit 3c4c033: ``extract_corners`` extracts as sign-off does, with the
  fill on the ground net in the finish stage, and scales capacitance alone.
  The constraints are read again after the extracted wires, in
  ``extract_corners`` and ``load_stage``, and in the routed repair by commit
  dbf4c60.
* Commits 625daab and 4152a72: ``make fill-timing`` and ``make
  extraction-compare``, each with its planted fault, both in ``make
  signoff``.

As a probe, the top's ``fix`` stage was run with the new extraction on run
017's ``eco`` database. It made three clock leaf edits instead of one, since
the new extraction reads two SRAM clock pins at 142.0 and 142.9 ps at the
typical corner, over the stage's rule of 130 ps, where the old one read them
below it (sign-off reads 141.9 and 142.7 ps). It shortened four delay cells
instead of five. Its own timing in the flow's mode ends at +0.005 ns between
registers, -0.414 ns on the ``scan_en`` paths that only the flow's mode times
from the clock edge (-0.294 ns before), and +0.070 ns hold at the fast
corner (+0.095 ns before). The tile's finish
stage ran with the new extraction and gave the figures of section 3.

6. Not checked
==============

* No level was rebuilt with the new extraction, so no sign-off run has seen a
  layout that its repair judged on sign-off's wires.
* Grounded fill bounds the fill's load from above. No extractor here treats
  fill as floating, so the true cost of the fill lies between 0 and the
  grounded figures.
* The tile's timing views in these sessions are release 1.1's, written from
  the old extraction with fill.
* The fast-corner figures of section 2 were not compared; only setup at the
  slow corner was.
