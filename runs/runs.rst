.. ============================================================================
.. runs.rst : engine layout runs, stage reached and figures
.. ============================================================================

=================
Engine layout runs
=================

1. Runs
=======

Each row is one run of the engine flow at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates, 10% on the SRAMs, scan flops and clock gates.
Timing before the clock tree is with ideal clocks, and from the clock tree
on with the propagated tree. A run that went past the clock tree shows the
timing of the clock tree stage, and a routed run that of the extracted
final database. Overflow is the global router's count of
overflowing tracks, and area is the cell and macro area that the layout
tool reports. The SRAM figures rest on typical-only views and are
estimates. Runs that decided something have a record of their own, named
in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 16 9 8 9 8 10 6 8 22

   * - No.
     - Netlist and floorplan
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - K = 8, 57,014 cells, core 309.9 x 123.4 um
     - place
     - -36.1
     - -20,367
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_scan_en``
   * - 2
     - as run 1, scan_en setup cut in layout
     - place
     - +11.6
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_scan_en``
   * - 3
     - as run 2
     - global route
     - n/a
     - n/a
     - n/a
     - not finished
     - n/a
     - n/a
     - ``route_channels``
   * - 4
     - K = 8, pair registers fenced, SRAM clock on the nearest flop's leaf
     - cts
     - -169.9
     - -11,155
     - -272.9
     - 29% of the die over
     - n/a
     - n/a
     - ``cts_sram_clock``
   * - 5
     - K = 8, SRAM clock on the capturing register's leaf
     - cts
     - -378.2
     - -99,998
     - +0.6
     - n/a
     - n/a
     - n/a
     - ``cts_sram_clock``
   * - 6
     - K = 4, 33,513 cells, core 309.9 x 123.4 um, SRAM clock on its own leaf buffer
     - cts
     - -35.0
     - -129
     - +8.0
     - n/a
     - n/a
     - 18,574
     - ``cts_sram_clock``
   * - 7
     - K = 4, core 251.2 x 123.4 um, registers and gates fenced
     - global route
     - -80.9
     - -5,512
     - +1.0
     - 2,380
     - n/a
     - 18,591
     - ``route_channels``
   * - 8
     - as run 7, gates reading several pairs left free
     - global route
     - -122.6
     - -15,968
     - +1.9
     - 18,093
     - n/a
     - n/a
     - ``route_channels``
   * - 9
     - as run 7, M3 and M5 at 85% in global routing
     - global route
     - -104.2
     - -13,415
     - +3.3
     - 1,526
     - n/a
     - n/a
     - ``route_channels``
   * - 10
     - as run 9, pin channel 12.96 um
     - detailed route
     - -191.4
     - -41,418
     - +4.4
     - 1,639
     - no pin access
     - n/a
     - ``route_channels``, ``cts_leaf_clusters``

2. Top runs
===========

