.. ============================================================================
.. top_grid_clock_llr.rst : top grid, tree balance and LLR stage runs
.. ============================================================================

==============================================================
Run record: top power grid, tree balance and LLR output stage
==============================================================

1. Runs
=======

Runs T32 and T33 take the top from synthesis to GDS with four threads on
engine run 33. Both carry the three changes after freeze: the power grid of
the *Floorplan*, section 6, the balance of each engine's mean register
arrival against the top's port registers (*Specification*, section 7), and
the LLR output stage whose enables come from registered state
(*Specification*, section 5.4). The flow's figures are those of the
extracted final database. The runs are listed in the following table.
Times are in ps. "n/k" marks a figure that was not kept: the build folder
of T34 was lost with its machine before its tree and global-route reports
were copied out.

=====  ==========================================================  =========  =========  ==============  ==========
Run    Change                                                      Tree       Global     Final setup,    Router
                                                                   stage      route      hold            violations
=====  ==========================================================  =========  =========  ==============  ==========
T31    previous grid and tree, old LLR stage (for comparison)      -36.2      -117.6     -59.1, +9.6     0
T32    new grid, engine branch buffers, new LLR stage              -85.0      -153.5     -40.3, +6.2     0
T33    cells locked while the branch buffers legalize, no port     -34.4      -59.6      +3.0, -8.1      0
       hold repair before global routing
T34    port-hold exceptions ahead of every tree-stage repair, and     n/k        n/k        +3.2, +11.3     0
       the scripted mend after the routed repair
=====  ==========================================================  =========  =========  ==============  ==========

2. Power grid
=============

The grid was rebuilt from the current, as derived in the *Floorplan*,
section 6. The flow's own estimate (``make ir-estimate LEVEL=kbd_top``)
reproduced sign-off's 13.6 mV on VDD and 12.9 mV on VSS on the grid of run
T31, and predicted 5.74 mV on VDD and 5.76 mV on VSS at the worst engine on
the new grid before any layout run. Sign-off's IR item on run T32 measured
the same 5.74 mV on VDD::

   Worstcase IR drop: 5.74e-03 V
   Percentage drop  : 0.82 %

The M9 straps are now 2 um wide, so the 33 markers of M9.W.5 on the 6 um
straps of T31 have no cause left. A DRC run of the platform's deck on two
clips of the T32 GDS, each 60 um square over an engine edge and the spine,
was started to see the denser via arrays early; the whole-top DRC is that
of the final sign-off (section 6).

3. Tree balance
===============

The tree builder takes each engine clk pin with the view's latest internal
arrival, so the engines' registers came out early. The flow's report of
run T32, which now adds the engine's mean register arrival to each pin,
shows the offset before and after the branch buffers::

   CLOCK cts_built engines and port registers: late skew 118.9, early skew 42.7, engines minus spine -98.5 ps
   cts: u_eng_0 3 buffers, residual SS 19.6 ps, FF -20.8 ps
   ...
   cts: u_eng_4 4 buffers, residual SS -0.5 ps, FF -29.1 ps
   CLOCK cts_tree engines and port registers: late skew 34.6, early skew 34.6, engines minus spine -11.6 ps

The -98.5 ps before the buffers is the 77 to 103 ps that flat timing of
T31 showed. A buffer moves an engine branch by about 19 ps at SS and 9 ps
at FF, against the engines' own ratio of 0.62 between FF and SS, so no
count balances both corners. The count that makes the larger residual
smallest leaves the engines up to 21 ps early at SS and up to 29 ps late
at FF.

In run T32 the buffers were legalized with every other cell free, and the
legalizer moved leaf buffers of the tree beside them. The launch clock of
``u_spine_qr.hop_valid[6]`` gained 42 ps, and the tree stage ended at -85.0
ps on that register's path into ``u_spine_qr.u_mid_gate``. The same stage
without the branch buffers ended at -49.0 ps, and with every other cell
locked while the buffers legalize at -34.4 ps (T33).

4. Port hold and the LLR stage
==============================

Hold repair at the tree stage, on placement estimates, put six to ten
buffers on the ``ch_data`` and ``llr_data`` port paths. After routing their
hold met by 50 ps at FF, and their setup missed by 20 to 35 ps at SS
(T32). Port-path hold is now repaired only after global routing, where the
estimate is close to extraction. The tree stage's setup repairs also add
hold buffers, which left six on ``ch_data[86]`` in T33 and sign-off's
setup there at 0.0 ps, so the exceptions now stand before every repair of
that stage.

With the new LLR output stage ``llr_ready`` reaches three flip-flop D
inputs. Sign-off's timing of run T33 (``--only slack,electrical,clocks``)
meets setup and hold on every ``llr_ready`` path, and its only failing item
is the engine view's minimum period::

   FAIL  slack        47 of 50 items passed, 483 s
         fail pending/setup/*: nothing fails under the pending row kbd_top:slack:setup/*: remove the row
         fail pending/hold/*: nothing fails under the pending row kbd_top:slack:hold/*: remove the row
         fail min_period/func/SS: -0.001929 ns (at least 0), u_eng_0/clk; 8 of 8 endpoints miss

The flow read hold on ``llr_valid`` at -8.1 ps where sign-off read +3.9
ps, so the routed repair stage now ends with a scripted mend. Each end that
is still under the hold margin gets BUFx2 cells ahead of its D pin, as many
as its setup slack pays for, and the cells are legalized with the others
locked. On T33's routed database this gave ``llr_valid`` one buffer.

Run T34 carries the exceptions ahead of every tree-stage repair and the
mend. Its flow ended at +3.2 ps setup and +11.3 ps hold with no router
violation, and sign-off's timing of it (``--only slack,electrical,clocks``)
read setup +0.08 ps and hold +11.7 ps. The worst setup ends were
``ch_data`` port paths that still carried six hold buffers each from the
routed repair, whose hold at FF then had tens of ps to spare.

5. Hold buffers with room to spare
==================================

The routed repair stage now ends with a trim as well: it takes the hold
buffers off each port path whose setup is within 30 ps of its limit while
its hold has room for the buffer's delay (17 ps at FF), and reroutes the
nets it touched. A trial of the trim on T34's routed database removed 67
hold buffers; the stage then ended at +3.9 ps setup and +11.3 ps hold, and
no port path other than ``llr_ready``'s stood within 15 ps of setup. The
trim is part of the repair stage from run T35 on.
