.. ============================================================================
.. top_t39_crossing.rst : crossing reset fix, top run T39, checks on final netlists
.. ============================================================================

=====================================================================
Run record: the crossing after a receiver reset, and top run T39
=====================================================================

1. Cause and change
===================

A reset of a crossing link's receiving side cleared its acknowledge, while
the sender kept its request high with the word it held from before the
reset. At the release the receiver took that word. After a core reset the
port stages could therefore start with a configuration older than a CTRL
write made during the reset, and after a fabric reset the status registers
could show a count older than the 30 ns bound. Both links of ``kbd_cdc``
had the fault.

The receiver now holds its acknowledge high while it is in reset
(``rtl/top/kbd_cdc_link.sv``). A requesting sender sees the acknowledge,
drops its request and loads its next word only after the acknowledge has
fallen, which is after the release. The first word that a receiver takes
after its reset was therefore loaded after the release. Nothing else in
the RTL changed, and the engine is untouched.

The bench's ``+test=reset_min +seed=3`` run now goes on with CTRL.run
written to 0 during core resets of 72 to 272 cycles and just before a core
reset, with vectors offered, and with VECCNT read after 40 fabric resets in
mid-traffic. The crossing's unit bench checks the first word after each
receiver reset. The new checks were first a run of their own, which took
the bench to 13 runs where sign-off's design check allows 12 (``FAIL
design: bench/runs: 13 runs (at most 12)``), so they were folded into the
``reset_min`` run.

=====================================  ===================================  ===============================
Check                                  Link before the change               Link after the change
=====================================  ===================================  ===============================
Run at 0 written in a core reset       11 to 16 vectors taken after each    no vector taken
                                       of the 8 resets
Reset 0.2 to 1.2 ns into the write     vectors taken up to 41 ns after the  none after 30 ns
                                       write
VECCNT after a fabric reset            counts up to 43 ns old               at most 18.3 ns behind the core
``rst_n`` rising to ``rx_ready``       14 cycles                            18 to 21 cycles (40 resets)
Unit bench, first word after a reset   not checked; new check fails         passes, 4 seeds
=====================================  ===================================  ===============================

The scan shift simulation and the SLVT share now read each level's
``final.v``, the netlist that the repair stage on the routed layout leaves
and the fill stage writes, in ``make signoff``, ``ci-engine`` and
``ci-top``. Before, both read the netlist written at placement, ahead of
the clock gate clones, the hold buffers and the SLVT cells that the later
stages add.

2. Top run T39
==============

The top was rebuilt from the new RTL (52,521 cells after synthesis) with
engine run 38, whose final DEF came out the same by checksum (c67ae61b).
Every stage script of T38 ran again. None was set aside, so no script or
patch of an earlier layout is left outside the flow.

The first pass ended at +23.3 ps setup and -2.3 ps hold with no router
violation. Sign-off's slack group, run alone, read the same end::

   FAIL  slack  46 of 48 items passed, 360 s
         fail hold/func/FF: -0.002237 ns (at least 0), llr_ready to u_llr_out.llr_sent$_SDFF_PP0_/D

The mend of the repair stage had given that end no buffer, because its
38.6 ps of setup could not pay for a whole buffer under the 20 ps kept on
input port ends. Flat timing of the same layout failed hold at FF on 114
``llr_data`` outputs (-7.2 ps at worst, ``llr_data[108]``), which the flow
read at +32.4 ps. Flat timing takes the port reference nearest the mean
clock arrival over every register, the engines' included, and the
constraints take the one nearest the mean over the top's own registers.
The two sit on different branches of the tree and share different lengths
of it with the output registers.

``flow/kbd_top/eco.tcl`` now finds the flat reference from the top's
registers and each engine's clk pin plus its mean register arrival,
weighted by its register count, and times the output ports' hold against
it. It read ``llr_data[108]`` at -5.4 ps, and put 206 buffers ahead of the
output buffers of 136 ports short of an 8 ps margin. An end short of hold
that cannot pay for a whole buffer takes slower threshold voltages on its
early path instead: ``llr_sent`` took three steps (the AND3 ahead of its D
pin and two hold buffers to LVT) and came to +2.1 ps. A first attempt that
also read the input ports' setup against the flat reference read
``llr_sent`` at 20.7 ps where flat timing reads 30.9 ps, so the input port
ends keep the 20 ps margin on the flow's own setup.

=======================================  ===================  ==================
Figure                                   T39, first pass      T39
=======================================  ===================  ==================
Flow, final stage, setup / hold          +23.3 / -2.3 ps      +12.5 / +1.7 ps
Router violations                        0                    0
Sign-off slack group                     46 of 48             48 of 48
Sign-off setup / hold                    +28.6 / -2.2 ps      +20.2 / +1.7 ps
Flat func SS setup / hold                +13.9 / +14.6 ps     +4.1 / +26.4 ps
Flat func FF setup / hold                +131.4 / -7.2 ps     +126.3 / +7.3 ps
Flat hold ends failing                   114                  0
=======================================  ===================  ==================

