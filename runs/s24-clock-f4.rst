.. ----------------------------------------------------------------------
.. s24-clock-f4.rst
.. Slice clock plan ECO on the signed-off f4_eco
.. ----------------------------------------------------------------------

==============================================
s24 Slice clock plan ECO on f4_eco (f4_clk)
==============================================

The signed-off slice f4_eco spreads its register clocks over 109.7 ps
at SS, against 75.1 ps before its ECO (s22), and that spread alone is
over the block's skew limit of 100 ps. The clock plan of
``doc/plan.rst`` section 9.8 was written from f4_eco's arrivals at SS on
sign-off's extraction (``make clock-plan-slice``) and applied by the
scripted ECO as variant f4_clk. Flow settings of 50b095b.

1 Causes
========

Arrivals at SS, each register's active edge as sign-off counts it:

=====================================================  ==========  ==============
Group                                                  Registers   Arrival (ps)
=====================================================  ==========  ==============
Whole slice                                            13,320      288.3 to 400.5
Register file clock pin (``u_regfile/u_macro/rclk``)   1           400.5
``r2_request_tag`` flops on the s23 split leaf         13          394.3 to 398.0
Tracker ``c1`` gate ``u_icg_split5``                   36          288.3 to 290.4
Tracker ``c0`` gate                                    72          296.3 to 299.2
Request slots' gate ``u_icg_split15``                  156         296.3 to 301.6
=====================================================  ==========  ==============

The s23 ECO split the leaf ``clkbuf_leaf_543_clk_regs``, whose net also
fed the register file's ``rclk`` and ``wclk``, and hung the two halves'
buffers on that leaf's output, one stage below every other leaf. The
leaf buffer sits 30 um from the register file's clock pins on the
macro's west edge, and its net took 42 ps of wire delay with 112 ps of
slew at the pins::

     4   55.97   71.91   55.00  379.78 ^ clkbuf_leaf_543_clk_regs/Y (BUFx12_ASAP7_75t_L)
                112.88   45.74  425.51 ^ u_regfile/u_macro/wclk (fakeregfile_64x64)

The early groups hang on clock gates whose branches have one buffer
fewer than the free tree. Paths from and to them had 139 ps or more of
setup slack at SS.

2 Plan and ECO
==============

The plan (13 lines) feeds both split buffers from
``clknet_6_31__leaf_clk_regs``, places ``clkbuf_leaf_543_clk_regs``
beside the register file's clock pins, and puts one BUFx12 behind each
of ten clock gates whose registers all arrive more than 30 ps before
the mean::

    [INFO FLW-0991] eco: plan .../clock_plan.txt applied: 0 buffers removed,  0 cells swapped, 0 cells added,  2 pins driven anew, 1 cells moved,  10 clock nets delayed
    [INFO FLW-0984] eco: 0 leaf clock nets split
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    [INFO FLW-0981] eco: 49 cells new or resized

The ECO splits no leaf net when it applies a clock plan, since a split
is what made the late group.

3 Route
=======

The incremental route (``SLICE_ECO_ROUTE_ALL=0``, eight threads) took
its first two passes over the whole die and then diverged, as the f4
incremental route had in s23::

    [INFO DRT-0199]   Number of violations = 3774.
    [INFO DRT-0199]   Number of violations = 3405.
        Completing 70% with 15663 violations.

It was stopped after 2 h 0 min, and every net was routed again from its
guides (``SLICE_ECO_ROUTE_ALL=1``, ten threads).

The full route went along the same path as s23's (27,861, 3,759,
2,587, 76, 20, 13, 13 and 0 violations) and ended clean after 2 h 56
min on ten threads, with 31.7 GB at its peak, beside the top's route
of t15.

4 Result
========

Register arrivals of f4_clk at SS on sign-off's extraction of it:

=========================================  ==============  ==============
Figure                                     f4_eco (s23)    f4_clk
=========================================  ==============  ==============
Earliest and latest register (ps)          288.3, 400.5    308.9, 382.5
Spread (ps)                                112.2           73.6
Mean (ps)                                  335.0           336.0
``r2_request_tag`` flops (ps)              394.3-398.0     within 357.1
Register file clock pin (ps)               400.5           382.5
=========================================  ==============  ==============

Sign-off's own figure for f4_eco's spread, which counts registers
alone, is 109.7 ps. The register file's pin is still the latest, 20 ps after the next
register (the return buffer's second bank at 371.2 ps); the moved leaf
cut 18 ps of its 40 ps of wire.

The whole ``signoff run signoff/dcs_slice.toml -D variant=f4_clk -j 6``
was started after the final stage. At this record's commit its slack
check had passed (72 of 72 items, every mode and corner), and its
electrical check had failed on slew::

    FAIL  electrical   13 of 25 items passed, 944 s
            fail slew/func/SS: 56 pins over; worst u_write_buffer/u_bank_0/_279_/A1 0.344 ns (at most 0.32)
            fail slew/func/FF: 71 pins over; worst u_write_buffer/u_bank_0/_279_/A1 0.3679 ns (at most 0.32)

f4_eco had 1.6 ps of slew margin at FF, and the full reroute moved the
write buffer's nets past the limit. The slew repair of the ECO ran on
f4_eco's extraction, before the route, and saw three violations. f4_clk
is therefore not signed off; its slew needs one more ECO round on its
own extraction. The signed-off slice stays f4_eco.

The whole run ended::

    SIGNOFF FAIL dcs_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels

=========================  ===============  ===============
Figure                     s23 (f4_eco)     s24 (f4_clk)
=========================  ===============  ===============
Setup slack (ps)           +3.0             +5.3
Hold slack (ps)            +6.0             +3.1
Clock skew, sign-off (ps)  109.7            52.8
Port skew, sign-off (ps)   46.7             27.1
Clock slew (ps)            40.8             39.1
Slew limit                 met              56 to 71 pins over
Checks passed              28               28, electrical failed
=========================  ===============  ===============

DRC, LVS, routing, equivalence, the RTL comparison, bench, gatesim,
coverage, mutants and IR passed. The run was made without ``--record``,
so ``runs/signoff.csv`` still holds s23's figures, and the sign-off
folder of the slice now holds this run instead of s23's.
