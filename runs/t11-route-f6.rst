.. ----------------------------------------------------------------------
.. t11-route-f6.rst
.. Top route on the rebuilt slice
.. ----------------------------------------------------------------------

=================================
t11 Top route on the rebuilt slice
=================================

The top's variant f6 was built from synthesis to GDS around the slice
f3 of s20, with the inputs of 481ef8e. Placement, the tree and global
routing ran on views written from the slice's tree database (4_cts,
scan_mode at 0), so that the top could start while the slice routed;
the abstract LEF of that database and of the routed slice are the same
file line for line. Detailed routing ran on nine threads once the
slice's router had ended; fill, the final report and the GDS merge used
the routed slice's views and GDS. A part of the sign-off command ran
afterwards (``--only
parasitics,corners,slack,electrical,clocks,ir,crossings,equiv,structure,sdc,constrained,exceptions,placement,grid,macros,routing
-D variant=f6 -D slice_variant=f3 -j 4``), which ended ``SIGNOFF
FAIL dcs (not signed off): 11 passed; failed: ir, electrical,
exceptions; open: slack, clocks`` (ir only on its stale pending row);
DRC, LVS, the bench,
gatesim, coverage and mutants were left out for time. A first try of
that run, with gatesim and LVS in the list, was killed by the kernel
for memory while flat timing ran beside it, and so was the slice's ECO
route.

1 What changed against t10
==========================

- The slice views are written with scan_mode at 0. The scan-mode bypass
  of the slice's reset synchronizer had given rst_n a setup arc of 408
  ps, against which t10 missed by 184.5 ps; the arc is now the
  synchronizer's own (143.6 ps), and the top's rst_n paths have about
  340 ps to spare at the tree step.
- Hold alone is repaired after global routing (``flow/dcs/route.tcl``)::

      worst slack min -53.4
      [INFO RSZ-0046] Found 1303 endpoints with hold violations.
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      worst slack min -15.5

  What is left sits at the slices' ``hbm_cmd_ready``.
- A buffer between each ``scan_out`` port and its chain (sign-off's
  port buffer check now passes).
- The slices' typical views have arcs again: the platform's TT lists
  named on make's command line had come out empty inside ORFS, and
  with an empty view the crossings check took the slices' outputs as
  asynchronous (7,480 unlisted crossings in the first try).

2 Stages
========

==============  =========================================================
Stage           Figures
==============  =========================================================
placement       6,983 top flops in 64 segments of 109 to 110, 128 lockup
                latches; scan enable tree of 546 buffers; spines of 19
                and 18 repeaters; 58 fanout trees of 430 buffers
clock tree      trunk of 14 buffers to 8 taps (means 686 to 800 ps
                before the tap stages), top registers' mean 871.9 ps,
                slice pins 516 to 566 ps before their stages; 6,310
                hold buffers
global route    25.84% of the tracks, no overflow; hold -53.4 to -15.5 ps
detailed route  19,039 violations after the first pass, then 2,970,
                2,190, 46, 5, 5, 2, 2 and 0; 61 min on nine threads,
                18.9 GB at the peak
==============  =========================================================

3 Sign-off checks run
=====================

=============  ======  =====================================================
Check          Result  Figure
=============  ======  =====================================================
structure,     pass
placement,
crossings,
equiv,
parasitics,
corners,
grid, macros
electrical     fail    slew: 630 (SS), 89 (TT) and 43 (FF) pins over 320
                       ps, worst 569 ps at SS on the D pin of u_link_2
                       control_out_select[4]; port buffers pass
ir             pass    VDD 1.83%, VSS 1.94% (limit 2%), fed at the 960
                       bump points (t09: VSS 39.9%); with the slice's
                       0.393% and 0.391%, the sum is 2.22% and 2.33%
                       against 2.4% (``make ir-sum``)
clocks         fail    clock-pin slew 143.9 ps at TT on u_link_3
                       down_slice[2], 45 of 7,264 pins over 60 ps; port
                       skew passes
