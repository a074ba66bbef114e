.. ----------------------------------------------------------------------
.. s26-swap-f4.rst
.. Slice input plan v2 routed (f4_win) and flavour swaps (f4_swp)
.. ----------------------------------------------------------------------

===========================================================
s26 Slice input plan v2 (f4_win) and flavour swaps (f4_swp)
===========================================================

The second slice input plan of s25 (``flow/dcs_slice/port_plan.txt``,
``doc/plan.rst`` section 9.9) was applied by the scripted ECO on f4_clk
as variant f4_win, and its full route had been stopped at the end of
s25. This round routes it, reads its windows, signs it off, and mends
what the sign-off run and the top's run found by swapping cells for
their twins in another threshold flavour, with every wire kept
(``flow/common/swap.tcl``, variant f4_swp). Flow settings of 694f9f1
and its successors named below.

1 Route
=======

Every net routed again from its guides on 14 threads with nothing
beside it (``SLICE_ECO_ROUTE_ALL=1``)::

    [INFO DRT-0199]   Number of violations = 28151.   (then 3816, 2647, 64, 4, 2, 2, 0)
    [INFO DRT-0267] cpu time = 24:07:53, elapsed time = 01:56:20, memory = 28287.55 (MB), peak = 33009.26 (MB)
    Total wire length = 810670 um.

2 Windows of the three inputs
=============================

Sign-off's extraction of f4_win (``--only parasitics``), one corner a
session at the slice's own budgets with 5% derates (ps)::

    === hbm_cmd_ready max   u_write_encoder/out_valid$_SDFF_PN0_/D                  53.6
    === l2_req_valid max    u_request/g_slot[1].u_gate/u_icg_split15/ENA            13.7
    === l2_rsp_ready max    u_return_buffer/u_r4_gate/u_icg_split4/ENA              21.5
    === hbm_cmd_ready min   u_write_encoder/read_copy[9]$_SDFF_PN0_/D               11.1
    === l2_req_valid min    u_request/fresh$_SDFF_PN0_/D                            22.1
    === l2_rsp_ready min    u_return_buffer/queued[1]$_SDFF_PN0_/D                  19.8

``hbm_cmd_ready``'s window grew from 39.3 ps (f4_clk) to 64.7 ps, on the
setup side. ``l2_req_valid`` lost 5.4 ps of setup against f4_clk.

3 Sign-off of f4_win
====================

``signoff run signoff/dcs_slice.toml -D variant=f4_win -j 6``, stopped
after its slack check had failed, since the fix below makes a new
variant::

    FAIL  slack        68 of 72 items passed, 597 s

The four items are hold at FF in the four modes, all on one path::

    Startpoint: codec_rsp_data[56] (input port clocked by clk)
    Endpoint: u_tracker/c1_data[56]$_SDFF_PP0_
         1    0.5336    0.0044    0.0099    0.1962 v hold15856/Y (BUFx2_ASAP7_75t_L)
         2    5.1096    0.0162    0.0137    0.2098 v input329/Y (BUFx2_ASAP7_75t_L)
         1    0.7155    0.0055    0.0145    0.2243 v u_tracker/_49120_/Y (AND2x2_ASAP7_75t_L)
                                           -0.0039   slack (VIOLATED)

The reroute moved this path, as it did in f4_fix (-2.4 ps); f4_clk had
+3.1 ps.

4 Flavour swaps
===============

ASAP7 draws a cell alike in its R, L and SL flavours, so a swap keeps
every wire. ``flow/common/swap.tcl`` checks each swap's outline, site
and pin shapes and stops on any difference; on a swap of a BUFx2 for a
BUFx4 (``tests/cases/swap_other_outline.txt``) it stopped::

    [ERROR FLW-0923] swap: BUFx4_ASAP7_75t_R is not drawn as BUFx2_ASAP7_75t_L is, so hold15856 would need new wires

The plan (``flow/dcs_slice/swap_plan.txt``) was timed first in a session
on sign-off's extraction of f4_win with its 5% derates, with the cells
replaced (ps):

====================================================  ============  ============
Change                                                Before        After
====================================================  ============  ============
R flavour on the three cells: hold at FF, the path    -3.86         +4.01
same: worst setup from ``codec_rsp_data[56]`` at SS   364.3         346.1
L flavour on four request slot clock gates:
``l2_req_valid`` worst setup at SS                    13.7          26.3
same: the slice's worst setup at SS, hold at FF       8.3, 4.0      8.3, 4.0
====================================================  ============  ============

The four clock gates' registers (80) are clocked 7.3 ps earlier at SS
and 2.6 ps at FF in the L flavour; the worst path into them starts at
``l2_req_data[81]`` with 180.1 ps of setup. The clock gates were added
to the plan after the top's sign-off run on the first three swaps
(variant f4_hsw) missed setup at three ``l2_req_valid`` pins (t16).

The swaps made variant f4_swp in a few minutes (swap, final report,
GDS)::

    [INFO FLW-0925] swap: u_request/g_slot\[1\].u_gate/u_icg_split15 ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L
    [INFO FLW-0927] swap: 7 cells swapped, no wire changed

5 Sign-off of f4_swp
====================

``signoff run signoff/dcs_slice.toml -D variant=f4_swp -j 5 --record``
(2,330 s, beside the top's routing and sign-off)::

    PASS  lvs          7 of 7 items passed, 152 s
    PASS  slack        72 of 72 items passed, 1075 s
    PASS  routing      6 of 6 items passed, 1734 s
    PASS  gatesim      24 of 24 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  mutants      2 of 2 items passed, 2328 s
    SIGNOFF PASS dcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=11736 wire_length_um=8.1067e+05 power_mw=70.446 period_ns=0.943 setup_slack_ns=0.008423 hold_slack_ns=0.003994 ...

Setup +8.4 ps at SS (s23: +3.0 ps), hold +4.0 ps at FF (s23: +6.0 ps).
The slice f4_swp is signed off; ``runs/signoff.csv`` holds its figures.
An earlier whole run of the three-swap variant f4_hsw passed every
check up to its routing check (slack 72 of 72, hold +4.0 ps) before it
was stopped for f4_swp.

6 Reset, scan and MBIST on the routed netlist
=============================================

The simulation cell library now also takes the kit's R models and, for
Icarus, L and SL clock gates built on the R model
(``tests/sim/asap7_icg_flavours.v``), since the swaps put both in the
netlist. ``make reset-x`` on the final netlists of f4_swp and the top
f7_fix::

    FIGURE slice 7 l2_req_ready rose 388 cycles after the release
    RESET-X PASS
