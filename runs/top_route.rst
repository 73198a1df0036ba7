.. ============================================================================
.. top_route.rst : first clock tree, routing and GDS runs of the top
.. ============================================================================

==========================================
Run record: top from placement to routing
==========================================

1. Runs
=======

The top was taken from its placed database through ``cts``, ``route``,
``final`` and ``gds`` in a build folder of its own, with four threads. The
top's RTL and the engine's views changed between the runs, so each run
started again from synthesis and the runs differ in their netlists as well
as in the scripts. The runs are listed in the following table.

=====  ================================================================  ===========
Run    Netlist, engine view and scripts                                  Reached
=====  ================================================================  ===========
T18    53,730 cells, engine views of run 16, repair with crosstalk        global route
       cures, stopped in global-route repair
T19    54,068 cells, as T18 with the cures off                            detailed route
T20    54,068 cells with the port-stage regions, the re-routed engine's   GDS
       views, a time limit on the router
T21    53,229 cells, RTL with registered port-stage enables, as T20       detailed route
=====  ================================================================  ===========

2. Crosstalk cures at global routing
====================================

In T18 the setup repair after global routing buffered every net over or
into an engine against crosstalk, which no limit asks for::

   [INFO RSZ-9972] Found 15206 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 21140 buffers in 18216 nets.
   ... worst -858.103 (-861.552 before), total -294835.5 (-297127.1 before).

The worst slack went from -156.9 ps to -861.6 ps, and hold repair then
asked for 11,598 buffers. The run was stopped. The cures are now switched
off for the top in a hook of its own (``tools/hooks/kbd_top``), and T19
added no such buffers.

3. Router violations
====================

T19 routed with no global-route overflow, and the detailed router ended
after four rounds with 723 violations. Two places held most of them:

* 228 lie at the channel-estimate pins on the notch edge, where the M6 pins
  fall on the M6 supply ties over engine 5 (shorts and end-of-line
  spacing on M6). The router cannot move either::

     [WARNING DRT-9950] 228 violations lie between ports or fixed metal and a
     notch of the die, which counts as an obstruction (first: ch_data[0]).

* 340 lie in the spine's east half beside the pin edge of engines 3 and 5
  (x 327 to 337 um, y 282 to 317 um), the gcells that global routing read
  at 120% of what detailed routing can fill.

The router stops early once violations at pins remain, so T20 gives it a
time limit of 1,200 s, within which it starts again while that gains. T20
also has the port-stage regions of the floorplan. Its route ended with 280
violations, of which the 228 at the notch pins remain. The pins need to be
kept off the tie straps in the floorplan.

4. Clock tree and the engine insertion
======================================

