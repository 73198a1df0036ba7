.. ============================================================================
.. top_real_abstract.rst : top placed with the routed engine's abstract
.. ============================================================================

================================================
Run record: top placed with the engine's abstract
================================================

1. Cause
========

Runs T1 to T16 placed the top around an engine abstract of the planned size
(238.032 x 123.480 um) with a timing view built from the engine's
half-period budgets. The routed engine is 253.368 x 125.550 um. With its
abstract in the T16 outline of 817.776 x 545.130 um, the floorplan check
failed::

   FAIL utilization over the L 66.80% exceeds 62.0%

and placed timing read -52.6 ps, on ``u_qr.u_collect.power`` and
``u_set_ctrl.ch_ready``.

2. Fix
======

The outline was derived again from the engine's abstract and the top's
synthesized cell area: (8 x 31,810 + 1.35 x 8,938) / 0.62 gives 429,900 um2
of L, and 480,300 um2 of 3:2 box, so the box is 849.6 x 566.4 um.

3. Result
=========

The figures are compared in the following table.

==============================  ===============  ===============
Figure                          T16 outline      T17 outline
==============================  ===============  ===============
Utilization over the L          66.80%           61.92%
Floorplan check                 fail             pass
Worst setup slack at SS (ps)    -52.6            -165.3
Global-route overflow (tracks)  n/a              3
SLVT share                      n/a              15.5%
==============================  ===============  ===============

The worst paths after T17, from ``place.units.rpt``::

   u_set_ctrl   -165.3  u_set_ctrl.first_pending/D
   u_qr          -99.1  u_qr.u_collect.power[1][22]/D
   u_rx_in       -49.0  u_rx_in.rx_ready/D
   u_cdc         -45.5  u_cdc.u_status_link.held[0]/D
   u_status      -35.8  u_status.vector_event/D

The larger box stretches the path from the channel-estimate pins on the
notch edge to the set control, and the column power sum in the QR
collector still takes one cycle. Both need a register in the RTL. The engine
view used here comes from the routed engine of run 12, before the chains
were registered in each pair. No clock tree or routing was run on the top.
