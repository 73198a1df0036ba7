.. ============================================================================
.. top_place_regions.rst : QR region, gate labels and channel blockages
.. ============================================================================

==============================================
Top placement: QR region and channel blockages
==============================================

1. Cause
========

Run T2 put the QR unit in a region 0.6 of the notch's width wide, sized at a
density of 0.55, and global routing after placement overflowed badly::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill,
    up to 719% near (720.5, 354.5) um.
    [INFO GRT-9038] Overflow: 329473 tracks on 67122 gcell edges

Widening the region (T3 to T6) moved the hot spot to the region's south edge
but did not remove it. A density map showed why: the region held only the
unit's named registers. Synthesis names most gates by number, so they joined
no region, and neither did the cells that repair adds. They were placed
outside, against the region's edge, and every wire of the unit crossed it::

    comment: capacity:37 usage:65 congestion:28
    bbox = (689.1300, 266.7600) - (689.7000, 267.3300) on Layer -

Run T7 made the region the whole area south of the notch. The unit was
pulled west against the right engine column and packed at up to 92%, and
overflow reached a million tracks.

2. Fix
======

The floorplan now labels each gate with the unit of the named cells on its
signal nets, spreading from the registers, and puts every labelled cell of a
unit with a region into that region. A gate whose neighbours belong to two
units stays free (T12), because one given to either side by majority (T10)
pulled paths back and forth across the right column. The cells that repair
adds join their neighbours' region before they are legalized. Global
placement does no sizing of its own, since its new cells would join nothing.

Soft blockages over the channels and the strip under the engines (T11) keep
spine logic out of the channels. In T10 ``u_rx_in`` had settled in the
channel between rows 0 and 1 under the right column, 200 um from the spine.

A region for the spine units (T13) failed, because global placement keeps
every other cell out of a region. The free cells and the other units were
pushed into the channels and the south-east corner, and the worst paths
grew to between 0.76 and 2.26 ns.

3. Result
=========

The figures of the first and the chosen run are given in the following
table.

==============================  ============  ============
Figure                          T2            T12
==============================  ============  ============
WNS at SS (ps)                  -254.3        -265.7
TNS at SS (ps)                  -32,207       -18,228
Worst hold (ps)                 +34.0         +33.0
Global-route overflow (tracks)  329,473       0
Cells joined to regions         11,734        44,571
Utilization over the L          61.90%        61.92%
==============================  ============  ============

The worst setup path of each unit after T12 is listed in the following
table, from ``place.units.rpt``.

=================  ==========  =====================================================
Unit               Slack (ps)  Cause
=================  ==========  =====================================================
``u_status``       -265.7      ``rx_valid`` from the port, 250 ps outside, straight
                               into a 32-bit counter increment
``u_spine_qr``     -262.9      the middle stage of the QR bus follows the QR unit
                               east, and the word crosses the right column to row 3
``hrdata`` port    -162.5      ``hresetn`` reaches ``hrdata`` through logic only,
                               half the ``hclk`` period in and 900 ps out
``u_qr``           -107.5      column power sum in ``u_collect`` in one cycle
``u_rx_in``        -77.7       ``rx_valid`` into the ready logic
``u_spine_vec``    -15.7       row copy of the clip value
``u_set_ctrl``     -11.4       ``ch_ready``
engines            +40.8       worst engine input, ``u_eng_0/qr_data[106]``
=================  ==========  =====================================================

The first, third and fourth rows need a register in the RTL, and placement
cannot close them. The target of about 5% of the period (35 ps) is not met.

4. Not run
==========

Placement was timed with ideal clocks and estimated wires, on the engine
view built from its half-period budgets. No clock tree, routing or sign-off
timing was run on the top.
