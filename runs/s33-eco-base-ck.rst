.. ----------------------------------------------------------------------
.. s33-eco-base-ck.rst
.. The r3 slice ECO base_ck (reset gates and slice clock plan) and the
.. r3 top routed on the rebuilt slice's views
.. ----------------------------------------------------------------------

=====================================================================
s33 Slice ECO base_ck, and the top routed on the base views
=====================================================================

The ECO of ``runs/s32-rebuild-r3.rst`` section 3, on the slice rebuilt
from the committed files (variant ``base``, equal to r3b), puts into one
round every edit that the r3 slice's sign-off needed (the 37, 27 and ten
flavour swaps, the scan enable buffer), the three reset gates of
``flow/dcs_slice/reset_plan_r3.txt`` and the slice clock plan, and then
routes every net again from its guides. It is variant ``base_ck``.

1 The base slice and its clock plan
===================================

The base route (s32) ended clean after nine passes (29,471, 4,216,
2,785, 82, 18, 7, 6, 6 and 0 violations). Its final stage, views (one
session a corner) and sign-off's extraction (``signoff run --only
parasitics``) followed. ``make clock-plan-slice SLICE_VARIANT=base``
timed 13,653 clock pins at SS on that extraction: mean 331.4 ps. It
delays 17 early gated branches by one BUFx12 each (``delay`` lines):

- the request slot gates' split leaves (78 registers each on slots 0, 1
  and 2 at 290 ps, and two small splits of slots 1 and 2 at 270 and
  300 ps);
- the tracker's c0 and c1 gates (72 registers each, 285 to 288 ps);
- ten tracker entry gates (7 or 14 registers each, 298 to 301 ps).

No branch is later than the mean by more than 25 ps, so the plan moves
no cell.

2 The ECO
=========

::

    make eco-slice views-eco-slice SLICE_VARIANT=base SLICE_ECO_VARIANT=base_ck \
        SLICE_ECO_PLAN="flow/dcs_slice/swap_plan_r3.txt flow/dcs_slice/swap_plan_r3w.txt \
        flow/dcs_slice/swap_plan_r3h.txt flow/dcs_slice/eco_plan_r3.txt \
        flow/dcs_slice/reset_plan_r3.txt build/dcs_slice/eco_parasitics/base/clock_plan.txt"

The repair stage (``6_0_eco``, six threads, 5 minutes)::

    [INFO FLW-0991] eco: plan ... applied: 0 buffers removed,  74 cells swapped, 0 cells added,
        0 pins driven anew, 0 cells moved,  18 nets buffered ahead of their loads, 3 gates added
    [INFO FLW-0984] eco: 0 leaf clock nets split
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
    [INFO RSZ-0094] Found 41 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO FLW-0981] eco: 156 cells new or resized
    [INFO FLW-0982] eco: 329 nets to route again

The 18 buffered nets are the 17 clock plan stages and the scan enable
buffer. Setup repair took the worst endpoint from -1.4 ps
(``hbm_cmd_wdata[133]``) to +5.3 ps with 17 resizes and two pin swaps.

Every net was then routed again from its guides on fourteen threads
(``flow/common/eco_route.tcl``, ``ECO_ROUTE_ALL=1``).

The router ended clean after eight passes::

    29426 4027 2878 61 10 8 8 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 60:01:41, elapsed time = 04:44:13, memory = 28117.91 (MB), peak = 34413.50 (MB)

in 4 h 44 min on fourteen threads, with a peak of 34.4 GB, against
2 h 21 min for r3b_ec2 (s29). The first three passes took about 55, 80
and 80 minutes and the stubborn tiles' passes about 40 minutes each;
the top's global route ran beside the third pass on two threads. The
final stage, the GDS, the abstract, the three views (one session a
corner) and sign-off's extraction followed (``make views-eco-slice``).

