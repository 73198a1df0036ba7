.. ============================================================================
.. engine_signoff_closure.rst : routed engine against sign-off
.. ============================================================================

==========================================
Run record: routed engine against sign-off
==========================================

1. Run
======

Run 16 was the first engine to route clean. A whole sign-off run on it
(``make signoff LEVEL=kbd_engine``, 4 cores) failed on four checks that the
flow's own reports had not shown::

   FAIL  electrical  slew/func/SS: 5141 pins over; worst ...g_pair[3].u_pair.chain_out[123]/SE 0.8937 ns (at most 0.32)
                     port_buffers: 12 ports meet logic with no buffer or pad between
   FAIL  slack       setup/func/SS: -0.16979 ns, ...g_pair[2].u_pair.stage_out[4] to ...g_pair[3].u_pair.stage_out[4]
                     pulse_width/func/SS: -0.19325 ns, ...g_pair[3].u_pair.stage_out[3]/CLK; 504 of 8999 endpoints miss
   FAIL  clocks      slew/func/TT: 534.91 ps (at most 60), ...g_pair[3].u_pair.stage_out[3]/CLK; 1977 of 8999 pins over
   FAIL  ir          drop/VDD: 3.5809 % (at most 0.5), 25.1 mV at clkbuf_leaf_21_clk (188.406, 54.81)

Lock, placement, grid, size, structure, design, LVS, crossings,
equivalence, parasitics, corners, bench, rtl, power, routing, coverage,
macros, exceptions, constrained and sdc passed.

2. Diagnosis
============

The flow's final report read -45.3 ps because it timed on estimates. The
layout tool brings an extraction into timing only when the SPEF is read
back, and the final stage and the views wrote it without reading it.

Every clock leaf of the pin channels stood at x = 188 um, in the datapath,
160 um from its 24 registers at x = 24 to 28 um. The pair fences admit only
their own group in legalization, so the tree builder, which places its
buffers only where legalization may put them, stood the leaves outside the
store. The leaf wires (44 fF, 7.8 kOhm in all) gave the channel registers a
clock slew of 0.54 ns, which failed the pulse-width checks, forced hold
buffers onto the pair-to-pair paths and put the tree's highest current into
one column of rows at the store's east end, where the drop peaked. Repair
buffers of the scan enable, and the shared chain enables of the store, met
the same limit: nothing can stand in the strips, so a net from the datapath
into a channel runs up to 160 um unbuffered.

3. Fix
======

The changes are listed in the following table.

=======================================  =========================================================
Change                                   Where
=======================================  =========================================================
Fences lifted while the tree is built,   ``flow/kbd_engine/fences.tcl``, ``cts.tcl``
then set again; channel leaves join
their pair
Tree aimed at 45 ps of clock-pin slew    ``cts.tcl``
Repair buffers whose loads all lie in    ``fences.tcl``, called in ``place.tcl``, ``cts.tcl``,
one pair drawn into its channel          ``route.tcl``
A buffer on every port                   ``place.tcl``
Each pair registers its own chain        ``rtl/engine/kbd_chan_pair.sv``, ``kbd_chan_store.sv``
enables from the sequencer's next state
Extraction read back for timing          ``final.tcl``, ``views.tcl``, ``eco.tcl``
Repair on the routed database, 2 ps      ``eco.tcl`` and its hook
setup and 15 ps hold margin
=======================================  =========================================================

4. Result
=========

Runs 17 to 23 of the table led to the fix. The figures below are the flow's
own, on the extracted database, and sign-off's where a trial run
(``--only slack,electrical,clocks``) was made on that database.

================================  ============  ============  ============  ============
Figure                            Run 16        Run 20        Run 21        Run 23
================================  ============  ============  ============  ============
Flow setup WNS at SS (ps)         -45.3 (est.)  +4.9          +2.4          +3.2
Flow hold WNS (ps)                -25.2 (est.)  +6.1          +10.4         +15.0
Router violations                 0             0             0             0
Sign-off setup at SS (ps)         -169.8        +14.7         met           see runs.rst
Sign-off hold at FF (ps)          -18.6         -1.4          -2.5          see runs.rst
Sign-off pins over slew limit     5,141         315           56            see runs.rst
Clock-pin slew at TT (ps)         535           447           n/a           see runs.rst
================================  ============  ============  ============  ============

Run 20 still had its channel leaves in the datapath. Run 21 drew them into
the channels after the tree was built, which left branch nets of 6 kOhm
across the strips (0.48 ns at the leaf inputs). Run 22 only aimed the tree
at 45 ps and was stopped after the clock tree stage at -97 ps, because the
builder still could not place a leaf in a channel. Run 23 builds the tree
with the fences lifted: the builder reported 13.8 ps of skew and 34.2 ps of
slew at the registers, against 106 ps and 391 ps in run 21, and 10,757 um of
clock wire against 18,852 um.
