.. ============================================================================
.. integration.rst : chip integration of the detector subsystem
.. ============================================================================

##############################
K-Best MIMO Detector Subsystem
##############################

-----------------
Integration Notes
-----------------

==========
1 Design
==========

``kbd_top`` is one K-best detector subsystem for one 100 MHz carrier, and the chip places two of them. It is delivered as a hard macro with an L outline, whose notch in the north-east corner is left for the channel-estimation block. The eight ``kbd_engine`` instances inside it are already placed and routed, and nothing of the engine is seen at the chip level.

====================
2 Ports and Edges
====================

The ports are grouped by edge in the following table. The port functions and word formats are given in the *Interface Specification*, section 1. Spans are the pin centres in um from the die's south-west corner, read from the abstract of top run T39 (unchanged since top run T31).

======================  ===========================================  =========================  ======  ===============================
Interface               Ports                                        Edge                       Layers  Span (um)
======================  ===========================================  =========================  ======  ===============================
Received vectors        ``rx_valid``, ``rx_ready``,                  west, in the middle        M4, M6  y 298.908 to 306.640
                        ``rx_data[115:0]`` (118)                     channel
Channel estimates       ``ch_valid``, ``ch_ready``,                  notch, west-facing edge    M6      y 369.168 to 391.696, pin
                        ``ch_data[111:0]`` (114)                                                        ends at x 594.738
LLRs                    ``llr_valid``, ``llr_ready``,                south, under the spine     M5      x 256.380 to 338.460
                        ``llr_data[159:0]`` (162)
Clock, core reset,      ``clk``, ``rst_n``, ``scan_en``,             south, foot of the spine   M7      x 294.416 to 300.432
test controls           ``test_mode``
AHB-Lite, fabric clock  ``hsel``, ``haddr``, ``htrans``,             south, under the notch     M5      x 599.820 to 844.764,
and reset               ``hwrite``, ``hsize``, ``hwdata``,                                              ``hclk`` at 720.876
                        ``hready``, ``hreadyout``, ``hresp``,
                        ``hrdata``, ``hclk``, ``hresetn`` (88)
Scan inputs             ``scan_in[39:0]``                            south, under the left      M5      x 9.996 to 243.372
                                                                     column
Scan outputs            ``scan_out[39:0]``                           south, under the right     M5      x 351.420 to 584.796
                                                                     column
======================  ===========================================  =========================  ======  ===============================

Signals route on M2 to M7 inside the macro, and M8 and M9 carry its power. Every pin lies on its edge, except the channel-estimate pins. These stand 72 nm inside the notch's west-facing edge, because the router treats the area outside the die as wide metal and the M6 spacing to it is 72 nm. The channel-estimation block's M6 wires must therefore reach 72 nm into the macro's outline to meet them, and the abstract leaves each pin and the strip in front of it open on M6, one spacing wider than the pin on each side (section 7).

============
3 Clocks
============

The clocks that the chip must supply are listed in the following table.

=========  ===============  ===============  =================================================
Clock      Functional       Scan shift       Relation
=========  ===============  ===============  =================================================
``clk``    1.41 GHz         100 MHz          asynchronous to ``hclk``
``hclk``   500 MHz          100 MHz          clock of the AHB-Lite fabric
=========  ===============  ===============  =================================================

Every crossing between the two clocks is inside the macro. Both clocks must run during either reset.

The clock pins carry the delays of the macro's own clock trees, which the timing views give as the earliest and latest arrival at a register behind the pin. The chip's clock tree must balance the macro's registers against its own through these delays. The figures of top run T39 (with the views of engine run 38) for a rising edge at an input slew of 10 ps are given in the following table, with the minimum period that each view gives the pin (``scripts/check_timing_views.py``). The arrivals on ``clk`` include the engines' registers, whose views carry the engine's own insertion.

=========  ======  ================  ================  ===================
Pin        Corner  Earliest (ps)     Latest (ps)       Minimum period (ps)
=========  ======  ================  ================  ===================
``clk``    SS      583.2             801.4             685.7
``clk``    TT      449.9             615.1             503.8
``clk``    FF      373.6             508.3             413.1
``hclk``   SS      124.8             135.7             784.1
``hclk``   TT      92.9              101.2             531.1
``hclk``   FF      74.7              81.4              398.8
=========  ======  ================  ================  ===================

