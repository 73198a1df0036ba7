.. ============================================================================
.. release_notes.rst : release notes of the detector subsystem
.. ============================================================================

#####################################
Release Notes
#####################################

=================
1 Release 1.0
=================

Release 1.0 of ``kbd_top``, the K-best soft-output MIMO detector subsystem, with its eight ``kbd_engine`` macros, is the design at commit a258ec2. ``make signoff`` ran once from a clean clone of that commit into an empty build folder, with four threads, and rebuilt both levels from the RTL to GDS and views: engine run 38 and top run T38. Its final databases are the same, by checksum of the final DEF, as those of the builds from which the hand-off views, flat timing and pictures of this release were taken. The commits after a258ec2 change only records, documents, pictures and generated tables. The run is recorded in ``runs/top_t38_release.rst``, section 6. The top's groups that had not ended in that run (DRC, routing, power and the mutant check) were run afterwards on the same layout, and both levels' hand-off was built again from a fresh clone (``runs/top_t38_drc_mutants.rst``).

============================
2 What Is Signed Off
============================

=====================================  =====================================================
Step of ``make signoff``               Result
=====================================  =====================================================
kbd_engine sign-off                    SIGNOFF PASS, 27 checks
kbd_engine floorplan and SLVT share    pass
kbd_engine flow results                pass
kbd_engine scan shift                  pass, 8 chains
kbd_engine four-state reset            pass
kbd_top sign-off                       no verdict from one run: 23 groups passed, then DRC,
                                       routing and power passed alone, mutants open
kbd_top floorplan and SLVT share       pass (SLVT 11.1%), run by hand
kbd_top flow results                   pass, run by hand
kbd_top scan shift                     pass, 40 chains, run by hand
kbd_top four-state reset               pass, run by hand
drop at each engine                    pass, at most 1.273% in all, run by hand
flat timing                            pass, run by hand
=====================================  =====================================================

The engine gives SIGNOFF PASS in the release run and under the release bars (``signoff run signoff/kbd_engine.toml --release``: SIGNOFF PASS, 29 checks, on the same layout). The top's sign-off had no verdict when the release run was landed: every one of its groups that had ended passed (23, among them slack 48 of 48 items, electrical, clocks, IR at 0.88% on each rail, LVS, equivalence, crossings, bench 16 of 16 and gatesim 24 of 24), while its DRC, routing and mutant checks were still running. On the same layout, DRC then passed alone (no marker outside the stock rules on 969 windows), and routing (6 of 6 items) and power (358.8 mW) passed in one run with the mutant check, which stays open. The steps after the top's sign-off were run by hand with the same commands on the same layouts. One whole run of the sign-off command on the same layouts, with version 1.6d at twelve cores, then ended ``SIGNOFF OPEN kbd_top (not signed off): 29 passed; open: mutants``, with every figure equal to those of ``runs/signoff.csv`` (``runs/top_t38_whole_run.rst``). The engine gave SIGNOFF PASS at the release bars with version 1.6d too. The top is therefore not signed off in this release.

Flat timing of the top with the engine's netlist and parasitics in all eight places passes in func and shift at SS and FF: setup +6.6 ps and hold +25.2 ps at SS, hold +9.4 ps at FF, and every engine edge meets with at least 30.1 ps of setup and 33.4 ps of hold. The routed netlists of both levels are proved equal to the RTL by the project's own equivalence step (the top through its placed netlist), besides sign-off's own equivalence item.

=================
3 Open Items
=================

=============================  ==============================================================
Item                           Figure and cause
=============================  ==============================================================
``kbd_top:mutants:all``        25 of 30 drawn mutants caught with the clock-gate bench, 23
                               by the top's own bench, against 85%. Sign-off decides no
                               survivor of the top: each mutant's proof stops at a
                               20-second limit before it has read the design, and the
                               analysis of unused differences is not tried (a ``tool:``
                               row). ``make formal`` proves five survivors unobservable,
                               and the other two are argued unreachable
                               (``runs/top_t38_drc_mutants.rst``, section 4;
                               ``runs/top_t38_whole_run.rst``, section 4)
Top in one whole run           SIGNOFF OPEN from one whole run on T38, open on the mutant
                               row alone (``runs/top_t38_whole_run.rst``). It ran on the
                               layouts that the release's ``make signoff`` rebuilt, not
                               inside that run
Top at the release bars        ``SIGNOFF FAIL kbd_top: 29 passed; failed: mutants`` from
                               ``signoff run signoff/kbd_top.toml --release`` on T38: the own
                               bench catches 23 of 30 against 26, and every other group
                               passes (``runs/top_t38_whole_run.rst``, section 6). A release
                               allows no open item, so it cannot pass while the mutant row
                               stands.
=============================  ==============================================================

Every timing, power and IR figure that includes an SRAM rests on the SRAMs' typical-only views and is an estimate. After the release, a chip-level trial routed the 114 channel-estimate nets from a stand-in block in the notch to the top's abstract (``make notch-route``, *Integration Notes*, section 7). On the abstract of this release the router left 228 shorts, two at each pin, because the M6 obstruction touched each pin and the wire that reached it. The abstract's openings at those pins are now one spacing wider than the pin on each side, and the router joins all 114 nets with no violation. Hand-off sets built from later commits carry that abstract. The layout, the GDS and every other view are unchanged, and outside the M6 obstruction the abstract is unchanged too.

========================
4 Hand-off Views
========================

``make handoff LEVEL=kbd_engine RUN='engine run 38'`` and ``make handoff LEVEL=kbd_top RUN='top run T38' ENGINE_RUN='engine run 38'`` collect each level's views into ``build/LEVEL/handoff`` with a generated ``MANIFEST.txt``, which names each file, its kind, corner and mode, the run and the commit of the stage that wrote it, and its checksum. The *Integration Notes*, section 8, list the files. The top's set has 18 files: the GDS with the engines merged, the abstract with the L outline and the notch open, Liberty at SS, TT and FF in func and in shift, the routed netlist, the flat-timed netlist of both levels, the SPEF of both levels at each corner as sign-off extracts them, and the SDC of each mode. The engine's set has 11. Read into a new timing session with ``scripts/handoff_session.tcl``, the top's hand-off meets every port budget at SS and FF (``runs/top_t38_release.rst``, section 5). From a fresh clone of commit cb1e0f8 into an empty build folder, ``make handoff`` built both levels to the same final DEFs and the same netlist, abstract, Liberty and SDC files, and the new timing session gave the same port slacks (``runs/top_t38_drc_mutants.rst``, section 6).
