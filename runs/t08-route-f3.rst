.. ----------------------------------------------------------------------
.. t08-route-f3.rst
.. Top on the taller die, chains and slice clocks
.. ----------------------------------------------------------------------

=============================================
t08 Top on the taller die
=============================================

The top of the frozen RTL was placed on the die that follows the taller
slice (1,605.312 by 213.980 um), with views written from the s18
slice's clock-tree database, one corner a session. It ran three times,
on three and four threads. Each run changed what the one before it
showed.

1 Scan hops in the functional modes (f2)
========================================

With the chains as s15 stitched them (scan_in, west cluster, slice,
link flops, scan_out) the functional mode failed on every hop that
crosses the 1.6 mm strip. Global routing then spent 40 minutes on them
before it was stopped::

    -2013.0  u_link_N/down_data[*]/QN -> scan_out[*]            (21 paths)
     -780.2  scan_in[*] -> u_config/scratch[*]/SI                (11)
     -257.7  u_mbist/fail[*]/QN -> scan_lockup_in_N/D            (4)
     -151.5  scan_lockup_in_N/Q -> u_slice_N/scan_in[*]          (24)

The chains now run scan_in, link flops, slice, cluster, scan_out
(f47d3b4). Every hop across the strip then ends on an SI pin or a
slice's scan_in pin, whose setup the functional and MBIST modes cut
(scan_en is held at 0, so SI is not selected, and the chain check shows
that a slice's scan_in reaches only SI pins). The shift and capture
modes time these hops at 10 ns. With ideal clocks the placed top then
showed no scan path below zero in the functional mode, and the
chains stayed within 1,768 to 1,769 flops.

2 Slice clock pins (f3)
=======================

The first tree of f3 set the slice pins against the latest tap's mean
before the taps were delayed, and the delay stages moved the top's
registers later than their count said, since the first stage also
drives the wire from the trunk. At SS the slice's flops then sat about
110 ps ahead of the top's mean arrival, from which the port budgets
count::

    613.0 1509.7 v input external delay      (reference u_codec/in_data[128]/CLK at 896.7)
          1531.2   data arrival time         hbm5_cmd_ready -> u_slice_5
          1459.5 ^ u_slice_5/clk
          -83.9   slack (VIOLATED)

Slice 0 had no stage at all, and its clock pin saw 257 ps of slew at FF
from the level-2 node's long wire. The slice pins are now set against
the mean measured after the tap stages (838.1 ps), with one stage at
least (9b937a9). The repair after the tree left -47.4 ps of setup at
``hbm0_cmd_valid`` and -46.7 ps of hold at ``u_slice_0/hbm_cmd_ready``
with 7,590 hold buffers.

The 5% derates count against the whole insertion delay of about 850 ps
at a port, because a port's delay refers to one register's clock pin
and shares no clock path with the slice's. That costs about 70 ps on
each HBM port path into and out of a slice, whose own budget leaves 27
ps for the top. This is the limit of the current trunk, which takes
about 510 ps from the clock pin to the level-2 nodes.

3 Routing
=========

Global routing of f3 used 25.3% of the tracks without overflow. Its
repair was stopped after 40 minutes on the HBM port paths above, which
it could not improve, and global routing ran again without the repair
(``SKIP_INCREMENTAL_REPAIR=1``)::

    M2     2325623   836416   35.97%   0 / 0 / 0
    M4     2227837   798672   35.85%   0 / 0 / 0
    M7     1360705     5954    0.44%   0 / 0 / 0
    Total 12355890  3130618   25.34%   0 / 0 / 0

Detailed routing ran twice. The first run was stopped when memory ran
short beside the slice's route and a netlist simulation. The second, on
six threads, reached 80% of the router's first pass with 12,372
violations after 45 minutes and 13.7 GB, and was stopped to give its
cores to the slice's ECO. The top's views come from the slice's
clock-tree database, not from the routed slice, so its balance and port
timing are estimates until the routed slice's views replace them, and
the next top pass starts from its tree with those views.

4 Tree on the routed slice's views (f4)
=======================================

The placement of f3 was taken through the tree again with the views of
the routed slice (s18), one corner a session. The slice's own latency
in the slow view is 269.7 ps (267.9 ps from the clock-tree database),
and the slice pins got one to three stages against a mean of 836.0 ps.
After the repair the HBM port paths still missed, now by less::

    final | ... | -28.257 | -1056.1 | -381.1 |   32 | u_slice_1/hbm_cmd_ready
    final | ... | 9341 hold buffers | -37.887 | -36049.512 | u_slice_0/hbm_cmd_ready

``hbm_cmd_ready`` misses setup and hold in the same flow session, so
neither repair can make room for the other there. Global routing of f4
without its repair used 25.3% of the tracks, again without overflow, in
20 minutes. Its detailed route was not started in this pass.