The engine's view of engine run 33 gave its ``clk`` pin a minimum period of 710.9 ps at SS, above the 709 ps period. The views are now written one gate input at a time, as sign-off times them, and with the views of engine run 38 sign-off's minimum-period items pass on every engine pin, and the top's own slow view gives ``clk`` 685.7 ps (``runs/engine_view_min_period.rst``, ``runs/top_t39_crossing.rst``).

=================
4 Port Budgets
=================

The budgets outside the macro's ports are given in the *Specification*, section 3.3, and stand against the mean clock arrival at the macro's registers. The port paths that the handed-over netlist, SPEF and func constraints give, read into a new timing session with the engine's view of the same corner in place of each engine (``scripts/handoff_session.tcl`` in ``sta``, on the hand-off of top run T39 and engine run 38), are listed in the following table, setup at SS and hold at SS and FF.

===================================  ===========  ================  ===================  ===================
Ports                                Budget (ps)  Setup, SS (ps)    Hold, SS (ps)        Hold, FF (ps)
===================================  ===========  ================  ===================  ===================
``rx_valid``, ``rx_data``            250          29.2              23.8                 16.0
``rx_ready``                         250          176.6             216.5                124.2
``ch_valid``, ``ch_data``            280          33.4              65.7                 15.8
``ch_ready``                         280          170.2             182.7                98.4
``llr_ready``                        390          18.4              20.0                 -0.4
``llr_valid``, ``llr_data``          390          107.4             116.4                60.9
AHB-Lite inputs                      900          355.4             82.5                 37.7
AHB-Lite outputs                     900          846.1             134.9                60.2
``hresetn``                          1000         842.9             49.3                 18.4
``rst_n``                            709 maximum  632.8             none                 none
===================================  ===========  ================  ===================  ===================

Every port path meets but one. ``llr_ready`` into ``u_llr_out.llr_sent`` reads -0.4 ps of hold at FF in this session, where sign-off's timing of the same layout and the layout flow read +1.7 ps, so that input leaves the chip no hold margin. The session reads the kit's own flip-flop views and leaves 164 drivers without parasitics (full-adder outputs whose nets the SPEF does not hold, and ``htrans[0]``, which drives nothing); setup and hold are judged by sign-off, whose slack group passes on T39.

The engine's ports are budgeted at half the period, 354.5 ps, outside the engine on every input and output. Its pin order, the track of every pin in R0 and MY, and the worst flat slack through each port group in each of the eight placed engines are given in the *Engine Port Budgets and Pin Order* document, which ``make budgets`` writes from flat timing. In flat timing of top run T39 with engine run 38, the lowest setup slack across an engine's edge is 43.8 ps (``u_eng_6``) at SS, and the lowest hold slack is 31.6 ps at FF.

===========
5 Resets
===========

The resets are described in the following table. Their minimum lengths are derived in the *Specification*, section 4.2.

=============  ==================  ===============================
Reset          Assertion           Release
=============  ==================  ===============================
``rst_n``      asynchronous        any time, synchronized inside
``hresetn``    asynchronous        synchronous to ``hclk``
=============  ==================  ===============================

Either reset can be asserted alone, and the two may be asserted and released in either order: each is synchronized inside to its own clock, and every crossing between the domains returns to idle under either reset (*Specification*, section 4). Each must be held for at least its minimum length in cycles of its own clock, with that clock running, as derived in the *Specification*, section 4.2; the bench case ``+test=reset_min`` and the four-state reset check apply both resets at exactly those lengths. ``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

=====================
6 Power and Bumps
=====================

The macro is fed from the chip's bump array on M9, and its static IR drop is measured from the bumps. The first power estimate and the IR-drop shares of the two levels are given in the *Specification*, section 8. The bump figures are listed in the following table.

===========================  ============================================
Item                         Value
===========================  ============================================
Bump pitch, each rail        50 um
Pad size                     16 x 16 um
VDD bumps                    (25 + 50i, 25 + 50j) um, 167 feed the macro
VSS bumps                    (50 + 50i, 50 + 50j) um, 156 feed the macro
===========================  ============================================

