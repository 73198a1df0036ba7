.. ============================================================================
.. route_strip_ends.rst : first detailed route of the engine
.. ============================================================================

========================================
Run record: first detailed route
========================================

1. Run
======

Run 12 of the table was the first to reach detailed routing: K = 4, core
251.2 x 123.4 um, pin channels of 12.96 um, SRAMs on the track grid and
bounded clock leaves. Global routing finished with 3,054 overflowing tracks,
and the router stopped after 12 rounds with 296 violations (99 shorts, 97
end-of-line keep-outs, 43 end-of-line spacings, 29 cut spacings). It took
47 minutes of the stage's 55.

2. Diagnosis
============

Of the 296 markers, 228 lay in the datapath within a few microns of the
store's east end (x = 187 um), at the heights of the two strips. There the
wires of the read and write chains, the addresses and the scan chains leave
the strips and fan out over cells placed at full density. The strips
themselves held 29.

The extracted final database missed setup by 155 ps on four endpoints,
``u_chan_store.stage_load[3]`` to the staging registers of pair 3 through 23
cells, and hold by 25 ps from the ``scan_in`` ports into the first flop of
two chains. Hold is not repaired after detailed routing yet.

::

   UNIT u_chan_store.g_pair[3].u_pair  4  -361.6  -154.7  23  u_chan_store.stage_load[3]$_SDFF_PP0_/QN -> u_chan_store.g_pair[3].u_pair.stage[55]$_DFFE_PP_/D

3. Fix
======

Soft placement blockages now cover the first 10.8 um east of the store at
the height of each strip, so that global placement leaves room there for
the wires and only repair and legalization use it. The RTL has since
registered the read chain in each pair. The fences follow it: a gate joins
a pair's fence only where its outputs feed that pair alone, walking back up
to four gates from the pair's registers and macros. A first version took
one level of gates only, which left the enable logic of the new chain
registers 180 um away in the datapath (placed WNS -158 ps), and hold repair
then put 1,800 buffers into the channel of pair 3. Gates that drive a
pair's SRAM inputs join its fence even where they also feed the next pair's
staging registers, because the write chain now passes them on.

4. Result
=========

The table compares the first routed run with the run after the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router violations
     - WNS (ps)
     - Hold (ps)
   * - full density at the strip ends
     - 3,054
     - 296
     - -154.7
     - -25.2
   * - soft blockages, chains registered, fences over the gate cones
     - 12
     - 0
     - -45.3
     - -25.2

After the fix the router closed with no violation in 15 minutes, and
``check_wiring`` found no fault. The extracted database misses setup by
45 ps on six staging registers of pair 3, fed from pair 2 across the strip
(17 cells, most of them hold buffers ahead of the SRAM data pins), and hold
by 25 ps from ``scan_in[7]`` and ``scan_in[6]`` into the first flop of their
chains. Neither is repaired after detailed routing yet.
