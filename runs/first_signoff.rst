.. ============================================================================
.. first_signoff.rst : first whole sign-off of both levels, flat timing
.. ============================================================================

==================================================
Run record: first whole sign-off and flat timing
==================================================

1. Runs
=======

Both levels were taken to GDS from the frozen RTL (commit b0272a4) with the
flow of commit 81028ba: the engine as run 23, the top as run T25 with run 23's
views and GDS. Each level then had a whole sign-off run
(``signoff run signoff/LEVEL.toml``, func and shift at SS, TT and FF), and the
assembled design was timed flat (``make flat``). The top's earlier run T24,
without the pin change of T25, had a whole run too, stopped after its
mutants to free the cores for T25.

2. Engine
=========

The engine's whole run (6 cores, 40 minutes) ended::

   SIGNOFF FAIL kbd_engine (not signed off): 23 passed; failed: mutants, ir, clocks, electrical, record
   figures: synth_cells=34505 die_area_um2=31810 core_area_um2=28798 cell_area_um2=7036.3 power_mw=39.335
            period_ns=0.709 setup_slack_ns=0.004246 hold_slack_ns=0.011991

The failing items are listed by class in the following table.

===========  ===========================================================================
Check        Failing items
===========  ===========================================================================
electrical   slew at SS, TT and FF in both modes: 43 pins over 0.32 ns, worst
             ``clkbuf_sram_5/A`` 0.405 ns; the inputs of the channel leaves and SRAM
             clock buffers
clocks       clock-pin slew at TT: 22 of 9,011 pins over 60 ps, worst 222 ps at
             ``u_chan_store.g_pair[3].u_pair.bank1_out[12]``
ir           2.567% on VDD (18 mV at ``clkbuf_7_4__f_clk``, x = 188.4 um) and 1.719% on
             VSS, against 0.5%
mutants      23 of 30 in the general draw (bar 85%); the control draw passes
record       no row in ``runs/signoff.csv`` yet; a second whole run was made with
             ``--record``, which wrote the engine's 15 figures to that file (it is
             written by the sign-off command, not by hand) and ended with the same
             four failing checks
===========  ===========================================================================

Slack passed in every mode and corner, as did DRC, LVS, equivalence, the
crossing check, gate-level simulation (24 of 24), coverage and power. The
branch nets that feed the pin channels cross 160 um of cell-free strip with
no place for a repeater, which is where both slew items and the drop stand.
A run that kept the tree's branch buffers inside the channels (stored as a
patch, not committed) made the clock tree meet its aim but missed setup by
77 ps after routing, so it was not taken.

3. Top
======

The top's whole run of T24 had, before it was stopped::

   FAIL  structure    unread_input: htrans[0]
   FAIL  crossings    unlisted/func: 32 crossings, scan_in[31] (asynchronous) to u_eng_6.scan_in[7]
                      reset/rst_n: stage 1 of 2 (u_llr_out.ports_live) must feed one flip-flop of its own clock
                      and nothing else, ... u_rst_foot.stage ..., u_rst_hop.stage ...
   FAIL  electrical   slew/func/SS: 12 pins over; worst _059818_/A1 0.3665 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.074543 ns, u_spine_qr.hop_valid[6] to u_spine_qr.u_mid_gate.u_icg/ENA
                      hold/func/SS: -0.028479 ns, rx_data[1] to u_rx_in.skid_data[1]
                      setup/shift/SS: -6.108 ns, scan_en to u_regfile.hrdata[10]/SE; 18636 of 61068 endpoints
   OPEN  mutants      24 of 30 caught (80%, bar 85%)

Lock, size, design, bench (16 of 16), equivalence, coverage, gate-level
simulation (24 of 24), placement, parasitics, corners, grid, rtl, power and
macros passed. ``htrans[0]`` is now listed under ``[[allow]]`` with its
reason, and the scan inputs into the engines under ``[[crossing]]``; neither
entry has been through a run yet. The reset item flags the stages of the
reset pipeline and the port stages' own copies of the port release as first
stages of a synchronizer; its cause is not found yet. The whole run of T25 (8 cores) passed lock, size, structure, design, bench,
equivalence and coverage, failed the same crossing items (the reset item and
the scan inputs, whose entry was added afterwards), and was then ended by the
machine running out of memory while a second whole engine run shared it. A
second whole run of T25 on 6 cores was started alone. When this record was
written it had passed lock, size, structure, design, equivalence, bench,
placement, coverage, gate-level simulation, grid, rtl, parasitics, corners,
macros and LVS (with the engine's GDS merged), and had these open or failing::

   OPEN  crossings    9 of 10 items passed (the reset item, listed)
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: llr_ready
                      slew/func/SS: 3 pins over; worst rebuffer222215/A 0.5864 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.11201 ns, u_rst_hop.stage to u_qr.u_collect.half[13]; 203 of 42361 endpoints
                      hold/func/SS: -0.014998 ns, rx_data[19] to u_rx_in.skid_data[19]; 5 endpoints
                      setup/shift/SS: -5.5128 ns, scan_en to u_cdc.u_status_link.u_copy_gate.u_icg/SE

The scan inputs' crossing entry passed in this run. Its remaining checks
(clocks, IR drop, DRC, power, routing, mutants, levels) were still running
at landing, and its verdict is not recorded here.

4. Flat timing
==============

``make flat`` read the top's routed netlist and SPEF and the engine's in all
eight places (``read_spef -path``), one session a mode and corner, 40 s each.
The results are given in the following table.

============  ==============  ============  ===========================================
Mode, corner  Setup (ps)      Hold (ps)     Paths across an engine's edge, setup (ps)
============  ==============  ============  ===========================================
func, SS      -167.9 (1,245)  -147.7 (364)  -19.8 to -56.6
func, FF      +65.1           -64.1 (366)   +267.4 to +309.3
shift, SS     -6,392 (90,740) -147.7 (585)  -4,578 to -6,392
shift, FF     -4,496 (90,740) -66.0 (593)   -3,588 to -4,496
============  ==============  ============  ===========================================

Every engine edge holds at FF with 34 to 58 ps to spare, and misses setup at
SS by 20 to 57 ps, so the engine's output budgets must give up time to the
top's spine before they are rebalanced. The shift-mode misses run through the
scan enable: repair built its tree for slew only, a chain of small buffers
3 ns long at the top that continues into each engine, because the layout
flow false-paths the enable's setup in func.

5. Open
=======

Every failing item stands in ``signoff/pending``. Not run to the end: a whole
sign-off of the top, so the top's IR drop with the bump sources, its DRC and
its clock checks have no verdict yet. The engine's port budgets have not been
rebalanced from flat timing.
