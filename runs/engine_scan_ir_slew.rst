.. ============================================================================
.. engine_scan_ir_slew.rst : engine scan enable, supply drop and clock slew
.. ============================================================================

===================================================
Run record: engine scan enable, drop and clock slew
===================================================

1. Runs
=======

Runs 24 to 33 start from run 23 and change the engine's layout constraints,
power grid and clock tree. Each run went from synthesis to the views with
four threads. The flow's figures are those of the extracted database after
the repair stage. The sign-off figures come from runs of the listed checks
alone (``signoff run --only``), each on the run's own build folder.
Rebuilding run 23 from its committed scripts gave its figures exactly
(+3.2 ps setup, +15.0 ps hold).

The runs are listed in the following table. Times are in ps.

=====  ==========================================================  =========  ==============  ==========
Run    Change against the run named                                Global     Final setup,    Router
                                                                   route      hold            violations
=====  ==========================================================  =========  ==============  ==========
24     run 23, scan_en bound to 1.5 ns in layout, outputs 60%      -146.4     -85.1, +6.5     0
       outside
25     run 24, tree buffers at most 45 um apart, non-default       -270.1     stopped         n/a
       rule on every clock level
26     run 23, outputs 60% outside only                            -341.0     stopped         n/a
27     run 23, scan_en bound only                                  -31.6      +3.3, +4.6      0
28     run 27, strap pair at the store's east end                  -22.8      +4.0, +14.7     0
29     run 28, port nets kept from repair, 10 ps setup margin in   -58.1      +11.6, +15.0    0
       the repair stage
30     run 29, strap pairs on both sides of the candidate list     -52.9      +7.5, +13.3     0
31     run 30, clock repeaters in the pin channels                 -44.4      +11.0, +15.0    0
32     run 31, strap pairs on the channel side of every store      -45.9      +11.0, +15.0    0
       macro
33     run 32, routed slew repaired with 5% in hand                -45.9      +11.0, +15.1    0
=====  ==========================================================  =========  ==============  ==========

2. Scan enable
==============

The layout flow cut the setup of ``scan_en`` in func, so repair built its
tree for slew only, and flat timing missed shift by 4.5 to 6.4 ns at the
engine edges. A bound of 1.5 ns on ``scan_en`` in the layout constraints
(runs 24 and 27 on) has repair build the tree for speed. Sign-off's shift
mode passed on run 28 and later.

3. Output budgets
=================

Flat timing of the first routed subsystem missed setup at SS by 20 to 57 ps
on the paths from the engines' outputs into the spine, so the outputs were
given 60% of the period outside (runs 24 and 26). The engine then placed
its output registers by the pins and stretched the paths from the LLR unit
to them: run 26 read -341 ps at global routing on
``u_llr.llr[112]`` to ``u_eng_out.skid_data[4]``, and run 24 ended at
-85 ps. The budgets stay at half the period on each side, and the misses at
the engine edges are taken up in the top (section 6 of
``runs/top_final_signoff.rst``).

4. Supply drop
==============

The engine's drop is analysed with the supply fed only where the top's M6
ties cross its M5 straps (``signoff/kbd_engine_ties.toml``, written by
``scripts/make_tie_sources.py``), as the specification requires. The
deepest drop lay in rows that begin beside a macro's halo, up to 5 um from
the nearest strap, where the tree's buffers stand: first the column of
branch buffers at the store's east end, then the SRAM clock buffers at the
channel ends. Extra strap pairs just inside those rows took the drop down
as the following table shows. From run 32 on, both rails meet the 0.5%
share.

=====  ====================================  ==========  ==========  ===================================
Run    Straps added                          VDD         VSS         Worst place
=====  ====================================  ==========  ==========  ===================================
23     none (fed over every strap)           2.567%      1.719%      ``clkbuf_7_4__f_clk`` (188.4, 61.3)
28     store's east end                      0.549%      0.649%      ``clkbuf_sram_0`` (223.1, 45.1)
30     and both sides of the candidate list  0.549%      0.637%      ``clkbuf_sram_4`` (122.0, 105.6)
32     and the channel side of every macro   0.453%      0.461%      ``u_eng_in.u_qr_fifo`` (250.8, 85.1)
=====  ====================================  ==========  ==========  ===================================

5. Clock slew into the pin channels
===================================

The macros block every layer below M5, so a clock net from the datapath
into a pin channel runs through the strips under or over the store, up to
240 um. Run 28's sign-off found 62 pins over the 320 ps slew limit, the
worst ``clkbuf_leaf_46_clk/A`` at 530 ps. Wider spacing rules and a bound
on the distance between tree buffers (runs 25 and a trial after run 28)
each left global routing over 130 ps short. From run 31 on, each such net
gets a repeater in every channel on its way (28 repeaters on 9 nets), which
drives that channel's leaves and the next repeater. Run 31's sign-off slack
passes at every corner and mode, and one pin stays over the limit by 1 ps
(``u_chan_store.g_pair[0].u_pair.stage_out[25]$_DFFE_PP_/SI``, 321 ps).

6. Whole sign-off of run 33
===========================

Run 33 had a whole sign-off run (``signoff run signoff/kbd_engine.toml
--record``, six cores, 24 minutes), which wrote the engine's figures to
``runs/signoff.csv``. It ended::

   SIGNOFF OPEN kbd_engine (not signed off): 26 passed; open: electrical
   figures: synth_cells=34505 die_area_um2=31810 core_area_um2=28798 cell_area_um2=6858.9
            power_mw=39.534 period_ns=0.709 setup_slack_ns=0.014489 hold_slack_ns=0.010341

Every check but one passes, among them slack at every corner and mode,
clock-pin slew, mutants (27 of 30) and the drop fed at the ties::

   PASS  ir           2 of 2 items passed
         drop/VDD: 0.45286 % (at most 0.5), 3.17 mV at input2990 (252.045, 85.05)
         drop/VSS: 0.46071 % (at most 0.5), 3.23 mV at clkbuf_0_clk (251.694, 29.16)

The open item is the slew of three data pins in the pin channels, up to
340 ps at ``rebuffer1421/A`` against 320 ps, which stands in
``signoff/pending``. Repairing slew with 5% in hand on the routed database
did not remove it.

7. Not run or not checked
=========================

Runs 25 and 26 were stopped after global routing, and a trial with the
tree-buffer bound on run 28 was stopped there too. The output budgets were
not tried at a smaller step than 60%.
