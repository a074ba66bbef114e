.. ----------------------------------------------------------------------
.. s30-signoff-r3.rst
.. Sign-off of the r3 slice (r3b_esw), and the top's windows on it
.. ----------------------------------------------------------------------

=====================================================================
s30 Sign-off of the r3 slice (r3b_esw), and the top's windows on it
=====================================================================

1 Slice sign-off
================

The slice r3b_esw is the second ECO of r3 (r3b_ec2, s29) with the six
flavour swaps of ``flow/dcs_slice/swap_plan_r3e.txt``, every wire kept,
taken through the final stage, sign-off's extraction, the abstract and
the three timing views (s29). Its whole run::

    signoff run signoff/dcs_slice.toml -D variant=r3b_esw -j 8 --record \
        --out build/signoff/dcs_slice_r3b_esw

    SIGNOFF PASS dcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 70 minutes on eight jobs (DRC 3,892 s into the run, mutants
last at 4,187 s). Its figures, written to ``runs/signoff.csv``:

========================  ==================================================================
Figure                    r3b_esw
========================  ==================================================================
Setup, func and mbist     +3.3 ps at SS, ``l2_rsp_ready`` to ``u_return_buffer/u_r4_gate/u_icg_split2_near2/ENA``
Output setup              +5.9 ps at SS, ``u_write_encoder/read_copy[0]`` to ``hbm_cmd_wdata[0]``
Hold                      +3.9 ps at FF, ``u_tracker/entry_owed[67]`` to a request slot's SI pin
Shift and capture setup   +3,172.9 ps at SS
Clock skew                87.4 ps
Port skew                 44.0 ps (limit 47.15 ps)
Clock slew                54.8 ps
Cell area                 12,051.7 um2
Power                     71.94 mW
Bench                     6,487 cycles, 984 read beats per 1,000 cycles
========================  ==================================================================

This is the first signed-off slice of revision r3.

2 The slice's mean latency
==========================

The slice's mean register latency at SS, read with sign-off's own
arrival function in a session built from the run's timing session, is
331.5 ps over 13,647 clock pins (333.6 ps on r3b_swp, t19). The top's
clock plan (``flow/dcs/clock_plan.tcl``) on the r3w top with the
r3b_esw views then puts 39 BUFx12 stages behind the top's roots, five
fewer than with 333.6 ps: one stage fewer behind the lockup roots of
slices 1, 2, 4, 5 and 6.

3 Window tables of the top on r3b_esw, with the clock plan
==========================================================

``flow/dcs/window.tcl`` now takes a clock plan's ``delay NET MASTER X
Y`` lines as a pre-edit (``WINDOW_PRE``, Makefile ``TOP_TRUNK_PLAN``),
put in as the ECO puts them, so that the window tables and the port
reference see the clock that the ECO will build without routing the
clock ECO first. On r3w, three stages behind ``clk_lockup_0`` moved its
latches' clock arrival at SS from 599.9 to 669.3 ps and four behind
``clk_lockup_3`` from 599.6 to 692.1 ps: 23.1 ps a stage against the
plan's estimate of 22.4 ps. The stages' new nets carry no extracted
wire, so the tables are estimates until the ECO is routed.

``make window-top TOP_VARIANT=r3w DCS_SLICE_VIEWS=.../r3b_esw
TOP_TRUNK_PLAN=.../clock_plan.txt`` (two base sessions and 40 candidate
sessions, three at a time):

- SS: 11,781 pins timed, 2,142 under 0 ps of setup, the worst -51.0 ps at
  ``u_slice_0/l2_rsp_ready``. Without the clock plan, on the same views,
  that pin reads -16.1 ps, ``u_slice_0/hbm_cmd_ready`` +0.8 ps and
  ``u_slice_0/hbm_rd_data[274]`` -16.0 ps: the plan moves the top's port
  reference, the mean of its registers, about 35 ps later at SS, as
  ``doc/plan.rst`` section 9.8 expects.
