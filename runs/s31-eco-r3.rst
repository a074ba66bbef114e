.. ----------------------------------------------------------------------
.. s31-eco-r3.rst
.. Second ECO of the r3 pair: reset gates and hbm_cmd_ready hold in the
.. slice, slice clock pin delays, one slew net and M7 straps at the top
.. ----------------------------------------------------------------------

=====================================================================
s31 Second ECO of the r3 pair (r3b_esr, r3w_c2)
=====================================================================

The first whole sign-off run of the r3 top (r3w_cw on r3b_esx, s30)
failed on slack, slew and IR, and the four-state reset simulation of
the r3 netlists failed. This round reads the causes on sign-off's own
data and mends each with a scripted ECO: one on the slice, one on the
top, each routing only the nets it touches.

1 Per-pin slacks of the slices at the top
=========================================

Timing sessions built from the r3w_cw sign-off run's own session
scripts (its libraries, database, SPEF and constraints, one corner a
session) read each slice pin's slack: setup at SS, hold at FF, the worst
path through the pin. Per slice, the tightest pins:

=====  ==================  ============================  ===================  ==================
Slice  Clock pin at SS     Input setup at SS (worst)     Input hold at FF     Output hold at FF
=====  ==================  ============================  ===================  ==================
0      343.7 to 388.7 ps   -12.7 ps ``l2_rsp_ready``     21.2 ps              7.5 ps
1      344.9 to 390.0 ps   -10.0 ps ``l2_rsp_ready``     19.8 ps              16.8 ps
2      352.0 to 397.8 ps   -4.8 ps ``l2_rsp_ready``      13.3 ps              23.4 ps
3      352.1 to 397.8 ps   -2.9 ps ``l2_rsp_ready``      13.3 ps              18.1 ps
4      380.7 to 429.0 ps   +0.8 ps ``hbm_cmd_ready``     -0.8 ps              21.8 ps
5      380.2 to 428.7 ps   -0.4 ps ``hbm_cmd_ready``     -0.1 ps              15.2 ps
6      365.9 to 412.7 ps   +4.4 ps ``l2_rsp_ready``      5.0 ps               5.4 ps
7      361.8 to 408.0 ps   +3.6 ps ``l2_rsp_ready``      6.9 ps               19.4 ps
=====  ==================  ============================  ===================  ==================

The clock pin columns give the early and late arrival. The tightest
input hold is ``hbm_cmd_ready`` on every slice; the outputs keep 28 to
70 ps of setup at SS. The top's mean register arrival at SS is 712.0 ps,
with the port reference on ``u_link_7/out_data[200]`` (755.8 ps late).

Slices 0 to 3 miss setup with hold to spare: their clocks arrive early.
Slices 4 and 5 have no window at ``hbm_cmd_ready`` (setup plus hold 0.0
and -0.5 ps), since the s30 window plan put an HB1xp67 ahead of each for
hold; every other pin of theirs keeps 7 ps of setup and 11 ps of hold.
Wire delay on the trunk is the same at SS and FF (51.8 and 50.8 ps from
``clk_trunk`` to ``clk_trunk_e_1``), while a BUFx12 stage on the link
lines reads 23.4 ps at SS and 12.6 ps at FF: a clock stage widens a
pin's window by the difference, and a data delay cell narrows it by
its own (HB1xp67 in SL: 22.3 and 11.0 ps).

2 The slice's hold arc at hbm_cmd_ready
=======================================

In a session on r3b_esx's sign-off extraction at FF, the earliest paths
from ``hbm_cmd_ready`` run through ``u_write_encoder/_4403_`` to
``slot_valid[1]`` (11.3 ps), ``slot_valid[0]`` (12.8), ``out_valid``
(14.4), ``cmd_accept`` (15.6) and ``read_pointer`` (18.6); the
setup-critical ``read_copy`` registers behind ``place9972`` on the same
net hold 26.7 ps and more. At SS, the paths through the three other
loads of that net keep 68.8 to 80.8 ps of setup. One HB1xp67 in L ahead
of each of those loads (``flow/dcs_slice/window_plan_r3.txt``) delays
those paths alone.

3 RESET-X: reset on a controlling gate
======================================

