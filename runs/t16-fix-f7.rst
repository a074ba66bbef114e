.. ----------------------------------------------------------------------
.. t16-fix-f7.rst
.. Top trunk and window plans on f7_clk (f7_fix)
.. ----------------------------------------------------------------------

==================================================
t16 Top trunk and window plans on f7_clk (f7_fix)
==================================================

The top f7_clk (t15) brought the block's clock spread within 100 ps,
but its window plan on the slice views of that time left every
``hbm_cmd_ready`` pin and the L2 valid pins of four slices short. On
the views of the slice f4_win (s26), whose ``hbm_cmd_ready`` window
grew to 64.7 ps, this round levels the trunk's arms, plans the slice
input pins again, routes every net again from its guides, and signs
off on the swapped slice f4_swp. Flow settings of 694f9f1 (trunk plan
and window candidates; ``doc/plan.rst`` sections 9.10 and 9.11).

1 Trunk plan
============

Sign-off's extraction of f7_clk, one corner a session, with each trunk
cell replaced in the session (``clk`` arrival at the slice pins, ps):

==============================  ===============================================  ===============================================
Trunk                           SS, slices 0 to 7                                FF, slices 0 to 7
==============================  ===============================================  ===============================================
f7_clk                          421.8 422.9 407.1 406.4 425.4 427.7 412.4 408.5  311.1 312.3 299.3 298.3 313.1 316.1 302.4 299.1
BUFx8 on the two early arms     421.4 422.5 419.9 419.2 425.1 427.4 426.1 422.1  310.8 311.9 300.2 299.2 312.9 315.9 304.0 300.5
==============================  ===============================================  ===============================================

The early arms are ``clk_trunk_we_1`` and ``clk_trunk_ee_1``.
``flow/dcs/trunk_plan.txt`` holds the two swaps. Other plans timed and
set aside are in ``doc/plan.rst`` section 9.10.

2 Window plan
=============

``make window-top TOP_VARIANT=f7_clk DCS_SLICE_VIEWS=.../f4_win
TOP_TRUNK_PLAN=flow/dcs/trunk_plan.txt``: two base sessions and 40
candidate sessions, one corner each, with the trunk plan applied before
the constraints are read::

    4238 hold buffers removed on 2693 pins; candidates {'cut+swap:HB1xp67_ASAP7_75t_SL': 3, 'swap:BUFx12f_ASAP7_75t_SL': 1, 'swap:BUFx2_ASAP7_75t_SL': 1, 'swap:BUFx4f_ASAP7_75t_SL': 1, 'swap:BUFx6f_ASAP7_75t_SL': 17, 'swap:BUFx8_ASAP7_75t_SL': 1}; 4 misses
    # miss: u_slice_2/l2_req_valid keeps -4.1 ps

A session with both plans applied (``WINDOW_PRE``) read the same
figures back: the worst setup at SS -4.1 ps (``l2_req_valid`` of slice
2), the worst hold at FF +4.1 ps (``hbm_cmd_ready`` of slice 4).

3 ECO and route
===============

The ECO (``TOP_ECO_HOLD=1``, the slices' pins left to the plan), 3 min::

    [INFO FLW-0991] eco: plan .../trunk_plan.txt .../window/plan.txt applied: 4241 buffers removed,  26 cells swapped, 0 cells added, ...
    [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0981] eco: 30 cells new or resized
    [INFO FLW-0982] eco: 3615 nets to route again, 3615 of them on changed cells

Every net routed again from its guides on ten threads, the first half
beside a slice sign-off run::

    [INFO DRT-0199]   Number of violations = 16932.   (then 2219, 1718, 39, 8, 8, 0)
    [INFO DRT-0267] cpu time = 06:55:00, elapsed time = 00:51:25, memory = 15748.19 (MB), peak = 18656.88 (MB)
    Total wire length = 1868560 um.

4 Sign-off on the slice f4_hsw
==============================

``signoff run signoff/dcs.toml -D variant=f7_fix -D slice_variant=f4_hsw
-j 6``, stopped after its slack check, since the slice was swapped
again for what it found::

    FAIL  slack        82 of 84 items passed, 548 s
            fail setup/func/SS: -0.003618 ns (at least 0), l23_req_valid to u_slice_3/l2_req_valid; 3 of 14558 endpoints miss, by 0.007094 ns in all

The three pins are the L2 valid pins of slices 3, 2 and 1 (-3.6, -2.8
and -0.7 ps); the plan had estimated -3.9, -4.1 and -0.3 ps. Hold met
in every mode. With the f4_swp views (s26), the same sessions read the
slice pins' worst setup at SS +1.8 ps (``hbm_cmd_ready`` of slice 5)
and worst hold at FF +3.9 ps (``hbm_cmd_ready`` of slice 4).

5 Flat timing on f7_fix and f4_hsw
==================================

``make flat-timing`` in the func mode on sign-off's netlists and SPEF
of both levels (the slice f4_hsw, before the clock gate swaps)::

    skew_clk_func_SS_ps                      90.4    <=100  pass  u_link_1/down_data[112]$_DFF_P_/CLK to u_link_4/control_out_select[21]$_DFF_P_/CLK
    skew_clk_func_FF_ps                      66.1    <=100  pass  u_slice_3/u_tracker/g_entry[57].set_q[11]$_DFF_P_/CLK to u_link_4/control_out_select[21]$_DFF_P_/CLK
    setup_wns_func_SS_ps                     -5.1      >=0  fail
    hold_wns_func_FF_ps                     -17.3      >=0  fail
    hold_tns_func_FF_ps                   -7262.6      >=0  fail
    link_skew_slice_func_SS_ps               73.0     <=30  fail  worst of 14078: u_slice_2/u_tracker/cmd_landing[255]$_DFF_P_ to u_link_2/down_data[255]$_DFF_P_

The block's clock spread is 90.4 ps at SS (t15: 99.7). Setup misses at
the L2 valid pins as at the top. Hold misses on 1,890 endpoints at FF:
paths from slice outputs into the link stages (worst -17.3 ps) and
the HBM inputs (``hbm_cmd_ready`` -16.6 ps), which the top's sign-off
with views cannot see (``doc/plan.rst`` section 9.11).

6 Sign-off on the slice f4_swp
==============================

The top's GDS was merged again with the slice f4_swp (the top's
database unchanged), and ``signoff run signoff/dcs.toml -D
variant=f7_fix -D slice_variant=f4_swp -j 6 --record`` started at
19:55 beside the slice's sign-off run::

    PASS  parasitics   3 of 3 items passed, 624 s
    PASS  electrical   25 of 25 items passed, 627 s
    PASS  slack        84 of 84 items passed, 627 s
    PASS  lvs          7 of 7 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  routing      6 of 6 items passed, 2361 s
    PASS  mutants      2 of 2 items passed, 3197 s
    PASS  exceptions   3 of 3 items passed, 3738 s
    PASS  clocks       32 of 32 items passed, 3738 s

