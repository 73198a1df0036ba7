.. ============================================================================
.. top_floorplan.rst : notch as a polygonal die, outline from synthesis
.. ============================================================================

================================================
Top floorplan: polygonal notch and first outline
================================================

1. Notch
========

The notch was tried first as a polygonal die of six vertices, with the core
equal to the die. The router's floorplan command took it and built rows only
inside the L, and the grid generator clipped every strap to it::

    [INFO IFP-1002] Added 1993 polygon-aware rows for site asap7sc7p5t.
    [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices

The first grid left eleven tap cells cut off from VDD, all in the row just
under the notch's south edge::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 11 part(s) with
    11 cell and 0 block pins. The largest: (567.054, 349.380) - (567.162, 349.659) um

That row's upper rail lies on the notch edge, and the M5 straps south of the
notch end short of it. The floorplan now stops that row at the notch's x,
after which both nets were connected in one piece::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off's early run read the polygonal DEF and passed its placement and tap
items. Routing, DRC and LVS on a polygonal die have not been run, so the
rectangular fallback in the *Floorplan* document stays open until a routed
top reaches them.

2. Outline
==========

Run T1 used the first-estimate outline (806.976 x 538.110 um) with the top's
first synthesis (59,682 cells, 9,075 um2 against an estimate of 32,000 cells
and 4,150 um2). The floorplan check failed it::

    utilization      63.55% over the L, 56.88% over the box
    FAIL utilization over the L 63.55% exceeds 62.0%

The outline was derived again with 1.35 times the synthesized area of the
top. Run T2 then passed, with the engine estimate unchanged::

    outline          polygon, box 817.776 x 545.130 um, notch from (572.454, 354.240)
    utilization      61.90% over the L, 55.40% over the box
    check_top_floorplan: PASS

The figures are given in the following table.

==============================  ==================  ==================
Figure                          T1                  T2
==============================  ==================  ==================
Bounding box (um)               806.976 x 538.110   817.776 x 545.130
Area of the L (um2)             388,619             398,965
Cells, taps and engines (um2)   246,977             246,968
Utilization over the L          63.55%              61.90%
Utilization over the box        56.88%              55.40%
Spine width (um)                88.830              96.390
==============================  ==================  ==================

3. Checks and what was not run
==============================

The floorplan check was seen to fail on a DEF with ``u_eng_3`` turned to R0
and ``u_eng_5`` moved up by 3 um::

    FAIL u_eng_3 is N, expected MY (FN)
    FAIL row 2 engines are not level
    FAIL channel above row 1 is 13.440 um

Both runs used an engine abstract of the architecture's estimated size and a
timing view built from the engine's half-period budgets, and the top netlist
came from a synthesis that allowed the reset synchronizers' flip-flops with
clear, which the common platform settings barred at the time. The outline
is derived again once the engine's abstract is final.
