.. ============================================================================
.. place_scan_en.rst : first engine placement, scan_en setup in the flow
.. ============================================================================

==========================================
Run record: scan_en timed at speed in layout
==========================================

1. Run
======

The first engine netlist (K = 8, 57,014 cells) was placed with the layout
flow's constraints, which leave ``scan_en`` free in func so that the shift
paths between scan flops get hold repair. Placed timing at the slow corner,
with OCV derates and ideal clocks, missed by 36 ps on 1,720 endpoints.

2. Diagnosis
============

Grouped by the RTL unit of their endpoint, most failing paths started at
the ``scan_en`` port and ended on the SE pins of scan flops:

::

   UNIT u_chan_store.g_pair[1].u_pair  347  -5337.0  -30.4  11  scan_en -> ...stage[126]$_DFFE_PP_/SE
   UNIT u_chan_store.g_pair[3].u_pair  325  -4613.9  -34.1  11  scan_en -> ...stage[26]$_DFFE_PP_/SE
   UNIT u_search.u_expand              180  -1734.4  -24.5  18  u_search.level_table[32] -> u_search.u_expand.x1_dist[52]
   UNIT u_qhy                           80   -912.7  -36.1  16  u_qhy.m1_q_i[0] -> u_qhy.m2_high[14]

With ``scan_en`` free, its tree to 11,600 scan flops had half of the 709 ps period
after the port budget, and setup repair spent its effort there. Sign-off
never times that path in func, where ``scan_en`` is held at 0, and shift
gives it 10 ns.

3. Fix
======

In the layout flow's mode the constraints now cut the setup of paths from
``scan_en`` (``set_false_path -setup``), and keep its hold checks and the
shift paths. Sign-off's func mode still holds ``scan_en`` at 0 by case
analysis.

4. Result
=========

The next placement of the same netlist is compared below.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - SLVT
   * - scan_en timed at 709 ps
     - -36.1
     - -20,367
     - 1,720
     - 6.7%
   * - scan_en setup cut in layout
     - +11.6
     - 0
     - 0
     - 5.5%

The functional paths of ``u_qhy``, ``u_search.u_expand`` and ``u_llr`` that
had failed by 20 to 36 ps met once repair no longer spent its effort on
``scan_en``. Hold on the shift paths was not checked at this stage, since
the clock tree was not yet built.
