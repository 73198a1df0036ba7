.. ============================================================================
.. cts_sram_clock.rst : SRAM clock pins after the engine clock tree
.. ============================================================================

=====================================
Run record: SRAM clocks and hold repair
=====================================

1. Runs
=======

The tree builder gives macros a tree of their own, which ran early against
the flops, so the flow takes the nine SRAM clock pins off the clock net
while the tree is built and joins them to it afterwards. Three ways of
joining them were run on the same floorplan (core 309.9 x 123.4 um).

2. Diagnosis
============

Joined to the leaf of the flop nearest each macro's centre, the SRAMs sat on
leaves of far flops. The macro clock arrived up to 677 ps after the clock
edge, against 322 ps at the pair's output registers:

::

   677.0 source latency u_chan_store.g_pair[3].u_pair.u_bank0.u_macro/clk ^
  -321.5 target latency u_chan_store.g_pair[3].u_pair.bank0_out[77]$_DFF_P_/CLK ^

Hold repair then filled the pin channels with buffers (1,492 in the channel
of pair 3), and global routing overflowed on 29% of the die.

Joined to the leaf of the register that captures each macro's read data,
the macro pin hung at the end of a long wire on a leaf of 47 sinks:

::

    47  117.6   26.2   44.5  282.8 ^ clkbuf_leaf_11_clk/Y (BUFx12f_ASAP7_75t_L)
              1208.3  535.1  817.9 ^ u_chan_store.g_pair[3].u_pair.u_bank0.u_macro/clk (fakeram_256x128)

Every SRAM input then needed about 550 ps of hold, and repair chained up to
28 buffers into the address and write data pins, which broke setup.

3. Fix
======

Each SRAM now gets a leaf buffer of its own, a copy of the capturing
register's leaf buffer, placed beside the macro's clock pin and fed from
that leaf's parent. The macro clock then arrives with its registers, and
hold repair buffers only the write data and address pins.

4. Results
==========

The table gives the clock tree stage of each run.

.. list-table::
   :header-rows: 1

   * - SRAM clock joined to
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Result
   * - leaf of the nearest flop
     - -169.9
     - -11,155
     - -272.9
     - global route overflow on 29% of the die
   * - leaf of the capturing register
     - -378.2
     - -99,998
     - +0.6
     - hold chains of 28 buffers into SRAM inputs
   * - own leaf buffer beside the pin
     - -35.0
     - -129
     - +8.0
     - worst path rst_n to the search clock gate

The first two runs used the netlist at K = 8, the third the netlist at
K = 4. The remaining miss of the third run is the clock gate enable of
``u_search_gate``, which ``rst_n`` drives through two gates while the gate
is clocked 200 ps ahead of the flops. It needs a registered reset in the
engine, or a smaller outside budget on ``rst_n``.
