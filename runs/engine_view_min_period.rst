.. ============================================================================
.. engine_view_min_period.rst : engine slow view against its own sign-off
.. ============================================================================

==================================================
Run record: engine slow view against its sign-off
==================================================

1. Finding
==========

The slow timing view of engine run 33 gave its ``clk`` pin a minimum period
of 710.93 ps against the 709 ps clock, while the engine's own sign-off met
setup at SS with 14.5 ps to spare. The view's figure is the clock period
less the worst register-to-register slack of the session that writes it,
and that session timed
``u_search.u_expand.x2_sum[1]`` to ``u_search.u_expand.child_pd[15]`` at
-1.93 ps. Sign-off timed the same path at +16.79 ps.

2. The path in both sessions
============================

Both sessions time the path at SS with propagated clocks, the committed
derates (late 1.05 and early 0.95 on cells and nets) and 21 ps of setup
uncertainty, and both credit the common clock path. The following table
sets out the path as each session reads it. Times are in ps.

==============================================  ===============  ===============
Term                                            View session     Sign-off
==============================================  ===============  ===============
Timer                                           layout tool      sign-off's own
Parasitics                                      ``final.spef``   own extraction
Driving cell on ``clk``                         none             BUFx2
Launch clock at ``x2_sum[1]/CLK``               297.53           312.91
Data path, ``CLK`` to ``D``                     640.65           621.90
Capture clock at ``child_pd[15]/CLK``           958.31           969.84
Uncertainty                                     -21.00           -21.00
Common path credit                              +30.31           +34.42
Library setup                                   -31.37           -31.65
Slack                                           -1.93            +16.79
==============================================  ===============  ===============

The driving cell that sign-off puts on ``clk`` makes both clock arrivals
later and the common path credit larger by the same amount. With the same
timer and parasitics, the path reads +2.13 ps with and without it.

Each net of the data path is listed below with its driver, the driver's
delay in each session and the net's extracted capacitance and resistance
in each file. Capacitance is in fF and resistance in ohms.

=============  ==================  ==========  ==========  ==========  ==========  ==========  ==========
Net            Driver              Delay,      Delay,      C,          C,          R,          R,
                                   view        sign-off    view        sign-off    view        sign-off
=============  ==================  ==========  ==========  ==========  ==========  ==========  ==========
``_04058_``    ``x2_sum[1]`` QN    137.78      136.79      6.703       6.727       802.2       805.6
``_19237_``    AO221x1             56.16       41.81       0.195       0.147       94.8        96.2
``_19239_``    AO332x1             45.10       44.57       0.515       0.462       164.7       167.5
``_19240_``    INVx3               14.21       13.95       2.195       2.117       362.7       366.7
``_19241_``    FAx1 CON            23.56       23.26       0.196       0.156       150.5       154.7
``_19246_``    MAJx2               35.69       35.54       0.100       0.084       70.6        71.9
``_19247_``    INVx2               7.59        7.51        0.173       0.151       56.7        57.4
``_19248_``    MAJx2               24.05       24.01       0.100       0.095       120.1       123.6
``_19251_``    OAI22x1             20.88       20.78       0.157       0.136       143.1       145.9
``_19254_``    AOI221x1            26.71       26.51       0.161       0.135       91.2        93.3
``_19255_``    MAJx2               26.65       26.55       0.135       0.115       55.1        55.8
``_19257_``    AO221x1             29.50       29.33       0.471       0.439       160.8       164.3
``_19259_``    AOI21x1             15.35       15.13       0.484       0.439       248.3       255.2
``_19261_``    OAI21x1             17.99       17.68       0.275       0.219       149.4       152.9
``_19263_``    AOI21x1             12.83       12.61       0.264       0.211       156.0       160.2
``net3921``    BUFx3               27.83       27.63       0.363       0.325       203.4       209.6
``_19325_``    FAx1 CON            43.17       42.93       0.136       0.121       79.8        81.3
``_19328_``    XNOR2x1             46.75       46.47       0.366       0.331       150.6       153.4
``_19329_``    OR2x2               25.74       25.57       0.098       0.084       68.8        70.3
=============  ==================  ==========  ==========  ==========  ==========  ==========  ==========

3. Terms that differ
====================

The two terms were separated by timing the path in the layout tool with one
input of the view session changed at a time, and then in sign-off's timer on
sign-off's own inputs. The steps are listed in the following table.

=================================================================  ========  ========
Session                                                            Slack     Step
=================================================================  ========  ========
View session as written                                            -1.93
Sign-off's parasitics in place of ``final.spef``                   +2.13     +4.06
Gate inputs timed one at a time                                    +16.76    +14.63
Sign-off's timer on its own database, libraries and constraints    +16.79    +0.03
=================================================================  ========  ========

Joint inputs (14.6 ps). Gate ``_45682_`` (AO221x1) has A1 and A2 on one
net. With ``scan_en`` held at 0, as the view's constraints hold it in func,
the layout tool's timer counts such a gate's inputs as switching together
and adds a delay to every arc of it. Its report of the C to Y fall arc
reads a table value of 39.82 ps and "Inputs that switch together: delay
13.6659", which the 1.05 derate takes to 56.16 ps. Sign-off's timer reads
the same table value and adds nothing (41.81 ps). With ``scan_en`` free, as
in the flow's own stages, the layout tool adds nothing either, so the final
stage read this path at +12.5 ps while the view session read -1.93 ps. A
case analysis on another port (``cfg_clip[4]``) did not bring the term in.

Parasitics (4.1 ps). The layout tool's extraction, which writes
``final.spef``, gives every net of the path 3 to 33% more capacitance than
sign-off's extraction of the same layout (0.02 to 0.08 fF on the short
nets) and 1 to 3% less resistance, since sign-off also counts the vias.
The data path is 4.2 ps slower on it, and the clocks about 1 ps. This term
makes the view slower than sign-off and is left as margin.

The difference does not lie in sign-off's own command, so no row of
``signoff/pending`` names the tool.

4. Fix and result
=================

The view sessions now time the inputs of a gate one at a time, as sign-off
does, through a hook of the layout tool sourced by
``flow/kbd_engine/views.tcl`` (``tools/hooks/kbd_engine/views_setup.tcl``).
The view stage's key now counts the hooks, so a change there rebuilds the
views. The layout is unchanged, and the rebuilt engine run 33 wrote the
same final DEF and SPEF. The minimum period of the ``clk`` pin in each view
is compared below. Times are in ps.

=========  =============  ==========
View       Before         After
=========  =============  ==========
slow       710.93         697.79
typical    500.67         500.32
fast       411.73         411.73
=========  =============  ==========

The slow view's figure now equals 709 ps less the worst register-to-register
slack that the layout tool reads on ``final.spef`` without the joint term
(+11.21 ps). The other arcs of the views move as well. The largest change is
at the ``cfg_clip`` inputs, whose hold constraints in the typical and fast
views fall by up to 10 ps, because the joint term had also made the early
paths into them faster.

5. Not run or not checked
=========================

The top was not rebuilt on the new views, and its sign-off was not run, so
the row of ``signoff/pending`` on the view's minimum period stays until it
is. The flat timing script times the engine's netlist in the layout tool
with ``scan_en`` held at 0 as well, so it still counts joint inputs, which
sign-off's timer does not. No engine sign-off was run for this change,
since the layout did not change.
