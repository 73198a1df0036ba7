.. ============================================================================
.. top_t38_whole_run.rst : one whole sign-off run of top run T38
.. ============================================================================

==========================================================
Run record: one whole sign-off run of the top on run T38
==========================================================

1. Starting point
=================

Until this record, every group of the top's sign-off had passed on the
layout of run T38, the mutant check aside, but over several runs
(``runs/top_t38_release.rst``, ``runs/top_t38_drc_mutants.rst``). No
single run of the whole top had ended: one at four cores would take five
to six hours, and one at twelve cores ran out of the machine's 47 GB.

The sign-off command on the machine is now version 1.6d. Its notes on
closing say to try any ``tool:`` row of the pending list again, so the
top's mutant row was tried again too (section 4).

The layouts are those of T38 and engine run 38 (final DEF checksums
9d899e18 and c67ae61b), in the build folder in which a fresh clone had
rebuilt them from the RTL (``runs/top_t38_drc_mutants.rst``, section 6).
The runs of this record ran from a clone of commit a3b08d7, beside the
locked limits. No design file, constraint or layout script changed.

2. Memory
=========

The earlier run at twelve cores was ended by the kernel when the sign-off
command (15 GB), two survivor proofs of the mutant check (11 GB each), the
macros group's supply analysis (6.5 GB) and three timing sessions ran at
once. For this run a swap file of 32 GB was added to the machine, outside
the project, so that such a peak is paged out rather than ended. Sampled
every 30 seconds, the run peaked at 48.3 GB of resident memory with 4.1 GB
in swap, and at most 7.0 GB in swap, both in its first half hour, while
the proofs of the mutant check were built. A mutant run of section 4 ran
beside it from the 22nd minute. No process was ended.

3. The whole run
================

``signoff run signoff/kbd_top.toml -j 12`` ran every check on T38 in one
run, from 09:35 to 12:06 (151 minutes). Its groups, in the order in
which they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        16 of 16 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  crossings    10 of 10 items passed, 350 s
   PASS  placement    4 of 4 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 802 s
   OPEN  mutants      1 of 2 items passed, 1233 s
   PASS  power        4 of 4 items passed, 1387 s
   PASS  electrical   13 of 13 items passed, 1395 s
   PASS  parasitics   3 of 3 items passed, 1398 s
   PASS  slack        48 of 48 items passed, 1420 s
   PASS  corners      11 of 11 items passed, 1426 s
   PASS  rtl          7 of 7 items passed, 1526 s
   PASS  grid         7 of 7 items passed, 1854 s
   PASS  macros       7 of 7 items passed, 1873 s
   PASS  exceptions   3 of 3 items passed, 2973 s
   PASS  constrained  19 of 19 items passed, 2976 s
   PASS  clocks       16 of 16 items passed, 2977 s
   PASS  sdc          23 of 23 items passed, 2979 s
   PASS  lvs          7 of 7 items passed, 3712 s
   PASS  ir           2 of 2 items passed, 5191 s
   PASS  drc          3 of 3 items passed, 7242 s
   PASS  routing      6 of 6 items passed, 8988 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The verdict::

   figures: ... wire_length_um=1.335e+06 power_mw=358.8 period_ns=0.709 setup_slack_ns=0.010181 hold_slack_ns=0.013664 ... exceptions=13 excepted_endpoints=744
   SIGNOFF OPEN kbd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every group passed but the mutant check, which failed on the item that
``signoff/pending`` lists (25 of 30 caught, against 26), so the top's
verdict is SIGNOFF OPEN, and the top is not signed off. This is
the first verdict of the top from one whole run. Its figures agree with
those that ``runs/signoff.csv`` holds for T38: IR 0.88% on each rail at
the engines' supply nodes, power 358.8 mW, DRC with no marker outside the
16 stock rules on 969 windows, LVS, routing with no violation, slack 48 of
48 items.

The record group compared the run's figures with the top's rows of
``runs/signoff.csv`` (18 of 18 items passed), so the file was left
unchanged. Routing took longest (8,988 s, its strips one after another at
four threads each), and DRC, which ran beside it, 7,242 s.

The project's check of the drop at each engine, on this run's IR analysis
and the engine's release run of section 5::

   python3 scripts/engine_row_drop.py --ir OUT/ir --engine-report ENGINE_OUT/report.json
   u_eng_4    2     2    5.12    6.18  0.883    0.390   1.273
   ENGINE ROWS PASS: every engine within 1.5% at its pins and 2.0% in all

``u_eng_4`` is the worst of the eight, as in the release run.

