.. ============================================================================
.. engine_channel_slew.rst : engine slew through the store's strips
.. ============================================================================

===================================================
Run record: engine slew through the store's strips
===================================================

1. Finding
==========

The whole sign-off of engine run 33 left three data pins in the pin
channels over the 320 ps slew limit at SS::

   rebuffer1421/A      0.320000    0.340406   -0.020406 (VIOLATED)
   rebuffer1420/A      0.320000    0.334353   -0.014353 (VIOLATED)
   _47046_/C2          0.320000    0.323733   -0.003733 (VIOLATED)

The two nets behind them are listed in the following table. The macros
block every layer below M5 and M5 runs upright, so a wire between a channel
and its neighbours turns down into a strip under the store, crosses on M2
and M4 and turns up again. The strips hold no rows, so repair can only
buffer at the ends of such a wire.

==============  ====================================  ========  ============================
Net             Driver and loads                      Length    Route
==============  ====================================  ========  ============================
``net17514``    ``load_slew20613`` (BUFx3) at x 188   135 um    down to the south strip,
                in the datapath, five scan_en                   22 um of M2, up channel 0
                inverters of channel 0 (45 fF)                  on M5
``_04654_``     ``chain_out[115]`` of pair 2          118 um    down to the south strip,
                (SDFHx1), and ``_47046_`` in                    38 um of M4, up channel 1
                channel 1                                       on M5
==============  ====================================  ========  ============================

The first is a branch of the ``scan_en`` tree. Repair had built that tree
across the macro beside channel 0 and back several times, and the repair
stage on the routed database then added slew buffers at the datapath end.
The second is one of the 512 chain registers, which all drive the next
pair's channel, or the datapath from pair 0, over 70 to 120 um from
SDFHx1. Dozens of them stood between 300 and 317 ps in the flow. A larger
driver alone helps only so far: with BUFx24 the far end of ``net17514``
still read 250 ps.

2. Fix
======

Each fix below gives the wire a driver where it leaves or enters a strip.

- ``scan_en`` gets a BUFx12f repeater in each channel ahead of placement,
  chained from channel 0 to channel 3, and repair builds each channel's
  tree below its repeater (``flow/kbd_engine/place.tcl``).
- Every register whose output leaves its channel takes the next drive of
  its flavour (513 registers, SDFHx1 to SDFHx2, 7.5 um2 in all).
- Signal nets whose route into the channels counts 150 um or more are
  repeated at the channel ends once the cells stand legally (32 nets,
  50 BUFx12f in run 37). A buffer that feeds such a repeater is no longer
  drawn into the channel, or the long route would move to the net ahead of
  it.
- The clock's channel repeaters count the turns into and out of the strip
  in their reach. Counted across alone, a leaf 27 um east of channel 0
  went unrepeated.
- The repair and final stages read the constraints again once the
  extraction is in, so that the port budgets count from the register that
  sign-off picks (section 3).

3. Runs
=======

Each fix brought out the next item. The runs are listed below with the
sign-off item that each left. Runs 34 to 36 had the timing, electrical and
clock checks alone, and the clock and constraint checks of runs 35 and 36
were stopped before they ended.

=====  ==================================================  ======================================================
Run    Change against the run before                       Sign-off item left
=====  ==================================================  ======================================================
34     ``scan_en`` repeaters, chain registers one size     clock-pin slew 67.6 ps at TT against 60 ps, 10 pins in
       up                                                  channel 0, on ``clknet_leaf_164_clk`` (125 um from
                                                           x 191)
35     clock repeaters' reach counts the strip turns       slew 331.3 ps at SS at pair 3's ``chain_load`` input,
                                                           a net of 269 um from the datapath (BUFx16f)
36     long signal nets repeated into the channels         setup -5.8 ps at SS, ``cfg_clip[3]`` into
                                                           ``u_llr.llr[124]``, 24 ends
37     constraints read again on the extraction in the     none in timing, electrical or clocks
       repair and final stages
