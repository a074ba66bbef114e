.. ----------------------------------------------------------------------
.. t15-clock-f7.rst
.. Top clock plan ECO on the signed-off f7_eco
.. ----------------------------------------------------------------------

==============================================
t15 Top clock plan ECO on f7_eco (f7_clk)
==============================================

On the signed-off top f7_eco every register group behind a trunk tap
was early against the slice registers behind the same tap, and the
lockup latches set the block's earliest clock. The clock plan of
``doc/plan.rst`` section 9.8 (``make clock-plan-top``) was written from
f7_eco's arrivals at SS alone on sign-off's extraction with the f4_eco
slow view, applied by the scripted ECO as variant f7_clk, and every net
was routed again from its guides. Flow settings of 50b095b.

1 Plan
======

Each root's target is its slice pin's arrival plus the slice's mean
latency of 335.0 ps; one BUFx12 stage behind a root takes 22.4 ps at
SS::

    [INFO FLW-0965] clock_plan: clk_lockup_0 behind u_slice_0: 16 registers, mean 652.6 ps, target 732.9 ps, 4 stages
    [INFO FLW-0965] clock_plan: clk_cluster behind u_slice_0: 1163 registers, mean 680.3 ps, target 732.9 ps, 2 stages
    [INFO FLW-0965] clock_plan: clk_link_0 behind u_slice_0: 835 registers, mean 700.3 ps, target 732.9 ps, 1 stages
    [INFO FLW-0965] clock_plan: clk_link_7 behind u_slice_7: 625 registers, mean 668.3 ps, target 720.2 ps, 2 stages

The plan adds 45 buffers: four behind each lockup root, one or two
behind each link stage's root and two behind the cluster's.

2 ECO and route
===============

The ECO repaired slew and the top's own hold paths with the slices'
input pins left out (``ECO_HOLD_SKIP=dcs_slice``), since their windows
move with the top's port reference and are planned again on the routed
result::

    [INFO FLW-0991] eco: plan .../clock_plan.txt applied: ... 45 clock nets delayed
    [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0981] eco: 55 cells new or resized

Its first try stopped at the end, where OpenROAD has no ``reset_path``;
the exception on the slice pins is now taken off with
``unset_path_exceptions``. Every net was routed again from its guides
on four threads beside the slice's route (16,653, 2,108, 1,610, 48, 7,
5 and 0 violations; 2 h 28 min; 14.2 GB peak).

3 Arrivals
==========

Register arrivals of the top on sign-off's extraction of f7_clk, with
the f4_eco views, one corner a session (ps):

===========================  ===========  ===========  ===========  ===========
Group                        f7_eco SS    f7_clk SS    f7_eco FF    f7_clk FF
===========================  ===========  ===========  ===========  ===========
All 7,131 registers, range   635.0-750.5  680.0-774.9  423.2-513.2  458.2-528.4
All registers, mean          691.9        726.3        466.7        487.5
Lockup latches, mean         645.7        753.8        432.1        489.5
Link stages, range           636.4-750.5  680.0-774.9  431.6-513.2  458.2-528.4
Cluster, mean                680.3        725.3        459.0        486.2
===========================  ===========  ===========  ===========  ===========

The top's own spread fell from 115.5 to 94.9 ps at SS. Four stages
overshoot the lockup latches by about 20 ps at SS. The link stages'
own trees now bound the range at both ends (``u_link_3`` and
``u_link_7`` at 680 ps, ``u_link_4`` at 774.9 ps).

4 Flat timing with the slice f4_clk
===================================

