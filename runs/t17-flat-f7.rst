.. ----------------------------------------------------------------------
.. t17-flat-f7.rst
.. Top window plan and swaps on flat figures (f7_flt, f7_swp)
.. ----------------------------------------------------------------------

==========================================================
t17 Top window plan and swaps on flat figures (f7_swp)
==========================================================

The signed-off pair of t16 (top f7_fix on the slice f4_swp) met every
mode at SS in flat timing but missed hold at FF by 17.5 ps on 2,003
endpoints, which the top's sign-off cannot see, since the slice views
carry each pin's longest path alone (``doc/plan.rst`` section 9.11).
This round plans the top's slice input pins and link stage D pins on
flat timing's own figures, routes the top again, swaps flavours on
what the route moved, and signs off the result. The slice is not
changed. Flow settings of 4f7ecb9 (``doc/plan.rst`` section 9.12).

1 Flat figures of f7_fix
========================

A probe of the flat sessions sorted the 1,995 hold misses at FF by
start and end (func, worst slack per endpoint; setup at SS of the same
endpoint):

=================================================  =========  ============  ==================
Paths                                              Endpoints  Hold at FF    Setup at SS
=================================================  =========  ============  ==================
HBM read data to ``u_decode/r0_data``              1,758      -13.3 ps      +23.1 ps and more
slice ``c1_data`` to link stage ``down_data``      81         -17.3 ps      over 150 ps
``hbm_cmd_ready`` to the write encoder             55         -17.5 ps      +1.1 ps and more
HBM read tags and valid                            51         -8.1 ps       +19.2 ps and more
L2 request and response inputs                     50         -5.3 ps       +19.2 ps and more
=================================================  =========  ============  ==================

``make flat-timing FLAT_PIN_DIR=build/flat/s27_pins_tables
FLAT_MODES=func`` then wrote the pin tables (10,728 rows: every core
clock input port and every link stage D pin). Its first form, one path
search a port, wrote 125 rows in five minutes and was stopped; one
search over all ports' paths a side took under a minute.

2 Window plan
=============

``make window-top TOP_VARIANT=f7_fix DCS_SLICE_VIEWS=.../f4_swp
TOP_WINDOW_FLAT=build/flat/s27_pins_tables WINDOW_EXTRA=...``: two
base sessions (13,117 pins at SS, 13,173 at FF, link D pins included)
and 52 candidate sessions. The first candidate sessions stopped on the
link stage registers, whose database names keep their brackets escaped
(``invalid command name "NULL"``); the window and ECO scripts now find
the instance through ``sta::sta_to_db_inst``. A first plan gave the
link D pins only HB3xp67 (hold +1.1 ps estimated at
``u_link_2/down_data[239]``), so two larger candidates were added::

    port_window: 10124 pins moved to the flat figures
    port_window: 2644 pins for the candidates
    67 hold buffers removed on 64 pins; candidates {... 'HB1xp67_ASAP7_75t_L': 498, 'HB2xp67_ASAP7_75t_SL': 493,
      'HB3xp67_ASAP7_75t_SL+HB2xp67_ASAP7_75t_SL': 328, 'swap:HB3xp67_ASAP7_75t_SL': 302, ...}; 12 misses

The misses are ``hbm_cmd_ready`` of every slice (-1.3 to -15.9 ps at
FF estimated) and ``l2_rsp_ready`` of slices 0, 1, 4 and 5 (-0.2 to
-2.2 ps).

3 ECO and route (f7_flt)
========================

::

    [INFO FLW-0991] eco: plan .../window/plan.txt applied: 67 buffers removed,  598 cells swapped, 2766 cells added, ...
    [INFO FLW-0981] eco: 3364 cells new or resized
    [INFO FLW-0982] eco: 6066 nets to route again, 6066 of them on changed cells

