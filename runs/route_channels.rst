.. ============================================================================
.. route_channels.rst : engine global routing past the channel store
.. ============================================================================

==========================================
Run record: routing out of the pin channels
==========================================

1. Runs
=======

The channel store stands as four facing pairs of SRAMs with a pin channel
between the two macros of each pair. Every net into a channel leaves it
through one of its two ends, into the cell-free strips above and below the
macros, because the macros block M1 to M4 and M5 runs vertically. Global
routing was run on five placements. The router's messages for each are kept
in the tool log excerpts.

2. Diagnosis
============

Without fences (K = 8 netlist, core 309.9 um wide) the placer pulled a pair's
output registers towards the datapath, so 1,152 nets had to cross the edge of
the channel of pair 1 against 768 tracks. With the registers fenced into
their channels, the read chain's multiplexers and the inverters ahead of the
write data pins still stood outside, since synthesis gives them no
hierarchical names. At K = 4 (core 251.2 um wide) with those gates fenced as
well, 782 nets crossed the edge of the same channel.

The read chain of the RTL is one multiplexer per pair, in series without a
register, so synthesis merges the multiplexers of several pairs into single
gates. Left out of every fence, such gates pulled 1,594 nets across the east
edge of the store. Placed in the fence of the lowest pair they read, they
leave a few hundred nets to each channel end.

3. Fix
======

Each pair's registers, the gates that drive or read them and the drivers of
its macros' inputs are fenced into its pin channel. Shared nets (scan_en,
the write bus, addresses) are passed over, and a gate that reads several
pairs joins the lowest. The vertical layers M3 and M5, which carry all
traffic out of a channel and a third of the demand elsewhere, keep 85% of
their capacity in global routing, the horizontal ones 75%. The pin channel
was widened from 10.8 um to 12.96 um.

4. Results
==========

The table gives the global route of each placement.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflowing tracks
     - Worst region
   * - no fences, K = 8
     - not finished
     - 1,152 nets over 768 tracks, channel of pair 1
   * - registers and their gates fenced, K = 4, channel 10.8 um
     - 2,380
     - 782 nets over 768 tracks, channel of pair 1
   * - gates reading several pairs left free
     - 18,093
     - 1,594 nets over 1,412 tracks, east edge of the store
   * - such gates in the lowest pair's fence, M3 and M5 at 85%
     - 1,526
     - 138% of capacity at the bottom end of channel 1
   * - channel 12.96 um
     - 1,639
     - routed globally, detailed routing refused the SRAM pins

The last run showed that no SRAM pin lay on a routing track, since the
macros stood at rows that were not on the M4 grid. The floorplan now puts
the macros on a common multiple of the row and track pitches. The read
chain itself should be registered in each pair, as the architecture
describes it, which also removes the timing miss from the far pair to
``u_qhy``.
