.. ============================================================================
.. top_t38_release.rst : top run T38, the top's equivalence, release 1.0
.. ============================================================================

=================================================================
Run record: top run T38, the top's equivalence and release 1.0
=================================================================

1. Starting point
=================

The work of top runs T32 to T37 and engine runs 34 to 38
(``top_closure_t35_t37``) was rebuilt from the committed scripts into an
empty build folder at four threads. Engine run 38 came out with the same
final figures (setup +10.0 ps, hold +5.2 ps, no router violation), its
equivalence proof passed, and the top came out as T37 (flow +6.6 ps setup,
+9.0 ps hold). Two items of T37 were open: the project's own equivalence
proof of the top, which ended with no answer (so ``make ci`` failed at that
step), and flat timing of one ``llr_ready`` end at -0.1 ps.

2. Equivalence of the top
=========================

The placed netlist of T37 was proved against the RTL in 37 s, and the tree
stage's netlist, the first with the three clones of the QR spine's middle
clock gate, was not: the proof found no partner for the clones and ended
with no answer. With ``cloned_gates: allow`` and with ``clock_gates:
as_enables`` it ended the same way (each run once to its 1,800 s budget on
the tree stage's netlist), and a run with the resets named was stopped
after about 12 minutes with no answer. The clones take the same clock,
enable and test enable as the gate they copy; the bits of the middle
register that each clone clocks are spread over the whole word (one quarter
of the sinks each, by x), so no split of the RTL by bit range would match
them.

Proved instead: the tree stage's netlist against the placed netlist, with
the job's own keys and no ``cloned_gates`` key, in under a minute, the
registers paired by name. ``make equiv`` now takes the top's placed
netlist as a bridge: it proves the placed netlist against the RTL and the
routed netlist against the placed one, and passes only if both proofs end
in a proof. On T38 both passed (36 s and 12 s). A copy of the tree stage's
netlist with one AND2 made an OR2 passed the first proof and failed the
second (no answer, exit 2), so the target failed.

3. Top run T38
==============

T37's flat timing missed setup at SS on one end, ``llr_ready`` into
``u_llr_out.llr_valid`` (-0.1 ps). Sign-off's timing of the top read the same
end at +3.3 ps, while the flow read about +19.5 ps there after the routed
repair's mend had put two SLVT buffers ahead of its D pin (58.1 ps of setup
and +1.9 ps of hold before them). The mend in ``flow/kbd_top/eco.tcl`` now
keeps 20 ps of the flow's setup, rather than 3, on ends whose worst late
path starts at an input port. In T38 that left one mend buffer each on
``llr_valid`` and ``llr_sent``; ``out_free`` kept two. Nothing else changed.

The flow ended at +6.6 ps setup and +6.3 ps hold with no router
violation. ``make flat`` on T38 with engine run 38, then
``scripts/check_flat.py``::

   func   slow  setup      6.6 ps  hold     25.2 ps
   func   fast  setup    125.3 ps  hold      9.4 ps
   shift  slow  setup    471.7 ps  hold     25.2 ps
   shift  fast  setup    598.6 ps  hold      9.4 ps
   FLAT PASS: setup and hold met in func and shift at SS and FF

Every engine edge meets in all eight places: setup 30.1 ps at worst
(``u_eng_3``) and hold 66.3 ps at SS, setup 327.8 ps and hold 33.4 ps at FF.
The ``llr_ready`` ends read +8.3 ps (``out_free``) and more at SS.

Sign-off's timing of T38 (``signoff run --only slack,electrical,clocks``)
passed all three groups::

   PASS  electrical   13 of 13 items passed, 816 s
   PASS  slack        48 of 48 items passed, 818 s
   PASS  clocks       16 of 16 items passed, 2077 s

4. Engine at the release bars
=============================

``signoff run signoff/kbd_engine.toml --release`` on engine run 38, rebuilt
in the same build folder as T38, with no file of the engine changed since
commit a258ec2::

   PASS  mutants      2 of 2 items passed, 2716 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kbd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release only the engine's own bench counts for the mutant item: it
caught 27 of 30 (90%), and 19 of 20 in control logic.

5. Hand-off read as a new user would
====================================

``make handoff LEVEL=kbd_top RUN='top run T38' ENGINE_RUN='engine run 38'``
built the top's 18 files, and ``make handoff LEVEL=kbd_engine`` the
engine's 11, each with its generated manifest. The hand-off checks passed:
the top's slow views give ``clk`` a minimum period of 702.4 ps and
``hclk`` 875.2 ps, every port but ``htrans[0]`` and ``test_mode`` (unread by
rule) has an arc, and the notch check passed on the routed DEF, the merged
GDS and the abstract. The parasitics of both levels came from sign-off's
parasitics group run alone (15 and 5 minutes).