3. Checks on the layouts
========================

The project's own checks on T39 with engine run 38::

   PASS vt_share: SLVT 4.3% of 44044 cells, limit 35%          (engine, final.v)
   PASS scan_shift kbd_engine: 8 chains of 1126 to 1127 flops
   PASS vt_share: SLVT 17.0% of 72424 cells, limit 35%         (top, final.v)
   PASS scan_shift kbd_top: 40 chains of 239 to 2621 flops
   check_top_floorplan: PASS
   XCHECK PASS (both levels)
   check_notch: PASS
   NOTCH ROUTE PASS: 114 channel-estimate nets routed from a block 20.0 um into the notch
   kbd_top equiv: proved (placed against RTL, routed against placed)
   kbd_engine equiv: proved
   FLAT PASS: setup and hold met in func and shift at SS and FF

On the placed netlists the SLVT share had read 6.5% (engine) and 11.1%
(top, T38). The routed repair and the mend add most of the top's SLVT
cells. ``make exceptions`` counts 446 excepted endpoints in func and 298
in shift, as on T37. Every engine edge meets flat in all eight places,
with at least 43.8 ps of setup at SS (``vec_ready`` of ``u_eng_6``) and
31.6 ps of hold at FF (``vec_data`` of ``u_eng_2``). The engines' mean
register arrival lies between 23.6 ps ahead of and 14.6 ps behind the top's
port registers at SS, and 0.2 to 17.7 ps behind them at FF.

4. Sign-off
===========

The engine's whole sign-off, ``signoff run signoff/kbd_engine.toml -j 7``
(version 1.6d), on engine run 38 ended in 15 minutes::

   PASS  mutants      2 of 2 items passed, 896 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kbd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole sign-off, ``signoff run signoff/kbd_top.toml -j 12
--record`` (version 1.6d), on T39 ended in 76 minutes, from a clone of
commit 26433f3 whose build folder held T39 and engine run 38::

   PASS  bench        16 of 16 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  slack        48 of 48 items passed, 603 s
   PASS  clocks       16 of 16 items passed, 1264 s
   OPEN  mutants      1 of 2 items passed, 1701 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1896 s
   PASS  lvs          7 of 7 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3476 s
   PASS  routing      6 of 6 items passed, 4519 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kbd_top (not signed off): 28 passed; open: mutants

With ``--record`` the run wrote its figures into ``runs/signoff.csv``:
setup +20.2 ps, hold +1.7 ps, power 358.72 mW, 52,513 cells, and the new
figure ``bench_reset_to_ready_clk_max`` of 21 cycles. The IR analysis read
0.88% on each rail, as on T38, and ``scripts/engine_row_drop.py`` on it
gives every engine at most 1.273% in all (``u_eng_4``). The mutant draw is
the one of T38: the same five survivors, two more caught only by the
clock-gate bench, 23 of 30 by the top's own bench. A first start of this
run, with the new checks as a thirteenth bench run, failed the design
check and was stopped after ten minutes.

The hand-off of both levels was built again (``make handoff``, 18 and 11
files), and read into a new timing session with
``scripts/handoff_session.tcl``. Every port group meets but ``llr_ready``,
whose path into ``u_llr_out.llr_sent`` reads -0.4 ps of hold at FF there,
where sign-off and the flow read +1.7 ps. The threshold-voltage steps of
the repair stage stopped at +2.1 ps in the flow, short of their 3 ps
target, because a fourth step would have cost more setup than the end
had spare.

The landing checks (``.ci/run``, which runs ``make ci THREADS=4``) ran
from a fresh clone of commit 74654f6 into an empty build folder with an
empty HOME and passed in 35 minutes. They rebuilt both levels to the same
final DEFs as the signed-off builds, by checksum (top 3c94cf8f, engine
c67ae61b), and ran the SLVT share and the scan shift on both delivered
netlists::

   PASS vt_share: SLVT 4.3% of 44044 cells, limit 35%
   PASS scan_shift kbd_engine: 8 chains of 1126 to 1127 flops, 4 s
   PASS vt_share: SLVT 17.0% of 72424 cells, limit 35%
   PASS scan_shift kbd_top: 40 chains of 239 to 2621 flops, 21 s
   ci: 1 passed, 0 failed

5. Not run or not checked
=========================

The release bars (``--release``) were not run again at either level.
``make signoff`` was not run in one piece: its steps were run one at a
time with the same commands on the same layouts, and each level's
sign-off as one whole run of the sign-off command. The four-state
simulator ran the ``reset_min`` run with the new checks (``BENCH PASS``),
and sign-off's gate-level group passed (24 of 24 items); no gate-level run
of the crossing's unit bench was made. Case B of the checks is statistical: only
about one write in eight meets the phase of the handshake that shows the
fault, and 60 writes are made.
