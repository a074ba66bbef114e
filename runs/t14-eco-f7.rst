.. ----------------------------------------------------------------------
.. t14-eco-f7.rst
.. Top f7: port window ECO, full reroute and whole sign-off run
.. ----------------------------------------------------------------------

================================================================
t14 Top f7: port window ECO, full reroute and sign-off
================================================================

The routed top f7 (t12, t13) was repaired by the scripted ECO with a
plan for the slices' input pins written from sessions with one corner
each (``make window-top``, ``doc/plan.rst`` section 9.7), routed again
from its guides as variant f7_eco, taken through the final stage on the
signed-off slice f4_eco, and then through a whole ``signoff run``.
Flow settings of 9fcc6e3.

1 Reading of f7, one corner a session
=====================================

Clock arrivals on sign-off's extraction of f7 with the f4_eco views,
each pin's midpoint between early and late arrival (ps):

=====================================  ===========  ===========
Figure                                 SS           FF
=====================================  ===========  ===========
Slice clock pins                       382.6-400.5  280.4-294.8
End of the delay lines                 493.4-510.9  342.7-356.4
Top registers' mean (7,131 registers)  691.9        466.7
Lockup latches' mean                   645.7        432.1
=====================================  ===========  ===========

The slices 0, 1, 4 and 5 take their clock 12 to 14 ps after slices 2,
3, 6 and 7 at both corners (``clk_trunk_ww_1`` 114.7 ps against
``clk_trunk_we_1`` 96.2 ps at SS). t13's reading of a 113 ps corner
swing compared a late (derated) reference arrival with an early slice
pin arrival; corrected in ``doc/plan.rst`` section 9.6.

Worst slack of each slice input pin group, setup at SS and hold at FF
(``flow/dcs/window.tcl``, func), before and after the ECO:

==================  ============  ============  ============  ============
Pins                f7 setup      f7 hold       f7_eco setup  f7_eco hold
==================  ============  ============  ============  ============
``hbm_rd_data``     -32.2         +14.9         +22.1         +6.6
``hbm_rd_tag``      -26.4         +17.3         +25.9         +9.6
``hbm_rd_valid``    -26.4         +26.9         +26.7         +15.9
``hbm_cmd_ready``   +13.5         -13.3         +0.2          +0.1
``l2_req_valid``    -18.7         +12.6         +12.4         +7.5
``l2_rsp_ready``    +1.7          +11.8         +13.7         +10.3
``l2_req_data``     +94.0         -1.1          +93.5         +7.6
``l2_req_addr``     +122.7        +20.4         +189.0        +8.5
==================  ============  ============  ============  ============

2 Plan and ECO
==============

The plan (``scripts/port_window.py``) removes 4,847 flow hold buffers
on 2,670 pins, each pin keeping an estimated 10 ps of hold at FF, and
chooses a candidate for the 24 pins that no removal serves, from
thirteen, each timed at SS and FF (26 sessions). At ``hbm_cmd_ready``
the window (setup at SS plus hold at FF) was 15 to 17 ps; the chosen
cells split it as below, in the candidates' reading.

=====================  ==============================================  =============
Pins                   Candidate                                       Setup / hold
=====================  ==============================================  =============
slices 0, 1, 5         input buffer to BUFx2 SLVT, HB2xp67 SLVT added  3.0-3.2 / 1.2-2.6
slice 4                HB2xp67 SLVT added                              1.3 / 1.5
slices 2, 3, 6, 7      input buffer to HB2xp67 SLVT                    4.0-8.5 / 4.4-7.7
``l2_req_valid``       input buffer to BUFx2 SLVT, BUFx4f LVT or SLVT  9.6-24.3 / 9.7-18.9
``l2_rsp_ready``       input buffer to BUFx3                           16.8-20.3 / 17.8-19.1
``l2_req_data[12]``    HB3xp67 SLVT added or swapped in (4 slices)     201-214 / 31-37
=====================  ==============================================  =============

The ECO (``flow/common/eco.tcl``, func constraints, sign-off's
extraction at SS, FF and TT) applied the plan (4,847 removed, 20
swapped, 7 added), split one leaf clock net (3 sinks, 67.3 ps at SS),
and repaired slew: 50 violations, 23 cells resized and 30 buffers
added. Hold repair is off at the top (``ECO_HOLD=0``). Repair buffers
fell from 31,845 to 27,035.

3 Route
=======

Every net lost its wires (60,125 nets) and was routed again from its
guides: violations 16,389, 2,015, 1,535, 29, 3, 2, 2 and 0 in eight
passes, 41 min of detailed routing on twelve threads, 16.6 GB peak,
1,869,285 um of wire. The final stage took 8 min 47 s.

