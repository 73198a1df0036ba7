.. ============================================================================
.. mutant_survivors.rst : mutant survivors of both levels and their tests
.. ============================================================================

==============================================
Run record: mutant survivors at both levels
==============================================

1. Runs
=======

Both levels ran ``signoff run signoff/LEVEL.toml -j 3 --only
lock,design,bench,mutants`` on the frozen RTL, once before the bench changes
below and once after them. The draw is the command's default one, and it did
not move, because the RTL did not change.

2. Engine
=========

The first run left seven survivors in the general draw::

   OPEN  mutants      1 of 2 items passed, 599 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Survivors 28 and 6 change what the engine's own ports show, but the top
never exercises that behaviour. The top sends a word only on a credit, so
an engine buffer never fills past its depth (survivor 28, ``vec_ready`` held
high when full), and it opens a set only when no vector waits for its store read, so a
QR write never waits beside a read (survivor 6, a read acknowledged while a
write waits). Survivor 14 holds the search clock gate's test enable at 1,
which the clock-gate monitor skipped because it read the cell's test pin.
Survivor 10 holds the enable of one channel-store macro at 1, so a write to
bank 0 also lands in bank 1 at the same address, and no case wrote two
subcarriers 2048 apart.

The fixes were three. The monitor now ignores the test pin, because every
bench holds ``scan_en`` low. The ``sets`` case gained two sets on subcarriers
2048 apart, the upper bank written first in one and last in the other, with
every word read back. The engine has an extra bench, ``kbd_eng_tb``, that
drives its ports directly (``+test=stream``, ``+test=collide`` and
``+test=banks``, see ``tb/README.rst``, section 7). The second run ended::

   FAIL  mutants      2 of 3 items passed, 585 s
         fail pending/all: nothing fails under the pending row kbd_engine:mutants:all: remove the row
         note: all: 80.0% by the design's own bench alone, which is what binds at a release

The general draw then passed with 27 of 30, and the row was removed from
``signoff/pending``. A third run, without the row, ended::

   PASS  mutants      2 of 2 items passed, 564 s

The port bench caught survivors 6, 14 and 28, and of the control draw 93
(``qr_ready`` held high) and 105 (a read acknowledged while the store is
busy). The ``sets`` run caught survivor 10.

3. Top
======

The top's six survivors are listed in the following table with the reason
why none of them shows at the ports under the specification's rules. The QR
figures were measured in the ``pressure`` run, whose 32 matrices all go to
engine 5: its credit is back 14 cycles after a word leaves the QR unit, and
the words leave 16 cycles apart.

======  ==========================================  ================================================
No.     Mutant                                      Reason
======  ==========================================  ================================================
1       ``rho_first`` stuck at 1 on the load of     the mutated netlist holds the load and the
        ``rho_i[1]`` in ``u_step_0``                accumulate as two writes to one entry, the
                                                    accumulate last, so the mutated enable acts
                                                    only where the accumulate overwrites it
10      overrun increment stuck at 0                an overrun needs a word offered to a full engine
                                                    buffer, and the credits and the buffers are
                                                    cleared by the same reset pipeline
12      ``op != OP_WRITE`` read as ``op !=          the read chain also shifts during a write, and
        OP_IDLE`` in ``u_eng_4``                    every read loads the whole chain before its
                                                    first beat
13      hold term of ``out_valid`` stuck at 0       differs only while a QR word waits, and
                                                    ``word_ready`` never falls, because no engine
                                                    runs out of QR credits
19      ``main_free`` stuck at 1 in the skid        differs only once the skid has held a word for
        select                                      two cycles, and the gather then has no credit,
                                                    so its output register still holds that word
29      bit 0 of one engine's ``credit_next``       ``word_ready`` also falls while that engine holds
        stuck at 0 in the empty test                one credit, 14 cycles, before the next word
======  ==========================================  ================================================

By reading the reset pipeline, survivor 10 could show only after a core
reset shorter than the specified minimum, which the specification does not
define. No test was added for any of the six, and the second run again
caught 24 of 30. The new sets of the ``sets`` run caught control survivor
104, a constant bit of the ``FLUSH`` quiet term in ``kbd_set_ctrl``, so the
top's control draw rose to 18 of 20::

   OPEN  mutants      1 of 2 items passed, 1331 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

4. Figures
==========

The mutant counts before and after are given in the following table.

============================  ===========  ===========
Level and draw                Before       After
============================  ===========  ===========
Engine, general (bar 26)      23 of 30     27 of 30
Engine, control (bar 14)      16 of 20     18 of 20
Engine, general, own bench    23 of 30     24 of 30
Top, general (bar 26)         24 of 30     24 of 30
Top, control (bar 14)         17 of 20     18 of 20
Top, general, own bench       22 of 30     22 of 30
============================  ===========  ===========

5. Open
=======

The top's general draw stays open at 24 of 30 in ``signoff/pending``. The
reasons in section 3 and for the engine's three remaining survivors (in the
README) are arguments from the RTL and the mutated netlist, and no proof was
run. The engine's new catches come from an extra bench, which sign-off does
not count at a release, where the engine's own bench catches 24 of 30 and
the top's 22 of 30.
