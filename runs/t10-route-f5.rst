.. ----------------------------------------------------------------------
.. t10-route-f5.rst
.. Top route with fed strip rails, fanout trees and spines
.. ----------------------------------------------------------------------

===============================================================
t10 Top route with fed strip rails, fanout trees and spines
===============================================================

The top's variant f5 (inputs of a7c175f) was built from the floorplan
through placement, the clock tree, global and detailed routing, fill
and the GDS merge on the views of the routed slice f2 (s18), on nine
threads. A part of the sign-off command was then run on it (``--only
parasitics,corners,slack,electrical,clocks,ir,crossings,equiv -D
variant=f5 -D slice_variant=f2 -j 6``). The machine was replaced while
the clocks and ir checks were still running, so this run has no
report.json, no runs/signoff.csv entry and no whole sign-off run; the
databases and logs went with the machine, and the figures below are
those read from the logs while the run went on. The routed layout is
``runs/pictures/dcs_route.png``, drawn from this run's GDS.

1 What changed against t09
==========================

- The rows on either side of the slice halo were removed, since the
  strip's top VSS rail lay on the halo edge, where the grid puts no
  via (t09: 39.9% static drop on VSS at the east end of the strip).
  Every strip rail then had 297 via stacks at the floorplan.
- The top grid: M8 and M9 straps of 1.9 um every 6 um, M7 every 4.32 um.
- Placement (``flow/dcs/resize.tcl``) puts a tree of at most 24 loads
  under every net of more than 24 loads (58 trees, 430 buffers), and
  spines of repeaters on ``scan_mode`` (BUFx4, 19) and ``rst_n``
  (BUFx12f, 18) every 80 um.
- No repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``),
  since that repair ran without end at t08.

2 Stages
========

==============  ==========================================================
Stage           Figures
==============  ==========================================================
placement       20 min; 58 fanout trees of 430 buffers, spines of 19 and 18
clock tree      7 min; worst setup -41.6 ps at u_slice_3/hbm_cmd_ready
                (the link stages' -488 ps of t09 gone); hold left at
                -39.6 ps at the HBM ports after 8,827 hold buffers
global route    11 min; 25.85% of the tracks, no overflow
detailed route  2 h 13 min on nine threads, 20.3 GB at the peak; 18,738
                violations after the first pass, then 2,756, 2,092, ...,
                7 and 0
fill, GDS       13 min
==============  ==========================================================

3 Sign-off checks run
=====================

=============  ======  =====================================================
Check          Result  Figure
=============  ======  =====================================================
parasitics     pass
corners        pass
equiv          pass    with the slices' scan inputs held at 0 (dcs.toml)
crossings      pass    with the slice view's scan-mode arc from rst_n
                       given an entry of scheme other (ba84b9d)
slack          fail    setup -184.5 ps at SS from rst_n to u_slice_0/rst_n
                       (14 endpoints; the slice view asks 408 ps of setup
                       at rst_n), -15.4 ps at TT; output setup -33.4 ps at
                       hbm1_cmd_valid; hold -62.5 ps (SS), -67.6 ps (TT)
                       and -73.6 ps (FF) from scan_in[10] to the scan input
                       of u_link_1 down_data[54], 955 endpoints at FF
electrical     fail    slew: 667 (SS), 96 (TT) and 46 (FF) pins over the
                       320 ps limit, worst 541 ps at SS on the D pin of
                       u_link_5 status_out_refused[15] and 412 ps at TT on
                       scan_en_tree_2_17/A; port buffers: the 64 scan_out
                       ports are driven straight from the last flop of
                       their chains (t09 failed the same way)
clocks, ir     not     stopped with the machine
               ended
=============  ======  =====================================================

Against t09, the link stages' series chains (-488.2 ps) and the
13.8 ns slew on ``scan_mode`` are gone. The worst setup is now the
reset into the slices, whose pins ask more setup than the spine leaves,
and hold at the scan inputs grows since the slices' scan inputs reach
the first link stage with little delay.

4 Own checks
============

- SLVT share: 10.7% slice, 10.6% top, 10.7% block (limit 32%), pass.
- Channels between slices: 5.184 um each (limit 10), pass.
- Slice utilization (the routed f2 slice, as in t09): 55.9%, fail.

5 What follows
==============

- A buffer between each chain's last flop and its ``scan_out`` port.
- Hold at the scan inputs and HBM ports by the scripted ECO on the
  routed database (``make eco-top``).
- A stronger ``rst_n`` spine into the slices, and a shorter trunk, whose
  insertion of about 830 ps costs the HBM port paths setup and hold at
  once through the 5% derates.
- The slew on the second level of the scan enable trees.
