.. ----------------------------------------------------------------------
.. s25-fix-f4.rst
.. Slice input plan and slew repair on f4_clk
.. ----------------------------------------------------------------------

==============================================
s25 Slice input plan and slew repair (f4_fix)
==============================================

The slice f4_clk (s24) brought the block's clock spread within 100 ps,
but its whole sign-off run failed slew on one write buffer net, and
with the top's registers aligned to the slices' (t15) the top's window
plan left ``hbm_cmd_ready`` on all eight slices and ``l2_req_valid``
and ``l2_rsp_ready`` on four short. This round repairs the slew and
widens the three inputs' windows inside the slice by the scripted ECO
on f4_clk, as variant f4_fix. Flow settings of ddbbf58.

1 Causes
========

Sign-off's extraction of f4_clk, one corner a session at the slice's
own budgets (slack in ps):

========================  ============  ============  ==========================================
Input                     setup at SS   hold at FF    latest and earliest registers
========================  ============  ============  ==========================================
``hbm_cmd_ready``         +26.0         +13.3         ``read_copy[7]``, ``read_copy[9]``
``l2_req_valid``          +19.1         +19.5         request slot clock gate enables, ``fresh``
``l2_rsp_ready``          +17.7         +18.1         ``u_r4_gate`` enables, ``queued[0]``
========================  ============  ============  ==========================================

``hbm_cmd_ready`` reaches 15 registers, and its window was set by two
groups: the nine select copies behind a BUFx6f with 55 ps of slew were
the latest, and read_copy[9], the read pointer, cmd_accept and the
slot valid bits, fed straight from the first AND gate, the earliest::

     1    1.7   15.6   22.9 1024.8 ^ input381/Y (BUFx2_ASAP7_75t_L)
     5    4.8   34.9   35.4 1060.6 ^ u_write_encoder/_4395_/Y (AND2x2_ASAP7_75t_L)
     9   26.8   54.9   34.4 1095.4 ^ u_write_encoder/place9705/Y (BUFx6f_ASAP7_75t_SL)
                61.8   10.7 1106.1 ^ u_write_encoder/_4404_/B (XNOR2x2_ASAP7_75t_L)

The two L2 inputs enter at the bottom edge, but their input buffers
stood 80 and 60 um inside the slice beside their logic, so the pin's
own wire took the first 43.7 ps and 25.9 ps::

     1   19.0   71.6   43.7  889.2 ^ l2_req_valid (in)
     1   12.7   49.7   25.9  871.4 ^ l2_rsp_ready (in)

The slew misses lie on one net, the write buffer bank 0 select
(``u_write_buffer/u_bank_0/net9409``, a BUFx10 with 137 loads, 235.8 ps
of slew at its input), which f4_clk's reroute had lengthened.

2 ECO
=====

The ECO read the SDC before sign-off's parasitics, so the SDC chose its
port reference register from unextracted arrivals, and the session
read the inputs 10 to 15 ps away from sign-off (``l2_req_valid`` setup
+3.8 ps against +19.1 ps). It now reads the constraints after the
parasitics, and then agrees with sign-off within 1.5 ps.

A first try moved each input's window by its budget (``ECO_PORT_WINDOW``)
and let the repairs meet it. Setup repair could not shorten these paths
("Unable to repair all setup violations"), and hold buffers took back
part of the setup, so the windows changed by +9.1, -4.3 and +4.5 ps. The
first version of ``flow/dcs_slice/port_plan.txt`` (ddbbf58) replaced it: both L2 input
buffers move to their pins, the select copies' buffer becomes a
BUFx12f, and the six early registers each get a cell ahead of their D
pins (read from a scratch copy without its comments)::

    [INFO FLW-0991] eco: plan .../f4_fix.txt applied: 0 buffers removed,  1 cells swapped, 6 cells added,  0 pins driven anew, 2 cells moved,  0 clock nets delayed
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
    [INFO FLW-0972] eco: hbm_cmd_ready after: setup 26.5 ps, hold 26.7 ps at its budget
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0981] eco: 31 cells new or resized
    [INFO FLW-0982] eco: 64 nets to route again, 64 of them on changed cells

The repair aimed 15% under the slew limit (``ECO_SLEW_MARGIN``). In the
session, ``hbm_cmd_ready``'s window grew from 41.1 to 53.2 ps; the moved
buffers' wires are seen only after routing.

The incremental route stopped on two pins of unchanged flip-flops
(DRT-1231) at 70% of its first pass, and its second try grew from 2,471
to 9,103 violations within 30% of the pass, so it was stopped and every
net was routed again from its guides on 14 threads.
Every net routed clean in five passes (1 h 44 min of detailed routing,
33.3 GB peak).

3 Result
========

Sign-off's extraction of f4_fix, one corner a session, at the slice's
own budgets (slack in ps):

==================  ============  ============  ============  ============
Input               f4_clk setup  f4_clk hold   f4_fix setup  f4_fix hold
==================  ============  ============  ============  ============
``hbm_cmd_ready``   +26.0         +13.3         +20.0         +28.7
``l2_req_valid``    +19.1         +19.5         +12.5         +22.9
``l2_rsp_ready``    +17.7         +18.1         +21.2         +21.1
==================  ============  ============  ============  ============

