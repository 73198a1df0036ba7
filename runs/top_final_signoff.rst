.. ============================================================================
.. top_final_signoff.rst : routed top, whole sign-off and flat timing
.. ============================================================================

=========================================================
Run record: routed top, whole sign-off and flat timing
=========================================================

1. Runs
=======

Runs T26 to T31 take the top from synthesis to GDS with four threads, each
on the engine views named. The flow's figures are those of the extracted
final database, after the new repair stage on the routed database. The
runs are listed in the following table. Times are in ps.

=====  ==========================================================  =========  ==============  ==========
Run    Netlist, engine views and scripts                           Global     Final setup,    Router
                                                                   route      hold            violations
=====  ==========================================================  =========  ==============  ==========
T26    engine run 28 with its detailed abstract, channel-estimate  -129.9     -59.1, +3.7     56
       pins 72 nm inside the notch edge, edge rows removed,
       repair stage on the routed database
T27    engine run 27 with every engine layer blocked in its        -116.3     stopped         0
       abstract, clock gates sized to ICGx3 (trial)
T28    kit-cell reset bypass, engine run 29, supply wires clipped  -78.4      -19.1, +6.1     66
       to the die
T29    engine run 33, supply pin shapes clipped as well, regions   -97.3      -31.2, +9.9     0
       lifted while the tree is built
T30    crossing bound between the clocks on registers alone        -105.7     -37.6, +2.9     0
T31    test_mode open in layout, only buffered port nets kept      see 4      see 4           see 4
       from repair
=====  ==========================================================  =========  ==============  ==========

2. Router faults
================

Run T25 left 249 router faults. Each of the 114 channel-estimate pins
touched the notch's west-facing edge, and the router takes the area outside
the die for wide metal, so every pin broke the 72 nm M6 spacing to it, by a
short and an end-of-line fault (228). A small L-shaped test die showed the
same faults with the router's edge spacing off or counted, with longer,
wider or centred pins, and with obstructions or blockages in the notch;
only a gap of 72 nm or more cleared them. The pins now end 72 nm inside the
edge (``doc/integration.rst``).

The other 21 were M5 strap pieces over the north row of engines, ending
9 nm past the die. The engine's detailed abstract left gaps in its M5
obstruction along its north edge, where the top's grid laid its own straps
(T26: 50 such pieces and 6 shorts of top wires at the engine edges). The
engine's abstract now blocks every layer it uses over its whole area, and
the top's rails on the die's south and north edges are removed with their
rows. The grid generator still ran the M9 straps 9 nm past both edges, and
after their wires were clipped their pin shapes still did (T28, 66 pins
not drawn), so both are clipped to the die. T29 and later route with no
router fault.

3. Clock tree and timing
========================

In T28 the QR unit's leaf buffers stood up to 100 um from their registers,
outside the QR region, because the regions keep out every cell outside
their groups. T29 lifts the regions while the tree is built, as the engine
does with its fences, and each clock buffer whose loads all lie in one
region then joins it. The late skew over the engine paths at the tree stage
fell from 73.3 to 31.8 ps on the same placement.

The repair stage on the routed database took T28 from -53.6 to -19.0 ps and
T29 from -41.9 to -31.2 ps. The worst paths left are port paths of the LLR
interface, ``llr_ready`` into the clock gates of ``u_llr_out`` and its
registers into ``llr_data``, whose budget leaves 319 ps inside the top.

4. Run T31 and its whole sign-off
=================================

Sign-off of T30 (``--only crossings,slack,electrical``) found the path of
``rst_n`` through the synchronizers' bypass 80 ps over its 709 ps bound in
shift, which the layout had never timed because it held ``test_mode`` at 0,
and ``test_mode``'s own net at up to 727 ps of slew, because every port net
was kept from repair while ``test_mode``, under case analysis, has no port
buffer. T31 leaves ``test_mode`` open in the layout with a 3 ns bound and
keeps only the net between a pin and its own buffer. It ended at -59.1 ps
setup (two ends) and +9.6 ps hold in the flow, with no router violation.

T31 had a whole sign-off run (``signoff run signoff/kbd_top.toml --record
-D build=build/top_t31``, six cores, 96 minutes), which wrote the top's
figures to ``runs/signoff.csv``. It ended::

   SIGNOFF FAIL kbd_top (not signed off): 24 passed; failed: ir, drc; open: mutants, slack, levels
   figures: synth_cells=52689 die_area_um2=4.8135e+05 cell_area_um2=12849 power_mw=336.79
            period_ns=0.709 setup_slack_ns=-0.036678 hold_slack_ns=-0.004236

Lock, size, structure, design, equivalence, placement, crossings (the
reset item among them), RTL, grid, parasitics, electrical, corners,
macros, bench (16 of 16), power, gate-level simulation (24 of 24),
exceptions, constraints, clocks, SDC, LVS, routing, coverage (99.74% of
lines, 99.30% of branches) and goals pass. The failing items are listed in
the following table. The IR and DRC items had no row in ``signoff/pending``
when the run started, which is why the verdict is FAIL and not OPEN; both
rows were added from this run.

===========  ===========================================================================
Check        Failing items
===========  ===========================================================================
slack        setup in func at SS -36.7 ps, ``llr_ready`` into ``u_llr_out.u_skid_gate``'s
             enable, 2 ends; hold -2.5 to -4.2 ps from ``llr_ready`` into
             ``u_llr_out.out_free`` and ``llr_sent`` at SS, TT and FF in both modes, 2 or
             3 ends; minimum period of each engine's clk pin 710.93 ps against 709 ps