4 Timing on sign-off's extraction
=================================

``signoff run --only parasitics -D variant=f7_eco -D
slice_variant=f4_eco``, then OpenSTA one corner a session on it with the
f4_eco views and the func constraints:

======  ==========  ==========  ==========================================
Corner  Setup (ps)  Hold (ps)   Other
======  ==========  ==========  ==========================================
SS      +0.2        +24.3       no slew or capacitance violation; register
                                clock pins at most 55.9 ps
FF      +116.4      +0.1        none
TT      +75.3       +12.7       clock pins at most 48.4 ps (limit 60)
======  ==========  ==========  ==========================================

Both worst paths are ``hbm_cmd_ready`` (setup into ``u_slice_0``, hold
into ``u_slice_5``). In the mbist mode the worst slice pin reads +0.2 ps
at SS and +0.1 ps at FF, in shift and capture +0.1 ps of hold at FF.

5 Whole sign-off run
====================

``signoff run signoff/dcs.toml -D variant=f7_eco -D slice_variant=f4_eco
-j 6 --record``, started again alone after the first try was stopped for
memory (section 7), finished after 6,334 s::

    PASS  slack        84 of 84 items passed, 762 s
    PASS  lvs          7 of 7 items passed, 1168 s
    PASS  exceptions   3 of 3 items passed, 3837 s
    PASS  clocks       32 of 32 items passed, 3837 s
    PASS  drc          3 of 3 items passed, 6334 s
            note: the deck ran on 709 of the die's 3542 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +0.199 ps, hold slack +0.063 ps, cell area
7,927.9 um2 of top cells, 1,869,300 um of wire, 590.2 mW, 15 exceptions
over 16,346 endpoints (``runs/signoff.csv``). The rows of the top's
slack, slew, clock slew and levels were taken off ``signoff/pending``
before the run, which read no pending row of the top.

6 Scan and MBIST on the routed netlists
=======================================

``make scan-shift`` on the final netlists of f7_eco and the signed-off
slice f4_eco traced 64 chains of 1,773 to 1,774 flip-flops, each with
its two lockup latches, and shifted through all of them::

    FIGURE chains_passed 64 of 64
    SCAN-SHIFT PASS

``make mbist-netlist`` on the same two netlists ran the clean March C-
and one planted fault in each macro through the TAP::

    MBIST-RUN 3         u_slice_0.u_return_buffer.g_bank[1].u_bank    read 3         3.2 s  pass
    FIGURE macros_named 48 of 48
    MBIST-MACROS PASS

7 Flat timing and skew
======================

``make flat-timing`` on the final netlists and sign-off's SPEF of both
levels (f7_eco from the ECO's extraction run, f4_eco from s23), with the
sequential libraries whose clock-gate arcs are unconditional, as
sign-off times them. The first try ran two sessions beside the whole
sign-off run and the netlist builds of the simulations, and the kernel
stopped the sign-off run for memory (exit 137 after 832 s, every check
finished by then passing); the sign-off run was started again alone.

=====================  ==========  ==========  ==========  ==========
Figure (ps)            func SS     func FF     mbist SS    mbist FF
=====================  ==========  ==========  ==========  ==========
Setup                  -36.0       +100.2      -36.0       +100.2
Hold                   +19.1       -2.3        +19.1       -2.3
clk skew               149.3       121.6       149.3       121.6
Link crossings, slice  77.2        52.7        77.2        52.7
Link chain             67.1        49.1        67.1        49.1
=====================  ==========  ==========  ==========  ==========

The shift and capture sessions ran afterwards, one at a time: setup
+1,812.3 ps at SS and +1,887.3 ps at FF at the 10 ns test clock, hold
+19.1 ps at SS and -2.3 ps at FF (TNS -6.5 ps), the same three
``hbm_cmd_ready`` pins (slices 1, 4 and 5, -1.3 to -2.3 ps); skew and
link crossings as in func. All eight sessions finished.

Setup TNS at SS fell from -77,494.8 ps (t13) to -4,454.9 ps. The worst
setup and hold are at ``hbm_cmd_ready``: the flat reference is the mean
of both levels' registers, about 30 ps after the top's own at SS, and
there the pin's window is negative (setup -28.3 to -36.0 ps at SS with
hold +37.5 to +44.3 ps at SS; hold -1.3 to -2.3 ps at FF on slices 1, 4
and 5). The HBM read inputs miss setup by up to 8.4 ps at SS, the L2
``req_valid`` and ``rsp_ready`` inputs by up to 19.2 ps. The clock skew
of 149.3 ps runs from a lockup latch of the top to a slice's register
file clock; the slice's own register spread is 109.7 ps (s23).