The power at the sustained workload, with activity from the testbench's workload run, is 42.36 mW for each engine (engine run 38) and 358.7 mW for the whole macro (top run T39, sign-off's power group on the routed layout); at 0.7 V that is about 0.51 A on each rail, drawn almost evenly over the eight engine rows. Both figures rest on the SRAMs' typical-only views and are estimates.

The static IR-drop limit of 2% per rail at 0.7 V is shared between the levels inside the macro, as the *Specification*, section 8 gives: the engine takes at most 0.5% and the top at most 1.5%, measured from ideal sources at the bump footprints. Measured, the engine's own drop is 0.39% on VDD and 0.38% on VSS (engine run 38), and the top's 0.88% at the engines' supply nodes (6.14 mV on VDD and 6.18 mV on VSS, in the whole sign-off run of top run T39), so every engine stands at most at 1.273% in all (``scripts/engine_row_drop.py``). The drop of the chip's own bump array, package and board comes on top of those figures and is the chip's to budget: the macro assumes that every bump of its pattern is held at the nominal voltage.

Supply rules for abutment and placement:

- The macro's supply pins are its M9 straps under the bump pattern of the table above. The chip's bumps must follow that pattern, with the VDD and VSS pads centred on the coordinates given, and no other net may be placed on M9 over the macro.
- The macro's M8 and M9 straps end inside its outline, and its M1 to M7 supply shapes end at its edges as given for the notch in section 7, so an abutting block sees no supply metal of the macro outside the L. A neighbour that abuts the L keeps each layer's spacing from the edge, which the abstract's obstructions enforce.
- The two subsystems of a chip are fed separately from the bump array. No supply connection runs between them or into the channel-estimation block through the notch.

==========
7 Notch
==========

The notch is cut from the die itself, so the macro's outline is the L and the notch holds nothing of the macro. ``scripts/check_notch.py`` (``make notch LEVEL=kbd_top``) measures it on the routed DEF, the GDS with the engines merged and the abstract, and fails on any shape in the notch. The figures of top run T39 are given in the following table. Coordinates are in um from the die's south-west corner.

===============================  ======================================================
Item                             Value
===============================  ======================================================
Notch corners                    (594.810, 368.280) to (849.744, 566.460)
Notch size                       254.934 x 198.180 um, 30.0% x 35.0% of the box
Rows, cells, pins in the notch   none
Supply and signal metal          none, on any layer of the DEF or the GDS
Channel-estimate pins            114 on M6, y 369.168 to 391.696, 72.0 nm inside the
                                 west-facing edge, the lowest 0.888 um above the corner
Supply straps, west-facing edge  M5 and M6 end 0.684 um short, M3 and M4 1.226 to
                                 1.233 um, M7 and M8 1.213 um, M9 3.185 um, M1 and
                                 M2 rails 0.018 um
Supply straps, south-facing      M6 ends 1.776 um short, M7 and M8 1.380 um, M9
edge                             1.000 um, M1 to M5 0.247 to 0.261 um
Abstract                         no obstruction or pin in the notch; every channel-
                                 estimate pin and its strip to the edge open on M6,
                                 32 nm wider than the pin on each side, and no
                                 obstruction wider than a wire within 72 nm of them
===============================  ======================================================

The clearance that the channel-estimation block must keep from the notch's edges on each layer is the layer's largest spacing less the distance of the macro's nearest shape from the notch, as given in the following table for top run T39.

=====  ==================  =============  ================
Layer  Macro's nearest     Largest        Block's
       shape (um)          spacing (um)   clearance (um)
=====  ==================  =============  ================
M1     0.000               0.018          0.018
M2     0.018               0.018          0
M3     0.139               0.018          0
M4     0.144               0.072          0
M5     0.133               0.072          0
M6     0.072               0.072          0
M7     0.090               0.072          0
M8     1.213               1.0            0
M9     1.000               1.0            0
=====  ==================  =============  ================

On M1 the tap cells that end the rows beside the notch reach its west-facing edge. On M6 the nearest shapes are the channel-estimate pins, so the block's own M6 wires between those pins keep the 72 nm spacing from each pin. The abstract blocks every layer that the macro uses up to the edges of the L, so a router that reads it keeps each layer's spacing from the edges, which covers the table.

