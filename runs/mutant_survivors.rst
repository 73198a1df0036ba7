.. ============================================================================
.. mutant_survivors.rst : mutant survivors of both levels and their tests
.. ============================================================================

==============================================
Run record: mutant survivors at both levels
==============================================

1. Runs
=======

Both levels ran ``signoff run signoff/LEVEL.toml -j 3 --only
lock,design,bench,coverage,mutants`` on the frozen RTL, one intermediate
engine run with ``-j 1``. The draw is the
command's default one. Sign-off refuses ``--only`` together with
``--release``, so the release figures below are the ones that the mutant
check prints as "by the design's own bench alone, which is what binds at a
release". An extra bench counts for the check but not at a release.

The first round of this record gave the engine an extra bench at its own
ports, ``kbd_eng_tb``, and a ``sets`` case with subcarriers 2048 apart. With
it the engine passed with 27 of 30, but only 24 of 30 by its own bench,
which was then the top's bench ``kbd_tb`` through instance ``dut.u_eng_0``.
The top caught 24 of 30 with its clock-gate bench, and 22 of 30 by its own
bench. Both levels therefore failed the release bar of 26 of 30.

2. Engine
=========

2.1 Cause
---------

Six mutants survived the top's bench at the engine level. Two of them
change what the engine's ports show where the top never goes: a read
acknowledged while a QR write waits (mutant 6) and ``vec_ready`` held high
with the buffer full (27). The top sends a word only on a credit and opens
a set only when no vector waits for its read, so no test of the top can
reach them. A third, the search clock gate's test enable stuck high (14),
shows only to the clock-gate monitor. The other three are in the merge
sorter and the candidate list (17, 23 and 26)::

   PASS  mutants      2 of 2 items passed, 659 s
         note: all: 80.0% by the design's own bench alone, which is what binds at a release
         note: survivor 17 (all): rtl/engine/kbd_merge_sort.sv:149: bit 5 of 'group_list[slot] = ...
         note: survivor 23 (all): rtl/engine/kbd_cand_list.sv:163: u_cand_list.ram_ce stuck at 1
         note: survivor 26 (all): rtl/engine/kbd_merge_sort.sv:248: '!entry[ENTRY_W-1]' stuck at 0, ...
         note: control: 80.0% by the design's own bench alone, which is what binds at a release

The port bench alone, with its three runs and without the clock-gate
monitor, caught 24 of 30 as well. It missed 17 and 21 (a term of a merge
rank) and 29 (the found flag of one LLR bit), which the top's random and
malformed runs had caught, because its 200 unit cases rarely let a
low-ranked parent supply several survivors.

2.2 Fix
-------

``kbd_eng_tb`` became the engine's own bench in ``designs/kbd_engine.json``,
with three new runs (``tb/README.rst``, section 7). The extra bench of the
engine is now the same bench with the clock-gate monitor bound in.

- ``+test=workload`` writes 16 words and then sends 64 vectors back to back
  with ``llr_ready`` high. It checks one vector every 96 cycles, prints
  ``FIGURE mvectors_per_s`` (14.69), and gives the engine's power activity.
- ``+test=random +seed=1`` and ``+seed=2`` send 256 cases each in groups of
  32 with one clip magnitude a group, write the next group's words to other
  addresses while the vectors run, and hold ``llr_ready`` low at times for
  100 to 400 cycles.
- The random cases come from ``model/gen_cases.py``. Half of them are the
  first of up to 100 draws that gives a layer's survivors an order of
  parent ranks not yet in the file, which the model's search now reports.
  Each file reaches about 200 of the 256 orders that K of 4 allows, against
  135 for plain draws. One case in sixteen uses a QR word at its field
  limits, so that partial distances saturate.

The throughput check was seen to fail once, with the bound set to 95
cycles in a scratch copy of the bench::

   steady state: 47 vectors in 4512 cycles, 96.00 cycles each
   ERROR 4476.271 ns: one vector every 96.00 cycles, slower than one every 95
   BENCH FAIL: 1 errors in workload

