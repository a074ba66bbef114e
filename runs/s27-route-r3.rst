.. ----------------------------------------------------------------------
.. s27-route-r3.rst
.. Slice of RTL revision r3 to detailed route
.. ----------------------------------------------------------------------

=========================================
s27 Slice of RTL revision r3, routed
=========================================

The slice was synthesized and placed by the flow on the RTL of revision
r3 (``runs/b02-bench-r3.rst``) as variant r3b, on six threads, to see
what the revision costs before both levels are laid out again. Variant
r2chk is the RTL at 496ab50 synthesized the same way. A first variant,
r3a, carried only the request unit's change and placed at +4.3 ps.

1 Result
========

The table below compares the two at synthesis and placement. Timing is
the func mode (``constraints/dcs_slice_func.sdc``) at SS on placement
parasitics, from ``make timing-slice``.

============================  ==============  ==============
Figure                        r2chk           r3b
============================  ==============  ==============
cells at synthesis            68,047          69,946
flip-flops                    13,314          13,647
cell area at synthesis        9,107.4 um2     9,373.6 um2
request unit cells            2,613           3,615
tracker cells                 32,811          33,818
cells after placement                         69,978
utilization after placement                   54.1%
func setup WNS at SS                          +9.6 ps
hold WNS at SS, before CTS                    -8.2 ps
============================  ==============  ==============

The third request slot accounts for 321 of the 333 new flip-flops. The
worst func paths after placement run from the write encoder's
``read_copy`` registers to ``hbm_cmd_wdata`` and from the reset
synchronizer to ``hbm_cmd_valid``, as on f4; the new tracker and
request logic is not among the twenty worst. The flow's own constraints,
which leave ``scan_en`` free, read -7.8 ps at SE pins of the tracker's
engine registers, which sign-off holds still by case analysis.

The utilization is within the floorplan check's 50% to 58% and above
the 53.2% of f4, with the same outline.

2 Tree and route
================

The tree step and global route ran as on f4, on eight and ten threads.
The table below sets the figures beside f4's (s22). The repair figures
are the flow's own, with ``scan_en`` free, so its worst endpoints are
clock gates' SE pins, which sign-off holds still.

==============================  ==============  ==============
Figure                          f4 (s22)        r3b
==============================  ==============  ==============
hold buffers, tree step         6,346           5,914
hold buffers, global route      622             504
global route usage              47.2%           47.76%, no overflow
flow setup WNS after repair     n/a             -39.7 ps at SE pins
router violations by pass        clean (1 h 40   29,471 4,216 2,785
                                 min, 12          82 18 7 6 6 0
                                 threads)
==============================  ==============  ==============

The global router needed six extra iterations to clear its overflow.
The detailed router ran on ten threads, beside two CI runs, in 32.7
GB, and ended clean after nine passes; the route step took 220 minutes
from global route to its database::

    [INFO DRT-0199]   Number of violations = 0.

The final stage, the ECO rounds, sign-off and the top were not run on
r3.
