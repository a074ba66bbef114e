.. ----------------------------------------------------------------------
.. s05-place-64.rst
.. First slice placement on the 203 by 163 um outline
.. ----------------------------------------------------------------------

==============================
s05 Slice placement, first run
==============================

The slice of run s05 (54,143 cells after synthesis, RTL of the reworked
request unit) was placed on the first outline, 203.472 by 162.540 um,
with scan flops swapped in (12,589) and all 200 clock gates already on
``scan_en``. Global placement ran timing and routability driven.

1 Detailed placement failed
===========================

Detailed placement stopped on its own check::

  [WARNING DPL-0004] Placed in rows check failed (696).
   PHY_EDGE_ROW_0_2_Left_415
  [ERROR DPL-0033] detailed placement checks failed.

Every failing cell was a row end cap beside a bank, inside the strip of
half density that the floorplan laid in front of each bank's pins. The
checker counts a partial blockage as outside the rows. The strips are
now soft blockages, which keep global placement out and let detailed
placement and later buffers in. Detailed placement then passed on the
same database, with no overlap, row or site fault.

2 Placement time
================

Global placement took 992 s, with 1,318 routability iterations that held
the top 0.5% of tiles near 1.05 of capacity. Global routing of the
placed slice then found no overflow.

=====  ========  ========  =======
Layer  Resource  Demand    Usage
=====  ========  ========  =======
M2      641,557   253,619   39.5%
M3      892,740   357,848   40.1%
M4      686,989   254,525   37.1%
M5      726,303   203,556   28.0%
M6      536,251    93,082   17.4%
=====  ========  ========  =======

Global placement now runs without the routability loop, and global
routing judges congestion. The next run (s06) still took 996 s in global
placement, so the time goes to the timing-driven passes and not to the
routability loop. Both runs shared the machine with other jobs.

3 Timing
========

Setup was repaired once after global placement (margin 20 ps, from
-34.2 ps to +0.4 ps with the margin). The table gives the slack after
detailed placement, with ideal clocks and placement parasitics, in the
flow's constraints and in each sign-off mode.

=======  ==============  =============  ============  ============
Mode     Setup SS (ps)   TNS SS (ps)    Hold SS (ps)  Hold FF (ps)
=======  ==============  =============  ============  ============
flow     +2.1            0              +14.8         -2.6
func     +4.2            0              +14.8         -2.6
mbist    +4.2            0              +14.8         -2.6
shift    -5,834.4        -15,917.7      +14.8         +2.1
capture  -5,834.4        -15,917.7      +14.8         -2.6
=======  ==============  =============  ============  ============

In the scan modes the bound on ``rst_n`` (943 ps) fell below the 6,530
ps output budget of ``hbm_cmd_valid`` that the same path meets through
the reset bypass. The bound is now one clock period of the mode. Apart
from ``rst_n``, the worst scan-mode path had 3,286 ps of slack.

In func mode the worst paths were the reset synchronizer to
``hbm_cmd_valid`` (+4.2 ps, 6 cells) and
``u_request/g_slot[0].addr_q`` to ``u_tracker/phase`` and
``u_tracker/free_entry`` (+10.5 ps, 28 cells).

Utilization after placement was 48.8%, below the 53% of the floorplan,
because this RTL was smaller than the one the outline was sized from.
Hold was not repaired (no clock tree yet).