The netlists of s30 failed RESET-X: ``u_return_buffer/queued`` bits 3, 5
and 7 take their synchronous reset through gates that reconverge on the
register's own output, so that in reset D is 0 for either value of the
output and unknown to a four-state simulator. An AND2 ahead of each of
the three D pins, its other input on the return buffer's buffered
synchronous reset (``net10401``), makes the reset controlling
(``flow/dcs_slice/reset_plan_r3.txt``); the D paths have 103 to 143 ps
of setup at SS. With the three gates patched into the r3b_esx netlist
as text, ``make reset-x`` on it and the r3w_cw top ends RESET-X PASS.
The ECO's plan line is new: ``gate PIN MASTER NET`` in
``flow/common/eco.tcl``.

4 Slice ECO r3b_esr
===================

``make eco-slice views-eco-slice`` on r3b_esx with both plans, no setup,
hold or slew repair (``SLICE_ECO_SETUP=0``, ``SLICE_ECO_HOLD=0``,
``SLICE_ECO_SLEW_MARGIN=0``) and only the touched nets routed again
(``SLICE_ECO_ROUTE_ALL=0``): 6 cells new, 11 nets. The first route try
stopped on a pin without an access point
(``u_return_buffer/g_bank[0].hold[144]/SE``, far from the new cells);
its retry, which frees the nets around that pin, read 29,505 violations
after the first pass, as many as a route of every net from its guides
(s29), since the stopped try had already taken every net's wires. It
was stopped, and the route was made again from the ECO database with
that pin named ahead (``SLICE_ECO_ROUTE_PINS``, 152 nets freed).

That second start read 1,758 violations after its first pass, 4,389
during the next and 3,852 after it, at about 40 minutes a pass on ten
threads and 30 GB: it did not converge, and it was stopped. The
variant r3b_esr has no layout.

In its place, r3b_esh is r3b_esx with the ten gates on the same early
paths swapped to the R flavour, every wire kept
(``flow/dcs_slice/swap_plan_r3h.txt``: ``_8430_``, ``_8431_``,
``_4404_``, ``_4405_``, ``_4406_``, ``_8437_``, ``_8438_``,
``hold17000``, ``_8435_`` and ``_8436_`` of ``u_write_encoder``; their
outputs keep 68.8 to 80.8 ps of setup at SS). It went through the final
stage, sign-off's extraction and the three views. Its whole run::

    signoff run signoff/dcs_slice.toml -D variant=r3b_esh -j 6 --record \
        --out build/signoff/dcs_slice_r3b_esh

    SIGNOFF PASS dcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.3 ps at SS, hold +3.9 ps at FF (``setup_slack_ns``
0.003275, ``hold_slack_ns`` 0.003888), slack 72 of 72 items,
electrical 25 of 25, clocks 20 of 20, DRC and LVS, 71.94 mW, bench
6,487 cycles with 984 read beats per 1,000 cycles, in about 80
minutes on six jobs beside the other runs. The chains of its routed database trace
(eight of 1,705 to 1,706 flops).

5 Top ECO r3w_c2
================

``flow/dcs/eco_plan_r3.txt`` on the routed r3w_cw:

- one BUFx12 in L ahead of the clock pins of slices 0 to 3, beside the
  trunk taps, which delays each slice and not its link stage;
- the HB1xp67 ahead of ``hbm_cmd_ready`` of slices 4 and 5 swapped to a
  BUFx2 in SL, about half its delay, since the slice's new hold arc gives
  every slice's pin about 11 ps more hold;
- a BUFx12f in SL at the centre of the 16 loads of ``u_link_7/_0922_``
  (slew 403.6 ps at SS in s30), which the INVx3 then drives alone.

The ECO's own repair added two slew buffers and three hold buffers (on
scan-in pins of link stages, hold 4.1 ps against its 5 ps margin): 12
cells new or resized, 24 nets, routed alone (``TOP_ECO_ROUTE_ALL=0``):
clean after five passes in 53 minutes on eight threads, 15.3 GB. The
route script's file was edited while that run read it; the run placed
its fillers and wrote its database, then stopped on a broken line, so
``global_connect`` and ``check_placement`` were run again on the
written database in a session of their own.

Sessions on r3w_c2's own sign-off extraction (``signoff run --only
parasitics``) read the slices' clock pins at SS from 361.8 ps (slice 7)
to 380.7 ps (slice 4) early, slices 0 to 3 now at 367.4 to 375.3 ps,
and the mean register arrival at 708.0 ps. With the r3b_esx views,
setup at SS is +6.6 ps or more at every slice pin (``hbm_cmd_ready`` of
slice 5), and hold at FF misses only at ``hbm_cmd_ready`` of slices 2
to 5 (-3.9 to -1.4 ps). With the r3b_esh views the same pins hold 9.9
to 12.1 ps, 13.4 ps more: the least hold at FF over all slice pins is
then +5.1 ps (``u_slice_6/map_refused[6]`` into its link stage). Those
sessions read no slew, capacitance or fanout violation at SS.

