.. ============================================================================
.. top_port_registers.rst : registers for the top's failing setup paths
.. ============================================================================

============================================
Top placement: registers at the ports and QR
============================================

1. Cause
========

Placement of ``kbd_top`` at the slow corner left five units with negative
setup slack. Three of them were logic in the cycle of a port or of a long
hop:

* The channel-estimate port fed the set control in the same cycle. With
  280 ps outside the block, ``ch_valid`` and ``ch_data`` still had to reach
  ``ch_ready``, the state and ``first_pending`` through the set logic::

      280.0  280.0 ^ input external delay
                   ...
      722.9 ^ u_set_ctrl.ch_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      -71.8   slack (VIOLATED)

* ``rx_ready`` took ``accept_allow`` from the next-state logic of the set
  control, which crosses about 240 um to the vector port.

* The QR collector squared and added each antenna's I and Q parts in one
  cycle, a 12-bit multiplier followed by a 24-bit adder.

The QR unit's stall also took ``qr_ready`` from the spine in the same cycle
and fed it to the enable of the pipeline's clock gates.

The other two endpoints are wires. ``u_cdc.u_status_link.held[0]`` loads
``ports_live`` directly, and ``u_status.vector_event`` is two gates from
``rx_valid``.

2. Fix
======

The changes are listed in the following table.

=====================  ==========================================================
Unit                   Change
=====================  ==========================================================
``kbd_set_ctrl``       port register for ``ch_valid`` and ``ch_data``, loaded in
                       every cycle where ``ch_ready`` is high. ``ch_ready`` is
                       computed from registers alone and is never high in two
                       consecutive cycles, so a last mark is seen before the
                       next column can be taken. The old skid buffer is removed.
``kbd_set_ctrl``       ``accept_allow`` registered, so ``rx_ready`` follows the
                       set state a cycle later. ``rx_ready`` now falls in cycle
                       n + 3 of a set request, the limit of the ordering rules.
``kbd_qr_collect``     squares registered before the column power is summed,
                       one cycle more of norm latency
``kbd_qr``             slot 0 of a word that still waits is copied as the next
                       word overwrites it, and the stream holds at phase 1
                       instead of phase 0. The hold reads ``out_valid`` only,
                       and the throughput under backpressure is unchanged.
=====================  ==========================================================

The port takes at most one column every two cycles, which is twice the rate
the QR unit needs, and the interface specification states it.

3. Result
=========

The worst setup slack of each unit after placement is given in the following
table. The earlier run placed the committed RTL with 53,512 cells, and this
run the changed RTL with 53,730 cells, on the same flow.

=================  ============  ============  =================================
Unit               Before (ps)   After (ps)    Worst endpoint after
=================  ============  ============  =================================
``u_set_ctrl``     -71.8         +41.7         ``accept_allow``
``u_rx_in``        -18.7         +44.1         ``main_data[16]``
``u_qr``           +4.5          +13.2         ``u_collect.norm[0][19]``
``u_cdc``          +64.8         +184.3        ``u_status_link.held[0]``
``u_status``       -67.2         -149.0        ``vector_event``
=================  ============  ============  =================================

WNS went from -71.8 to -149.0 ps and TNS from -157.6 to -149.0 ps. Only
``vector_event`` fails. Its path is ``rx_valid``, 200 ps of buffered wire to
``u_rx_in``, one AND gate and 300 ps of wire to the status unit, which was
placed on the south edge beside ``u_cdc``::

      250.0  250.0 v input external delay
      463.8 v remap131132/A (AND2x6_ASAP7_75t_SL)
      807.4 v u_status.vector_event$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -149.0   slack (VIOLATED)

The flip-flop is already the event register, so this is left to placement.
Placed beside ``u_rx_in``, it would carry the wire in the next cycle, towards
its counter. The same path was -67.2 ps in the earlier run, because the
status unit lands in a different place from run to run.

The unit benches, the whole-slot simulation (603,735 cycles against 603,731
before) and the bench run of sign-off (117.54 M vectors/s) pass.

4. Not run
==========

Placement was timed with ideal clocks and estimated wires. No clock tree,
routing or sign-off timing was run on the top, and equivalence was not
checked.