``scripts/handoff_session.tcl`` then read only the two hand-off folders and
the kit's Liberty into ``sta``: the top's netlist, its SPEF and func SDC,
and the engine's view of the same corner for each engine. Worst slack of
each port group, in ps:

=============================  ===========  ==========  ==========
Ports                          Setup, SS    Hold, SS    Hold, FF
=============================  ===========  ==========  ==========
``rx_valid``, ``rx_data``      13.2         35.5        29.6
``ch_valid``, ``ch_data``      11.3         62.7        26.5
``llr_ready``                  11.7         20.3        15.2
``llr_valid``, ``llr_data``    120.4        126.9       53.9
AHB-Lite inputs                221.0        87.6        38.7
AHB-Lite outputs               817.3        137.6       61.1
=============================  ===========  ==========  ==========

Read with warnings: 165 drivers have no parasitics (full-adder outputs
whose nets the SPEF does not hold, and ``htrans[0]``, which drives
nothing). Not read in this session: the top's own Liberty views as a
macro in a chip-level netlist, the flat netlist with both SPEF files, and
the GDS; no chip-level router has routed to the channel-estimate pins.
With the top's folder missing the script fails (exit 1).

6. Release run: ``make signoff`` from an empty build folder
===========================================================

A clean clone of commit a258ec2 with ``build`` linked to an empty folder
ran ``make signoff SIGNOFF_RECORD="kbd_engine kbd_top" THREADS=4``,
started at 22:59. It rebuilt engine run 38 and top run T38: both final
DEFs have the same checksums as those of the build in which T38's flat
timing, hand-off and pictures were made (engine c67ae61b, top 9d899e18).
Its steps, as ``build/signoff.txt`` gives them::

   PASS  kbd_engine sign-off
   PASS  kbd_engine floorplan and SLVT share
   PASS  kbd_engine flow results
   PASS  kbd_engine scan shift
   PASS  kbd_engine four-state reset

The engine's sign-off, with ``--record``, ended::

   SIGNOFF PASS kbd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of engine run 38 in ``runs/signoff.csv``, which
the run left unchanged.

The top's sign-off started at about 00:33. Every group that had ended when
the session had to land passed::

   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  placement    4 of 4 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  crossings    10 of 10 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 1994 s
   PASS  grid         7 of 7 items passed, 2540 s
   PASS  bench        16 of 16 items passed, 2591 s
   PASS  coverage     3 of 3 items passed, 2716 s
   PASS  electrical   13 of 13 items passed, 2819 s
   PASS  parasitics   3 of 3 items passed, 2821 s
   PASS  slack        48 of 48 items passed, 2829 s
   PASS  corners      11 of 11 items passed, 2830 s
   PASS  macros       7 of 7 items passed, 2927 s
   PASS  power        4 of 4 items passed, 2933 s
   PASS  exceptions   3 of 3 items passed, 4322 s
   PASS  clocks       16 of 16 items passed, 4324 s
   PASS  constrained  19 of 19 items passed, 4324 s
   PASS  sdc          23 of 23 items passed, 4331 s
   PASS  gatesim      24 of 24 items passed, 5116 s
   PASS  ir           2 of 2 items passed, 5836 s
   PASS  lvs          7 of 7 items passed, 6549 s

The IR analysis read 6.14 mV (0.88%) on VDD and 6.18 mV (0.88%) on VSS.
DRC, routing and the mutant check were still running: DRC cuts the merged
GDS into 969 windows and had read 124 of them, about a fifth of
the GDS's bytes, after 84 minutes, two at a time. The session had
to land before they could end, so the top's sign-off has no verdict and
``runs/signoff.csv`` keeps the top's figures of T31. No DRC of the top has
ended since T31, before the grid redesign added M8 and M9 straps. At this rate the top's DRC needs
several hours, which the next whole run must allow for.

``make signoff``'s remaining steps, which follow the top's sign-off, were
run by hand with the same commands and four threads in the build of the
same DEFs, the drop at each engine on the release run's own IR analysis
and the engine's report::

   PASS  kbd_top floorplan and SLVT share
   PASS  kbd_top flow results
   PASS  kbd_top scan shift
   PASS  kbd_top four-state reset
   PASS  drop at each engine
   PASS  flat timing

The drop at each engine is at most 1.273% in all (``u_eng_4``: 0.883% of
the top's and 0.390% of the engine's), against 1.5% and 2.0%. Scan shift
passed on 40 chains of 239 to 2,621 flops.

During the run a hand-off started in the release build with two threads
reran the engine's floorplan and placement and the top's placement, since
the thread count is part of each stage's key. It was stopped within two
minutes. The top's sign-off had already read its layout and was not
touched, but that build's engine stages before the tree no longer match
its later ones, so the hand-off of this release was collected from the
build with the same final DEFs (section 5).