6 IR drop: M7 straps over the slices
====================================

Sessions built from the r3w_cw sign-off run's IR script, each with one
layer's sheet resistance halved, read the VSS drop at slice 7 (2.0009%):
M6 1.52%, M8 1.58%, M9 1.88%, M7 1.92%, V6 and V7 together 1.96%. None
of the top's signal wires crosses a slice on M7 (747 M7 segments in the
whole top, none over slice 7), so the core grid's M7 pair (0.544 um
straps every 4.32 um) takes a second pair there: one strap in the middle
of each gap, 0.536 um from its neighbours, spanning the slice, joined to
the slice's M6 pins and to the M8 mesh with the grid's own via arrays
(``flow/dcs/straps.tcl``, ``TOP_ECO_TCL``). On r3w_cw's sign-off
database with the straps added, the same script reads 1.74% on VSS and
1.66% on VDD (from 2.0009% and 1.88%). A second run of the script on a
database that has them adds nothing and stops with an error.

The sign-off run of r3w_c2 reads the drop itself (section 7).

7 Sign-off
==========

The pending rows ``dcs:slack``, ``dcs:electrical`` and ``dcs:ir`` were
taken out once the first whole run of r3w_c2 had read no miss under
them (slack 84 of 85 and electrical 25 of 26 items, each failing only
on its pending row). That run was stopped to start again without them;
the next one was stopped by the kernel's OOM killer (its Python process
at 10.8 GB) while flat timing ran beside it, and the third ran alone::

    signoff run signoff/dcs.toml -D variant=r3w_c2 -D slice_variant=r3b_esh \
        -j 10 --record --out build/signoff/dcs_r3w_c2

    SIGNOFF PASS dcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================  ==================================================================
Figure                    r3w_c2 on r3b_esh
========================  ==================================================================
Setup, func and mbist     +7.0 ps at SS, ``l27_rsp_ready`` to slice 7 (s30: -12.7 ps)
Hold                      +5.1 ps at FF, slice 6 ``map_refused[6]`` to its link stage (s30: -0.76 ps)
Shift and capture setup   +1,815.5 ps at SS
Slack                     84 of 84 items
Electrical                25 of 25 items (s30: slew 403.6 ps on ``u_link_7/_0922_``)
Static IR drop            1.74% on VSS, 1.66% on VDD (limit 2%; s30: 2.0009% and 1.88%)
LVS, equivalence, bench   pass; bench 16 of 16; gatesim 24 of 24; coverage and power pass
DRC, routing, clocks     pass; clocks 32 of 32 items; mutants pass
========================  ==================================================================

The slack figures are the least slack in each run's reports
(``timing/MODE/CORNER``), read after the run.

8 Own checks
============

On the r3w_c2 and r3b_esh netlists (the routed ``6_final.v``):

- chains: 64 chains of 1,814 to 1,815 flops with 128 lockup latches at
  the top, eight of 1,705 to 1,706 in the slice; pass.
- ``make reset-x``: RESET-X FAIL, ``l2_rsp_valid`` unknown on every
  slice from cycle 22, as on r3w_cw. With
  ``SIM_SLICE_SED=tests/cases/reset_x_gates.sed`` (the three reset
  gates as text): RESET-X PASS.
- flat timing, func at SS and FF, on both sign-off runs' netlists and
  SPEF (the top's from its first, stopped run, of the same database):
  setup -25.7 ps at SS (+111.9 at FF), hold -10.9 ps at SS and -22.0 ps
  at FF, block skew 137.4 ps at SS and 103.4 ps at FF (limit 100),
  link crossings 77.3 and 61.9 ps at SS, 48.0 and 50.1 ps at FF (limit
  30). s30 read -29.2, -33.0 and -34.9 ps and 156.7 and 116.2 ps.
- ``make ir-sum`` on both runs' reports: 2.05% on VDD (slice 0.393 +
  top 1.66) and 2.13% on VSS (0.392 + 1.74), limit 2.4%; pass.
- ``make vt-share`` on the routed databases: SLVT 9.1% in the slice,
  12.8% at the top, 9.4% over the block (limit 32%); pass.
- scan shift and MBIST on the netlist were not run again: this round
  adds no flop, and its top cells are four clock buffers, three hold
  buffers on link stage scan inputs, slew buffers and swaps. On r3w_cw
  and r3b_esx (s30) both passed.