ir           drop/VDD 1.9486% (at most 1.5), 13.6 mV at ``u_eng_6`` (125.951, 503.655);
             drop/VSS 1.8463%, 12.9 mV at ``u_eng_0`` (126.001, 101.895)
drc          rule M9.W.5, 33 markers of M9's 2 um maximum width at the 6 um M9 straps
             under the bump columns, in the 969 of 4,845 windows that the deck ran on
mutants      24 of 30 in the general draw (``runs/mutant_survivors.rst``)
levels       the engine's own report is OPEN (its three slew pins)
===========  ===========================================================================

The engine view's minimum period comes from the session that writes the
view, which times ``u_search.u_expand.child_pd[15]`` at -1.9 ps on the
engine's final SPEF, where the engine's own sign-off reads +14.5 ps setup at
SS. The cause of the difference was not found.

The widened M9 straps were chosen in the first floorplan to take a pad's
current across its width. They must become several straps of at most 2 um
under each pad, which changes the grid and needs the top built and its
drop analysed again. That was not done in this run.

The drop at the engines was read from the sign-off's IR analysis with
``scripts/engine_row_drop.py``, which adds the engine's own 0.461% to the
top's drop at each engine's supply node (sign-off models each engine's
supply as one node at its centre)::

   engine   row  pins  VDD_mV  VSS_mV  top_% engine_% total_%
   u_eng_0    0     2   10.60   12.92  1.846    0.461   2.307
   u_eng_1    0     2    9.95   11.62  1.659    0.461   2.120
   u_eng_2    1     2   10.82   11.97  1.709    0.461   2.170
   u_eng_3    1     2   10.28   10.66  1.523    0.461   1.983
   u_eng_4    2     2   13.05   11.01  1.864    0.461   2.325
   u_eng_5    2     2   12.64   10.03  1.806    0.461   2.267
   u_eng_6    3     2   13.64   10.61  1.949    0.461   2.409
   u_eng_7    3     2   13.25    9.82  1.893    0.461   2.353
   ENGINE ROWS FAIL: u_eng_0, u_eng_1, u_eng_2, u_eng_3, u_eng_4, u_eng_5, u_eng_6, u_eng_7 over 1.5% at the pins or 2.0% in all

Every engine is over both the top's 1.5% and the sum of the two shares.
The check was seen to fail on its hand-written bad case
(``tests/cases/engine_rows_bad``, engine 7 missing: exit code 2).

5. Flat timing
==============

``make flat`` reads the top's routed netlist and SPEF and the engine's in
all eight places, one session a mode and corner. The results of T31 with
engine run 33 are given in the following table, with those of T29 before
the crossing bound was narrowed. Times are in ps, and the counts are the
failing endpoints.

=============  =====================  ====================  ===================================
Mode, corner   T29 setup, hold        T31 setup, hold       T31 paths across an engine's edge
=============  =====================  ====================  ===================================
func, SS       -84.8 (169), -41.6     -79.9 (169), -65.8    setup +14.8 to +71.6, hold +46.4
                                                            to +140.6
func, FF       +101.6, -30.0          +100.0, -38.0         setup +298.0 to +342.9, hold +23.1
                                                            to +53.0
shift, SS      -4,770.8 (90,740)      +243.2, -65.8         met
shift, FF      -3,640.4 (90,740)      +434.5, -38.0         met
=============  =====================  ====================  ===================================

In T29 every scan enable path failed in shift, because the crossing bound
of one core period between the two clocks also held ``scan_en``, which the
shift mode times against both. With the bound on registers alone (T30 on),
shift passes flat. What fails flat in T31 are the LLR port paths alone:
``u_llr_out.llr_data[*]`` to the ``llr_data`` pins (-79.9 ps) and
``llr_ready`` into ``u_llr_out`` for hold (-65.8 ps). Their budgets count
from the mean clock arrival, which flat timing takes over the engines'
registers as well, about 90 ps earlier than the top's.

The flat clock report (``port_clocks.rpt``) gives the late clock arrival at
the registers on each engine's port paths, inside the engine and in the
top. At SS in func the engines' port registers see the clock at 583 to
593 ps and the top's at 664 to 686 ps, so the top's registers lag by 77 to
103 ps, and the spread over both is 103 to 115 ps for each engine.

6. Engine port budgets
======================

Flat timing of T25 missed setup by 20 to 57 ps at the engine edges, and
engine runs 24 and 26 gave the engine's outputs 60% of the period outside.
The engine then placed its output registers by its pins and lost up to
341 ps inside (``runs/engine_scan_ir_slew.rst``, section 3), so the budgets
stay at half the period on each side. With the top's tree built with its
regions lifted and the engine's scan enable bounded, every path across the
edge of every one of the eight engines meets setup and hold flat at SS and
FF in both modes (section 5), so the budgets are met in all eight placed
contexts without a change.

7. Not run or not checked
=========================

T27 was stopped after detailed routing. A trial of T30's placement with
clock-gate cloning in the tree builder gave the same tree and was not taken
further. The DRC deck ran on 969 of the 4,845 windows of the die, as
sign-off draws them. The top was not built again with narrower M9 straps,
and the LLR port paths were not repaired. The minimum period of the
engine's view was not explained. Every figure of T31 rests on the engine's
views of run 33.
