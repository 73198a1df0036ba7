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