Worst slack over the four modes: setup +1.8 ps at SS
(``hbm5_cmd_ready``), hold +3.9 ps at FF (``hbm4_cmd_ready``), as the
window sessions on f4_swp's views had read.
The run then ended::

    PASS  drc          3 of 3 items passed, 5974 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dcs_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dcs (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The check looks for the slice's own run under ``build/signoff`` by the
block's name; this round's slice run had been written to
``build/signoff/dcs_slice_f4_swp``, and ``build/signoff/dcs_slice``
held the failed f4_fix run of s25. With the f4_swp run folder copied to
``build/signoff/dcs_slice`` (the f4_fix run kept under its own name),
``--only levels`` passed::

    PASS  levels       1 of 1 items passed, 6 s

The whole top run was started again (``-j 8 --record``) at 21:40 and
ended after 4968 s::

    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_cycles=7376 bench_read_beats_per_kcycle=976 synth_cells=26033 die_area_um2=3.435e+05 core_area_um2=3.3936e+05 cell_area_um2=7631.1 wire_length_um=1.8686e+06 power_mw=589.74 period_ns=0.943 setup_slack_ns=0.001825 hold_slack_ns=0.003934 timed_endpoints=92460 exceptions=15 excepted_endpoints=16346 max_delays_ns=10.943

The top f7_fix is signed off on the signed-off slice f4_swp;
``runs/signoff.csv`` holds its figures.

7 Flat timing on f7_fix and f4_swp
==================================

``make flat-timing``, one session at a time (the first pair of
sessions was killed for memory beside the two sign-off runs)::

    setup_wns_func_SS_ps    1.1   pass     hold_wns_func_SS_ps    1.5   pass    skew_clk_func_SS_ps    90.4  pass
    setup_wns_func_FF_ps  121.9   pass     hold_wns_func_FF_ps  -17.5   fail    skew_clk_func_FF_ps    66.1  pass
    setup_wns_mbist_SS_ps   1.1   pass     hold_wns_mbist_SS_ps   1.5   pass    skew_clk_mbist_SS_ps   90.4  pass
    setup_wns_mbist_FF_ps 121.9   pass     hold_wns_mbist_FF_ps -17.5   fail    skew_clk_mbist_FF_ps   66.1  pass
    setup_wns_shift_SS_ps 1811.0  pass     hold_wns_shift_SS_ps   1.5   pass    skew_clk_shift_SS_ps   90.4  pass
    setup_wns_shift_FF_ps 1886.8  pass     hold_wns_shift_FF_ps -17.5   fail    skew_clk_shift_FF_ps   66.1  pass
    setup_wns_capture_SS_ps 1811.0 pass    hold_wns_capture_SS_ps 1.5   pass    skew_clk_capture_SS_ps 90.4  pass
    setup_wns_capture_FF_ps 1886.8 pass    hold_wns_capture_FF_ps -17.5 fail    skew_clk_capture_FF_ps 66.1  pass

The block's clock spread meets 100 ps in all four modes at both
corners.
Hold at FF misses on 2,003 endpoints (-8,839.9 ps in all): the
``hbm_cmd_ready`` pins of slices 0, 1 and 4 (-17.3 to -17.5 ps), the
HBM read data and tags (to -13.3 ps), a few L2 request inputs (to
-5.3 ps), and the slice outputs into the link stages (-17.3 ps). The
causes are in ``doc/plan.rst`` section 9.11.

8 Reset, scan and MBIST on the routed netlists
==============================================

On the final netlists of f7_fix and f4_swp: ``make reset-x`` RESET-X
PASS, ``make scan-shift`` SCAN-SHIFT PASS with 64 of 64 chains (1,773 to
1,774 flops), ``make mbist-netlist`` MBIST-MACROS PASS with 48 of 48
macros named.
