.. ----------------------------------------------------------------------
.. s06-place-64.rst
.. Slice placement on the reset outline
.. ----------------------------------------------------------------------

=====================================
s06 Slice placement, reset outline
=====================================

The outline was reset from the synthesis of the reworked RTL (54,714
cells, 7,786 um2) to 195.264 by 154.170 um, which gave 53.1% after the
scan flop swap and the taps. The soft blockages in front of the bank
pins replaced the partial ones of s05, and global placement ran without
the routability loop.

1 Placement
===========

Detailed placement passed its checks. Global placement took 996 s, the
repair step 5 min 56 s and detailed placement 3 min 50 s. Setup repair
after global placement started from -31.3 ps (with its 20 ps margin) at
scan enables fed from ``scan_en``, and ended at +3.8 ps with one buffer
removed and 13 cells resized. Utilization after placement was 53.6% (55,575 cells,
8,848.6 um2 of cells).

2 Congestion
============

Global routing of the placed slice (M2 to M6) found no overflow, so the
routability loop stays off.

=====  ========  ========  =======
Layer  Resource  Demand    Usage
=====  ========  ========  =======
M2      562,762   250,269   44.5%
M3      790,378   333,759   42.2%
M4      611,828   247,282   40.4%
M5      652,178   205,446   31.5%
M6      488,694    96,184   19.7%
=====  ========  ========  =======

Wire length was 760,378 um.

3 Timing
========

The table gives the slack after detailed placement, with ideal clocks
and placement parasitics. Hold is not repaired before the clock tree.

=======  ==============  ===========  ============  ============
Mode     Setup SS (ps)   TNS SS (ps)  Hold SS (ps)  Hold FF (ps)
=======  ==============  ===========  ============  ============
flow     +7.0            0            +18.5         -4.3
func     +7.9            0            +18.5         -4.3
mbist    +7.9            0            +18.5         -4.3
shift    +3,226.1        0            +18.5         +3.6
capture  +3,226.1        0            +18.5         -4.3
=======  ==============  ===========  ============  ============

The worst func paths were the reset synchronizer to ``hbm_cmd_valid``
(+7.9 ps, 5 cells) and ``u_request/fresh_slot`` to
``u_request/slot_collide`` (+12.4 ps, 20 cells). In the flow's own
constraints the worst endpoints were scan enables fed from ``scan_en``
(+7.0 ps).

The RTL of the request unit, tracker and slice changed again while this
run was placed, so it does not describe the RTL that was committed.
