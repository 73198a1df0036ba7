.. ============================================================================
.. cts_leaf_clusters.rst : clock leaves that spanned the channel store
.. ============================================================================

=========================================
Run record: clock leaves across the store
=========================================

1. Run
======

With the pin channel widened to 12.96 um (run 10 of the table), the clock
tree stage missed by 191 ps on 436 endpoints of ``u_qhy``, all of them
started by output registers of pair 3, the pair farthest from the datapath.

2. Diagnosis
============

The launching register's clock pin saw a slew of 543 ps and 180 ps of wire
delay. Its leaf buffer stood in the datapath at x = 186.8 um and drove 46
registers from x = 23.8 um to 186.8 um, so one leaf ran from the datapath
over the strip into the farthest pin channel. The tree builder had
clustered the sinks by distance alone, without regard to the macros in
between.

::

   UNIT u_qhy   436  -41294.7  -191.4  7  u_chan_store.g_pair[3].u_pair.bank1_out[50]$_DFF_P_/QN -> u_qhy.q[50]$_DFFE_PP_/D

3. Fix
======

Leaf clusters are now held to 24 sinks and 40 um across, and the builder
steers round the macros. Each pin channel then gets leaves of its own.

4. Result
=========

The same placement was run through the clock tree stage again.

.. list-table::
   :header-rows: 1

   * - Clusters
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Failing ends
   * - by distance, unbounded
     - -191.4
     - -41,418
     - +4.4
     - 437
   * - 24 sinks, 40 um, round macros
     - -70.2
     - -1,295
     - +4.7
     - 69

The worst remaining path is ``rst_n`` into the clock gate of the search
(-70.2 ps), which needs a registered reset in the RTL. The read chain from
pair 3 to ``u_qhy`` still misses by 44 ps, because the chain passes all four
pairs without a register.
