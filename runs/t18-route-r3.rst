.. ----------------------------------------------------------------------
.. t18-route-r3.rst
.. Top of RTL revision r3 to detailed route
.. ----------------------------------------------------------------------

=========================================
t18 Top of RTL revision r3, routed
=========================================

The top was synthesized on the RTL of revision r3 and built on the
views of the routed r3 slice r3b (s28), first as variant r3 with the
flow as it stood, then as variant r3w with the changes below. Threads:
four for synthesis, seven (r3) and four (r3w) up to the tree and
global route, six for r3w's second global route, nine for its detailed
route and six for its final stage.

1 Synthesis
===========

Synthesis gave 25,720 cells for the top's own logic (t04: 25,997; the
limit is 28,000), with the eight slices as black boxes.

2 Tree step: the hold repair's buffer limit
===========================================

The tree step stopped in its hold repair (``flow/dcs/clock.tcl``)::

    [INFO RSZ-0046] Found 3277 endpoints with hold violations.
    final |  0 | 10302 | ... | -28.526 | -271.026 | u_slice_0/hbm_cmd_ready
    [ERROR RSZ-0060] Max buffer count reached.

Total negative hold slack fell from -56.8 ns to -271 ps after about
9,840 buffers and then stayed there, at the slices' ``hbm_cmd_ready``
pins, while the repair added a buffer a pass until its limit. These
pins' windows are the ones that flat timing already found shorter than
a delay cell (``doc/plan.rst`` section 9.12). With them left out by a
hold false path in that session only, the repair stopped the same way
at ``l2_rsp_ready`` (-7.9 ps), and with both left out at one link stage
scan input (-3.6 ps, then -0.7 ps on r3w). The step now leaves both
pin sets to the window plan of the routed top and takes the buffer
limit as the end of the repair, not of the stage (warning FLW-0970).
The routed top's ECO repairs hold on sign-off's extraction.

On placement parasitics at SS, the tree put the top's register groups
at means of 644 to 692 ps, each spread over at most 51.9 ps, and the
slices' clock pins at 397.1 to 400.8 ps.

3 Global route: the cluster fence
=================================

Variant r3 overflowed in global route. After 30 extra iterations the
router took the non-default rule off one clock net and began 30 more,
and then another; it was stopped after 72 minutes. Its congestion
reports placed nearly every overflow in the cluster at the west end:
2,243 of 2,301 markers lay within 100 um of it, where the codec's wide
gather and scatter nets meet. The placed cells there, read from the
tree step's database in 20 um squares, filled 98.6% of the densest
square (the codec and the first link stage) and 72% and 65% of two
more, against a placement density target of 50%; the cluster fence was
60 um wide.

Variant r3w widens the fence to 90 um (``flow/dcs/setup.tcl``,
``doc/plan.rst`` section 7.1). Its densest square holds 52.3%, and global
route ended without overflow after five extra iterations::

    Total         12142998       3234687           26.64%             0 /  0 /  0

The repair after global routing (``flow/dcs/route.tcl``) first stayed
at -23.5 ps at ``u_link_3/status_out_refused[12]`` while it added a
buffer a pass; it is now capped at 1,000 passes, and in the run that
followed it met its 10 ps margin with 752 buffers. The flow's own
reading on the global route, with both corners loaded, was hold -9.8 ps
at the window pins that the repair leaves out and setup -77.5 ps.

==========================================  ==============  ==============
Figure                                      r3              r3w
==========================================  ==============  ==============
cluster fence width                         60 um           90 um
densest 20 um square, after the tree        98.6%           52.3%
hold buffers, tree step                     10,302 (limit)  10,288 (limit)
global route                                overflow, stopped  no overflow, 26.64%
hold buffers, global route                  -               752
==========================================  ==============  ==============

4 Detailed route and final stage
================================

The detailed route of r3w ran from its global route on nine threads,
beside the slice's sign-off run, and ended clean after eight passes in
1 h 31 min, with a peak of 17.1 GB::

    15451 1943 1353 32 4 3 3 0
    [INFO DRT-0199]   Number of violations = 0.

A first start on four threads, beside the slice's incremental ECO route
(30 GB), was stopped in its first pass under a 14 GB memory limit, set
so that the two could not exhaust the machine's 47 GB together.

The final stage (``do-finish``, ``do-gds``) took the views and the GDS
of the swapped slice r3b_swp (s28), whose abstract equals r3b's.
It wrote the final database and the merged GDS in 22 minutes on six
threads.

Not run on r3w: the scripted ECO rounds (the window plan of the slices'
input pins, the trunk and clock plans), the sign-off command, flat
timing and the own checks.
