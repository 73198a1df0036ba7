.. ============================================================================
.. floorplan.rst : top outline, engine array, pins and power grid
.. ============================================================================

##############################
K-Best MIMO Detector Subsystem
##############################

---------
Floorplan
---------

==========
1 Outline
==========

The top ``kbd_top`` is an L. Its bounding box has an aspect ratio of 3:2, and the north-east corner is cut away by 30% of the width and 35% of the height for the channel-estimation block. The die itself is the L, a polygon of six vertices, and the core is the whole die. The notch is therefore not part of the layout at all. It holds no row, cell, pin, supply strap or signal wire, and no blockage is needed to keep it clear.

Utilization counts standard cells, taps and macros over the core area, where the macros are the SRAMs in the engine and the engine outlines at the top, and the top's core is the true L. It is 62% at both levels. The outlines were fixed at RTL freeze from the measured cell areas, with 1.35 times the synthesized area for scan, clock tree and repair, and the engine's hold buffers as measured on its routed database (engine run 23). The derivation is given in the following table.

===============================  ===============================================  ==================
Quantity                         Derivation                                       Value
===============================  ===============================================  ==================
Engine synthesized cells (A_s)   34,505 cells, synthesis area less the SRAMs      5,137 um2
Engine SRAMs (A_m)               8 x 16.72 x 84 + 16.72 x 42 um                   11,938 um2
Engine hold buffers (A_h)        6,991 buffers, routed database                   593 um2
Engine taps (A_p)                routed database                                  120 um2
Engine core                      (1.35 A_s + A_h + A_p + A_m) / 0.62              31,591 um2
Engine outline as built          253.368 x 125.550 um, core 30,997 um2            31,810 um2
Top synthesized cells (A_t)      53,229 cells                                     8,948 um2
L core                           (8 x 31,810 + 1.35 A_t) / 0.62                   429,940 um2
Share of the box left in the L   1 - 0.30 x 0.35                                  0.895
Bounding box                     L core / 0.895                                   480,380 um2
Width W                          (1.5 x box) :sup:`1/2`                           848.9 um
Height H                         W / 1.5                                          565.9 um
===============================  ===============================================  ==================

The engine's core as built is 1.9% under the derived figure, and its routed database measures 61.6% (cells 7,036 um2, taps and SRAMs), so its outline stands. The top's outline follows from the derived box on the grid below.

The floorplan stage keeps W on a multiple of 0.432 um, which is a whole number of sites and of M4 and M5 tracks, and H on the row pitch of 0.27 um. The notch corner is kept on the site and row grid. The frozen outline is given in the following table. Coordinates are in um from the die's south-west corner.

==========================  ==========================
Item                        Value
==========================  ==========================
Bounding box                849.744 x 566.460
Notch corner (inner)        (594.810, 368.280)
Notch                       254.934 x 198.180
Area of the L               430,823 um2
Area of the bounding box    481,346 um2
==========================  ==========================

Sign-off's utilization figure reads the bounding box, so the project measures the L with its own check (section 8).

=================
2 Engine Array
=================

The eight engines ``u_eng_0`` to ``u_eng_7`` stand in the full-height part of the L, between x = 0 and x = 0.7 W, as two columns of four. All eight use the one abstract ``kbd_engine``, whose pins lie on its east edge in R0. The left column holds engines 0, 2, 4 and 6 from south to north in R0, and the right column holds engines 1, 3, 5 and 7 in MY, so that every engine faces the spine between the columns. MY mirroring keeps the pin order from south to north, so both columns tap the spine buses at the same height.

The left column is flush with the west edge and the right column with the notch's west-facing edge. The spine is what remains between them, 0.7 W less two engine widths. The rows are flush with the north edge, and the height that remains becomes a strip along the south edge, under the bottom row.

The row pitch is a whole number of periods of the M6 supply ties (4.32 um, section 6), so that every engine sees the ties at the same heights in its own coordinates. It is the smallest such multiple that leaves at least 7.6 um of channel, which keeps the channel between 7.6 and 11.92 um, within the 12 um allowed. Engine origins stay on a multiple of 0.048 um in y, so that the engine pins land on the top's M4 tracks in both orientations.

The sizes for the frozen outline are given in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Row pitch                   31 x 4.32 = 133.920 um
Channel between rows        133.920 - 125.550 = 8.370 um
South strip                 39.120 um
Left column                 x 0 to 253.368, R0
Spine                       x 253.368 to 341.442, 88.074 um wide
Right column                x 341.442 to 594.810, MY
Middle channel              y 298.590 to 306.960
==========================  ==============================================

The engine positions are listed in the following table, as the south-west corner of each outline.