exceptions     fail    the false path from rst_n to the outputs at
                       constraints/dcs.sdc line 180 matched no path, since
                       the slice views no longer carry the scan-mode arc;
                       it is removed; a later ``--only exceptions``
                       run on f6 with the SDC without it passes (3 of 3
                       items, 15 exceptions over 16,346 endpoints,
                       6,951 s), and notes that the setup false path to
                       the scan inputs in func and mbist needs a proof
                       or an assertion, which the bench now makes
sdc,           pass
constrained
slack          fail    setup -76.1 ps at SS from hbm7_cmd_ready into
                       u_slice_7 (246 endpoints), -1.5 ps at TT; output
                       setup -36.5 ps at hbm0_cmd_valid; hold -62.1 ps
                       (SS), -61.6 ps (TT), -57.2 ps (FF) from
                       hbm0_cmd_ready into u_slice_0, 1,077 endpoints at
                       FF, the others at the slices' hbm_rd_data pins
=============  ======  =====================================================

The worst paths of every group are at the slices' HBM pins. At the tree step the
slices' clock pins stood 31 to 61 ps later than the top registers'
mean, less their views' 301.5 ps of latency: setup into a slice and
hold into a slice then move against each other, and the 5% derates
over the two clock paths (about 870 ps each, with only the root in
common for the far slices) take more than the window that the 613 ps
budget and the slice's own setup and hold leave. Hold at
``hbm_rd_data`` has setup to spare; the top was balanced to the tree
stage's views, whose latency differs from the routed slice's.

4 Netlist simulations and own checks
====================================

With the routed top (f6) and the routed slice (f3)::

    FIGURE chains_passed 64 of 64
    SCAN-SHIFT PASS
    MBIST_STAT busy 0 refused 0 done 1 fail 000000000000, read 5157 cycles after the start
    MBIST-NETLIST PASS
    MBIST_STAT busy 0 refused 0 done 1 fail 000000080000, read 5157 cycles after the start   (planted fault)
    MBIST-NETLIST PASS

- SLVT share: 9.9% slice, 11.0% top, 9.9% block (limit 32%), pass.
- Channels between slices: 5.184 um each (limit 10), pass.
- Slice utilization on the routed slice: 58.1% (18,589 of 32,013 um2),
  fail against 53% +- 2; 53.2% after placement.
- Flat timing from both levels' sign-off netlists and SPEF, func and
  shift modes (mbist and capture followed in a later session, below). Shift: setup
  passes, hold -68.7 ps at SS and -63.5 ps at FF, clk skew 181.5 and
  151.9 ps. Func: setup -121.5 ps at SS and
  +5.2 ps at FF, hold -71.1 ps at SS and -64.5 ps at FF, clk skew 186.6
  ps at SS and 151.9 ps at FF (to scan_lockup_out_17), link skew 98.9
  and 63.6 ps at the slice crossings and 97.8 and 80.0 ps along the
  link chain, tck skew 14.2 ps; 10,650 drivers without parasitics, all
  of them without loads.

5 Flat timing in the mbist and capture modes
============================================

The mbist and capture sessions of ``make flat-timing`` ran afterwards
on the same netlists and SPEF (``FLAT_MODES="mbist capture"``, one
thread a session), the first time for either mode. The results are
listed below.

=====================  =========  =========  ==========  ==========
Figure                 mbist SS   mbist FF   capture SS  capture FF
=====================  =========  =========  ==========  ==========
setup WNS (ps)         -121.5     +5.2       +1813.8     +1891.1
hold WNS (ps)          -71.1      -64.5      -71.1       -64.5
clk skew (ps)          186.6      151.9      186.6       151.9
link skew, slice (ps)  98.9       63.6       98.9        63.6
link skew, chain (ps)  97.8       80.0       97.8        80.0
tck skew (ps)          14.2       7.1        14.2        7.1
=====================  =========  =========  ==========  ==========

The mbist mode times as func does, since the engines run at the core
clock; capture runs at 100 MHz and keeps only the hold and skew misses,
which come from the same clock branches as in func.

