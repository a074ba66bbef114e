.. ----------------------------------------------------------------------
.. s22-route-f4.rst
.. Slice rebuilt on the revised RTL, variant f4
.. ----------------------------------------------------------------------

============================================
s22 Slice rebuilt on the revised RTL (f4)
============================================

The slice was built again from synthesis as variant f4 on the revised RTL
of this pass: the identifier registers of the return buffer and the
two-slot HBM command queue with ten select copies (s21, 09ffb7a), DONE
and the fallback engine's final map words held until the controller has
taken the writes, the map restore that waits only for the MBIST engine,
the map's tag word written ahead of its key word in every zeroing
(DR-30), and ``side_data_source`` kept in its binary encoding. The flow
changes of the pass ride along: tie cells split again after global
placement, and the views and the ECO read sign-off's extraction.

A first start of f4 stopped at the resize step, since the platform's tie
settings do not reach that stage::

    Error: resize.tcl, 39 can't read "::env(TIELO_CELL_AND_PORT)": no such variable

The tie repair now names the cells itself. The build was started again
after the review findings DR-30 to DR-32 had been fixed (5ddee95).

1 Placement, tree and global route
==================================

The table below compares f4 with f3 (s20) at the same stages.

============================  ==============  ==============
Figure                        f3 (s20)        f4
============================  ==============  ==============
cells after placement         68,089          68,363
flip-flops                    13,280          13,314
utilization after placement   53.2%           53.2%
SLVT share after placement    9.9%            10.8%
hold buffers, tree step       5,075           6,346
hold buffers, global route    722             622
global route usage            47.6%           47.2%, no overflow
func setup WNS at SS, GRT     -32.2 ps        -20.6 ps (4 endpoints)
============================  ==============  ==============

The f4 figure is func mode (constraints/dcs_slice_func.sdc) at the slow
corner on the global-route parasitics. The four endpoints left are the
enables of the R4 clock gate and its clones (``r4_load`` follows
``l2_rsp_ready``) and one request-queue flip-flop. The flow's own
constraints, which leave ``scan_en`` free, read -30.5 ps at the clock
gates' SE pins, which sign-off holds still by case analysis.

At the HBM pins, at SS on the global route: the worst path from
``hbm_cmd_ready`` now ends at one of the read-pointer copies after
four gates (186 ps inside the slice, +5.4 ps against the slice's 640 ps
budget), and ``hbm_cmd_wdata`` leaves one multiplexer after its select
copy (+16.0 ps). The worst path to ``hbm_cmd_valid`` (+22.7 ps) starts at
the reset synchronizer, whose output reaches the port's AND gate through
its buffer tree: 257 ps from the synchronizer's clock pin to the port.
That term, not the valid flip-flop, sets the port's clock-to-output.

2 Detailed route and sign-off
=============================

The router took the global route from 08:27 to 10:07 on twelve threads
and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

The final stage wrote the GDS, and the whole ``signoff run`` on f4
(``-D variant=f4 --record``) ended::

    SIGNOFF FAIL dcs_slice (not signed off): 25 passed; failed: rtl; open: slack, electrical

The ``rtl`` comparison failed only on its pending row, which named the
``l2_rsp_data`` mismatch of s18 and s20: with the tracker's
``side_data_source`` kept in its binary encoding the register now
compares equal, and the row is removed. Setup and slew are left, both
on the pending list::

    fail setup/func/SS: -0.011714 ns (at least 0), u_request/g_slot[1].op_q[1]$_DFF_P_/QN
         to u_request/slot_collide[1]$_DFF_P_/D; 3 of 28471 endpoints miss, by 0.02783 ns in all
    fail slew/func/FF: 26 pins over; worst u_tracker/_35227_/B 0.3355 ns (at most 0.32)

The table below gives the sign-off figures before and after.

=========================  ======================  ======================
Figure                     s20 (f3)                s22 (f4)
=========================  ======================  ======================
setup at SS                -55.3 ps, 359 endpoints -11.7 ps, 3 endpoints
hold                       +5.0 ps                 +6.5 ps
slew pins over 320 ps      35 to 38, 411.7 ps      26 at FF, 335.5 ps
rtl comparison             fail (l2_rsp_data)      equal
checks passed              21                      25
=========================  ======================  ======================

The scripted ECO (``make eco-slice``, now on sign-off's extraction) has
not run on f4. The slice's timing views were written from sign-off's
extraction, one session a corner, for the top's final stage.
