.. ----------------------------------------------------------------------
.. s23-eco-f4.rst
.. Slice ECO on the routed f4 database
.. ----------------------------------------------------------------------

========================================
s23 Slice ECO on the routed f4 database
========================================

The routed slice of s22 (variant f4) missed setup by 11.7 ps on three
endpoints at SS and slew by 15.5 ps on 26 pins at FF. The scripted ECO
(``flow/common/eco.tcl`` and ``flow/common/eco_route.tcl``) was run on
it with sign-off's extraction of f4 at the slow, fast and typical
corners, as variant f4_eco, and the whole ``signoff run`` followed.

1 Causes
========

Sign-off's slew misses lie on one net: a BUFx10 in the tracker drives
89 AND2 gates, 67.9 fF, and the far pins read 335.5 ps at FF. The setup
misses were ``u_request`` slot_collide[1] (-11.7 ps) and two copies of
the return buffer's R4 clock gate, whose enable comes from
``l2_rsp_ready`` through one NAND2x2 that drives the ENA pins of eleven
copies at 212 ps of slew, so that the gate's setup is 93 ps::

    11   33.2379    0.2119    0.0576    0.9988 ^ u_return_buffer/_35265_/Y (NAND2x2_ASAP7_75t_SL)
                    0.2431    0.0443    1.0431 ^ u_return_buffer/u_r4_gate/u_icg_split4/ENA (ICGx1_ASAP7_75t_R)
                             -0.0933    1.0331   library setup time
                                       -0.0100   slack (VIOLATED)

2 Repair
========

The first try read the flow's constraints, which leave ``scan_en``
free. Its setup repair found 2,771 endpoints, nearly all at clock gate
SE pins (-51.4 ps) that sign-off holds at 0 by case analysis, and did
not reach the three real ones. The ECO now reads the func mode's
constraints. With them the repair resized 13 cells and cloned one, and
stopped at -15.7 ps at the R4 gate's ENA pins in the flow's reading. A
new step then puts one buffer ahead of the ENA pins of each enable net
still short of setup (a probe on f4 read +29.6 ps at ``u_icg_split4``
with it)::

    [INFO FLW-0980] eco: enable net u_return_buffer/_00262_ buffered ahead of 6 gates at (96.05, 10.53)
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0981] eco: 26 cells new or resized

One leaf clock net was split and six nets were buffered for slew.

3 Route
=======

The incremental route of the first try stopped in its third pass on a
pin without an access point (DRT-1231 on two flip-flops that the ECO had
not touched), and the script's recovery failed on an old call. Its
second try, with the wires around both pins freed, stopped on a third
pin and had grown to 31,524 violations. ``eco_route.tcl`` now frees the
wires around every pin named in a try, and with ``ECO_ROUTE_ALL`` routes
every net again from its global route guide, which the routed database
keeps for all 81,512 nets. That route took 2 h 3 min on twelve threads
(32 GB) and ended clean, along the same path as the slice's own first
route::

    [INFO DRT-0199]   Number of violations = 28209.
    [INFO DRT-0199]   Number of violations = 3678.
    [INFO DRT-0199]   Number of violations = 2450.
    ...
    [INFO DRT-0199]   Number of violations = 0.

4 Sign-off
==========

The whole run was ``signoff run signoff/dcs_slice.toml -D
variant=f4_eco -j 6 --record``. The table compares it with s22.

=========================  ======================  ======================
Figure                     s22 (f4)                s23 (f4_eco)
=========================  ======================  ======================
setup at SS, func          -11.7 ps, 3 endpoints   +3.0 ps
setup at TT, func          met                     +75.6 ps
hold, worst corner         +6.5 ps                 +6.0 ps (FF)
slew, worst pin            335.5 ps at FF          318.4 ps at FF
checks passed              25, 3 failed or open    28, none failed
verdict                    SIGNOFF FAIL            SIGNOFF PASS
=========================  ======================  ======================

The run ended::

    SIGNOFF PASS dcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv``: setup slack 0.003044 ns, hold
slack 0.006009 ns, cell area 11,729 um2, 117,630 timed endpoints. The
register clock spread in the figures rose from 75.1 ps (s22) to
109.7 ps, and the clocks check still passes. The slice's margins are
thin (3.0 ps of setup, 6.0 ps of hold, 1.6 ps of slew), so flat timing
at the top, which read hold 4 to 6 ps worse inside a block in earlier
runs, may show misses that the slice's own run does not.
