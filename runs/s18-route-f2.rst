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
3                                      1,440 at 30%
=========  ==========================  ==========================

After the first pass the M2 end-of-line rules still gave most of the
violations::

    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5
    Recheck         25   4444     0   2793     0   1094     0   324
    Short            0   1325    51    359    34    865    91   494
    eolKeepOut       0   6033     0    623     0   1332     0   177

Each later pass reroutes only around the violations left and took
about 20 minutes. The route was still converging when this record was
written, and its final count, the GDS and the slice's sign-off run are
not part of it.
