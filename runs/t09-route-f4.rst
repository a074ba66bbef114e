.. ----------------------------------------------------------------------
.. t09-route-f4.rst
.. Top route, GDS and first whole sign-off run
.. ----------------------------------------------------------------------

==========================================================
t09 Top route, GDS and first whole sign-off run
==========================================================

The top's variant f4 (tree and global route of t08 on the views of the
routed slice f2 of s18) was taken through detailed routing, fill, the
final report and the GDS merge with the slice's GDS, on nine threads,
and then through a whole ``signoff run`` (``-D variant=f4 -D
slice_variant=f2 -j 8 --record``). The scan shift and MBIST
simulations were run on the routed netlists of both levels. The flow
settings are those of 351b59b; the top's GDS merge needed
``GDS_ALLOW_EMPTY = fake.*`` (27677ee), which the first merge stopped
without (``LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS
cell``).

1 Detailed routing
==================

=====  ===========  =================
Pass   Violations   Note
=====  ===========  =================
0      19,129       46 min, 15.1 GB
1      2,643
2      1,972
3      74
4 to 6 10, 10, 0
=====  ===========  =================

The route took 2 h 24 min on nine threads with a peak of 21.0 GB,
1,792,994 um of wire: 463,209 on M2, 417,090 on M3, 469,231 on M4,
150,263 on M5 and 289,773 on M6. After the first pass most violations
were M2 end-of-line keep-out (3,015) and shorts (1,992). The routed
layout is ``runs/pictures/dcs_route.png``.

2 Sign-off
==========

The run's verdict and figures are in ``runs/signoff.csv`` and the
table below, as printed (the seconds count from the run's start).

=============  ======  ==============================================
Check          Result  Figure
=============  ======  ==============================================
lock, size,    pass
structure,
design,
placement,
grid, corners,
parasitics,
macros, sdc,
constrained,
exceptions,
goals
drc            pass    709 of the die's 3,542 windows, as the command
                       draws them
bench          pass    16 of 16 runs
coverage       pass
gatesim        pass    24 of 24
power          pass    each slice at the 67.21 mW of its own run
lvs            pass    7 of 7
mutants        pass
routing        pass    6 of 6
crossings      fail    reset/rst_n (slice pins and link stages)
equiv          fail    64 of 7,440 macro inputs: the slices' scan_in
rtl            fail    the same 64 pins; 51 registers undecided
electrical     fail    slew up to 13.8 ns on scan_mode
slack          fail    setup -488.2 ps, hold -45.1 ps
ir             fail    VSS 39.9%, VDD 3.82% (limit 2%)
clocks         fail    clock-pin slew 128.7 ps at TT on 49 of 7,264
                       pins (limit 60); port skew passes
levels         fail    the slice's own run is SIGNOFF FAIL
=============  ======  ==============================================

The verdict was ``SIGNOFF FAIL dcs (not signed off): 21 passed; failed:
equiv, rtl, crossings, ir, slack, clocks, electrical, levels``, and the DRC,
last to end, ended 10,365 s after the run's start, on eight cores. Power read 563.9 mW with each slice at
the 67.21 mW of its own run.

The worst setup path starts at ``u_link_5/down_valid`` and runs
through nine repair buffers and an inverter in series to the enables of
u_link_4's 272 ``down_data`` registers::

    0.8511 ^ u_link_5/down_valid$_SDFF_PN0_/CLK (SDFHx1)
    0.9365 v u_link_5/down_valid$_SDFF_PN0_/QN
    1.0174 ^ u_link_4/wire13412/Y (BUFx16f)      44 loads
    ...
    1.9622 v u_link_4/load_slew10407/Y (BUFx24)  92 loads
    2.1646 v u_link_4/down_data[271]$_DFF_P_/D

The tap of slice 5 has five delay buffers (``clk_tap_delay_5_0`` to
``_4``, 190 ps) ahead of it, part of the 851 ps of insertion at the
launching register.

The slew limit is broken worst on ``scan_mode``, which rises from 3.8
ns at u_link_0's bypass gate to 13.8 ns at u_link_7's.

With the slice pins given a crossing entry of scheme ``other`` (each
slice samples rst_n in its own synchronizer, judged in the slice's
run), a crossings-only run left the link stages: ``rst_n to
u_link_1.down_valid: stage 1 of 2 (u_link_1.down_valid) must feed one
flip-flop of its own clock and nothing else, and feeds
u_link_0.down_credit ... and 293 more``, for u_link_1 to u_link_7.

3 Simulations on the routed netlists
====================================

With the routed top (f4 ``6_final.v``) and the routed slice (f2
``6_final.v``)::

    NOTE 64 chains read from .../dcs/f4/scan_chains.txt, longest 1769
    FIGURE chains_passed 64 of 64
    SCAN-SHIFT PASS

    MBIST_STAT busy 0 refused 0 done 1 fail 000000000000
    MBIST-NETLIST PASS
    MBIST_STAT busy 0 refused 0 done 1 fail 000000080000   (planted fault)
    MBIST-NETLIST PASS

4 Own checks
============

- SLVT share on the routed databases: 10.7% slice, 10.6% top, 10.7%
  block (limit 32%).
- Channels between slices: 5.184 um each (limit 10).
- Slice utilization on the routed slice: 55.9% (53% +- 2): fails;
  53.2% after placement.
- Flat timing stopped on its new annotation check: 545,467 of about
  681,928 nets had no parasitics, since the slice SPEF's flat names are
  not found under the slice instances.
