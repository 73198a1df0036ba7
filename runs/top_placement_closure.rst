.. ============================================================================
.. top_placement_closure.rst : top placement closed at the slow corner
.. ============================================================================

=================================================
Top placement: port stages, release and collector
=================================================

1. Cause
========

The committed RTL placed with a WNS of -97.2 ps and a TNS of -859 ps, with
five units below zero. Each path was traced to the cells' places in the
placed database.

* ``ports_live`` was one flop in the status unit that cleared every port
  stage. Placement put it at (413.7, 169.0), in the middle of its loads,
  and the gates that merge it with a port's logic went with it. The
  ``rx_valid`` path ran from the AND gate at the pin out to that corner and
  back to ``rx_ready`` at (337.8, 221.4)::

      250.0 input external delay
      352.8 v remap112089/Y (AND2x4_ASAP7_75t_SL)          at (109.9, 305.4)
      655.5 v remap113199/Y (OA21x2_ASAP7_75t_SL)          at (414.0, 171.7)
      748.0 ^ u_rx_in.rx_ready$_DFF_P_/D                   -97.2 slack

  ``llr_valid`` made the same detour, from ``llr_ready`` at the foot of the
  spine up to y = 165 and back down (-69.8 ps).

* The set control's quiet condition mixed its own state with the status of
  the vector path in one cycle. ``state[1]`` left the unit at (599.0, 236.5),
  met ``rx_empty`` and the credits beside ``u_rx_in`` at (329.8, 292.9) and
  came back to ``accept_allow`` (-71.4 ps) and ``state[0]`` (-56.9 ps).

* The collector loaded ``beat`` and ``half`` on ``store``, which waits for
  the subcarrier compare. Its 150 loads were spread over the region, so the
  enable reached ``beat[53]`` through an OAI21x1 at 204 ps of slew (-77.9 ps).

Copying ``ports_live`` into each port stage (run T21) fixed the status unit,
the set control and the LLR stage, but the copies and the clock gates whose
enables they feed were still placed beside the status unit. The main clock
gate of ``u_rx_in`` stood at (476.5, 23.5), 480 um from the vector pins::

      313.5 v remap107125/Y (AND2x4_ASAP7_75t_SL)          at (44.5, 305.6)
      612.9 v remap107132/Y (OR2x6_ASAP7_75t_SL)           at (369.7, 170.6)
      790.0 v u_rx_in.u_main_gate.u_icg/ENA                -155.2 slack

With regions for the port stages (T22), the QR spine's hop stage drifted to
the spine and its credits to x = 410. The QR word's ready was a function of
the credits that went back into the QR unit and then to the credits again,
so the path crossed 190 um twice (-105.6 ps at ``u_spine_qr.credit[2][1]``).

2. Fix
======

The changes are listed in the following table.

=====================  ==============================================================
Unit                   Change
=====================  ==============================================================
``kbd_status``         the release condition (engines ready, configuration seen) is
                       registered, and ``ports_live_next`` is exported
``kbd_rx_in``,         each keeps its own ``ports_live`` flop loaded from
``kbd_set_ctrl``,      ``ports_live_next``, so the copies equal the status unit's flop
``kbd_llr_out``        in every cycle and the readies still fall four edges after
                       ``rst_n``
``kbd_set_ctrl``       the vector and QR status is registered before it meets the
                       state. The quiet count of four cycles covers the extra cycle.
``kbd_llr_out``        ``llr_sent`` is registered, like ``vector_taken``
``kbd_qr_collect``     ``beat`` has its own clock gate on every accepted beat, and
                       ``half``, ``beat_buffer``, ``beat_column`` and ``subcarrier``
                       load on ``accept``. Only the cycle after a stored beat reads
                       them, and no beat is accepted in that cycle.
``kbd_spine_qr``       ``word_ready`` is a flop, high while every engine holds a QR
                       credit after the cycle's transfer
floorplan              ``rx_region`` in the west half of the spine at the middle
                       channel, ``llr_region`` across the spine's foot, and
                       ``u_set_ctrl`` in ``qr_region``
=====================  ==============================================================

The port behaviour is unchanged, except that the readies rise one cycle
later after a reset and the counters lag one cycle more. The vector and QR
latencies stay at 4 cycles. The floorplan document gives the regions and
their reasons.

3. Result
=========

The runs are listed in the following table. Each ran synthesis and the
layout flow to placement with ``THREADS=4``, on the same engine views.

========  ===========================================  ========  ========  ========  ========
Run       Change                                       Cells     WNS (ps)  TNS (ps)  Overflow
========  ===========================================  ========  ========  ========  ========
before    committed RTL                                54,068    -97.2     -859.0    6
T21       ports_live copies, set status and collector  53,597    -155.2    -712.3    3
T22       T21 with the port-stage regions              53,597    -105.6    -540.4    2
T23       T22 with the registered QR ready             53,229    +11.0     0         2
========  ===========================================  ========  ========  ========  ========

The worst setup slack of each unit that failed in any run is given in the
following table (ps).

=================  ===========  =======  =======  =======  ===============================
Unit               Committed    T21      T22      T23      Worst endpoint in T23
=================  ===========  =======  =======  =======  ===============================
``u_rx_in``        -97.2        -155.2   +49.4    +71.3    ``main_engine[4]``
``u_qr``           -77.9        -36.6    +19.9    +11.0    ``u_multiply_c.ii_high[21]``
``u_set_ctrl``     -71.4        +33.7    +68.1    +45.1    ``accept_allow``
``u_llr_out``      -69.8        +59.2    +106.2   +77.9    ``skid_select``
``u_status``       -34.3        +40.7    +49.8    +41.1    ``overrun_count[5]``
``u_spine_qr``     +16.1        +17.5    -105.6   +44.4    ``word_ready``
=================  ===========  =======  =======  =======  ===============================

In T23 ``rx_ready`` has +81.5 ps, ``llr_valid`` +158.4 ps and the clock gate
of the vector port register +167.6 ps. The QR collector's beat registers
have +172.6 ps, so the worst QR path is now the unit's own multiplier. Hold
is +26.0 ps, SLVT 5.5% of 65,632 placed cells, and utilization 61.88% over
the L. Global routing after placement overflows on 2 edges against 6
before, and the wire length fell from 1,518,749 to 1,464,499 um.

The top's unit benches (the smoke runs on the generated cases included), the
QR unit bench, the four-state reset check with its self-test and the
whole-slot simulation pass. The slot takes 603,736
cycles against 603,735 before. The sign-off bench passes at 117.54 M
vectors/s, as before.

4. Not run
==========

Placement was timed with ideal clocks and estimated wires. No clock tree,
routing or sign-off timing was run on these databases, and equivalence was
not checked. The bench ran from a clean checkout, where the lock check had
no targets to compare.
