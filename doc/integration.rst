.. ============================================================================
.. integration.rst : chip integration of the detector subsystem
.. ============================================================================

##############################
K-Best MIMO Detector Subsystem
##############################

-----------------
Integration Notes
-----------------

==========
1 Design
==========

``kbd_top`` is one K-best detector subsystem for one 100 MHz carrier, and the chip places two of them. It is delivered as a hard macro with an L outline, whose notch in the north-east corner is left for the channel-estimation block. The eight ``kbd_engine`` instances inside it are already placed and routed, and nothing of the engine is seen at the chip level.

====================
2 Ports and Edges
====================

The ports are grouped by edge in the following table. The port functions and word formats are given in the *Interface Specification*, section 1, and the budgets outside the ports in the *Specification*, section 3.3.

======================  ===========================================================  ======================================
Interface               Ports                                                        Edge
======================  ===========================================================  ======================================
Received vectors        ``rx_valid``, ``rx_ready``, ``rx_data[115:0]``               west, in the middle channel, M4 and M6
Channel estimates       ``ch_valid``, ``ch_ready``, ``ch_data[111:0]``               notch, west-facing edge, above the
                                                                                     inner corner, M6
LLRs                    ``llr_valid``, ``llr_ready``, ``llr_data[159:0]``            south, under the spine
AHB-Lite                ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,      south, beside the register file
                        ``hwdata``, ``hready``, ``hreadyout``, ``hresp``,
                        ``hrdata``
Core clock              ``clk``                                                      south, at the foot of the spine
Fabric clock, resets    ``hclk``, ``rst_n``, ``hresetn``                             south
Test                    ``test_mode``, ``scan_en``, ``scan_in[39:0]``,               south
                        ``scan_out[39:0]``
======================  ===========================================================  ======================================

Signals route on M2 to M7 inside the macro, and M8 and M9 carry its power.

The channel-estimate pins stand 72 nm inside the notch's west-facing edge, because the router treats the area outside the die as wide metal and the M6 spacing to it is 72 nm. The channel-estimation block's M6 wires must therefore reach 72 nm into the macro's outline to meet them. Every other pin lies on the outline.

============
3 Clocks
============

The clocks that the chip must supply are listed in the following table.

=========  ===============  ===============  =================================================
Clock      Functional       Scan shift       Relation
=========  ===============  ===============  =================================================
``clk``    1.41 GHz         100 MHz          asynchronous to ``hclk``
``hclk``   500 MHz          100 MHz          clock of the AHB-Lite fabric
=========  ===============  ===============  =================================================

Every crossing between the two clocks is inside the macro. Both clocks must run during either reset.

===========
4 Resets
===========

The resets are described in the following table. Their minimum lengths are derived in the *Specification*, section 4.2.

=============  ==================  ===============================
Reset          Assertion           Release
=============  ==================  ===============================
``rst_n``      asynchronous        any time, synchronized inside
``hresetn``    asynchronous        synchronous to ``hclk``
=============  ==================  ===============================

Either reset can be asserted alone. ``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

=====================
5 Power and Bumps
=====================

The macro is fed from the chip's bump array on M9, and its static IR drop is measured from the bumps. The first power estimate and the IR-drop shares of the two levels are given in the *Specification*, section 8. The bump figures are listed in the following table.

===========================  ======================================
Item                         Value
===========================  ======================================
Bump pitch, each rail        50 um
Pad size                     set with the top's power grid
Bump positions               set with the top's power grid
===========================  ======================================

==============
6 Keep-Outs
==============

The notch is 242 x 188 um in the first estimate, which is 30% of the width by 35% of the height of the bounding box. The notch as implemented is given in the *Floorplan* document and in the LEF, and no cell, pin or route of the macro lies inside it.

=========================
7 Views Handed Over
=========================

The views built by the Makefile for the hand-off are listed in the following table.

=============  ===================================================================
View           Content
=============  ===================================================================
GDS            ``kbd_top`` with the eight engines merged
LEF            abstract of ``kbd_top`` with its L outline, pins and obstructions
Liberty        timing model of ``kbd_top`` at SS and FF, in ``func`` and ``shift``
Netlist        flat-timed netlist of ``kbd_top`` and ``kbd_engine``
SPEF           extracted parasitics of both levels
SDC            constraints of ``kbd_top`` for ``func`` and ``shift``
=============  ===================================================================

The engine's port budgets and its pin order are handed over with the views, for the record of flat timing. Figures in the views that rest on the SRAM views are estimates, because those views are typical only.
