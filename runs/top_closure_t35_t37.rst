.. ============================================================================
.. top_closure_t35_t37.rst : engine runs 37 and 38, top runs T35 to T37
.. ============================================================================

===========================================================
Run record: engine runs 37 and 38, top runs T35 to T37
===========================================================

1. Runs
=======

Every run here was built with four threads from the committed scripts
named in its row, from an empty build folder or from the stages whose
inputs had not changed. The flow's figures are those of the extracted
final database, setup at SS and hold at both corners, in ps.

=====  ================================================================  =========  =========  ==============  ==========
Run    Change                                                            Tree       Global     Final setup,    Router
                                                                         stage      route      hold            violations
=====  ================================================================  =========  =========  ==============  ==========
37     engine as recorded in ``engine_channel_slew``, rebuilt from an    +6.4       -20.0      +11.3, +15.1    0
       empty folder, with the engine bench's new workload run
38     engine tree buffers kept apart on the supply rails                +3.7       -6.6       +10.0, +5.2     0
T35    top on engine 37, hold-buffer trim, narrowed exceptions           -105.7     -115.8     -25.3, +14.8    0
T35a   T35 with the QR spine's middle gate moved to its enable           -129.2     stopped    n/a             n/a
T36    T35 with the middle gate split into four, SLVT hold buffers on    -13.6      -14.2      +6.5, +10.0     0
       ends short of setup, SLVT mend
T37    T36 on engine 38, one more slew repair in the routed repair       -48.2      -26.8      +6.6, +9.0      0
=====  ================================================================  =========  =========  ==============  ==========

2. Engine runs 37 and 38
========================

A ``make signoff`` from an empty build folder, with engine run 37's scripts, rebuilt
engine run 37 to the same final DEF as before (MD5 6b900ff1), and its
sign-off, with the engine bench's new workload run, ended::

   FAIL  ir           1 of 2 items passed, 873 s
         fail drop/VSS: 0.504 % (at most 0.5), 3.53 mV at clkbuf_3_1_0_clk (206.334, 66.96)
   FAIL  record       13 of 17 items passed, 0 s
         fail power_mw: 42.332, recorded as 39.667 (within 0.793)
   SIGNOFF FAIL kbd_engine (not signed off): 27 passed; failed: ir, record

The voltage map put the eight worst nodes on one VSS rail at y 66.96 um,
under four BUFx12f of tree levels 3, 5, 6 and 8 side by side between two M5
straps, whose current meets at one rail's via stacks. The next worst node,
2.95 mV, lay at the east edge. The record item failed because the new
workload run changes the bench figures and the power. The same run then
stopped at the top's floorplan, because ``signoff-level`` did not build the
engine's views, which the top reads; it now does.

Run 38 places each tree buffer that drives other tree buffers on rails of
its own within its strap segment (21 of 101 moved), and its whole sign-off,
run with ``--record``, passes::

   PASS  ir           2 of 2 items passed, 763 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 1333 s
   SIGNOFF PASS kbd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: IR 0.39% on VDD (2.73 mV) and 0.38% on VSS (2.66 mV), setup
+9.0 ps, hold +3.4 ps, power 42.36 mW at the workload, clock slew 47.1 ps,
mutants 28 of 30 (93.3%), no DRC or router violation.

3. Top run T35
==============

T35 failed in the flow at -25.3 ps on two classes of path.

The QR spine's middle clock gate is enabled by the OR of the eight hop
valids, which the placer puts beside the QR unit (x 463 to 600 um), while
the gate sits among the 521 registers it clocks, along the channel and the
spine (x 320 to 606 um). Its gated branch ran 190 to 230 ps, so the gate's
clock came that far ahead of the hop valids' and the enable had about
350 ps to cross the channel. T35 ended at -105.7 ps there at the tree
stage and -25.3 ps after routing and repair.

``llr_ready`` reaches three flip-flops through four RVT hold buffers and
missed setup by up to 15.4 ps with 15.0 ps of hold. A port path is timed
from the register that sign-off's budget names, with no common-path credit
against the capturing register, so the 5% derates on about 700 ps of tree
open a window of about 87 ps at SS and 60 ps at FF. ``llr_ready`` leaves
319 ps inside. At a 10 ps slew and 1.4 fF the library gives BUFx2 27.8 ps
at SS and 14.7 ps at FF in RVT, and 17.9 and 11.0 ps in SLVT: with the
derates, 2.1 ps of setup for each ps of hold against 1.8.

4. Attempts on the middle gate
==============================

1. The gate was moved before the tree to the centroid of its enable's nine
   start points (T35a). The branch then had to reach back across the
   channel, the gate's clock came earlier still, and the tree stage ended
   at -129.2 ps on the same path. The run was stopped there.
2. The gate is split into four clones before the tree, each on the
   centroid of a quarter of its registers by x, with the same clock, enable
   and test enable (``flow/kbd_top/cts.tcl``). The path left the worst list
   at the tree stage of T36 (-13.6 ps there, on ``rx_valid`` alone, which
   repair closes).

5. Top run T36
==============

On each end within 30 ps of setup, the routed repair swaps hold buffers to
their SLVT twins in place and the mend adds SLVT buffers
(``flow/kbd_top/eco.tcl``). T36 ended at +6.5 ps setup and +10.0 ps hold.
Sign-off's timing of it (``--only slack,electrical,clocks``) passed every
slack item (48 of 48) and failed slew at three pins::

   FAIL  electrical   11 of 13 items passed, 333 s
         fail slew/func/SS: 3 pins over; worst load_slew98811/A 0.3256 ns (at most 0.32), u_qr.g_out[12].slot_data[0]$_DFF_P_/SI 0.3236 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 335 s