The three reset gates are in the routed database and its netlist
(``6_final.v``), on ``net10401``, ahead of the D pins of
``u_return_buffer/queued`` bits 3, 5 and 7.

3 The slice's clock after the ECO
=================================

``flow/dcs_slice/clock_plan.tcl`` run by hand on base_ck's database and
sign-off's SS extraction, with the settings of ``make
clock-plan-slice`` (that target, called with ``SLICE_VARIANT=base_ck``,
would rebuild the variant from synthesis, since an ECO variant has no
earlier stages of its own; it was started once and stopped within a
minute, after it had removed the variant's copy of ``1_synth.v``, which
was copied back from ``base``, byte for byte, while the sign-off run
below was running; that run had read it at its start)::

    [INFO FLW-0960] clock_plan: 13653 clock pins, mean 332.1 ps

No branch is later than the mean by more than 25 ps. Six branches are
earlier than the mean by more than 30 ps, the earliest at 288.4 ps:

- ``u_return_buffer/u_r4_gate/u_icg_split4`` (9 registers, 288.4 ps);
- ``u_return_buffer/u_head_gate/u_icg``, ``u_icg_split1`` and
  ``u_icg_split1_near1`` (64, 32 and 16 registers, 288.4 to 295.4 ps);
- two small splits of request slot 1 (5 registers, 294.0 to 295.6 ps;
  ``split10`` was at 270.3 ps before its stage).

None of the six was early in the base (the plan's bound there was
301.4 ps), so the swaps and the ECO's repair of the return buffer's
gate enables moved them. The 17 stages of the plan each moved their
branch by about 24 ps at SS, as planned.

4 Sign-off run of base_ck
=========================

::

    signoff run signoff/dcs_slice.toml -D variant=base_ck -j 6 --record \
        --out build/signoff/dcs_slice_base_ck

It started at the GDS's writing, beside the views and the top's route.
When this record was written it had passed lock, placement, size,
structure, grid, design, LVS (7 of 7), equivalence (6 of 6),
parasitics, corners and crossings, and failed two groups, so that it
cannot end SIGNOFF PASS:

- slack, 70 of 72 items: setup -3.5 ps at SS in func and mbist, from
  ``l2_req_valid`` to the ENA pin of ``u_request/g_slot[2].u_gate/
  u_icg_split13`` (2 endpoints, -3.8 ps in all), a gate whose branch
  the clock plan delayed;
- electrical, 21 of 25 items: slew at FF in every mode on 19 pins, the
  worst 332.7 ps at ``u_tracker/_46191_/A`` (limit 320 ps).

It was still running (clocks, DRC, bench, gatesim, mutants); its
verdict and its clock skew are not in this record.

3 The top on the base views
===========================

The top was synthesized, placed and given its tree on the base views
(s32: 10,288 hold buffers at the tree, as t18). Its global route
(``do-5_1_grt``, two threads, 47 min, 5.6 GB, beside the slice's
route) equals t18's: no overflow, 26.64% usage, 215 buffers in 430
nets and 752 hold buffers. The hold repair stops at its buffer limit,
as in t18, and leaves ``hbm_cmd_ready`` and ``l2_rsp_ready`` to the
window plan. Its detailed route waited for the slice's route to free
the memory.

The top's detailed route started on ten threads when the slice's route
ended (05:57) and was in its first pass, at 14.7 GB, when this record
was written.

5 Not done in this session
==========================

- The slice's sign-off verdict, and the swaps that its report or the
  six early branches above may need. A flavour swap of the early gates
  keeps every wire; a clock plan stage needs another route.
- The top: its detailed route's end, final stage and extraction, its
  clock plan with base_ck's mean (332.1 ps in the session above), its
  window plan and ECO on base_ck's views, its sign-off run, flat timing
  in every mode at SS and FF, RESET-X, scan shift and MBIST on the
  routed netlists, and the hand-off.
- ``scripts/signoff.sh`` still runs the chain of r3b_esh and r3w_c2.