Besides 6 and 27, which the port bench caught before, the own bench now
catches 17, 21 and 29, and control mutants 93, 99 and 105. The run ended::

   PASS  coverage     3 of 3 items passed, 106 s
         note: lines: 100.0% by the design's own bench alone, which is what binds at a release
         note: branches: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 529 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 23 (all): rtl/engine/kbd_cand_list.sv:163: u_cand_list.ram_ce stuck at 1
         note: survivor 26 (all): rtl/engine/kbd_merge_sort.sv:248: '!entry[ENTRY_W-1]' stuck at 0, ...
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
         note: survivor 103 (control): rtl/engine/kbd_search.sv:194: 'active && cycle == 4'd9' stuck at 1 ...

The only branch left uncovered is the idle arm of the search sequencer,
which its own clock gate never clocks. All six runs take 0.5 s together.

2.3 Remaining survivors
-----------------------

The engine's survivors at a release are listed in the following table. None
of them changes an output under any input, by the arguments given. Sign-off
did not try its own proof, because the design is too large for it.

======  ==========================================  ================================================
No.     Mutant                                      Reason
======  ==========================================  ================================================
23      ``ram_ce`` of the candidate list stuck at   the macro also reads between accesses, but a
        1                                           write still needs ``ram_we``, which is set only
                                                    while draining, and the LLR former loads
                                                    nothing from ``entry_data`` but under
                                                    ``entry_valid``, which marks the issued reads
26      the valid flag of entry 2 of list 2 taken   at K of 4 a group holds one parent. In layer 7
        as set in its compare with entry 0 of       lists 1 to 3 come from the invalid root
        list 1                                      entries, so the compare orders two invalid
                                                    entries, and both still rank behind the four
                                                    entries of list 0 (ranks of at least 4). In
                                                    layers 6 to 0 every entry is valid, so the
                                                    forced flag is already set
14      test enable of the search clock gate stuck  the search clock also runs while idle. Every
        at 1 (caught by the extra bench only)       register that holds state across idle cycles
                                                    has its own enable or reset, and the pipeline
                                                    registers are read only under their stage
                                                    valids, so only the clock-gate monitor sees it
103     ``prep_z`` loaded in every active cycle,    ``base`` takes ``prep_z`` from cycle 10 in place
        not only in cycle 9 (control draw)          of cycle 9. The two differ only when a vector
                                                    becomes pending in cycle 10 of layer 0, and
                                                    ``next_new``, sampled in cycle 9, then stops the
                                                    search, which starts again from idle with
                                                    three cycles of its own in which ``prep_z`` is
                                                    the pending vector's
======  ==========================================  ================================================

3. Top
======

The top's own bench is unchanged, and no test was added for it. Its second
baseline run gave the same survivors as before::

   OPEN  mutants      1 of 2 items passed, 1462 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

The eight mutants that the top's own bench misses are listed in the
following table. The QR figures were measured in the ``pressure`` run: an
engine's QR credit is back 14 cycles after a word leaves the QR unit, and
the words leave 16 cycles apart.

======  ==========================================  ================================================
No.     Mutant                                      Reason
======  ==========================================  ================================================
1       ``rho_first`` stuck at 1 on the load of     the mutated netlist holds the load and the
        ``rho_i`` in ``u_step_0``                   accumulate as two writes to one entry, the
                                                    accumulate last, so the mutated enable acts
                                                    only where the accumulate overwrites it
10      overrun increment stuck at 0                an overrun needs a word offered to an engine
                                                    that is not ready, and the top sends only on
                                                    a credit, with credits and buffers cleared by
                                                    the same reset pipeline and the readies held
                                                    low until every engine is out of reset
12      ``op != OP_WRITE`` read as ``op !=          the read chain of pair 0 also shifts during a
        OP_IDLE`` in ``u_eng_4``                    write, which changes ``beat_data`` only while
                                                    ``beat_valid`` is low, and every read loads
                                                    the whole chain before its first beat
13      hold term of ``out_valid`` stuck at 0       differs only while a QR word waits, and
                                                    ``word_ready`` never falls, because no engine
                                                    runs out of QR credits
18      ``main_free`` stuck at 1 in the skid        differs only once the skid has held a word for
        select of ``kbd_llr_out``                   two cycles, and the gather then has no credit,
                                                    so its output register still holds that word
22      enable of the LLR spine's row 1 clock gate  the row's registers also load while idle, which
        stuck at 1 (caught by the extra bench)      only the clock-gate monitor sees
24      enable of engine 7's LLR-former clock gate  the former's registers also load while idle,
        stuck at 1 (caught by the extra bench)      and every one that an output reads loads only
                                                    under ``entry_valid`` or a stage valid
