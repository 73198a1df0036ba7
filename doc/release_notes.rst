.. ============================================================================
.. release_notes.rst : release notes of the detector subsystem
.. ============================================================================

#####################################
Release Notes
#####################################

=================
1 Release 1.1
=================

Release 1.1 of ``kbd_top``, the K-best soft-output MIMO detector subsystem, with its eight ``kbd_engine`` macros, is top run T39 with engine run 38, built from the RTL at commit 926b784 with the flow scripts of commit 0b7e875 (``runs/top_t39_crossing.rst``). It differs from release 1.0 in one RTL change and in the checks on the delivered netlists:

- The clock crossing's receiver holds its acknowledge high while it is in reset, so the first configuration or status word that it takes after its reset was loaded after the release (*Interface Specification*, sections 7.2 and 7.4). In release 1.0 the core could leave a core reset with the configuration from before a CTRL write made during the reset, and so take vectors although CTRL.run had been written to 0, and after a fabric reset the status registers could show a count older than the 30 ns bound. From ``rst_n`` rising to ``rx_ready`` now takes at most 26 ``clk`` cycles.
- The scan shift simulation and the SLVT share read each level's delivered netlist (``final.v``) instead of the placed one.
- The repair stage on the routed top mends the output ports' hold as flat timing reads it, and takes small hold misses by threshold voltage.

The engine's layout is the same as in release 1.0, by checksum of its final DEF.

============================
2 What Is Signed Off
============================

The steps of ``make signoff`` on T39 and engine run 38 were run one at a time with the same commands, each level's sign-off as one whole run of the sign-off command (version 1.6d). Their results are given in the following table.

=====================================  =====================================================
Step of ``make signoff``               Result
=====================================  =====================================================
kbd_engine sign-off                    SIGNOFF PASS, 29 checks
kbd_engine floorplan and SLVT share    pass (SLVT 4.3% of the delivered netlist)
kbd_engine flow results                pass
kbd_engine scan shift                  pass, 8 chains of the delivered netlist
kbd_engine four-state reset            pass
kbd_top sign-off                       SIGNOFF OPEN, 28 passed, open on the mutants
kbd_top floorplan and SLVT share       pass (SLVT 17.0% of the delivered netlist)
kbd_top flow results                   pass
kbd_top scan shift                     pass, 40 chains of the delivered netlist
kbd_top four-state reset               pass
route to the channel-estimate pins     pass, 114 nets, no violation
drop at each engine                    pass, at most 1.273% in all
flat timing                            pass
=====================================  =====================================================

Flat timing of the top with the engine's netlist and parasitics in all eight places passes in func and shift at SS and FF: setup +4.1 ps and hold +26.4 ps at SS, hold +7.3 ps at FF, and every engine edge meets with at least 43.8 ps of setup and 31.6 ps of hold. The routed netlists of both levels are proved equal to the RTL by the project's own equivalence step (the top through its placed netlist), besides sign-off's own equivalence item. The top is not signed off, because its mutant check stays open.

=================
3 Open Items
=================

The open items are listed in the following table.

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
Release bars on T39            not run. On T38 the top gave ``SIGNOFF FAIL kbd_top: 29
                               passed; failed: mutants`` and the engine SIGNOFF PASS
                               (``runs/top_t38_whole_run.rst``, section 6). A release allows
                               no open item, so the top cannot pass while the mutant row
                               stands
``llr_ready`` hold at FF       -0.4 ps into ``u_llr_out.llr_sent`` in the hand-off timing
                               session, +1.7 ps in sign-off's timing and in the flow
                               (*Integration Notes*, section 4)
=============================  ==============================================================

Every timing, power and IR figure that includes an SRAM rests on the SRAMs' typical-only views and is an estimate.

========================
4 Hand-off Views
========================

``make handoff LEVEL=kbd_engine RUN='engine run 38'`` and ``make handoff LEVEL=kbd_top RUN='top run T39' ENGINE_RUN='engine run 38'`` collect each level's views into ``build/LEVEL/handoff`` with a generated ``MANIFEST.txt``, which names each file, its kind, corner and mode, the run and the commit of the stage that wrote it, and its checksum. The *Integration Notes*, section 8, list the files. The top's set has 18 files: the GDS with the engines merged, the abstract with the L outline and the notch open, Liberty at SS, TT and FF in func and in shift, the routed netlist, the flat-timed netlist of both levels, the SPEF of both levels at each corner as sign-off extracts them, and the SDC of each mode. The engine's set has 11. Read into a new timing session with ``scripts/handoff_session.tcl``, the top's hand-off gives the port slacks of the *Integration Notes*, section 4. The abstract's openings at the channel-estimate pins are one spacing wider than each pin on each side, and a chip-level router joins all 114 channel-estimate nets from a stand-in block in the notch with no violation (``make notch-route``, *Integration Notes*, section 7).

=================
5 Release 1.0
=================

Release 1.0 is the design at commit a258ec2, top run T38 with engine run 38, and holds the crossing fault that release 1.1 mends. Its ``make signoff`` run, its whole sign-off runs and its release bars are recorded in ``runs/top_t38_release.rst``, ``runs/top_t38_drc_mutants.rst`` and ``runs/top_t38_whole_run.rst``.