===========  ====================  ===========
Instance     Origin (x, y)         Orientation
===========  ====================  ===========
u_eng_0      (0.000, 39.120)       R0
u_eng_1      (341.442, 39.120)     MY
u_eng_2      (0.000, 173.040)      R0
u_eng_3      (341.442, 173.040)    MY
u_eng_4      (0.000, 306.960)      R0
u_eng_5      (341.442, 306.960)    MY
u_eng_6      (0.000, 440.880)      R0
u_eng_7      (341.442, 440.880)    MY
===========  ====================  ===========

Rows keep 2.16 um clear of an engine's east and west edges for pin access, and 0.54 um of its north and south edges. The row under the notch's south edge stops at the notch's x, because its upper rail would lie on the notch edge, where the supply straps end short of it. The rows on the die's south and north edges are removed, because their outer rails and the grid's vias on them would lie half outside the die.

======================
3 Spine and Channels
======================

The spine carries the vector bus, the QR word and the LLR gather between the port stages and the rows. The middle channel carries the received vectors from the west edge to ``kbd_rx_in`` at the spine, on M4 and M6. The channels and the strip under the engines carry soft placement blockages, so global placement keeps logic in the spine and south of the notch, while the port buffers and repeaters that repair adds may still stand there.

The QR unit, the port stages and the fabric-side units have placement regions, given in the following table. Global placement keeps every other cell out of a region, so a region suits only units that talk mostly among themselves or to their own pins. The spine units have none and find their places by timing.

==============================  ================================  ==================================================
Region                          Units                             Box
==============================  ================================  ==================================================
``qr_region``                   ``u_qr``, ``u_set_ctrl``          the notch's width, from the notch's south edge
                                                                  down by the units' area at a density of 0.30
``rx_region``                   ``u_rx_in``                       the west half of the spine, centred on the middle
                                                                  channel, high enough for a density of 0.45
``llr_region``                  ``u_llr_out``                     the spine's width along the south edge, at a
                                                                  density of 0.35 and at least 7.83 um high
``fabric_region``               ``u_regfile``, ``u_cdc``,         the notch's width along the south edge, at a
                                ``u_fabric_rst_sync``             density of 0.55 and at least 20 um high
==============================  ================================  ==================================================

The port stages need their regions because each holds a ready or valid register whose port has less than the period left inside the die. ``llr_ready`` arrives 390 ps into the 709 ps period and must reach ``llr_valid`` and the two flip-flops that record a transfer, and the port register drives ``llr_data`` with 390 ps spent outside, so ``u_llr_out`` stands over the LLR pins. ``rx_ready`` must see ``rx_valid`` and drive its own pin with 250 ps spent outside, and it also takes ``accept_allow`` from the set control in the same cycle. ``u_rx_in`` therefore stands at the channel's mouth on the spine, about 260 um from the pins and 340 um from the set control. The set control shares the QR unit's region, beside the channel-estimate pins that its port register loads. Without the regions, each stage drifted towards the middle of its widest fan-out and took its clock gates with it.

Synthesis names most gates by number, so a gate belongs to a unit by its connections. It takes the unit of the named cells on its signal nets where they all agree, spreading out from the named registers, and a gate between two units stays free. The cells that repair adds join the region of their neighbours in the same way before they are legalized, but only when they already stand within 10 um of it, so that legalization never carries a buffer away from the wire that it drives. The density of 0.30 in ``qr_region`` leaves room for them, and a tighter box split the unit along its edge and overflowed global routing there.

The QR unit stands at the inner corner so that the channel-estimate pins and the QR word's hop west to the spine both start beside it. The QR word runs west over the right-column engines on M6.

=======
4 Pins
=======

Every pin is placed by script, on a routing track of its layer, with the groups found by port name. The groups are given in the following table.

=============================================  =========================  ======  ==================================
Pins                                           Edge                       Layers  Span
=============================================  =========================  ======  ==================================
``rx_*`` (118)                                 west, middle channel       M4, M6  y 298.89 to 306.66, alternating
``ch_*`` (114)                                 notch, west-facing         M6      y 369.17 to 391.70, x = 594.738
``clk``, ``rst_n``, ``scan_en``,               south, foot of the spine   M7      x 294.41 to 300.41
``test_mode``
``llr_*`` (162)                                south, under the spine     M5      x 256.37 to 292.41 and 302.41 to
                                                                                  338.44
``scan_in[39:0]``                              south, under the left      M5      x 10.00 to 243.37
                                               column
``scan_out[39:0]``                             south, under the right     M5      x 351.44 to 584.81
                                               column
AHB-Lite (86), ``hclk``, ``hresetn``           south, under the notch     M5      x 599.81 to 844.74, ``hclk`` in
                                                                                  the middle
=============================================  =========================  ======  ==================================

