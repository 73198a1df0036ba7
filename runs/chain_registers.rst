.. ============================================================================
.. chain_registers.rst : channel-store chains registered a pair at a time
.. ============================================================================

=======================================================
Run record: channel-store chains registered in each pair
=======================================================

1. Cause
========

After the clock tree of run 11 the worst engine path ran from the far pair's
registered SRAM output straight to the Q^H y unit at the spine edge, across
the whole store (-131.8 ps after the tree, -1,285 ps at global route). The
write staging registers of all four pairs were fed from one register in the
same way. The engine's reset port also reached the search clock gate's enable
through logic (-34.9 ps).

2. Fix
======

The read chain now loads each pair's word into that pair's chain register and
shifts the words one pair east a cycle, and the write chain shifts west a
pair a cycle, so no 128-bit net spans more than one pair. About 271 nets cross
any cut between pairs. A read takes one cycle more, which the prefetch hides,
and the unit testbench still measures 96 cycles a vector. rst_n is registered
once in the engine before any logic or clock gate uses it. The cell count rose
from 33,839 to 34,404.

3. Result
=========

The figures after the clock tree are compared in the following table.

========================  ==========  ==========
Figure                    Run 11      Run 13
========================  ==========  ==========
WNS at SS (ps)            -70.2       -126.3
TNS at SS (ps)            -1,295      -992
Failing endpoints         n/a         43
Worst hold (ps)           +4.7        +7.8
Hold buffers inserted     n/a         2,583
========================  ==========  ==========

The long cross-store paths are gone, and the failing endpoints are now hops
inside pair 3 and from pair 3 to pair 2::

   u_chan_store.g_pair[3].u_pair.bank1_out[5] -> u_chan_store.g_pair[3].u_pair.chain_out[5]   -126.3 ps, 13 cells
   u_chan_store.g_pair[3].u_pair.chain_out[12] -> u_chan_store.g_pair[2].u_pair.chain_out[12] -115.9 ps, 11 cells

A register-to-register hop through one multiplexer should take a few cells, so
the 11 to 13 cells point at the placement of the chain registers against
their fences, or at buffering of the shift enables. That is the next thing to
read in the placed database. The run was not routed.

4. Second fix
=============

The placed database showed the chain registers inside their pair's fence
and their enable and multiplexer logic about 180 um away in the datapath,
because a gate joined a fence only when it was next to a fenced register.
The floorplan now walks back up to four gates from each fenced register and
macro input, and adds a gate to the pair's fence where all its outputs feed
that pair. Run 14 after the clock tree::

   STAGE cts wns -6.8 tns -6.8 hold -19.5
   u_chan_store.g_pair[3].u_pair.u_bank0  -6.8 ps  stage_out[81] -> u_macro/wd_in[81]

Setup is within 5% of the period. Hold misses by 19.5 ps after 3,434 hold
buffers, because setup repair could not win back the slack that hold repair
took; it is repaired again after routing. Run 14 was not routed.