The engine's timing view carries its own clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the tree
builder balances each engine clk pin against the top's registers with that
delay added (``-no_insertion_delay`` would leave it out). The report
``NAME.engine_clocks.rpt`` gives the late arrival at the slow corner and the
early arrival at the fast corner at the engine registers (clk pin plus the
view's insertion) and at the top's registers on the engine paths, which are
found through the engine pins. The figures are given in the following
table, in ps.

==========================  ======================  =====================  =====================
Point                       T19 after the tree      T20 after the tree     T20 after repair
==========================  ======================  =====================  =====================
Engine insertion (view)     about 210 slow          about 380 slow         about 380 slow
Late skew, all points       40.7                    71.2                   173.1
Early skew, all points      45.2                    52.7                   39.0
Engines minus spine (mean)  -7.6                    -29.5                  +140.3
==========================  ======================  =====================  =====================

The routed engine's view of T20 has about 380 ps of insertion at the slow
corner, against 210 ps in the view of run 16. In T20 the engines were
balanced after the tree, but after timing repair their registers stood
140 ps after the spine's at the slow corner, while the fast corner stayed
balanced. The step that moved them was not found. After extraction the
spine's registers read about 280 ps earlier than the placement estimate had
put them, and the engines then lag by 204 ps, with a late skew of 294 ps
and an early skew of 83 ps over the engine paths. The tree must be balanced
again against the final engine views, and the gap between the estimated and
the extracted clock latency checked.

5. Timing
=========

Most of the setup misses after the tree are clock-gating checks. A gate is
clocked about 200 ps before the registers behind it, because its own branch
of the tree lies between them, while the port budgets count from the mean
arrival at the registers. The enables of the port stages (``rx_valid`` into
``u_rx_in``, ``llr_ready`` into ``u_llr_out``) and of the spine's middle
stages come from ports or far registers in the same cycle::

   Startpoint: rx_valid (input port clocked by clk)
   Endpoint: u_rx_in.u_main_gate.u_icg (rising clock gating-check end-point clocked by clk)
     250.0  905.6 ^ input external delay
   1165.0 ^ u_rx_in.u_main_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   1407.5   data arrival time
   -339.6   slack (VIOLATED)

Cloning the gates, a skew budget for late inputs and other leaf cluster
sizes each changed these by under 100 ps on the T18 placement. These paths
need a register ahead of the enable, or the gate's registers placed beside
their ports.

The figures of each stage are given in the following table. Setup is at the
slow corner and hold at both, with the propagated tree from ``cts`` on.

=====  ==============  =========  ==========  =========  ========  ==========  ======
Run    Stage           WNS (ps)   TNS (ps)    Hold (ps)  Overflow  Violations  Time
=====  ==============  =========  ==========  =========  ========  ==========  ======
T18    place           -149.0     -149.0      +33.0      0         n/a         244 s
T18    cts             -192.7     -1,391.8    +6.4       n/a       n/a         388 s
T18    global route    -156.9     -16,936.4   -55.1      0         n/a         stopped
T19    place           -97.2      -859.0      +30.6      0         n/a         157 s
T19    cts             -339.6     -6,619.1    +2.8       n/a       n/a         575 s
T19    global route    -292.6     -8,374.1    +3.2       0         n/a         about 100 s
T19    detailed route  n/a        n/a         n/a        n/a       723         237 s
T20    place           -249.7     -8,488.7    +33.4      0         n/a         314 s
T20    cts             -495.9     -24,018.1   +2.5       n/a       n/a         354 s
T20    global route    -441.9     -43,138.7   -1.2       0         n/a         about 140 s
T20    detailed route  n/a        n/a         n/a        n/a       280         749 s
T20    final           -110.0     -13,424.6   -90.3      n/a       280         28 s
T21    place           +11.0      0           +26.0      0         n/a         215 s
T21    cts             -88.1      -1,239.6    +0.9       n/a       n/a         438 s
T21    global route    -259.2     -14,904.4   +0.7       0         n/a         about 150 s
T21    detailed route  n/a        n/a         n/a        n/a       253         1,296 s
=====  ==============  =========  ==========  =========  ========  ==========  ======

After extraction the worst setup paths of T20 are the LLR outputs
(``u_llr_out.llr_data[*]`` to ``llr_data[*]``, -110 ps), and the worst hold
paths are scan hops inside ``u_qr``, where the chain joins registers on
two gated branches whose clocks lie 173 ps apart::

   306.2  306.2   clock network delay (propagated)
    74.6  380.9 v u_qr.u_step_0.u_isqrt.rest[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.0  380.9 v u_qr.u_collect.smallest[0][6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
   478.9  478.9   clock network delay (propagated)
   -90.3   slack (VIOLATED)

T20 routed 81,248 cells besides 22,025 taps and the eight engines, and the
layout tool reads 56% utilization over the bounding box. At its clock tree
stage 6,454 of 71,773 logic cells were SLVT (9.0%). No antenna violation
was found after global routing, since the kit's LEF carries no antenna
rules.

6. GDS
======

The final database of T20 was streamed with the engine's GDS merged into
its eight placeholders (283 MB, 312 cells, 457,578 shapes in the engine
cell). The merge first found no engine macro, because the viewer reads a
relative LEF path from the DEF's folder, so block LEFs are now given by
absolute path. The final stage and the merge of T20 ran by hand with the
commands of the make targets, because the next RTL change restarted the
make run from synthesis.

7. Not run or not checked
=========================

The make run on the RTL between T20 and T21 (53,597 cells) stopped in the
clock tree stage, because the unit list named the new port-stage regions
before its floorplan had them. In T21 the engines stand within 25.5 ps of
the spine's registers after the clock tree stage (late skew 43.1 ps, early
89.6 ps), and the worst paths are again gate enables from ``llr_ready``,
``rx_valid`` and the reset pipeline (-88.1 ps). Its route left 253
violations, 228 of them at the notch pins and 20 of supply metal past the
die's edge. Its final stage and GDS were not run, because the next RTL
change restarted the make run from placement. No sign-off run was made on the routed top,
and the drop and DRC of the GDS were not checked. Every figure rests on the
engine's abstract and timing view and is an estimate.
