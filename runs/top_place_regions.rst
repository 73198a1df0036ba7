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

On the make flow's netlist (T14) one repair buffer, whose labelled
neighbours all lay in the register file, was carried 260 um to
``fabric_region`` and left a 73 fF wire behind it::

    5   73.25   78.86  525.15  692.86 v load_slew77374/Y (BUFx12f_ASAP7_75t_SL)

Repair cells now join a region only when they already stand within 10 um
of it (T15). The channel-estimate port buffers had been placed north-west of
the pins, in the channel under engine 7, and now join ``qr_region`` south of
the notch's corner (T16).

3. Result
=========

The figures of the first run, of T12 and of the run now built are given in
the following table.

==============================  ============  ============  ============
Figure                          T2            T12           T16
==============================  ============  ============  ============
WNS at SS (ps)                  -254.3        -265.7        -105.1
TNS at SS (ps)                  -32,207       -18,228       -105
Worst hold (ps)                 +34.0         +33.0         +32.2
Global-route overflow (tracks)  329,473       0             0
Utilization over the L          61.90%        61.92%        61.88%
==============================  ============  ============  ============

T2 and T12 ran on an earlier synthesis of 59,682 cells, T16 on 53,512
cells, and RTL changes between them account for part of the gain. The worst
setup path of each unit after T16 is listed in the following table, from
``place.units.rpt``.

=================  ==========  =====================================================
Unit               Slack (ps)  Worst endpoint
=================  ==========  =====================================================
``u_rx_in``        -105.1      ``rx_ready``, from ``ch_data[111]`` through
                               ``u_set_ctrl`` in one cycle
``u_qr``           +15.4       ``u_square.high_q[25]``
engines            +25.4       ``u_eng_6/qr_data[119]``
``u_spine_vec``    +37.1       ``row_overrun[3]``
``u_spine_qr``     +39.1       ``row_credit[3]``
``u_spine_llr``    +43.9       ``g_row[0].data_q[90]``
``u_status``       +51.3       ``u_vector_count.high[14]``
ports              +51.4       ``llr_data[55]``
=================  ==========  =====================================================

Only ``rx_ready`` fails. Its path starts at the channel-estimate port with
280 ps outside, passes the set-ordering logic at the notch's corner and
crosses the right column to the spine in the same cycle, so it needs a
register in the RTL. Every other endpoint meets with at least 15 ps, within
the target of about 5% of the period.

4. Not run
==========

Placement was timed with ideal clocks and estimated wires, on the engine
view built from its half-period budgets. No clock tree, routing or sign-off
timing was run on the top.