The way in to the channel-estimate pins was tried at the chip level (``make notch-route``, after ``make views LEVEL=kbd_top``). ``flow/common/notch_route.tcl`` puts the abstract at the origin of a chip and a stand-in for the channel-estimation block in the notch, 20 um east of the west-facing edge and 10 um above the notch's floor, with one M6 pin on its west edge for each channel-estimate pin, 1.024 um apart, so that the bus fans out from 22.5 um at the macro to 117 um at the block. The router then joins the 114 nets on M2 to M7. On the abstract of top run T38 as first handed over, whose M6 openings were exactly as wide as the pins, the router left 228 shorts, two at each pin, where its wire and the pin touched the obstruction on either side. The openings are now one M6 spacing (32 nm) wider than the pin on each side. Other metal of the macro beside a pin keeps that spacing from it in the layout, and where the obstruction beside an opening is wider than a wire, a slot 8 nm wide cuts it 64 nm from the pin, so that a tooth one wire wide stands for the neighbouring track and the rest keeps the 72 nm wide-metal spacing. On that abstract the router joined all 114 nets with no violation, and ``scripts/check_notch.py`` fails an abstract whose obstructions crowd a pin in either way. The picture, drawn by ``make notch-route-picture``, shows the lower part of the routed channel, the macro's edge on the left and the stand-in's pin strip on the right (``doc/images/notch_route.png``).

.. image:: images/notch_route.png
   :width: 60%

The trial shows that the pins can be reached through the notch by a router that reads the abstract. It routes the bus alone, with no other net of the chip, no timing and no supply in the channel, and the stand-in's pin order is that of the macro.

=========================
8 Views Handed Over
=========================

``make handoff LEVEL=kbd_top`` collects the views of the routed and repaired top into ``build/kbd_top/handoff``, and ``make handoff LEVEL=kbd_engine`` those of the engine into ``build/kbd_engine/handoff``. The top's set is listed in the following table. ``RUN`` and ``ENGINE_RUN`` name the runs in the manifest.

==================================  ===================================================================
File                                Content
==================================  ===================================================================
``kbd_top.gds``                     layout with the eight engines merged
``kbd_top.lef``                     abstract with the bounding box as its size, every pin on its edge
                                    and layer, and obstructions over the L on every layer that the
                                    macro uses, with the notch open
``kbd_top_SS.lib``, ``_TT``,        timing models in func, one corner a session, written without
``_FF``                             driving cells
``kbd_top_shift_SS.lib``, ``_TT``,  timing models in shift, which time the scan ports
``_FF``
``kbd_top.v``                       routed netlist, with the engines as cells
``kbd_top_flat.v``                  routed netlist with the engine's netlist, as flat timing reads
                                    them (one ``kbd_engine`` module for the eight instances)
``kbd_top_SS.spef``, ``_TT``,       parasitics of the top at each corner, as sign-off extracted them
``_FF``
``kbd_engine_SS.spef``, ``_TT``,    parasitics of the engine at each corner, read once for each
``_FF``                             instance in flat timing
``kbd_top.func.sdc``,               constraints of each sign-off mode, written by a timing session
``kbd_top.shift.sdc``               from ``constraints/kbd_top.sdc``
``MANIFEST.txt``                    each file with its kind, corner, mode, run, commit and checksum,
                                    generated by ``scripts/handoff.py``
==================================  ===================================================================

Before collecting, the target checks that the top's SS views give no clock pin a minimum period over its period and every port an arc in func or shift, except ``test_mode``, which both modes hold constant, and the unread ``htrans[0]``. It also runs the notch check of section 7 on the abstract. The SPEF files are taken from a sign-off run that read the same DEF, and where none did, sign-off's parasitics group runs alone.

The written SDC files hold the port budgets against a named register clock pin, as sign-off reads them. They carry no SRAM derate, because the SRAMs are inside the engine's view at the top's level. A flat session adds the 10% SRAM derate of ``constraints/kbd_top.sdc`` itself. Figures in the views that rest on the SRAM views are estimates, because those views are typical only.
