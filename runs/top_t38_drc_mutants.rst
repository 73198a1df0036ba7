.. ============================================================================
.. top_t38_drc_mutants.rst : top run T38's DRC, mutant survivors, fresh hand-off
.. ============================================================================

===========================================================================
Run record: the top's DRC, its mutant survivors and a hand-off from a clone
===========================================================================

1. Starting point
=================

Release 1.0 (commit a258ec2, ``runs/top_t38_release.rst``) left the top of
run T38 without a sign-off verdict. Every group that had ended passed, but
DRC, routing and the mutant check had not ended when the session landed,
and no DRC of the top had ended since run T31, before the grid redesign.
The layouts of this record are those of T38 and engine run 38 in the same
build folder (final DEF checksums c67ae61b and 9d899e18). No design file,
constraint or layout script changed.

2. A whole run that ran out of memory
=====================================

A whole run of the top with ``--record`` was started first, at twelve
cores, so that DRC could use them. Seventeen minutes in, the system's
memory (47 GB) ran out and the kernel ended the sign-off command itself.
At that moment the command held 15 GB, two of the mutant check's survivor
proofs 11 GB each, the supply analysis of the macros group 6.5 GB and three
timing sessions 3.4 GB each. The macros group had already failed on the
analysis that the kernel ended first::

   ERROR macros       6 of 7 items passed, 1012 s
           error supply/kbd_engine: openroad exited with -9: no output

The run's processes were stopped. At four cores, the whole run of the
release reached about 36 GB, its groups before DRC took 109 minutes, and
DRC alone would read about a third of the rate of section 3 at that core
count, so a whole run at four cores is estimated at five to six hours, more
than the session had left. The groups that had not ended in the release
run were therefore run alone, each with its own output folder, on the same
layout.

3. DRC
======

``signoff run signoff/kbd_top.toml -j 12 --only drc`` on T38's merged GDS
took 78 minutes, at eight to twelve windows a minute once the windows had
been cut::

   PASS  drc          3 of 3 items passed, 4654 s
           note: the deck ran on 969 of the die's 4845 windows; --seed draws others
           note: 2346357 markers lie in 16 rules that stock blocks break too, and are not judged

The GDS holds every wire, via and pin of the database, and every cell. The
deck found no marker outside the 16 stock rules, so rule M9.W.5, which T31
broke with 33 markers on its 6 um M9 straps, is met by the grid of 2 um
straps. The stock markers are almost all via-array rules under the supply
straps (V7.M8.AUX.2 1,493,016, V6.M7.AUX.2 426,774, V4.M5.AUX.2 205,374).

4. Mutant survivors
===================

The top's own bench now checks the rate of the QR unit in every set whose
columns are offered back to back, and its ``pressure`` run opens a set for
engine 5 right behind a vector for that engine. The check was seen to fail
on a scratch copy of the QR unit that stalls one extra cycle in every
frame, so that it takes 17 cycles a matrix::

   ERROR 249.213 ns: matrix 16 of a set (subcarrier 133) taken 257 cycles after the set's first column, later than 16 per matrix
   matrix rate checked on 50 matrices in 2 sets, least margin -16 cycles
   BENCH FAIL: 20 errors in pressure