``hbm_cmd_ready``'s window grew by 9.4 ps, but the cells ahead of
``out_valid`` and ``cmd_accept`` (now its latest registers, at +20.0 and
+23.4 ps) cost more setup after routing than the session estimated. At
``l2_req_valid`` the input buffer now drives the wire to the logic
itself, and the wire's resistance slows the first gate::

     7   22.1   11.6   18.7  869.0 v input989/Y (BUFx12f_ASAP7_75t_SL)
               105.5   34.7  903.7 v u_request/_1818_/C (AND3x4_ASAP7_75t_SL)
     3   20.2   58.4   64.4  968.2 v u_request/_1818_/Y (AND3x4_ASAP7_75t_SL)

The whole ``signoff run -D variant=f4_fix -j 6 --record`` ended SIGNOFF
FAIL with 27 checks passed. Electrical passed at every corner, with the
worst slew 273.5 ps (the write buffer net now has a BUFx24 for 65 of its
loads); setup was +7.0 ps at SS, the clock skew 54.1 ps and the clock
slew 40.8 ps. Slack failed on hold alone, so runs/signoff.csv was kept
at s23's figures::

    FAIL  slack        68 of 72 items passed, 754 s
            fail hold/func/FF: -0.002419 ns (at least 0), codec_rsp_data[56] to u_tracker/c1_data[56]$_SDFF_PP0_/D; 1 of 28469 endpoints miss, by 0.002419 ns in all

The full reroute changed that path's wires, as s24's did the write
buffer net. f4_fix is not signed off.

4 The top on the f4_fix views
=============================

``make window-top`` on f7_clk with the f4_fix views. The plan script now
also removes the delay cells that an earlier plan added ahead of a pin
(``eco_window*``), and lists a pin as a miss wherever its estimate is
still negative; before, a pin whose cells could not all come off was
left out of the plan without a line. With the f4_clk tables the script
gives t15's 16 misses again. With the f4_fix views it leaves 14:

======================  ===================  ===================
Pins (worst slice)      f4_clk views         f4_fix views
======================  ===================  ===================
``hbm_cmd_ready``       -18.2 (8 pins)       -21.1 (8 pins)
``l2_req_valid``        -13.7 (4 pins)       -13.5 (4 pins)
``l2_rsp_ready``        -7.0 (4 pins)        -3.4 (2 pins)
======================  ===================  ===================

Every ``hbm_cmd_ready`` pin keeps 15 to 33 ps of hold at FF beside its
setup miss, and the misses of slices 2, 3, 6 and 7 are 12 to 14 ps worse
than those of the others, the amount by which their clock pins lead
(``doc/plan.rst`` section 9.6). ``doc/plan.rst`` section 9.9 gives the
next step: ``hbm_cmd_ready`` selecting each register's next state last,
which shortens the chain behind the pin by about 70 ps at SS, and the
trunk's early half levelled. The top was not routed on f4_fix.

5 Hold round on f4_fix
======================

The hold miss of f4_fix was repaired by the ECO on its own extraction
as variant f4_hold (one hold buffer, two nets), and routed
incrementally with the two pins of the first try named ahead
(``ECO_ROUTE_PINS``, 367 nets freed around them). The router's passes
read 4,991 and 3,474 violations and stood at 3,450 at 70% of the third,
so the run was stopped. f4_hold has no GDS.

6 Plan v2 (f4_win)
==================

Since the top needs ``hbm_cmd_ready``'s setup and has hold to spare,
the second plan takes the cells ahead of the early registers out and
shortens the chain instead: the ``command_taken`` gate becomes an
AND2x4 in SLVT, the copies' buffer a BUFx12f, and the nine copies'
XNOR and reset AND gates SLVT; the L2 input buffers move as before. In
the ECO session on f4_clk's extraction (the ECO's own frame, within
1.5 ps of sign-off's), with the plan read from a scratch copy without
its comments::

    [INFO FLW-0991] eco: plan .../try2.txt applied: 0 buffers removed,  20 cells swapped, 0 cells added,  0 pins driven anew, 2 cells moved,  0 clock nets delayed
    [INFO FLW-0971] eco: hbm_cmd_ready max 54.8 ps at u_write_encoder/out_valid$_SDFF_PN0_/D
    [INFO FLW-0971] eco: hbm_cmd_ready min 10.1 ps at u_write_encoder/read_copy[9]$_SDFF_PN0_/D
    [INFO FLW-0981] eco: 44 cells new or resized

=========  =============  =============  ==========
Plan       Setup (ps)     Hold (ps)      Window
=========  =============  =============  ==========
none       27.5           13.6           41.1
f4_fix     26.5           26.7           53.2
v2         54.8           10.1           64.9
=========  =============  =============  ==========

The plan is committed as ``flow/dcs_slice/port_plan.txt``. Its ECO
database (variant f4_win) was being routed again from its guides when
this record was written; its routed figures and the top's window plan
on its views are not read yet.