4. The mutant row tried again
=============================

In the whole run, the mutant check drew the same 30 and 20 mutants as
before and caught the same 25 and 18. Version 1.6d now tries the
survivors for equivalence on the top, and says why it did not finish::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   note: survivors were not tried for differences that no output uses: the design is too large

The configuration key ``patience`` multiplies every time-out. A run of the
mutant check alone with ``patience = 4`` in a scratch copy of the
configuration (``--only mutants -j 3``, 2,309 s) let the preparation end:
Yosys built the whole design's proof netlist, about 7.4 million cells
before its last clean-up, in 14.5 minutes at 12.7 GB, and the model step
read that netlist and wrote it as an AIG in six and a half minutes. The
check then started one proof for each drawn mutant, each of the form::

   prlimit --cpu=20 ... yosys-abc -c 'read_blif proofN.blif; strash; miter proof.aig; ...'

Each proof reads a mutated netlist of 1.7 GB under a limit of 20 seconds
of processor time, against the six and a half minutes that reading the
same netlist took in the model step. Every proof log is empty, no mutant was proved
equivalent (0 others proved equivalent), and the figures stayed at 25 of
30 and 18 of 20. The survivors' other analysis, for differences that no
output uses, is still not tried (the design is too large).

The sign-off command therefore decides no survivor of this design at
patience 4. Whether the 20-second limit grows with ``patience`` was not
measured. Were it to grow in proportion, a proof would need a patience
near 80 just to read its netlist, and reading the 50 mutated netlists
would alone take over five hours of processor time. The
row stays in ``signoff/pending`` as a ``tool:`` row, with this evidence
added. The project's own proofs (``make formal``) stand in for the
survivors as before: 1, 10, 12, 21 and 23 proved unobservable, 13 and 28
argued. ``patience`` was not kept in the configuration, since it gains
nothing and lengthens every run.

5. The engine at the release bars under version 1.6d
====================================================

``signoff run signoff/kbd_engine.toml --release -j 3`` on engine run 38,
beside the whole run of the top, ended::

   PASS  drc          3 of 3 items passed, 3704 s
   PASS  mutants      2 of 2 items passed, 3841 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kbd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The engine's release verdict of ``runs/top_t38_release.rst``, section 4,
stands under the new version of the command, with the same survivors.

6. The top at the release bars
==============================

At the release bars an open item fails, so the top could not pass while
the mutant row is open; the runs were to record the verdict.

The first run, ``signoff run signoff/kbd_top.toml --release -j 12`` from
12:06, passed its first 17 groups. Its mutant check's Yosys step then
ended within its 15 minutes, and the check went on to the survivors'
proofs, writing a mutated netlist of 1.7 GB for each proof, several at
once. The disk was full at 12:37 (the swap file of section 2 held 32 GB of
it), and at 12:42 the kernel ended the sign-off command for memory, its
own process holding 41 GB with the 32 GB of swap full. That run left no
verdict. A run at the release bars cannot be cut down with ``--only`` ("a
release runs every check").

The second run, the same command from a clone of commit 4c11ada at 13:48
with 44 GB of free disk at its start (old output folders removed), ended at 15:50
(122 minutes). It peaked at 48.3 GB of resident memory with at most 16.9
GB in swap, and at 18 GB of free disk while the proofs ran::

   FAIL  mutants      1 of 2 items passed, 2097 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  lvs          7 of 7 items passed, 3090 s
   PASS  ir           2 of 2 items passed, 4603 s
   PASS  drc          3 of 3 items passed, 6416 s
   PASS  routing      6 of 6 items passed, 7282 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kbd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Every other group passed, as in the whole run of section 3. At a release
only the top's own bench counts for the mutant item, and it catches 23 of
30 against 26. This time the survivors' proofs ran, each under its
20-second limit, and none was decided (0 others proved equivalent). The
top's verdict at the release bars is therefore SIGNOFF FAIL, on the mutant
item alone; the engine's is SIGNOFF PASS (section 5).

7. Open
=======

- The top's mutant check: 25 of 30 by all benches and 23 of 30 by the own
  bench, against 26. Sign-off cannot decide a survivor of the top
  (section 4), so the row stays a ``tool:`` row.
- ``make signoff`` from a clean checkout, in one piece, has not been run
  on T38 at the top: the verdict of section 3 is from one whole run of the
  sign-off command on the layouts that such a checkout rebuilt.
- The top at the release bars: SIGNOFF FAIL on the mutant item alone
  (23 of 30 by the own bench against 26), which no run can pass while
  the mutant row is open (section 6).
