.. ----------------------------------------------------------------------
.. t13-eco-f7.rst
.. Top f7 final stage, sign-off timing and ECO
.. ----------------------------------------------------------------------

==============================================
t13 Top f7: final stage, timing and ECO
==============================================

The routed top of t12 (variant f7) was taken through the final stage
with the routed f4 slice's views and GDS, and sign-off's extraction of
it was written with ``signoff run signoff/dcs.toml --only parasitics -D
variant=f7 -D slice_variant=f4`` (184 s, 3 of 3 items pass). Timing was
then read in OpenSTA with that extraction, the f4 views and the func
constraints, one corner a session, as sign-off reads it. The scripted
ECO (``flow/common/eco.tcl``) followed.

1 Timing on sign-off's extraction
=================================

The table below gives the worst path into or out of each port group.
Setup is read at SS, hold at FF, in picoseconds.

=====================  ==========  ==========
Pins                   Setup, SS   Hold, FF
=====================  ==========  ==========
``hbm_rd_data``        -32.9       +14.7
``hbm_rd_valid``       -27.2       +26.6
``hbm_rd_tag``         -26.9       +16.9
``hbm_cmd_ready``      +5.6        -13.4
``l2_req_valid``       -22.7       +14.2
``l2_rsp_ready``       -28.2       +11.5
``l2_req_data``        +88.2       -1.0
``hbm_cmd_valid``      +9.9        +143.2
``hbm_cmd_wdata``      +2.2        +107.8
=====================  ==========  ==========

The worst setup path is typical of the group::

    613.0 1348.5 v input external delay    (reference u_link_6 at 735.5 ps)
     22.1 1371.7 v hold32708/Y (BUFx2_ASAP7_75t_L)
     21.0 1392.7 v hold29847/Y (BUFx2_ASAP7_75t_L)
     21.5 1414.2 v hold23876/Y (BUFx2_ASAP7_75t_L)
     21.2 1435.4 v input1630/Y (BUFx2_ASAP7_75t_L)
     21.9 1457.3 v hold23877/Y (BUFx2_ASAP7_75t_L)
          1302.6 ^ u_slice_3/clk (dcs_slice)
    149.9 1424.5   library setup time
    -32.9   slack (VIOLATED)

At SS the slices' registers sit 40 ps before the port reference, which
is the mean of the top's registers, and at FF 73 ps after it. The trunk
to a slice pin is mostly wire (360 ps at SS, 310 at FF), while the link
stages' delay lines and trees are cells, so the HBM window moves by
113 ps between the corners (``doc/plan.rst`` section 9.6). The hold
buffers that the global route put on the HBM inputs take the rest of
the window at SS. Setup and hold cannot both be met at these ports by
delay on the data path, and the top's clock needs another layout.

Slew at SS: 24 pins over the 320 ps limit, all on the link stage's
drivers into the slices' ``codec_rsp_data`` pins (INVx1 into 32.8 fF of
pin load in the routed slice's view, 415.3 ps). The tree-stage views
that placement read had a fraction of that load.

2 ECO
=====

The first ECO try read the whole sign-off picture at three corners and
ran setup repair: 4,805 cells resized, 2,392 endpoints still short and
the worst slack unchanged at -31.9 ps on ``hbm_rd_data[50]``. Setup
repair is therefore left out at the top (``ECO_SETUP=0``), and the ECO
repairs slew and hold only::

    [INFO RSZ-0034] Found 51 slew violations.
    [INFO RSZ-0039] Resized 23 instances.
    [INFO RSZ-0038] Inserted 30 buffers in 31 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0981] eco: 62 cells new or resized
    [INFO FLW-0982] eco: 116 nets to route again, 116 of them on changed cells

With three corners in one session the port reference is a register
that is near the mean at every corner, not the one sign-off picks at
FF, so the ECO read -1.6 ps of hold where the single-corner session read
-13.4 ps at ``hbm_cmd_ready``. The hold at those ports is left open with
the window above.

The ECO's incremental route stopped in its first pass on a pin without
an access point, a link stage flip-flop's SE pin on a scan enable net
that the slew repair had rebuffered::

    [ERROR DRT-1231] Pin u_link_5/down_data\[147\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0987] eco: try 1 stopped at u_link_5/down_data\[147\]$_DFF_P_/SE; 221 nets around it lose their wires

The second try, with the wires around that pin freed, fell from 17,438
violations after its first pass to 525 and stayed there for its last
dozen passes (382 shorts, 66 end-of-line keep-outs, 62 spacing, mostly
on M1 and M2), and the router returned without an error::

    [INFO DRT-0199]   Number of violations = 525.

The script then filled the rows and wrote the database as if routed.
``eco_route.tcl`` now counts the violations in the router's report and
stops with ``FLW-0977`` when any are left; on this report it counts 525,
on the slice's clean f4_eco report none. The f7_eco database is not
used. Routing every net again from its guide, as on the slice, was not
tried for lack of time, and would not close the HBM window.

3 Flat timing
=============

``make flat-timing`` ran in func at SS and FF on the f7 netlist with
its sign-off extraction and the f4_eco slice's netlist with its own
(``FLAT_MODES=func``, not the ECO'd top). The table compares it with t11
(f6 on the f3 slice).

==============================  ==============  ==============
Figure                          t11             t13
==============================  ==============  ==============
setup, SS (ps)                  -121.5          -63.3
hold, FF (ps)                   -64.5           -18.5
hold, SS (ps)                   -71.1           +11.7
clk skew, SS / FF (ps)          186.6 / 151.9   147.1 / 120.7
slice to link, SS / FF (ps)     98.9 / 63.6     76.5 / 52.2
along the link chain, SS (ps)   97.8            66.0
==============================  ==============  ==============

The worst setup path runs from ``hbm3_rd_data[50]`` straight into
``u_slice_3/u_decode/r0_data[50]``, the slice's first register, through
ten BUFx2 in a row: five hold buffers of the top and five of the slice,
220 ps in all. Each level repaired hold at its own pin against its own
reference, and the top's reference moves against the slice's registers
with the corner, so the two repairs add up. Skew stays over the 100 ps
limit, between the top's scan lockup latches and a slice's register
file clock.

4 Scan shift
============

``make scan-shift`` on the routed netlists of f7 and the signed-off
slice f4_eco traced 64 chains of 1,773 to 1,774 flip-flops, each with
its two lockup latches, and shifted through all of them::

    FIGURE chains_passed 64 of 64
    SCAN-SHIFT PASS

The trace first stopped on the f7 netlist, which drives its
``scan_out`` ports through assign statements that ``scan_chains.py``
refused. The script now reads a one-bit assign as a join of two nets.

5 MBIST
=======

``make mbist-netlist`` on the same two netlists ran the clean March C-
and one planted fault in each macro through the TAP::

    MBIST-RUN 47        u_slice_7.u_regfile                           read 47        3.2 s  pass
    FIGURE macros_named 48 of 48
    MBIST-MACROS PASS

6 Not run
=========

The whole top sign-off run (DRC, LVS, bench, gatesim, coverage and
mutants with the rest) and flat timing on the ECO'd databases did not
run in this pass.