The channel-estimate pins border engine 5, so they use M6 alone and their buffers stand south of the notch's corner, in ``qr_region``. They take only the M6 tracks between the supply ties, which cross that edge every 2.16 um; pins on a tie left the router 228 faults. The scan inputs lie under the left column and the outputs under the right, in the direction of the engine-pair chains.

=================
5 Routing Layers
=================

Top signals route on M2 to M7, and clock nets on M4 to M7. Over the engines only M6 and M7 are free, because the engine abstract blocks every layer that the engine uses, M1 to M5, over its whole area. M8 and M9 carry only power.

The channel-estimate pins end 72 nm inside the notch's west-facing edge. The router treats the area outside the die as wide metal, and a pin that touched the edge broke the 72 nm M6 spacing to it, once on each of the 114 pins.

=============
6 Power Grid
=============

The grid runs from the cell rails to M9, where the chip's bumps land. The engine's supply pins are its vertical M5 straps, and the top ties them with horizontal M6 straps that cross every engine. The straps are listed in the following table. Offsets are the centre line of the first strap of a set, and pitches are those of one rail.

=====  ===========  ========  ======================  =================================================
Layer  Direction    Width     Pitch (each rail)       Where
=====  ===========  ========  ======================  =================================================
M1/M2  horizontal   0.018     row rails               the top's own rows
M5     vertical     0.12      2.16                    the top's own rows, cut around the engines
M6     horizontal   0.288     4.32                    whole die, ties to the engine's M5 straps
M7     vertical     0.544     2.7                     whole die, VDD at x = 0.675 + 2.7i, VSS 1.35 um east
M8     horizontal   1.08      4.32                    whole die, on the centre line of every M6 tie
M9     vertical     2.0       6.25                    whole die, VDD at x = 6.25 + 6.25i, VSS 3.125 um east
=====  ===========  ========  ======================  =================================================

The via arrays between M6 and M7 use a cut pitch of 0.078 um, because the default pitch leaves 34 nm between V6 cuts where the deck wants 45 nm. Those between M8 and M9 use 0.114 um. The engines join the M6 straps through a macro grid that adds only the M5 to M6 vias. The grid generator runs the straps and their pin shapes 9 nm past the south and north edges, as far as the removed edge rows' rails would reach, so every supply shape is clipped to the die after the grid is built.

6.1 Derivation
--------------

Each engine draws 39.5 mW at the workload (engine run 33), which is 56.5 mA on each rail, and the top's own cells draw 20.5 mW (top run T31), 29 mA over the spine. An engine row of two engines therefore carries 113 mA a rail. Sign-off's drop analysis puts each engine's whole current at the nodes where the engine's M5 straps cross its horizontal centre line, 62.775 um above its origin, as its current file of top run T31 shows (the 118 M5 segments that end on that line of ``u_eng_6`` carry 56.5 mA together). The path that binds is therefore the one from the bumps to that line.

The sheet resistances used for the derivation are those of the kit's extraction values at each layer's minimum width: 0.380 ohm a square on M6 and 0.401 on M7. The platform gives M8 and M9 none, and sign-off takes 0.401 for both. Cuts are 11.8 ohm on V5, 8.2 on V6 and V7, and 6.3 on V8.

The first grid (M7 0.544 um every 10.8 um, M8 1.6 um every 21.6 um, M9 6 um under the bump columns and 1.6 um between them) dropped 13.6 mV on VDD and 12.9 mV on VSS at the engines in top run T31. Its current file shows three causes. The nearest M8 strap of each rail lay up to 8 um from an engine's centre line, so the current ran down M7 over that distance, up to 1.6 mA in one strap over ``u_eng_6`` at 3.2 ohm for each 4.32 um, with the engine's M5 straps carrying the rest in parallel. Each M7 strap fed 10.8 um of M6 tie on either side. The M8 and M9 meshes had 5.4 and 2.6 ohm a square for each rail, and the M9 straps between the bump columns were fed only through M8.

The grid in the table above answers each cause:

* An M8 strap of each rail lies on the centre line of every M6 tie. The ties then take their current through a via stack at each M7 crossing, with no run along M7, in every engine row, whatever the distance from the bumps to its centre line. The width of 1.08 um leaves M8's 1 um spacing for wide metal to the other rail's strap 2.16 um away, and M8 then has 1.60 ohm a square for each rail.
* M7 straps of each rail every 2.7 um keep every engine M5 strap within 1.35 um of an M7 crossing, in both columns, since the mirrored column's straps fall at another phase. The lateral run along a tie is then at most 1.35 um (1.8 ohm). M7 has little signal wiring (149 mm in T31, about 2% of its tracks), so the 40% that these straps take leaves room for the buses that cross the engines on M6 and M7.
* M9 straps of 2 um, the widest that M9.W.5 allows, stand every 3.125 um with 1.125 um between them, and M9 has 1.25 ohm a square for each rail. Each VDD pad covers three VDD straps and each VSS pad two VSS straps. The other five VDD and six VSS straps in every 50 um are still fed through M8, which now has a third of the first grid's resistance.