On the RTL it passes in all twelve runs with a least margin of 8 cycles.
Neither change catches a survivor. A scratch copy with survivor 28 applied
passed all twelve runs with logs equal to those of the RTL, as did copies
with survivors 13 and 10. A probe of the design in simulation showed why survivor 28 (bit
0 of engine 5's ``credit_next`` in the empty test) is not reached: a QR
credit comes back 13 cycles after its word in every run, the words leave at
least 16 cycles apart, and the first QR word of a set reaches an engine at
least 216 cycles after that engine's last read was acknowledged. No QR
write waits for a read. The late credit that ``runs/mutant_survivors.rst``,
section 3, describes for survivors 13 and 28 does not occur, and the
mutated ``word_ready`` never meets a waiting word.

``tests/formal`` (``make formal``) proves five survivors unobservable at
the smallest module that holds each argument: survivors 1, 12, 21 and 23
with no assumption but the reset, and survivor 10 with engine models that
follow the credit and reset rules of the *Interface Specification*. The
original and a mutated copy stand in a miter, and a broken copy of each
fails with a difference at the outputs. The run of this record::

   qr_step_rho_column0                PASS       12 s
   qr_step_rho_column1                PASS       12 s
   qr_step_rho_column2                PASS       21 s
   chan_store_chain_load              PASS        8 s
   chan_store_chain_shift             PASS        6 s
   spine_llr_row_gate_stuck           PASS        5 s
   llr_former_gate_stuck              PASS       58 s
   status_overrun_stuck               PASS       45 s
   FORMAL PASS

Survivor 13 is out of reach with the credit rule alone, which bounds no
credit's return. Its argument rests on the measured 13-cycle return.

``signoff run signoff/kbd_top.toml -j 6 --only mutants,routing,power`` on
T38, with the new bench, gave the same figures as before::

   OPEN  mutants      1 of 2 items passed, 2126 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The survivors of the own bench are those of the rebuilt LLR stage in
``runs/mutant_survivors.rst``: 1, 10, 12, 13 and 28, and the clock-gate
enables 21 and 23, which the clock-gate bench catches. Sign-off replaces a
survivor that its own proof shows to change no output, but on the top it
does not try the proof, because the design is too large. The five proofs
above stand in for it, and the row in ``signoff/pending`` now gives this
as a limit of the command (a ``tool:`` row). The own bench catches 23 of
30, and the bar of 26 cannot be met on this draw by any bench that reads
only the ports, since seven of the survivors change nothing that a port
shows. The control draw passes with 18 of 20.

5. Routing, power and goals
==========================

The same run checked the routing and the power of T38::

   PASS  power        4 of 4 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 5053 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.335e+06 power_mw=358.8

The routing check found no violation in the routed top, and the power at
the workload is 358.8 mW, with each engine counted at the 42.36 mW of its
own run. The checks that whole runs add, run from a clone beside the
locked limits with the groups whose figures they read, passed too::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_mvectors_per_s=117.54 ... die_area_um2=4.8135e+05

Every group of the top's sign-off has now passed on T38's layout, the
mutant check aside, over several runs: the release run's 23 groups, DRC
alone, routing and power together, and lock, levels and goals with the
bench and placement. No single whole run of the top has ended on T38
(section 2). The figures of ``runs/signoff.csv`` for the
top were renewed from T38 with ``--record`` on the groups that give them
(section 7).

6. Hand-off from a fresh clone
==============================

A clean clone of commit cb1e0f8 (the release's design scripts, unchanged
since a258ec2), with ``build`` linked to an empty folder, ran::

   make sram-views
   make handoff LEVEL=kbd_engine THREADS=4 RUN='engine run 38'
   make handoff LEVEL=kbd_top THREADS=4 RUN='top run T38' ENGINE_RUN='engine run 38'

Both levels were built from the RTL, and the final DEFs have the same
checksums as T38 and engine run 38 (c67ae61b, 9d899e18). The top's make
was stopped once, while sign-off's parasitics of the top ran beside the
mutant check of section 4 and the machine's memory ran low, and was
started again with the same command. Every stage was then found current,
and the hand-off went on from the parasitics::

   check_timing_views: PASS
   check_notch: PASS
   handoff kbd_engine: PASS, 11 files in build/kbd_engine/handoff
   handoff kbd_top: PASS, 18 files in build/kbd_top/handoff

The netlist, the abstract, the Liberty views and the SDC files of the top
equal those of the release's hand-off by checksum. The GDS and SPEF files
differ only in the dates that they carry. ``scripts/handoff_session.tcl``
on the two new folders gave the port table of
``runs/top_t38_release.rst``, section 5, to the last digit (setup at SS
at least 11.3 ps, hold at FF at least 15.2 ps).

7. Figures recorded
===================

``signoff run signoff/kbd_top.toml -j 4 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` renewed
the top's rows of ``runs/signoff.csv``, which had held the figures of run
T31. Every group passed, routing again with no violation (4,782 s). The
rows changed as given in the following table.

=======================  ============  ============
Figure                   T31           T38
=======================  ============  ============
Setup slack              -36.7 ps      +10.2 ps
Hold slack               -4.2 ps       +13.7 ps
Excepted endpoints       19,666        744
Exceptions               12            13
Timed endpoints          103,871       103,875
Synthesized cells        52,689        52,369
Cell area                12,848.8 um2  12,749.8 um2
Wire length              1.294 m       1.335 m
Power at the workload    336.8 mW      358.8 mW
=======================  ============  ============

The bench, die and core figures did not change. The 744 excepted
endpoints are the 446 in func and 298 in shift of the exceptions'
accounting (``make exceptions``).

8. Open
=======

- The top's mutant check, listed in ``signoff/pending`` as a limit of the
  command: 23 of 30 by the own bench against 26, five survivors proved
  unobservable by ``make formal`` and two argued.
- A whole run of the top in one piece. Each group has passed on T38, the
  mutant check aside, but the verdict of one whole run, and a run at the
  release bars, remain to be made. Such a run needs the machine to itself
  for five to six hours at four cores.
- ``make signoff`` from a clean checkout has therefore not given SIGNOFF
  PASS at the top.