Every net was routed again from its guides on 14 threads::

    [INFO DRT-0199]   Number of violations = 17299.   (then 2152, 1547, 39, 7, 7, 0)
    [INFO DRT-0267] cpu time = 09:19:45, elapsed time = 00:53:38, memory = 13137.03 (MB), peak = 17537.08 (MB)

``signoff run ... -D variant=f7_flt`` was stopped after its slack
check::

    FAIL  slack        82 of 84 items passed, 741 s
            fail setup/func/SS: -0.000263 ns (at least 0), hbm0_rd_data[19] to u_slice_0/hbm_rd_data[19]; 2 of 14558 endpoints miss

Flat timing of f7_flt (func): hold at FF -16.9 ps with -340.6 ps in all
(f7_fix: -8,839.9 ps), on 12 ports only, the eight ``hbm_cmd_ready``
and four ``l2_rsp_ready``; every HBM read input and link stage D pin
met. Setup at SS missed by 2.5 ps on 74 HBM read ports (-52.6 ps in
all), where the plan had kept 3 ps: the route moved them by 2 to 5 ps.

4 Flavour swaps (f7_swp)
========================

``scripts/swap_window.py`` on the window tables of f7_flt and its flat
pin tables wrote ``flow/dcs/swap_plan.txt``: 252 swaps, L to SL where
flat setup is short and hold can pay, SL to L at ``l24_req_valid``,
and 43 pins with no L cell left to swap. ``flow/common/swap.tcl``::

    [INFO FLW-0927] swap: 252 cells swapped, no wire changed

Flat timing on f7_flt's netlist with the 252 masters changed and the
same extraction, before the variant's sign-off::

    setup_wns_func_SS_ps                     -2.5      >=0  fail
    setup_tns_func_SS_ps                    -27.0      >=0  fail
    hold_wns_func_FF_ps                     -16.9      >=0  fail
    hold_tns_func_FF_ps                    -336.9      >=0  fail

39 HBM read ports keep -0.1 to -2.5 ps of flat setup at SS; each has
only SL cells on its path, the fastest flavour in use.

5 Sign-off of f7_swp
====================

``signoff run signoff/dcs.toml -D variant=f7_swp -D slice_variant=f4_swp
-j 8 --record``::

    PASS  slack        84 of 84 items passed, 508 s

Worst slack over the four modes: setup +1.1 ps at SS
(``hbm5_cmd_ready``), hold +4.2 ps at FF (``u_link_3/down_slice[0]``
to ``u_link_2/down_slice[0]``). That first run was killed for memory
(the kernel's OOM killer took its 18 GB Python process) while two flat
sessions and the MBIST simulation's build ran beside it. Run again
alone with the flat sessions one at a time, it ended::

    PASS  drc          3 of 3 items passed, 6008 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off anew as f7_swp on the signed-off slice f4_swp.
On its routed netlists with the slice's, ``make reset-x`` (RESET-X
PASS), ``make scan-shift`` (64 of 64 chains) and ``make mbist-netlist``
(48 of 48 macros named) pass.

6 Figures
=========

============================  ====================  ====================  ====================
Figure (flat, func)           f7_fix (t16)          f7_flt                f7_swp
============================  ====================  ====================  ====================
setup at SS                   +1.1 ps               -2.5 ps, -52.6 total  -2.5 ps, -27.0 total
hold at FF                    -17.5 ps, -8,839.9    -16.9 ps, -340.6      -16.9 ps, -336.9
ports missing hold at FF      every kind            12                    12
block skew SS / FF            90.4 / 66.1 ps        91.2 / 68.4 ps        91.2 / 68.4 ps
sign-off setup / hold (top)   +1.8 / +3.9 ps        -0.3 ps (stopped)     +1.1 / +4.2 ps, PASS
============================  ====================  ====================  ====================

What stays open is the ``hbm_cmd_ready`` window (``doc/plan.rst``
section 9.12), the four ``l2_rsp_ready`` pins, whose windows are as
short, and the 39 read ports at SS.
