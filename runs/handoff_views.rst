.. ============================================================================
.. handoff_views.rst : hand-off views of engine run 33 and top run T31
.. ============================================================================

====================================================
Run record: hand-off views read into a new session
====================================================

1. Cause
========

The hand-off target collected only the engine's abstract, views, netlist,
one SPEF and the source SDC. The top had no timing views and no abstract,
and ``write_abstract_lef`` gives the top a rectangular obstruction on every
layer, notch included. No session had read the handed-over files as a chip
team would.

2. Builds
=========

Both levels were copied from their routed and repaired runs, engine run 33
(commit a529fff) and top run T31 (commit 07afd07), and rebuilt with
``make handoff``. Two things reran where a copy was expected to stay
current:

* The engine ran again from its floorplan, because ``THREADS=2`` changes
  every layout stage's command and so its key. The result equals run 33 to
  the byte (``final.def``, ``final.odb``, ``final.v``, ``final.spef`` and
  the three views have the same checksums), so the engine's figures below
  are those of run 33.
* The top's keys differed because ``constraints/kbd_top.sdc`` gained a
  comment after T31. Every key of T31 was reproduced at commit 07afd07, the
  only change since is that comment, and the keys were written again for
  the current SDC. The top's new stages ran with four threads on two cores,
  so that the copied stages kept their keys.

The top's SPEF is the one that sign-off extracted in T31's whole run,
which read the same DEF. The engine's comes from a run of sign-off's
parasitics group alone (``make parasitics``, 6 minutes).

3. Checks
=========

The view check passes on the top's SS views and fails on the engine's,
which is already open in ``signoff/pending``::

   clk          clk          709.00         701.04       7.96
   hclk         hclk        2000.00         986.28    1013.72
   check_timing_views: PASS                                   (kbd_top)
   FAIL clock pin clk: minimum period 710.93 ps over the 709.00 ps of clk
   check_timing_views: FAIL                                   (kbd_engine)

The notch check passes on the routed DEF, the merged GDS and the new
abstract, and fails on ``tests/cases/notch_bad`` with all seven faults
planted there. The view check fails on ``tests/cases/views_bad`` with both.

4. New session
==============

Three sessions read only the hand-off folders, the kit's Liberty and LEF
files, and the commands below, in the open tools at SS. What each read is
listed in the following table.

========================  ===========================  ==================================================
Session                   Read                         Not read, or read with warnings
========================  ===========================  ==================================================
Top as a macro            ``kbd_top.lef``,             nothing left out; a wrapper netlist and the
(openroad)                ``kbd_top_SS.lib``,          specification's budgets were written by hand
                          ``kbd_engine_SS.lib`` and
                          LEF, tech LEF
Top netlist (openroad)    ``kbd_top.v``,               149 drivers unannotated: 145 full-adder carry
                          ``kbd_top_SS.spef``,         outputs and 3 sum outputs, whose nets the SPEF
                          ``kbd_top.func.sdc``,        does not hold, and ``htrans[0]``, which drives
                          engine view and LEF          nothing; 27 kit flip-flops without LEF
Flat (openroad)           ``kbd_top_flat.v``, both     stopped by hand: the engine's SPEF read with
                          SPEF files                   ``-path`` did not find the engine's nets
                                                       (``STA-1650``), nor the top's SPEF the engine
                                                       pins (``STA-1652``), over 1,000 warnings each
Flat (sta)                ``kbd_top_flat.v``, top      461 drivers unannotated; 64 false-path ends at
                          SPEF, engine SPEF for each   ``u_eng_*/scan_in`` are not endpoints when flat
                          of the eight, func SDC and   (``Warning 1551``); SRAM derates added by hand,
                          the SRAM derate              since the written SDC has none
========================  ===========================  ==================================================

The worst port paths of the top, read from its netlist, SPEF and func SDC,
are compared in the following table with the macro's own model under the
specification's budgets and an ideal clock at its pins.

===============================  ====================  ==================  ==================
Ports                            Netlist, setup/hold   Flat (sta)          Model, setup/hold
===============================  ====================  ==================  ==================
``rx_valid``, ``rx_data``        39.6 / -0.4           39.6 / -0.4         271.6 / 329.2
``ch_valid``, ``ch_data``        42.7 / 55.9           42.7 / 55.9         284.5 / 396.7
``llr_ready``                    -32.6 / -5.5          -32.6 / -5.5        198.4 / 470.1
``llr_valid``, ``llr_data``      41.0 / 174.9          41.0 / 174.9        111.3 / 728.8
AHB-Lite inputs                  128.2 / 49.2          128.2 / 49.2        131.7 / 970.9
AHB-Lite outputs                 813.3 / 122.7         813.3 / 122.7       840.5 / 1039.7
===============================  ====================  ==================  ==================

The netlist and flat sessions agree, and ``llr_ready`` misses setup by
32.6 ps, against -36.7 ps in T31's sign-off. On hold the sessions, which
read the kit's own flip-flop views, come out about 3 ps below sign-off:
``rx_data[104]`` reads -0.4 ps against sign-off's +2.5 ps, and
``llr_ready`` -5.5 ps against -2.5 ps. At FF the netlist session gives
hold of 5.7 ps at ``rx_data``, 8.6 ps at ``ch_data`` and -5.1 ps at
``llr_ready``. The session of the netlist also reports the engine's
minimum period of 710.9 ps on ``u_eng_0/clk``.

The model gives far more slack, because its arcs count from the clock at
the macro's pins and a clock ideal there reaches the macro's registers 456
to 653 ps later. A chip that propagates its clock through the model's
clock-tree arcs sees the budgets as sign-off does. The model's figures were
not checked against a chip-level clock.

5. Open
=======

* The written func SDC has no SRAM derate, so a flat session must add it.
* openroad's flat session does not read the engine's SPEF per instance,
  and ``sta`` took 6 minutes.
* The flat target in the layout tool reports -79.9 ps of recovery on
  ``rst_n`` at ``u_core_rst_sync``, where ``sta`` on the hand-off files
  times the same port as a 709 ps maximum delay with 605.6 ps to spare.
  This was not examined.
* No chip-level router has routed to the channel-estimate pins through the
  openings of the abstract.