The flow's own limit is the same 320 ps, and the flow reads lower slews on
its extraction, so the routed repair now runs ``repair_design`` once more
with a 10% slew margin.

6. Top run T37
==============

T37 is the top on engine run 38 with the changes above, at commit 2784570
for its scripts. The routed repair trimmed 226 hold buffers, swapped 274 to
SLVT and mended 28 ends; the flow ended at +6.6 ps setup and +9.0 ps hold
with no router violation. SLVT is 11.1% of 65,611 cells. Sign-off's timing
of T37 passed::

   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        48 of 48 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 876 s

That run included the minimum-period item on the engine's views of run 38.

6.1 Flat timing
---------------

``make flat`` on T37 with engine run 38, then ``scripts/check_flat.py``::

   func   slow  setup     -0.1 ps  hold     26.4 ps
   func   fast  setup    120.7 ps  hold      9.4 ps
   shift  slow  setup    471.7 ps  hold     26.4 ps
   shift  fast  setup    598.6 ps  hold      9.4 ps
   FLAT FAIL: func slow: setup -0.1 ps, hold 26.4 ps

The one failing end is ``llr_ready`` into ``u_llr_out.llr_valid`` at SS,
-0.1 ps. Flat timing counts the port budget from the mean arrival over all
registers, the engines' included, and T31's -79.9 ps setup and -65.8 ps
hold on the LLR port paths are gone. Every engine edge meets in all eight
places: setup 30.1 ps at worst (``u_eng_3``) and hold 66.3 ps at SS, setup
327.8 ps and hold 33.4 ps at FF (``u_eng_4``). The flat clock report puts
the engines' mean register arrival 15.7 to 27.4 ps ahead of the top's port
registers at SS and between 8.8 ps ahead and 5.3 ps behind at FF, within
the 30 ps window of the *Specification*, section 7, at both corners. The
-0.1 ps end is open; the whole top sign-off below was already running on
T37, so no repair was made on it.

6.2 Exceptions
--------------

``make exceptions`` on T37 counts the endpoints that each exception of
``constraints/kbd_top.sdc`` covers in the sign-off modes:

=====  =====  ==============  ===========================================  ==========
Mode   Line   Exception       Reason in the constraints                    Endpoints
=====  =====  ==============  ===========================================  ==========
func   141    max delay       ``rst_n`` bounded to one period, released    3
                              by the synchronizer
func   143    false, hold     ``rst_n`` release, synchronized inside       3
func   192    false           ``scan_in`` moves only while ``scan_en`` is  40
                              high, which func holds low
func   195    false           ``scan_out`` carries data nothing reads      40
                              outside shift
func   200    false           engines' scan inputs reach only scan muxes   64
                              that ``scan_en`` holds (proved by the
                              engine's equivalence)
both   236    max delay       handshake registers from ``clk`` to          140
                              ``hclk``, bounded to one period
both   239    false, hold     the same registers, no hold between          140
                              unrelated edges
both   241    max delay       handshake registers from ``hclk`` to         8
                              ``clk``
both   243    false, hold     the same, hold                               8
shift  151    false, hold     removal at the bypassed synchronizer's       2
                              clear pins
=====  =====  ==============  ===========================================  ==========

In all, 446 endpoints in func and 298 in shift, 744 against the 19,666 of
T31's sign-off; the narrowing is in commit 2784570.

7. Whole sign-off of the top
============================

A whole sign-off of T37 with ``--record`` was started at 14:17 on this
machine, beside light jobs only, with the engine's report of run 38. By
15:08 these groups had ended, all passing::

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    10 of 10 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 888 s
   PASS  slack        48 of 48 items passed, 890 s
   PASS  bench        16 of 16 items passed, 1001 s
   PASS  coverage     3 of 3 items passed, 1009 s
   PASS  power        4 of 4 items passed, 1150 s
   PASS  clocks       16 of 16 items passed, 1565 s
   PASS  gatesim      24 of 24 items passed, 1983 s
   PASS  ir           2 of 2 items passed, 2878 s

(with lock, size, structure, design, placement, rtl, parasitics, corners,
grid, macros, exceptions, constrained and sdc). The top's drop is 6.14 mV
on VDD and 6.18 mV on VSS (0.88%), and ``scripts/engine_row_drop.py`` on
it, with the engine's 0.39% of run 38, gives::

   u_eng_4    2     2    5.12    6.18  0.883    0.390   1.273
   ENGINE ROWS PASS: every engine within 1.5% at its pins and 2.0% in all

Later groups::

   PASS  lvs          7 of 7 items passed, 3246 s
   OPEN  mutants      1 of 2 items passed, 5109 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  routing      6 of 6 items passed, 5917 s

The mutant item stays open under its row in ``signoff/pending``. DRC had
not ended when this record was committed, so the run has no verdict here.

8. The project's equivalence check of the top
=============================================

``make equiv LEVEL=kbd_top`` on T37 ends INCONCLUSIVE (exit 2), so it
fails: 25 ``u_spine_qr.hop_data`` registers and the three clones of the
middle gate find no partner in the reference, and 13,734 of its registers
stay unknown. It did so in the job's replace mode and again in settled
mode (tried once, not kept). The clones follow the middle registers that
the ``hop_data`` registers feed, and T31's netlist, without clones, was
proved, so the split is the likely cause; it was not confirmed. Sign-off's
own equivalence item passes on the same netlist. The check stays in and
fails until the reference pairing is solved.