The M5 segment inside the engine, from the nearest tie to the centre line (1.215 um for VDD, 0.945 um for VSS, 0.12 um wide), lies in the engine's pins and is left as it is. In the estimate's current file the largest current in those segments is 0.77 mA on VDD and 0.99 mA on VSS, about 3.6 mV on either rail, so the grid above the ties carries about 2.2 mV of the predicted drop.

The drop was predicted before the layout run with the flow's own estimate (``make ir-estimate LEVEL=kbd_top``), which runs OpenROAD's analysis on the pdn stage with the engines at their sign-off power and the bump points that sign-off reads. The router's own solver spreads a hardened block's current over all of its supply pins and gave 4.3 mV where sign-off measured 13.6 mV, so the estimate runs in OpenROAD, whose solver draws the current as sign-off's does. On the grid of T31 the estimate gave 13.6 mV on VDD and 12.9 mV on VSS, the same as sign-off. The prediction and the measured drop are compared in the following table.

==============================  =============  =============  ===============================
Grid                            VDD at worst   VSS at worst   Source
==============================  =============  =============  ===============================
First grid, estimate            13.6 mV        12.9 mV        pdn stage of top run T31
First grid, sign-off            13.6 mV        12.9 mV        top run T31
Present grid, estimate          5.7 mV         5.8 mV         pdn stage, before run T32
Present grid, sign-off          pending        pending        top run T32
==============================  =============  =============  ===============================

The predicted 5.8 mV is 0.82% of 0.7 V, against the top's share of 1.5%. With the engine's own 0.461% the worst engine comes to 1.28% against the 2.0% for each rail.

6.2 Engine ties
---------------

The M6 ties cross each engine every 4.32 um for each rail. VDD ties lie 1.08 um above the engine's origin and every 4.32 um after it, and VSS ties 3.24 um above it and every 4.32 um after it, 29 of each per engine on the frozen outline. The row pitch is a multiple of 4.32 um, so these heights are the same in all eight engines, and MY mirroring leaves them in place. The pdn stage reads them back from the grid and stops if any engine differs. The engine's IR analysis is fed at exactly these positions, where the ties cross its M5 straps (``signoff/kbd_engine_ties.toml``, written by ``scripts/make_tie_sources.py`` from the engine's pdn stage DEF).

6.3 Bumps
---------

The chip's bump array has a bump every 50 um for each rail, and each pad is 16 um square. VDD bumps stand at (25 + 50i, 25 + 50j) and VSS bumps at (50 + 50i, 50 + 50j), in die coordinates, so the nearest bumps of opposite rails are 35 um apart. Only bumps whose whole pad lies over the L feed the top, 167 for VDD and 156 for VSS on the frozen outline.

Sign-off's IR analysis is fed at the bumps, never over every strap. Each bump is modelled as three source points (at -6, 0 and +6 um from the pad centre) on each M9 strap of its rail that lies wholly under its pad, nine for a VDD bump and six for a VSS bump. The points are written to ``signoff/kbd_top_bumps.toml`` by ``scripts/make_bump_sources.py`` from the pdn stage's DEF, which places each point on a strap that the DEF contains.

==========
7 Notch
==========

The notch is implemented as a polygonal die. The router's floorplan command takes a six-vertex die and core, builds rows only inside the L, and the grid generator clips every strap to it. Sign-off's early run reads the polygonal DEF and judges placement and taps on it. A rectangular die with a hard placement blockage, routing obstructions on every layer and no rows in the notch remains the fallback, should a later check refuse the polygon.

=========
8 Checks
=========

``scripts/check_top_floorplan.py`` holds a placed or routed DEF, and the flow's settings, to this floorplan. It fails on any of the conditions in the following table.

==========================  ====================================================================
Check                       Fails when
==========================  ====================================================================
Outline                     the bounding box is not 3:2, or the notch corner is off 70% of the
                            width or 65% of the height by more than 0.5 um
Utilization                 cells, taps and engine outlines exceed 62% of the area of the L
Notch                       a cell, row, supply shape or pin lies in the notch
Engines                     an engine is missing, the eight use more than one abstract, the
                            even engines are not R0 or the odd ones not MY, a row is not level
                            or a column is not aligned
Channels                    a channel between engines of one column is wider than 12 um or
                            negative
Pin sides                   a pin lies off its edge or layer in section 4
Routing layers              the flow's signal layers are not M2 up to the limits' top layer, a
                            signal wire lies above it or below M2, or a supply shape lies above
                            the limits' top supply layer
==========================  ====================================================================
