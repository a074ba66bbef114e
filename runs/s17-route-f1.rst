.. ----------------------------------------------------------------------
.. s17-route-f1.rst
.. First detailed route of the frozen slice
.. ----------------------------------------------------------------------

==================================================
s17 First detailed route of the frozen slice
==================================================

The frozen RTL (0165d1d) was built from synthesis in variant f1
(``make final-slice SLICE_VARIANT=f1 NUM_CORES=6``) on the unchanged
outline. Placement, the clock tree and global routing completed (s15,
s16). Detailed routing was still running when this record was written,
and no GDS or sign-off run of this pass exists yet.

1 Global routing
================

With the return-buffer slots loaded by enable, global routing found no
overflow, against 6,003 congested gcells in s14::

    M2     558277   299201   53.59%   0 / 0 / 0
    M3     790319   418131   52.91%   0 / 0 / 0
    Total 3101159  1352026   43.60%   0 / 0 / 0

2 Detailed routing
==================

The router's first pass took 71 minutes on six threads, peaked at
25.5 GB and left 34,164 violations, two thirds of them on M2 and M3::

    Viol/Layer       M1     M2    V2     M3    V3     M4    V4    M5
    EOL               0   1700     0    477     0    252     0    26
    Metal Spacing   276    767     0   2313     0    704     0   338
    Short             0   3193   128   1051    38    613    61   282
    eolKeepOut        0   8910     0   1481     0   1096     0   108

The second pass was down to 18,916 at 60% after 45 minutes. M2 carries
pin access for every cell at 58% utilization, and the global router's
stock adjustment lets it fill M2 and M3 to 53%. The next pass starts
on the taller outline that brings utilization back to 53%, with a
higher global-route adjustment on M2 and M3, and is judged at global
routing before the detailed route starts.

3 Own checks on this pass
=========================

The following table gives the own checks run on the f1 databases and
netlists before detailed routing.

==========================  =============================  ==========
Check                       Result                         State
==========================  =============================  ==========
vt-share (after the tree)   slice 10.4%, top 11.0%,        pass
                            block 10.4% (limit 32%)
utilization-channels        slice 58.0% (53 +- 2),         fail,
                            channels 5.184 um (limit 10)   listed
reset-x, synthesized        RESET-X PASS; fails with the   pass
netlists                    spoiled map-check flop
==========================  =============================  ==========

Scan shift and MBIST were run by their own targets on netlists of the
earlier RTL only (stitched and placed); they were not run on f1.
Flat timing, IR and the whole sign-off run wait for the routed pass.
