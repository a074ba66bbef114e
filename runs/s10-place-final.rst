.. ----------------------------------------------------------------------
.. s10-place-final.rst
.. Slice placement of the committed RTL
.. ----------------------------------------------------------------------

======================================
s10 Slice placement, committed RTL
======================================

The committed slice RTL (185b9d2, 54,861 cells after synthesis) was
built from a clean synthesis through detailed placement with ``make
place-slice`` on six threads, on the 195.264 by 154.170 um outline. The
macros now go through ``place_macro`` without ``-exact``, so every bank
moved by less than a track (the south banks by 0.024 um) and its pins
lie on the M4 tracks.

1 Placement
===========

=======================  ==========
Figure                   Value
=======================  ==========
cells                    55,898
scan flops               12,619
clock gates              200
cell area                8,861.5 um2
utilization              53.6%
LVT, SLVT share          89.1%, 10.5%
global route usage       36.4%, no overflow
wire length              758,162 um
=======================  ==========

The steps took 1:54 (floorplan), 17:09 (global placement, of which 898 s
in the placer), 4:01 (repair) and 4:15 (detailed placement), 29:36 in
all. Setup repair after global placement started from -43.8 ps with its
20 ps margin, at scan enables, and resized 34 cells.

2 Timing
========

The table gives the slack after detailed placement, with ideal clocks
and placement parasitics.

=======  ==============  ===========  ============  ============
Mode     Setup SS (ps)   TNS SS (ps)  Hold SS (ps)  Hold FF (ps)
=======  ==============  ===========  ============  ============
flow     -1.6            -20.6        +15.9         -3.9
func     +4.1            0            +15.9         -3.9
mbist    +4.1            0            +15.9         -3.9
shift    +3,226.7        0            +15.9         +2.7
capture  +3,226.7        0            +15.9         -3.9
=======  ==============  ===========  ============  ============

The worst paths in func mode are listed below, with the cells on each.

=================================  =================================  =====  ========
Start                              End                                Cells  Slack
=================================  =================================  =====  ========
``u_reset_sync/q``                 ``hbm_cmd_valid``                  5      +4.1 ps
``u_request/slot_second[1]``       ``u_request/slot_collide[1]``      24     +19.9 ps
``l2_rsp_ready``                   ``u_return_buffer/head[6]``        9      +49.3 ps
``u_return_buffer/reserved[0]``    ``u_write_encoder/hbm_cmd_wdata``  22     +57.5 ps
=================================  =================================  =====  ========

In the flow's own constraints, with ``scan_en`` free, the worst
endpoints are the scan enables of ``u_tracker/c1_data`` (-1.6 ps, 4
cells from the port), which legalization pushed past the repaired
figure. The goal after placement (-47 ps at SS) is met in every mode.
Hold was not repaired (no clock tree yet).