- FF: 11,837 pins timed, 2 under 0 ps of hold, the worst -12.0 ps at
  ``u_slice_4/hbm_cmd_ready``.

The candidate ``cut`` applies to none of the 22 candidate pins, whose
drivers are no hold buffers, so its tables are empty.
``scripts/port_window.py`` had stopped on the first empty table; it now
takes an empty candidate table only where the session's log ends with
its ``WINDOW`` line, and still fails on one without (seen on a table
with no log).

The plan's first rule removed every hold buffer that hold at FF could
spare: 7,730 on 2,918 pins, among them hundreds of link stage D pins
with over 700 ps of setup. The views carry each pin's longest path
alone, so the hold left after a removal is an estimate that flat timing
corrects (t17), and no flat tables of this layout exist. The rule now
removes buffers only from a pin that misses its setup margin, and only
until it meets it: 4,609 buffers on 2,345 pins.

4 The windows that the top cannot close
=======================================

After the removals and the best of the 20 candidates, the plan lists 15
misses: ``hbm_cmd_ready`` of all eight slices (-28.8 to -6.9 ps),
``l2_rsp_ready`` of slices 0 to 3 (-15.9 to -5.4 ps) and ``l2_req_valid``
of slices 0 to 2 (-9.6 to -3.5 ps). A pin's window, its setup slack at
SS plus its hold slack at FF, moves with an edit at the top only by the
edited path's SS delay less its FF delay, so it grows only as the top's
path gets faster. On the base tables it is negative at the first two
pins on every slice:

====================  ========================  ========================
Pin                   Top window (ps)           Slice's own window (ps)
====================  ========================  ========================
``hbm_cmd_ready``     -12.3 to -8.6             26.4 (15.1 + 11.3)
``l2_rsp_ready``      -11.8 to -2.9             8.8 (3.3 + 5.5)
``l2_req_valid``      +37.8 to +42.5            38.3 (10.2 + 28.1)
====================  ========================  ========================

The slice's own window is its latest register's setup slack at SS plus
its earliest register's hold slack at FF, at its own budgets, read on
r3b_esw's sign-off sessions. ``hbm_cmd_ready`` already passes the top
through one BUFx2 (21.4 ps at SS), so the slice must give that pin more
window first, and ``l2_rsp_ready`` too. The top's ECO with this plan was
therefore not made.

5 Window swaps in the slice
===========================

The slice's paths from the two pins, read in the same sessions:

- ``hbm_cmd_ready``: the latest paths run to ``u_write_encoder/read_copy``
  through ``place9972`` (BUFx5), one XNOR2x2 and one AND2x2 a bit, all
  LVT; the earliest (``slot_valid``, ``out_valid``, ``cmd_accept``) share
  only the input buffer and ``_4403_`` with them.
- ``l2_rsp_ready``: the latest paths run to the return buffer's clock gate
  enables and are SLVT throughout; the earliest runs to the register
  file ``g_bank[1]``'s ``we_in`` through two hold buffers and four cells
  that no late path uses.

27 swaps (``flow/dcs_slice/swap_plan_r3w.txt``): the 21 late
``hbm_cmd_ready`` cells to SLVT, and the six early ``l2_rsp_ready`` cells
one flavour slower. Timed in the sessions with the swaps applied:

====================  ====================  ====================
Pin                   r3b_esw (ps)          with the swaps (ps)
====================  ====================  ====================
``hbm_cmd_ready``     15.1 + 11.3 = 26.4    38.5 + 11.3 = 49.8
``l2_rsp_ready``      3.3 + 5.5 = 8.8       3.3 + 19.0 = 22.3
====================  ====================  ====================