``make flat-timing`` in the func mode at SS and FF, on the final
netlists and sign-off's extraction of f7_clk and of the slice f4_clk
(s24), eight slice copies::

    skew_clk_func_SS_ps          99.7    <=100  pass  u_slice_3/u_request/g_slot[1].data_q[233]$_DFF_P_/CLK to u_link_4/control_out_select[21]$_DFF_P_/CLK
    skew_clk_func_FF_ps          70.2    <=100  pass  u_slice_3/u_tracker/g_entry[57].set_q[11]$_DFF_P_/CLK to u_link_4/control_out_select[21]$_DFF_P_/CLK
    link_skew_slice_func_SS_ps   72.4     <=30  fail  worst of 14078: u_link_1/out_data[9]$_DFF_P_ to u_slice_1/u_tracker/c1_data[9]$_DFF_P_
    link_skew_chain_func_SS_ps   75.4     <=30  fail  worst of 9086: u_link_3/down_slice[0]$_SDFF_PN1_ to u_link_2/down_slice[0]$_SDFF_PN0_
    setup_wns_func_SS_ps        -38.2      >=0  fail
    hold_wns_func_FF_ps         -17.1      >=0  fail

The table compares them with t14 (link crossings as slice to link
stage, then along the link chain).

==============================  ==================  ==================
Figure                          f7_eco on f4_eco    f7_clk on f4_clk
==============================  ==================  ==================
Block skew, SS (ps)             149.3               99.7
Block skew, FF (ps)             121.6               70.2
Link crossings, SS (ps)         77.2, 67.1          72.4, 75.4
Link crossings, FF (ps)         52.7, 49.1          46.9, 51.1
Setup WNS, SS (ps)              -36.0               -38.2
Hold WNS, FF (ps)               -2.3                -17.1
==============================  ==================  ==================

The block's clock spread meets 100 ps at both corners in func, with
0.3 ps to spare at SS: the slice's earliest registers behind its
earliest pin and ``u_link_4``'s latest leaf set the two ends. The
slices' input pin windows have not been planned again after the top's
reference moved 34.4 ps later at SS and 20.8 ps at FF, so the HBM and L2
inputs miss setup at SS and hold at FF; that plan, and a route, come
next (``make window-top`` on f7_clk with the f4_clk views). The mbist,
shift and capture modes, which share the func clock tree, were not run.
Neither database is signed off.

5 Port window plan on f7_clk
============================

``make window-top`` was run on f7_clk with the f4_clk views (two base
sessions and 26 candidate sessions, one corner each). With the top's
reference 34.4 ps later at SS, the worst slice input pins read before
the plan (ps):

======================  ============  ============
Pins                    setup at SS   hold at FF
======================  ============  ============
``hbm_cmd_ready``       -34.0         +16.3
``l2_req_valid``        -24.3         +27.1
``l2_rsp_ready``        -23.2         +25.8
``hbm_rd_data``         -14.9         +22.4
``hbm_rd_valid``        -10.2         not among the worst
``hbm_rd_tag``          -9.8          +28.4
======================  ============  ============

The plan removes 4,122 hold buffers on 2,685 pins and swaps 24 input
buffers, and still leaves 16 pins short of its margins (10 ps of setup,
6 ps of hold)::

    # miss: u_slice_0/hbm_cmd_ready keeps -18.2 ps
    # miss: u_slice_3/l2_req_valid keeps -13.7 ps
    # miss: u_slice_3/l2_rsp_ready keeps -7.0 ps
    # 4122 hold buffers removed on 2685 pins; candidates {'swap:BUFx2_ASAP7_75t_SL': 1, 'swap:BUFx4f_ASAP7_75t_SL': 10, 'swap:BUFx6f_ASAP7_75t_L': 13}; 16 misses

All eight ``hbm_cmd_ready`` pins (-9.8 to -18.2 ps) and the L2 valid and
ready pins of slices 2, 3, 6 and 7 (-1.4 to -13.7 ps) miss. With the
top's registers clocked with the slices' registers, the top reads the
same narrow windows that flat timing reads (``doc/plan.rst`` section
9.7): the block skew and these port windows cannot both close by the
clock alone. The windows of those three pins must grow inside the slice
(its paths from the pins, or their capture registers' clocks). The plan
was not applied and f7_clk was not routed again.
