.. ============================================================================
.. notch_route.rst : chip-level route to the channel-estimate pins
.. ============================================================================

=============================================================
Run record: a chip-level route to the channel-estimate pins
=============================================================

1. Why
======

The channel-estimate pins stand 72 nm inside the notch's west-facing edge
(*Integration Notes*, section 7), and no router had yet reached them from
the notch, the way the chip will. This record tries that with the top's
abstract as handed over for top run T38.

2. The trial
============

``make notch-route`` (``flow/common/notch_route.tcl``) reads the technology
LEF and the top's abstract, finds the notch from the abstract's M1
obstruction and the 114 channel-estimate pins, and writes a stand-in for
the channel-estimation block (``ce_standin.lef``) and a chip DEF with the
top at the origin and the stand-in in the notch, 20 um east of the
west-facing edge and 10 um above the notch's floor. The stand-in has one
M6 pin for each channel-estimate pin on its west edge, 1.024 um apart, so
the bus fans out from 22.5 um at the macro to 117 um at the block, and is
obstructed on M1 to M7 but for a strip 1 um wide along that edge on M6 and
M7. The router then routes the 114 two-pin nets on M2 to M7, and the
script passes only when global routing has no overflow, every net has a
wire and the detailed router leaves no violation. The layout, timing and
other nets of a chip are not part of the trial.

3. The abstract of T38 as handed over
=====================================

On the abstract of the release's hand-off, global routing stopped with
overflow at the gcells of the pins::

   [INFO GRT-9038] Overflow: 114 tracks on 54 gcell edges, 54 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

With the overflow allowed, the detailed router joined all 114 nets but
left 228 shorts, two at each pin::

   violation type: Short
           srcs: net:ch_data[0] inst:u_top
           bbox = (594.2380, 369.1830) - (594.8100, 369.1850) on Layer M6
   nets routed: 114 of 114; router violations: 228

The abstract opened M6 only over the pin's own width from the pin to the
edge, and covered the pin itself. The obstructions above and below the
opening touched the pin and every wire that reached it, which the router
reads as a short. ``scripts/check_notch.py`` had passed that abstract,
since it only looked for an obstruction across the way out.

4. The openings widened
=======================

``flow/kbd_top/abstract.tcl`` now opens each inset pin and its strip to
the edge one spacing wider than the pin on each side (32 nm on M6). Other
metal of the macro beside a pin keeps at least that spacing from it in the
routed layout, so the opening shows no room that the layout lacks. A first
try with only that widening, on a copy of the abstract, left 22 violations
of the wide-metal spacing::

   violation type: Metal Spacing
           srcs: net:ch_data[0] inst:u_top
           bbox = (594.2380, 369.1200) - (594.8100, 369.1520) on Layer M6
   nets routed: 114 of 114; router violations: 22

They lie where the obstruction beside a pin is wider than a wire (below
the lowest pin, and where the pin order leaves a wider gap), which the
router holds to 72 nm. Where that is so, a slot 8 nm wide now cuts the
obstruction 64 nm from the pin: a tooth one wire wide stands for the
neighbouring track, and the rest keeps 72 nm from the pin. Between two
neighbouring pins the slot falls inside the other pin's opening. The
abstract's M6 obstruction is now open over 342 openings and slots, and
the rest of the abstract is unchanged (a comparison of the two files with
the M6 obstruction left out shows no difference).

A search of the routed DEF of T38 for M6 wires and for vias onto M6 near
the pins (x 594.0 to 594.81 um, y 369.0 to 391.9 um) found only the 114
channel-estimate nets. One of them, ``ch_data[105]``, runs on the track
midway between two pins for 0.19 um inside the pin column, which the
teeth of the obstruction still cover.

The views were written again (``make views LEVEL=kbd_top``; the final
database was unchanged) and the hand-off collected again::

   check_timing_views: PASS
   check_notch: PASS
   handoff kbd_top: PASS, 18 files in build/kbd_top/handoff

``make notch-route`` on the new abstract::

   notch: west-facing edge x 594.810, floor y 368.280; pins y 369.152 to 391.712
   nets routed: 114 of 114; router violations: 0
   NOTCH ROUTE PASS: 114 channel-estimate nets routed from a block 20.0 um into the notch

Global routing used at most 1.74% of a layer (M3), with no overflow, and
10,375 um of wire. The landing checks (``.ci/run`` with an empty HOME) on
a fresh clone of commit 1d5e55a, in an empty build folder, built both
levels from the RTL, wrote the top's views and ran the trial on that
abstract with the same result, and passed (``ci: 1 passed, 0 failed``,
about 50 minutes). ``doc/images/notch_route.png``, drawn by ``make
notch-route-picture``, shows the lower part of the routed channel.

5. The checks seen to fail
==========================

``make notch-route NOTCH_CASE=tight`` gives the stand-in the fault of the
old abstract (pins 72 nm inside its edge, M6 open only over each pin's
width), and fails::

   nets routed: 114 of 114; router violations: 216
   NOTCH ROUTE FAIL: 216 router violations

``scripts/check_notch.py`` now also fails an abstract whose obstruction
lies within the layer's spacing of a channel-estimate pin or its way to
the edge, or is wider than a wire within the wide-metal spacing. On the
old abstract and on the copy with only the 32 nm widening::

   FAIL LEF blocks the way from 114 ch_ pins to the edge, first ch_data[0]
   FAIL LEF obstructions crowd 22 ch_ pins or their way to the edge, first ch_data[0] (M6 obstruction wider than a wire within 0.072 um)

The 22 pins that the check finds crowded are the 22 violations of the
router in section 4.

6. What this does not show
==========================

The trial routes the bus alone: no other net of the chip, no supply in
the channel, no timing of the bus, and the stand-in takes the macro's pin
order. The router used is the project's layout tool, not the chip's.
The top's pins on its outer edges were not tried here. They lie on the
edge, as the engine's pins do on the engine's abstract, which the same
command writes with the same obstructions over the whole block, and the
top's routing of T38 reaches every engine pin through that abstract with
no router violation. ``make signoff`` and the landing checks now run the
trial after the top's own checks.