=====  ==================================================  ======================================================

In run 36 the repair stage read the ``cfg_clip`` paths at -26.8 ps while
sign-off read -5.8 ps. The input budgets count from the register clock pin
nearest the mean arrival, and the flow picked that pin when it read the
constraints, on estimated clock wires and over both corners at once. Its
pick (an SRAM clock pin, 355.8 ps late at SS) stood 20 ps later than
sign-off's on the extraction (``u_eng_out.llr_data[19]``, 335.7 ps). Read
again on the extraction, the same database gave -5.0 ps, and the repair
stage of run 37 then closed the paths. Run 37 reuses run 36's placement
and routing. The clock reached the registers 13 ps later on average than
in run 33 (311.7 ps at SS), 20 to 25 ps later in the channels.

The flow's stage figures are compared below. Times are in ps.

=======================  ==========  ==========  ==========  ==========  ==========
Stage                    Run 33      Run 34      Run 35      Run 36      Run 37
=======================  ==========  ==========  ==========  ==========  ==========
place                    +43.1       -23.2       -23.2       -18.8       -18.8
cts                      +2.2        +11.3       +6.9        +6.4        +6.4
global route             -45.9       -21.4       -23.7       -20.0       -20.0
repair, before           -1.7        -26.6       -3.5        -47.6       -25.8
final, setup             +11.0       +14.0       +11.7       -26.8       +11.3
final, hold              +15.1       +14.8       +14.9       +15.2       +15.1
=======================  ==========  ==========  ==========  ==========  ==========

4. Result
=========

The sign-off figures of runs 33 and 37 are compared below. Times are in ps,
and the views of run 33 are those rebuilt with the view fix of
``runs/engine_view_min_period.rst``.

=====================================  ==================  ==================
Figure                                 Run 33              Run 37
=====================================  ==================  ==================
Setup, func, SS / TT / FF              +14.5 / +87.4 /     +11.7 / +91.4 /
                                       +122.2              +131.0
Hold, func, SS / TT / FF               +33.9 / +18.1 /     +36.9 / +23.2 /
                                       +10.3               +12.7
Worst data slew, SS                    340.4               293.8
                                       (``rebuffer1421``)  (``_56313_/A2``)
Clock-pin slew, TT                     38.9                40.1
Clock skew                             145.9               154.8
Minimum period, slow / typical /       697.79 / 500.32 /   696.30 / 502.55 /
fast view                              411.73              401.88
Design area (um2)                      18,917              18,962
Router violations                      0                   0
=====================================  ==================  ==================

Hold at FF keeps 12.7 ps, over the 4 to 6 ps that flat timing inside the
top lost against the engine alone. The outline, pins, grid and tie
positions are those of run 33.

5. Whole sign-off of run 37
===========================

Run 37 had a whole sign-off run (``signoff run signoff/kbd_engine.toml -j 4
--record``, 39 minutes), which wrote the engine's figures to
``runs/signoff.csv``. It ended::

   SIGNOFF PASS kbd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=34505 die_area_um2=31810 core_area_um2=28798 cell_area_um2=6903.8
            power_mw=39.667 period_ns=0.709 setup_slack_ns=0.01168 hold_slack_ns=0.012715

Every check passes, among them mutants (90%), DRC and the drop fed at the
ties::

   PASS  ir           2 of 2 items passed
         drop/VDD: 0.436 % (at most 0.5), 3.05 mV at u_eng_in.u_qr_fifo.entry[760]
         drop/VSS: 0.48571 % (at most 0.5), 3.4 mV at clkbuf_3_1_0_clk

The engine's row for slew in ``signoff/pending`` is removed.

6. Not run or not checked
=========================

The top was not rebuilt on the views of run 37. Run 37 was built twice
from the committed scripts and gave the same databases. The slews of the
address and control pins of the SRAMs, which the views have no limit on,
reach 690 ps over their 276 um routes to pair 3, and were not worked on.
