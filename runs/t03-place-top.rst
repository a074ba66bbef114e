.. ----------------------------------------------------------------------
.. t03-place-top.rst
.. First placements of the top with eight slice abstracts
.. ----------------------------------------------------------------------

=============================
t03 Top placement, first runs
=============================

The top of t01 was placed twice. Run t02 used a placeholder abstract of
the slice (its ports, 178 by 125 um, before any slice was placed) and
stopped in detailed placement. Run t03 used views written from the
placed slice of s05 (203.472 by 162.540 um): the LEF by
``write_abstract_lef`` and one Liberty view per corner, each in a
session of its own from constraints without a driving cell.

1 Fences and detailed placement (t02)
=====================================

Each link stage was fenced in the upper 10 um of the strip under its
own slice, and the codec, configuration decoder, MBIST controller, TAP
and reset synchronizer in the strip's first 60 um. Global placement held
the fences, but detailed placement stopped::

  [INFO DPL-0034] Detailed placement failed on the following 106 instances:
  [INFO DPL-0035]  wire34185
  [INFO DPL-0035]  u_tap/place27335
  [ERROR DPL-0036] Detailed placement failed.

The failing cells were port buffers of the TAP and scan pins and repair
buffers of the cluster's units. They join no group, so the legalizer
kept them out of the cluster fence, and the fence is wider than its
reach of 500 sites. The fences now steer global placement only and are
removed before repair and legalization (``flow/dcs/place.tcl``). The
reset synchronizer left the cluster fence, since its loads span the row
and its pin is at the centre.

Global placement took 557 s, most of it in routability iterations at
1.6% utilization. The routability loop is now off, and global routing
judges congestion.

2 Floorplan (t03)
=================

The die follows the slice outline: eight slices at a pitch of
208.512 um (5.04 um channels), 3.456 um margins at the west and east,
a strip of 41.04 um and a north margin of 5 um. The die is 1,669.968 by
208.580 um (8.0 to 1). All 9,776 HBM and L2 pins sit straight across
from their slice pins, on the same layer, with no pin moved by the pin
placer. The early sign-off run on the placed database passed its tap
check on all 38,100 cells.

3 Congestion (t03)
==================

Global routing (layer adjustment 0.25, M2 to M7) of the placed top
ended without overflow after one extra iteration. The table gives the
usage by layer over the whole die.

=====  ==========  ========  =====
Layer  Resource    Demand    Usage
=====  ==========  ========  =====
M2     2,430,191   988,934   40.7%
M3     2,940,737   515,785   17.5%
M4     2,290,991   702,238   30.7%
M5     2,160,739   151,319    7.0%
M6     1,493,212   372,230   24.9%
M7     1,387,308         0    0.0%
=====  ==========  ========  =====

Nets crossing a vertical cut of the strip peak at the cluster's east
edge (2,409 at x = 62 um, 1,757 at x = 100 um) and fall from 864 at the
first slice channel to 636 at the last. The strip's 41 um give about
1,460 tracks on M4 and M6, so the cluster edge also leans on M2.

4 Timing (t03)
==============

The table gives the worst setup slack by path class after detailed
placement, in func mode at SS, with ideal clocks and placement
parasitics. No setup repair ran at placement.

================================================  =========
Path class                                        Slack ps
================================================  =========
link stage to link stage, gather and scatter       +257.0
codec pipeline, and to and from ``u_link_0``        +379.2
TAP (tck)                                          +758.6
reset synchronizer to codec, MBIST, config         -46.5
``rst_n`` to the link stages' valid registers      -59.9
``rst_n`` to ``hbm0_cmd_valid`` through slice 0   -596.3
``u_mbist`` to ``u_slice_3/mbist_run``             -138.3
``u_config`` to ``u_slice_7/cfg_map_clear``        -550.7
``u_mbist`` to ``u_slice_7/mbist_run``             -952.1
================================================  =========

The link chains meet the clock with a register a slice pitch. The
control nets from the west cluster (``mbist_run``, ``mbist_select``,
``cfg_map_clear``) and the status nets back to it (``map_sets``,
``map_refused``, ``mbist_done``, ``mbist_fail``) cross up to 1,600 um
in one cycle and fail by up to 952 ps. With the placeholder abstract
and the flow of t03, ``map_sets`` of slice 7 reached ``u_mbist`` at
-661 ps. These nets need a register
stage a slice pitch, as the codec links have. The single reset
synchronizer feeds every link stage and the cluster from the centre,
and its far loads miss by up to 47 ps.

The views of t03 come from a slice without a clock tree: the clock pin
carries 1,972 fF and a clock-tree path of 959 ps, and ``map_sets`` of
slice 7 leaves the view 797 ps before the clock edge. Slack across the
slice boundary is therefore not judged here. Paths within the top do
not depend on the views.

5 Run time
==========

The table gives the stages of t03 on four threads, on a shared machine.

=====================  ======
Stage                  Time s
=====================  ======
1_synth (netlist)          62
2_1_floorplan              73
2_2 to 2_4                 76
3_1, 3_2                   42
3_3_place_gp              855
3_4_place_resized          86
3_5_place_dp              126
=====================  ======

Global placement is timing driven. Its two repair rounds inserted 8,553
and 5,243 buffers, most of them on the 288-bit links between stages and
on the cluster's nets along the row.

6 Not checked
=============

Hold, the clock tree, the power grid's drop and every sign-off mode
other than func were not judged. The link stages' SLVT cells were not
swapped back to LVT.
