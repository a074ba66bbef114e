.. ----------------------------------------------------------------------
.. t12-route-f7.rst
.. Top on the new clock distribution, variant f7
.. ----------------------------------------------------------------------

==================================================
t12 Top on the new clock distribution (f7)
==================================================

Variant f7 takes t11's floorplan (f6, up to its I/O placement) and
builds global placement, the tree and global routing again with the
changes of this pass: the symmetric BUFx24 trunk to one tap a slice with
the slice pin on its tap and a five-stage delay line behind it
(doc/plan.rst section 9), tie cells split again after placement, slew
and load repaired on the global route ahead of hold, and the repair's
20% margins. The slice views are those of the rebuilt slice's tree stage
(f4cts, from s22's ``4_cts.odb``); their LEF equals f3's pin for pin.

The first build (kept as f7a) gave the trunk a rule of 0.064 um wires.
Review finding DR-43 showed that width is not allowed on M6 and M7, so
the tree step and global route were run again with 0.032 um wires at
twice the spacing (f7). The figures below come from one corner a session
with the functional constraints on the global route.

==========================================  ==========  ==========  ==========
Figure                                      f6 (t11)    f7a         f7
==========================================  ==========  ==========  ==========
top registers' mean, SS (ps)                784.6       655.3       736.1
top registers' spread, SS (ps)              206.7       119.1       125.9
slice pins, SS (ps)                         444-554     339-362     413-448
spread with the slice views, SS (ps)        225.5       151.0       157.2
spread with the slice views, FF (ps)        179.4       -           128.7
worst clock pin slew, SS (ps)               175.7       68.5        68.5
HBM input setup, SS (ps)                    -138.0      -35.9       -58.1
HBM input hold, SS / FF (ps)                -29.9/-30.8 +64.6/+8.5  +35.3/-12.0
HBM output setup, SS (ps)                   -2.2        +0.8        -1.4
HBM output hold, SS (ps)                    -           +190.2      +178.8
==========================================  ==========  ==========  ==========

The f6 column is t11's global route read with the same script on the f3
views, so its slice part differs. The narrower trunk wire costs 81 ps
of insertion at SS against f7a, and the input window, which the sum of
setup and hold at the slices' HBM pins measures, falls from +28.7 to
-22.8 ps at SS. The worst input setup path enters ``u_slice_6`` at
``hbm_rd_data[121]``. The spread with the slice views, 157.2 ps at SS,
is over the specification's 100 ps, and 117 ps of it is the tree-stage
view's own spread (258.3 to 375.0 ps); review finding DR-41 gives the
terms.

Detailed routing of f7 (the 0.032 um trunk rule) ran 70 minutes on
seven threads in 16.5 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

The final stage with the routed f4 views, the ECO and the sign-off
checks of the top have not run on f7.
