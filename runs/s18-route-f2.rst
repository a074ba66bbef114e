.. ----------------------------------------------------------------------
.. s18-route-f2.rst
.. Slice route on the taller outline
.. ----------------------------------------------------------------------

==========================================
s18 Slice route on the taller outline
==========================================

The frozen RTL (0165d1d) was taken from the synthesis of s15 through
placement, the clock tree, global and detailed routing in variant f2
(f47d3b4), on eight threads up to global routing and eleven for the
detailed route. Two things changed against s15 to s17: the outline is
195.264 by 167.940 um (154.170 before), and ``flow/dcs_slice/route.tcl``
reduces the global router's capacity on M2 and M3 more than above
them. The macros kept their arrangement; the band between the rows grew
from 58.2 to 72.0 um.

1 Placement and clock tree
==========================

The table compares the stages with the f1 pass.

======================  ===================  ===================
Figure                  f1 (s15 to s17)      f2 (this run)
======================  ===================  ===================
cells after placement   68,098               68,062
utilization             58.0%                53.2%
setup after placement   +0.7 ps              +1.0 ps
gate clones             55                   55
hold buffers, tree      4,589                4,380
setup after the tree    -19.5 ps             -21.0 ps
cells after global      75,389               75,900
route
======================  ===================  ===================

The setup figures are from the flow constraints, with the scan controls
free. The worst path in both runs comes from ``hbm_cmd_ready``, which
has 640 ps of the slice's port budget, and fans out through five
buffers to the load enables of about 580 ``skid_beat`` flops of the
write encoder::

    -15.0   slack (VIOLATED)   hbm_cmd_ready -> u_write_encoder/skid_beat[283]/D
    input381 (BUFx6f), _6841_ (OR4x1), place8637 (BUFx10), rebuffer12946,
    place8634 (BUFx12f), _6851_ (OR3x1), _6852_ (OAI21x1)

2 Global routing
================

With reductions of 0.55 on M2, 0.45 on M3 and 0.20 on M4 to M6 the
router ended without overflow. M2 carried 191,289 units of demand
against 299,201 in s16, and the wires moved to M4 and M5::

    M2      350024   191289   54.65%   0 / 0 / 0
    M3      602241   344870   57.26%   0 / 0 / 0
    M4      691192   367195   53.12%   0 / 0 / 0
    M5      727738   338590   46.53%   0 / 0 / 0
    M6      604100   144118   23.86%   0 / 0 / 0
    Total  2975295  1386062   46.59%   0 / 0 / 0

The repair after global routing took 19 minutes, added 739 hold
buffers and left -15.0 ps of setup (``FLW-0009``).

3 Detailed routing
==================

The router's passes compare with s17 as follows.

=========  ==========================  ==========================
Pass       f1 (s17)                    f2 (this run)
=========  ==========================  ==========================
0          34,164 in 71 min, 25.5 GB   25,629 in 34 min, 28.5 GB
1          18,916 at 60%, stopped      3,392 in 62 min, 31.8 GB
2                                      2,032 in 51 min
3                                      16 in 25 min
4 to 7                                 2, 2, 0
=========  ==========================  ==========================

After the first pass the M2 end-of-line rules still gave most of the
violations::

    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5
    Recheck         25   4444     0   2793     0   1094     0   324
    Short            0   1325    51    359    34    865    91   494
    eolKeepOut       0   6033     0    623     0   1332     0   177

The fourth pass rerouted only around the violations left and took 25
minutes, and the route was clean after eight passes, in 3 h 6 min on
eleven threads with a peak of 31.8 GB.

4 Fill, GDS and views
=====================

The filler step first stopped with ``DPL-0050`` (no fillers found for
RVTN), since the clock gates are RVT cells; with the RVT fillers listed
(82cd229) it took 27 s. The final stage, the GDS merge and the four
views (abstract LEF, then SS, FF and TT Liberty, one session each)
followed in 11 minutes.

5 Netlist simulations
=====================

The project's netlist simulations ran on this pass, with the top's
clock-tree netlist of t08 around the slice.

==============  ===========================  =====================================
Simulation      Slice netlist                Result
==============  ===========================  =====================================
scan-shift      after the tree (4_cts)       SCAN-SHIFT PASS, 64 of 64 chains
mbist-netlist   routed (6_final.v)           MBIST-NETLIST PASS, all 48 macros;
                                             the planted fault in slice 3's write
                                             buffer bank 1 reads fail bit 19
==============  ===========================  =====================================

The top's netlist had to be written with the trunk, tap and scan enable
nets renamed, since each shared its driver's name and Verilator refused
the netlist; the final stage of the top now renames them.

6 Sign-off run
==============

``signoff run signoff/dcs_slice.toml -D variant=f2 --record -j 6`` ran
on the routed slice in 77 minutes and ended with SIGNOFF FAIL: 21
checks passed and rtl, structure, ir, slack, clocks and electrical
failed. Its figures are in ``runs/signoff.csv``. The table gives each
check that judged something.

=============  ======  ===============================================
Check          Result  Figure or first failure
=============  ======  ===============================================
placement      PASS
size           PASS    67,568 cells synthesized
equiv          PASS    final netlist proved equal to the synthesized
lvs            PASS
drc            PASS    68 of 340 windows drawn by the run's seed
crossings      PASS
bench          PASS    15 of 15 items, 976 beats per 1,000 cycles
gatesim        PASS    24 of 24 items
coverage       PASS
mutants        PASS    2 of 2 items
power          PASS    67.2 mW
routing        PASS
exceptions     PASS
constrained    PASS
sdc            PASS
structure      FAIL    slice_id[2:0] and codec_rsp_kind[1:0] unread
slack          FAIL    setup -28.1 ps at SS in func and mbist, 153
                       endpoints; hold met at both corners (+3.7 ps)
electrical     FAIL    49 to 63 pins over 320 ps of slew, worst
                       392.9 ps at FF behind the bank read data
clocks         FAIL    131 clock pins over 60 ps of slew at TT,
                       worst 90.9 ps
ir             FAIL    1.01% on VDD at the register file (limit 0.4%)
rtl            FAIL    the 256 bits of l2_rsp_data reported as
                       differing from the RTL
=============  ======  ===============================================

The worst setup path runs from the return buffer's head selection to
``l2_rsp_id``::

    fail setup/func/SS: -0.028138 ns, u_return_buffer/head_select[89]/QN
         to u_return_buffer/l2_rsp_id[1]/D; 153 of 27860 endpoints miss

The slew misses sit on nets that the bank macros' read data drive, and
the flow's own session at the start of the ECO read the same 392.9 ps.
The unread inputs now have [[allow]] entries with their reasons. The
``rtl`` failure stands against a passing equivalence of the final and
synthesized netlists and a passing bench on both, and its cause is not
yet known.

7 ECO
=====

``make eco-slice SLICE_VARIANT=f2`` runs ``flow/dcs_slice/eco.tcl`` on
the routed database with its extracted parasitics: slew and capacitance
repair, setup repair with a 10 ps margin, hold repair, legalization of
the new and resized cells only, and a reroute of the nets they touch.
In the flow's constraints the worst setup went from -36.3 to -1.4 ps
(at a clock gate's scan enable, a path that the sign-off modes hold by
case analysis), with 232 cells new or resized and 470 nets rerouted.
Its detailed route was running when this record was written.