The pre-edit's own check was seen to fail on a plan line whose net does
not exist (``delay no_such_net ...``: the session stops with "is not
'delay NET MASTER X Y' on an existing net"), and ``make window-cases``
shows ``port_window.py`` failing on an empty candidate table whose log
stops on an error (``tests/cases/window_empty``).

6 r3b_esx and the top's windows on it
=====================================

The 27 swaps were applied to r3b_esw with every wire kept
(``make eco-slice views-eco-slice SLICE_VARIANT=r3b_esw
SLICE_ECO_VARIANT=r3b_esx SLICE_SWAP_PLAN=flow/dcs_slice/swap_plan_r3w.txt``:
``swap: 27 cells swapped, no wire changed``), then the final stage, GDS,
sign-off's extraction, the abstract and the three timing views, one
corner a session. With ``make -j 3`` the flow's report and GDS steps ran
side by side and the GDS step found no DEF; run alone, both passed. The
abstract is the same as r3b_esw's, and the clock plan on the r3b_esx
view is the same 39 lines (the swaps touch no clock cell).

The window sessions on the r3b_esx views, with the same clock plan as a
pre-edit: 2,140 of 11,781 pins under 0 ps of setup at SS (worst
-50.9 ps at ``u_slice_0/hbm_rd_data[274]``), 2 under 0 ps of hold at FF
(worst -12.0 ps, ``u_slice_4/hbm_cmd_ready``). The windows of the three
pins, setup at SS plus hold at FF:

====================  ========================  ========================
Pin                   on r3b_esw (ps)           on r3b_esx (ps)
====================  ========================  ========================
``hbm_cmd_ready``     -12.3 to -8.6             +7.3 to +10.9
``l2_rsp_ready``      -11.8 to -2.9             +2.8 to +11.7
``l2_req_valid``      +37.8 to +42.5            +37.8 to +42.5
====================  ========================  ========================

The plan (removals where setup misses, then the best of 20 candidates):
4,609 hold buffers removed on 2,345 pins, 20 driver swaps and two
HB1xp67 cells, and 12 misses, estimated: ``hbm_cmd_ready`` of slices 0,
1, 2, 4 and 5 (-8.4 to -0.3 ps), ``l2_req_valid`` of slices 0 to 2
(-9.6 to -3.5 ps) and ``l2_rsp_ready`` of slices 0 to 3 (-15.2 to
-4.7 ps). At slices 0 to 3 the pins miss setup at SS with 20 to 55 ps of
hold left, and the fastest driver on offer is not fast enough; at
slices 4 and 5 ``hbm_cmd_ready`` misses hold by about 3 ps.

A trial put one BUFx12 stage on each of the trunk taps of slices 0 to 3
as a further pre-edit, since those slices' clock pins arrive 30 to
39 ps before those of slices 4 and 5. It gained nothing at slices 0 to
3 (``u_slice_0/hbm_cmd_ready`` -14.5 to -15.7 ps at SS) and cost slices
4 to 7 about 20 ps of setup: the port reference is the one register
nearest the registers' mean (``at_mean_arrival``), most of the top's
registers sit behind the taps of slices 0 to 3 (the cluster's 1,163 and
over half the link stages'), and the reference moved with them. A
second trial levelled all eight taps to within 15 ps (two stages at
slices 0 and 1, one at slices 2, 3, 6 and 7): the pins came out more
even but later against the reference, 2,392 pins under 0 ps of setup,
and the windows of slices 4 and 5 fell by about 17 ps, since the
stages now ahead of the reference take more at SS than at FF. Both
trials were dropped.

Sign-off of r3b_esx::

    signoff run signoff/dcs_slice.toml -D variant=r3b_esx -j 8 --record \
        --out build/signoff/dcs_slice_r3b_esx

    SIGNOFF PASS dcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.3 ps at SS (the same R4 gate enable from ``l2_rsp_ready``),
output setup +5.9 ps, hold +3.9 ps at FF, port skew 44.0 ps, clock skew
87.4 ps, cell area 12,051.7 um2, 71.94 mW: the figures of r3b_esw within
0.1 ps. r3b_esx is the slice that the top takes.

7 Top ECO r3w_cw
================

The ECO on r3w with the clock plan and this window plan
(``make eco-top TOP_VARIANT=r3w TOP_ECO_VARIANT=r3w_cw
DCS_SLICE_VIEWS=.../r3b_esx TOP_TRUNK_PLAN=.../clock_plan.txt
TOP_ECO_PLAN=.../window/plan.txt TOP_ECO_HOLD=1 TOP_ECO_SLEW=1000``)::

    [INFO FLW-0991] eco: plan ... applied: 4609 buffers removed,  20 cells swapped, 2 cells added, ... 39 nets buffered ahead of their loads
    [INFO FLW-0984] eco: 0 leaf clock nets split
    [INFO RSZ-0038] Inserted 8 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0981] eco: 77 cells new or resized
    [INFO FLW-0982] eco: 4407 nets to route again, 4407 of them on changed cells

Every net is then routed again from its guides on eight threads.

Routed from the guides on eight threads, the router ended clean after
seven passes (15,884, 2,110, 1,443, 33, 9, 9 and 0 violations) in
1 h 05 min, with a peak of 15.0 GB; the final stage and GDS on the
r3b_esx slice followed.

8 Sign-off run of the top r3w_cw
================================

::

    signoff run signoff/dcs.toml -D variant=r3w_cw -D slice_variant=r3b_esx -j 12 \
        --record --out build/signoff/dcs_r3w_cw

This is the first sign-off run of an r3 top. The kernel's OOM killer
stopped it at 17:15, after its IR check (2,473 s into the run, at
10.9 GB resident), while flat timing, the scan shift simulation's build
and an early sign-off run of the top ran beside it; DRC, routing, clocks,
sdc, constrained, exceptions, mutants, levels and goals did not end, and
the run wrote no verdict. The checks that ended, in their order:

- pass: lock, size, structure, placement, design, crossings, equiv, rtl,
  parasitics, corners, grid, coverage, bench (16 of 16), lvs, gatesim
  (24 of 24), macros, power;
- slack, 78 of 84 items: setup at SS in func and mbist -12.7 ps at
  ``u_slice_0/l2_rsp_ready`` from ``l20_rsp_ready``, 15 of 13,222
  endpoints, -72.3 ps in all; hold at FF in every mode -0.76 ps at
  ``u_slice_4/hbm_cmd_ready``, 2 endpoints, -0.9 ps in all;
- the checks that had not ended, run again alone after the rest
  (``--only drc,routing,clocks,sdc,constrained,exceptions,mutants,levels,goals``,
  out folder ``build/signoff/dcs_r3w_cw_rest``, fourteen jobs): DRC
  (3 of 3, 709 of 3,542 windows drawn), routing, clocks (32 of 32), sdc,
  constrained, exceptions, mutants and levels pass; goals errs only
  because a partial run measures no bench or area figure;
- electrical, 13 of 25 items: slew at every corner and mode on one net
  of the link stage of slice 7 (``u_link_7/_0922_``, an INVx3 in SLVT
  driving 16 BUFx6f of a fanout tree over about 130 um), 10 pins at SS
  with 403.6 ps against 320 ps. The ECO's slew repair had the same pins
  over the limit on r3w and did not mend them.

The 15 setup misses are the plan's 12 estimates (-15.2 to -0.3 ps) and
three more of a few tenths of a picosecond, among them
``hbm_rd_valid`` of slices 0 and 1 (-2.6 and -0.6 ps). The worst path
(``timing/func/SS/setup.rpt``) launches from the port reference,
``u_link_7/out_data[200]`` at 755.8 ps, behind slice 7's tap and the
clock plan's two stages there, which took 23.8 and 24.1 ps routed
against 22.4 planned. The data path at the top is only the input buffer
(BUFx12f in SLVT, 18.2 ps) and its wire (12.1 ps), and slice 0's clock
pin arrives at 343.7 ps, about 40 ps before slice 7's: the miss is the
skew between the taps against the register nearest the mean, which no
edit on the data path at the top closes.

9 Own checks on r3w_cw and r3b_esx
==================================

On the routed databases and final netlists of the top r3w_cw and the
slice r3b_esx:

- ``flow/check_chains.tcl``: the top's 64 chains hold 1,814 to 1,815
  flops (0.06%), 6,983 scan flops of its own and 128 lockup latches; the
  slice's 8 chains 1,705 to 1,706 flops, 13,645 scan flops: both pass.
- ``make mbist-netlist``: a clean run, then each of the 48 macros named
  through the TAP with a planted fault: MBIST-MACROS PASS, 48 of 48.
- ``make reset-x``: **RESET-X FAIL**, 426 checked cycles with an unknown
  control output: ``l2_rsp_valid`` of all eight slices is unknown from
  cycle 22, six cycles after the release, to the end. This is the first
  four-state reset simulation of r3 netlists.

A probe of the same simulation, with the slice 0 nets dumped from 14 to
24 ns, traced the unknown back: ``l2_rsp_valid`` is R4's valid flag ANDed
with the reset; R4 loads when the queue is not empty, and three
bits of the queue count (``u_return_buffer/queued[3]``, ``[5]`` and
``[7]``, all ``$_SDFF_PN0_`` flip-flops on an ungated clock leaf) are
still unknown at the end of reset. ``queued[3]``'s D input is
``AOI21(A1 = INV(QN), A2, B = OA21(1, 1, OA21(0, 1, QN)))``, with A2 at
1 in reset: it is 0 whichever value QN holds, but a four-state
simulator takes an unknown QN through both branches and keeps D
unknown. The synthesized netlist applies the synchronous reset through
gates that reconverge on the flop's own output, so the gate-level
simulation cannot see the reset that the circuit applies. The RTL resets
``queued`` directly, and the sign-off command's gatesim (24 of 24)
passes. At the end of reset 370 flip-flops whose names carry a
synchronous set or reset are unknown in slice 0; most of them (for
example ``u_tracker/c1_data``) are cleared by a condition other than
the reset, and the check was not extended to sort the rest. The probe's
scripts were not committed. The check stands as failed; a netlist
whose reset reaches these flops through a controlling gate is the
remedy, which needs the slice's synthesis and layout again.
- ``make scan-shift``: SCAN-SHIFT PASS, 64 of 64 chains shifted through
  the top and the eight slices.

The sign-off run's IR check also fails, 1 of 2 items: static drop on
VSS 2.0009% against 2% at slice 7 (1504.22, 123.633), with each slice
counted at the 71.94 mW of its own run (the r2 top read 1.94% on VSS
with slices of 70.4 mW, t11).

Flat timing (``make flat-timing FLAT_MODES=func``, both routed netlists
with sign-off's extraction of each, the func mode only; mbist, shift and
capture were not run):

==========================  ===========  ===========  ==========
Figure                      SS           FF           Limit
==========================  ===========  ===========  ==========
Setup WNS                   -29.2 ps     +105.8 ps    0
Setup TNS                   -1,696.0 ps  0            0
Hold WNS                    -33.0 ps     -34.9 ps     0
Hold TNS                    -1,175.8 ps  -3,987.8 ps  0
Block skew, ``clk``         156.7 ps     116.2 ps     100 ps
Link crossings, slice       98.8 ps      61.1 ps      30 ps
Link crossings, chain       57.2 ps      47.6 ps      30 ps
==========================  ===========  ===========  ==========

The block skew runs from a register of slice 0's request unit to slice
4's register file clock, the two ends of the 40 ps between the taps of
slices 0 and 4 that the r3 trunk was left with (t19); the r2 top read
91.2 ps at SS after its trunk plan (t16, t17). The flat session wrote no
per-endpoint report, so where the flat hold misses lie was not read.