Each row is one run of the top flow to placement, on the top RTL's
synthesis (59,682 cells) with timing views of the engine built from its
half-period port budgets, at the slow corner with 5% OCV derates and ideal
clocks. Every figure rests on that engine view and is an estimate. Overflow
is the global router's count of overflowing tracks after placement, and
area is the cell, tap and engine-outline area that the floorplan check
reads. Runs T3 to T13 are recorded in ``top_place_regions``. From T18
on, the runs go on to routing, and their rows give the timing after
global-route repair with the propagated tree, setup at the slow corner and
hold at both, the router's violation count and the layout tool's
utilization over the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 4 16 9 8 9 8 10 6 8 22

   * - No.
     - Netlist and floorplan
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - first-estimate outline 806.976 x 538.110 um, QR region 0.6 of the notch width
     - place
     - -247.8
     - -44,488
     - +37.3
     - n/a
     - n/a
     - 246,977
     - ``top_floorplan``
   * - T2
     - outline 817.776 x 545.130 um from the top's synthesis, as T1 otherwise
     - place
     - -254.3
     - -32,207
     - +34.0
     - 329,473
     - n/a
     - 246,968
     - ``top_floorplan``
   * - T3
     - T2 with the QR region over the notch width at 0.35
     - place
     - n/a
     - n/a
     - n/a
     - 124,849
     - n/a
     - n/a
     - ``top_place_regions``
   * - T4
     - T3 with a placement density of 0.40
     - place
     - -306.6
     - -63,813
     - +33.7
     - 196,036
     - n/a
     - n/a
     - ``top_place_regions``
   * - T5
     - QR region at 0.20, density 0.60
     - place
     - -244.6
     - -35,005
     - +33.4
     - 85,335
     - n/a
     - n/a
     - ``top_place_regions``
   * - T6
     - T5 with routability-driven placement
     - place
     - -230.3
     - -36,215
     - +33.1
     - 95,134
     - n/a
     - n/a
     - ``top_place_regions``
   * - T7
     - QR region over the whole area south of the notch
     - place
     - -881.3
     - -527,213
     - +36.5
     - 1,000,216
     - n/a
     - n/a
     - ``top_place_regions``
   * - T8
     - QR region at 0.45, no sizing during global placement
     - place
     - -229.9
     - -21,745
     - +37.1
     - 145,766
     - n/a
     - n/a
     - ``top_place_regions``
   * - T9
     - QR region at 0.30, repair cells rejoin by majority of neighbours
     - place
     - -237.9
     - -42,780
     - +33.2
     - 43,863
     - n/a
     - n/a
     - ``top_place_regions``
   * - T10
     - gates labelled by connection (majority) at the floorplan
     - place
     - -426.9
     - -19,639
     - +33.1
     - 0
     - n/a
     - n/a
     - ``top_place_regions``
   * - T11
     - T10 with soft blockages over channels and the south strip
     - place
     - -283.5
     - -30,950
     - +31.9
     - 0
     - n/a
     - n/a
     - ``top_place_regions``
   * - T12
     - T11 with gates labelled only where neighbours agree
     - place
     - -265.7
     - -18,228
     - +33.0
     - 0
     - n/a
     - 247,047
     - ``top_place_regions``
   * - T13
     - T12 with a spine region for the spine units, or for every unit
     - place
     - -755.2 to -2,256.1
     - -60,387 to -467,693
     - -0.2 to +32.7
     - 0
     - n/a
     - n/a
     - ``top_place_regions``
   * - 11
     - as run 10, leaf clusters of 24 sinks and 40 um
     - cts
     - -70.2
     - -1,295
     - +4.7
     - n/a
     - n/a
     - n/a
     - ``cts_leaf_clusters``
   * - 12
     - as run 11, SRAMs on the M4 track grid
     - final
     - -154.7
     - -362
     - -25.2
     - 3,054
     - 296
     - 18,784
     - ``route_strip_ends``
   * - 13
     - 34,404 cells, read and write chains registered a pair at a time, registered reset
     - cts
     - -126.3
     - -992
     - +7.8
     - n/a
     - n/a
     - n/a
     - ``chain_registers``
   * - 14
     - as run 13, chain enable logic walked back four gates into each pair's fence
     - cts
     - -6.8
     - -7
     - -19.5
     - n/a
     - n/a
     - n/a
     - ``chain_registers``
   * - T14
     - make flow, synthesis of 53,182 cells, as T12
     - place
     - -753.5
     - -7,232
     - +35.9
     - 0
     - n/a
     - n/a
     - ``top_place_regions``
   * - T15
     - T14, repair cells join a region only within 10 um of it
     - place
     - -197.8
     - -2,228
     - +32.2
     - 0
     - n/a
     - n/a
     - ``top_place_regions``
   * - T16
     - T15 on 53,512 cells, channel-estimate port buffers in the QR region
     - place
     - -105.1
     - -105
     - +32.2
     - 0
     - n/a
     - 246,884
     - ``top_place_regions``
   * - T17
     - T16 with the routed engine's abstract (253.368 x 125.550 um), outline derived again to 849.6 x 566.4 um
     - place
     - -165.3
     - n/a
     - n/a
     - 3
     - n/a
     - 61.92% of the L
     - ``top_real_abstract``
   * - T18
     - 53,730 cells, RTL with the port and QR registers, clock tree and routing
     - global route
     - -156.9
     - -16,936
     - -55.1
     - 0
     - n/a
     - n/a
     - ``top_route``
   * - T19
     - 54,068 cells, T18 with the crosstalk cures of repair off
     - detailed route
     - -292.6
     - -8,374
     - +3.2
     - 0
     - 723
     - 56%
     - ``top_route``
   * - T20
     - T19 with port-stage regions, the re-routed engine's views and a router time limit
     - GDS
     - -441.9
     - -43,139
     - -1.2
     - 0
     - 280
     - 56%
     - ``top_route``
   * - T21
     - 53,597 cells, RTL with a copy of ports_live in each port stage, the set status registered and the collector's beat loaded on every accepted beat
     - place
     - -155.2
     - -712.3
     - n/a
     - 3
     - n/a
     - 61.88% of the L
     - ``top_placement_closure``
   * - T22
     - T21 with regions for the vector and LLR port stages and the set control in the QR region
     - place
     - -105.6
     - -540.4
     - n/a
     - 2
     - n/a
     - 61.92% of the L
     - ``top_placement_closure``
   * - T23
     - 53,229 cells, T22 with the QR spine's ready registered
     - place
     - +11.0
     - 0
     - n/a
     - 2
     - n/a
     - 61.88% of the L
     - ``top_placement_closure``
   * - T24
     - T23 through the clock tree, routing, fill and GDS, with the views of engine run 23
     - final
     - -65.1
     - -9,240
     - -24.9
     - 0
     - 249
     - n/a
     - ``first_signoff``
   * - T25
     - T24 with the channel-estimate pins between the M6 ties, frozen RTL; whole sign-off
     - final
     - -109.7
     - -4,975
     - -14.8
     - 0
     - 249
     - 61.94% of the L
     - ``first_signoff``
   * - T26
     - engine run 28, pins 72 nm inside the notch edge, edge rows removed, repair stage on the routed database
     - repair stage
     - -59.1
     - -802
     - +3.7
     - 0
     - 56
     - n/a
     - ``top_final_signoff``
   * - T27
     - engine run 27 with every engine layer blocked in its abstract, clock gates sized up (trial, stopped)
     - detailed route
     - -116.3
     - -8,505
     - +1.8
     - 0
     - 0
     - n/a
     - ``top_final_signoff``
   * - T28
     - kit-cell reset bypass, engine run 29, supply wires clipped to the die
     - final
     - -19.1
     - -321
     - +6.1
     - 0
     - 66
     - n/a
     - ``top_final_signoff``
   * - T29
     - engine run 33, supply pin shapes clipped, regions lifted while the tree is built
     - final
     - -31.2
     - -1,703
     - +9.9
     - 0
     - 0
     - n/a
     - ``top_final_signoff``
   * - T30
     - crossing bound between the clocks on registers alone
     - final
     - -37.6
     - -1,331
     - +2.9
     - 0
     - 0
     - n/a
     - ``top_final_signoff``
   * - T31
     - test_mode open in layout, only buffered port nets kept from repair; whole sign-off
     - final
     - -59.1
     - -110
     - +9.6
     - 0
     - 0
     - n/a
     - ``top_final_signoff``
   * - T32
     - new grid, engine branch buffers, LLR stage with registered enables
     - final
     - -40.3
     - n/k
     - +6.2
     - 0
     - 0
     - n/a
     - ``top_grid_clock_llr``
   * - T33
     - cells locked while the branch buffers legalize
     - final
     - +3.0
     - n/k
     - -8.1
     - 0
     - 0
     - n/a
     - ``top_grid_clock_llr``
   * - T34
     - port-hold exceptions ahead of every tree-stage repair, hold mend
     - final
     - +3.2
     - n/k
     - +11.3
     - 0
     - 0
     - n/a
     - ``top_grid_clock_llr``
   * - T35
     - engine 37, hold-buffer trim, narrowed exceptions
     - final
     - -25.3
     - -65.1
     - +14.8
     - 0
     - 0
     - n/a
     - ``top_closure_t35_t37``
   * - T35a
     - middle QR gate moved to its enable
     - clock tree, stopped
     - -129.2
     - -182.8
     - +4.2
     - n/a
     - n/a
     - n/a
     - ``top_closure_t35_t37``
   * - T36
     - middle QR gate split in four, SLVT hold buffers on ends short of setup
     - final
     - +6.5
     - 0.0
     - +10.0
     - 0
     - 0
     - n/a
     - ``top_closure_t35_t37``
   * - T37
     - engine 38, slew repaired once more after routing; whole sign-off
     - final
     - +6.6
     - 0.0
     - +9.0
     - 0
     - 0
     - n/a
     - ``top_closure_t35_t37``
   * - T38
     - T37 with 20 ps of setup kept on port ends in the routed mend; flat timing passes; release 1.0; one whole sign-off run ends SIGNOFF OPEN, every group passing but the mutant check
     - final
     - +6.6
     - 0.0
     - +6.3
     - 0
     - 0
     - n/a
     - ``top_t38_release``, ``top_t38_drc_mutants``, ``top_t38_whole_run``
   * - T39a
     - RTL with the crossing's acknowledge held in reset (52,521 cells), engine 38, T38's scripts
     - final
     - +23.3
     - 0.0
     - -2.3
     - 0
     - 0
     - n/a
     - ``top_t39_crossing``
   * - T39
     - T39a with output-port hold mended as flat timing reads it and threshold-voltage steps on small hold misses; flat timing passes; one whole sign-off run ends SIGNOFF OPEN, every group passing but the mutant check
     - final
     - +12.5
     - 0.0
     - +1.7
     - 0
     - 0
     - n/a
     - ``top_t39_crossing``
   * - 13
     - RTL with the read and write chains registered in each pair (34,404 cells), fence of one gate level
     - global route
     - -126.3
     - -992
     - +7.8
     - 177,851
     - n/a
     - n/a
     - ``route_strip_ends``
   * - 14
     - as run 13, fence over four gate levels
     - global route
     - -6.8
     - -6.8
     - -19.5
     - 10,832
     - n/a
     - n/a
     - ``route_strip_ends``
   * - 15
     - as run 14, all layers at 85% in global routing
     - global route
     - -6.8
     - -6.8
     - -19.5
     - 6,520
     - n/a
     - n/a
     - ``route_strip_ends``
   * - 16
     - as run 15, write data drivers in their pair's fence
     - GDS and views
     - -45.3
     - -231
     - -25.2
     - 12
     - 0
     - 19,086
     - ``route_strip_ends``
   * - 17
     - as run 16, port buffers, repair buffers drawn into their channel, clock buffers too, tree kept off the macros
     - final
     - -313.6
     - -65,756
     - -79.3
     - n/a
     - 0
     - n/a
     - ``engine_signoff_closure``
   * - 18
     - as run 17, tree allowed over the macros, clock buffers left to the builder
     - final
     - -125.8
     - -19,989
     - -13.9
     - 1
     - 0
     - n/a
     - ``engine_signoff_closure``
   * - 19
     - as run 18, RTL with each pair's own chain enables
     - final
     - -61.7
     - -995
     - -3.8
     - n/a
     - 0
     - n/a
     - ``engine_signoff_closure``
   * - 20
     - as run 19, repair stage on the routed database
     - final
     - +4.9
     - 0
     - +6.1
     - n/a
     - 0
     - n/a
     - ``engine_signoff_closure``
   * - 21
     - as run 20, channel leaves drawn into their pair after the tree
     - final
     - +2.4
     - 0
     - +10.4
     - n/a
     - 0
     - n/a
     - ``engine_signoff_closure``
   * - 22
     - as run 21, tree aimed at 45 ps of clock-pin slew (stopped)
     - cts
     - -97.0
     - -646
     - -34.9
     - n/a
     - n/a
     - n/a
     - ``engine_signoff_closure``
   * - 23
     - as run 22, fences lifted while the tree is built, 15 ps hold margin in repair
     - GDS and views
     - +3.2
     - 0
     - +15.0
     - n/a
     - 0
     - n/a
     - ``engine_signoff_closure``
   * - 24
     - as run 23, scan_en bound to 1.5 ns in layout, outputs 60% outside
     - GDS and views
     - -85.1
     - -4,364
     - +6.5
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 25
     - as run 24, tree buffers at most 45 um apart, non-default rule on every level (stopped)
     - global route
     - -270.1
     - -64,912
     - -54.0
     - n/a
     - n/a
     - n/a
     - ``engine_scan_ir_slew``
   * - 26
     - as run 23, outputs 60% outside (stopped)
     - global route
     - -341.0
     - -77,533
     - -58.1
     - n/a
     - n/a
     - n/a
     - ``engine_scan_ir_slew``
   * - 27
     - as run 23, scan_en bound to 1.5 ns in layout
     - GDS and views
     - +3.3
     - 0
     - +4.6
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 28
     - as run 27, strap pair at the store's east end, IR fed at the top's ties
     - GDS and views
     - +4.0
     - 0
     - +14.7
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 29
     - as run 28, port nets kept from repair, 10 ps setup margin in the repair stage
     - GDS and views
     - +11.6
     - 0
     - +15.0
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 30
     - as run 29, strap pairs on both sides of the candidate list
     - GDS and views
     - +7.5
     - 0
     - +13.3
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 31
     - as run 30, clock repeaters in the pin channels
     - GDS and views
     - +11.0
     - 0
     - +15.0
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 32
     - as run 31, strap pairs on the channel side of every store macro
     - GDS and views
     - +11.0
     - 0
     - +15.0
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 33
     - as run 32, routed slew repaired with 5% in hand
     - GDS and views
     - +11.0
     - 0
     - +15.1
     - n/a
     - 0
     - n/a
     - ``engine_scan_ir_slew``
   * - 34
     - as run 33, scan_en repeated into each channel, chain registers one size up
     - GDS and views
     - +14.0
     - 0
     - +14.8
     - n/a
     - 0
     - n/a
     - ``engine_channel_slew``
   * - 35
     - as run 34, clock repeaters' reach counts the strip turns
     - GDS and views
     - +11.7
     - 0
     - +14.9
     - n/a
     - 0
     - n/a
     - ``engine_channel_slew``
   * - 36
     - as run 35, long signal nets repeated into the channels
     - GDS and views
     - -26.8
     - -1,206
     - +15.2
     - n/a
     - 0
     - n/a
     - ``engine_channel_slew``
   * - 37
     - as run 36, constraints read again on the extraction in the repair stage
     - GDS and views
     - +11.3
     - 0
     - +15.1
     - n/a
     - 0
     - n/a
     - ``engine_channel_slew``
   * - 37b
     - run 37 rebuilt from an empty folder; sign-off with the new workload run fails IR on VSS, 0.504%
     - GDS and views
     - +11.3
     - 0
     - +15.1
     - n/a
     - 0
     - n/a
     - ``top_closure_t35_t37``
   * - 38
     - tree buffers kept apart on the supply rails; whole sign-off passes
     - GDS and views
     - +10.0
     - 0
     - +5.2
     - n/a
     - 0
     - n/a
     - ``top_closure_t35_t37``

Run 16 met setup and hold at the clock tree stage (+1.6 ps, hold +7.9 ps).
The figures in its row were taken as those of the extracted final
database, but the final stage timed on estimates until run 17 (see
``engine_signoff_closure``), at 62%
utilization with 44,252 cells, of which 6.9% are SLVT.
Run 16 was started again from the same netlist after a change of comments
in the floorplan script. Every stage from the floorplan on wrote the same
database, so the final database, the views and the GDS were kept.