28      bit 0 of engine 5's ``credit_next`` stuck   ``word_ready`` also falls while that engine holds
        at 0 in the empty test                      one credit, which lasts 14 cycles, and the next
                                                    word comes 16 cycles after the last
======  ==========================================  ================================================

For mutants 13 and 28 there is one case where a credit comes back late. An
engine's ``sts_rd_idle`` rises when its last read is acknowledged, while the
read still runs for six cycles, so the first word of a set can wait for that
read. A second word for the same engine 16 cycles later then meets one
credit, and under mutant 28 it waits a few cycles more. That changes only
when ``ch_ready`` rises and the set closes, for which the specification
gives no bound, so no port check can see it. No engine runs out of both
credits, so ``word_ready`` still never falls with a word waiting (mutant 13).

The same check was run once more on the RTL with the rebuilt LLR output
stage (commit f2d57bc and later), with this record's benches. The draw moved
by one mutant. Survivor 18 of ``kbd_llr_out`` is no longer drawn, and the
new stage's mutant in its place (``llr_valid | skid_valid`` inverted in the
skid load) is caught. The other seven stay, as mutants 1, 10, 12, 13, 21
(the spine's row gate), 23 (engine 7's LLR gate) and 28::

   OPEN  mutants      1 of 2 items passed, 620 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass ...
         note: all: 76.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

In that run sign-off's proof of the survivors was stopped by the system
while other jobs held most of the machine's memory, so it decided nothing.
In the baseline run it ran and decided none of them.

Mutants 22 and 24 change only power, and the monitor that sees them has to
be bound into the design, which the bench check forbids in the own bench.
The other six change no output under the specification's rules. The top's
own bench therefore cannot reach the release bar on this draw, and its
general draw stays open in ``signoff/pending``.

4. Figures
==========

The mutant counts of the runs are given in the following table.

============================  ============  ============
Level and draw                Before        After
============================  ============  ============
Engine, general, own bench    24 of 30      27 of 30
Engine, general, all benches  27 of 30      28 of 30
Engine, control, own bench    16 of 20      19 of 20
Engine, control, all benches  18 of 20      19 of 20
Top, general, own bench       22 of 30      22 of 30
Top, general, all benches     24 of 30      24 of 30
Top, control, own bench       18 of 20      18 of 20
============================  ============  ============

On the rebuilt LLR output stage the top's figures are 23 of 30 by its own
bench, 25 of 30 with all benches and 18 of 20 in the control draw.

The bars are 26 of 30 and 14 of 20. The engine's coverage by its own bench
went from 100.0% of lines and 99.2% of branches to 100.0% and 99.6%.

5. Open
=======

The top's general draw stays open at 22 of 30 by its own bench, and 23 of
30 on the rebuilt LLR output stage. Every reason in sections 2.3 and 3 is an
argument from the RTL and the mutated netlist, and no proof was run.

The engine's power, its ``bench_mvectors_per_s`` and its steady-state window
now come from ``kbd_eng_tb``'s workload run, so they differ from the figures
of ``runs/signoff.csv`` until the next whole engine run records them. That
run has not been made. The new bench passed all 24 gate-level runs (six runs,
each from three random starts and from all ones) on a fresh synthesized
netlist of the engine with ``--only gatesim``. The item of the routed
netlist failed because that build folder held no layout, so the new bench
has not been run on the routed netlist yet.

6. Later findings
=================

The top's bench and the proofs that followed this record are in
``runs/top_t38_drc_mutants.rst``, section 4. They correct section 3 on one
point: the late QR credit described there for survivors 13 and 28 does not
occur. A QR credit comes back 13 cycles after its word in every run of the
bench, and no QR write waits for a read. Survivors 1, 10, 12, 21 and 23
are now proved, at the smallest module that holds each argument, to change
nothing that the rest of the design reads (``make formal``). Survivors 13 and 28 keep
the argument, without a proof.

Version 1.6d of the sign-off command tries the survivors' equivalence on
the top, but decides none: with ``patience = 4`` each mutant's proof ran
under a 20-second processor limit on a 1.7 GB netlist that took six and a
half minutes to read, and every proof log was empty
(``runs/top_t38_whole_run.rst``, section 4). The same five survivors stand
in the general draw of that version's whole run.
