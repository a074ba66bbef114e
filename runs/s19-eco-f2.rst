.. ----------------------------------------------------------------------
.. s19-eco-f2.rst
.. Slice ECO on the routed f2 database
.. ----------------------------------------------------------------------

==========================================
s19 Slice ECO on the routed f2 database
==========================================

``make eco-slice SLICE_VARIANT=f2`` (variant f2_eco) was run from the
routed slice of s18 at 351b59b: ``flow/dcs_slice/eco.tcl`` on five
threads, ``flow/dcs_slice/eco_route.tcl`` on six. The route stage was
stopped in its second pass, so the ECO has no GDS and no sign-off run.

1 Why the ECO
=============

The whole sign-off run of s18 failed clock-pin slew at TT on 131 pins
of 20 leaf nets of the tracker's entry clocks (worst 90.9 ps, limit
60). A session on sign-off's own layout and TT parasitics grouped the
pins by net: each net has only 11 to 16 sinks, whose flops spread over
up to 57 by 23 um, so the slew is wire-bound::

    clknet_2_2_0_u_tracker/g_entry[48].entry_clk fanout 12 over 4 worst 90.9
    clknet_2_0_0_u_tracker/g_entry[56].entry_clk fanout 11 over 8 worst 89.7
    clknet_2_0_0_u_tracker/g_entry[60].entry_clk fanout 11 over 8 worst 84.6
    ...
    nets over: 20

The flow's own 6_final.spef gives the same 90.902 ps on the worst pin
as sign-off's extraction, and the SPEF the ECO extracted itself is equal
to it line for line apart from the header. The flow missed the slew
because it times the slow and fast corners only and does not repair
clock nets. The slow corner reads 5 to 7 ps above the typical one on
these nets.

2 Repair
========

- 31 leaf nets with a sink slew over 60 ps at the slow corner were split
  at the widest gap along their longer side, with a BUFx12 at each
  half's centre (62 buffers, ``FLW-0983`` to ``FLW-0985``).
- ``repair_design`` and ``repair_timing`` at the slow, fast and typical
  corners: setup -36.26 to -1.378 ps in the flow (215 cells resized, 35
  cloned), 11 hold buffers; 300 cells new or resized in all, legalised
  with the others locked (largest move 1.4 um).
- The wires of 13,917 nets were freed: 576 on changed cells and the
  signal nets of every cell within 1.5 um of one, since the previous ECO
  route had stopped on a pin without an access point (DRT-1231).

3 Route
=======

The first route stage split the clock nets before the global router's
incremental mode began: 25 of the 62 new nets had neither wires nor
guides, and the router reached 795,744 violations at 30% of its first
pass. It was stopped; the split now comes after
``global_route -start_incremental``, and ``eco_route.tcl`` refuses a
net with neither wires nor guides (``FLW-0988``, seen on that
database).

The second route stage passed that guard. Its first pass took 87
minutes on six threads (26.2 GB) and ended with 23,590 violations,
against 3,083 at 90% of the first pass of the previous ECO, which had
freed 470 nets::

    Viol/Layer   M1    M2    V2    M3    V3    M4    V4    M5    V5    M6
    CutSpcTbl     0     0     0     0   840     0   385     0    61     0
    EOL           0   376     0   315     0   322     0    26     0     3
    Metal Spc   373   897     0   899     0   404     0   101     0     8
    Recheck      10  2041     0  1451     0   697     0   221     0    17
    Short         0  2150   139  2599    32  2065    93   697    13   139
    eolKeepOut    0  3159     0  1422     0  1475     0   150     0     9

It was stopped early in its second pass, since it could not reach GDS,
views and a whole sign-off run within the session.

4 Findings
==========

- Freeing every signal net within 1.5 um of a changed cell multiplied
  the router's work: 13,917 nets gave eight times the violations of 470
  after the first pass. The next try frees only the nets of changed
  cells and lets the DRT-1231 retry in ``eco_route.tcl`` free the
  neighbours of a pin that the router names.
- The clock splits, the corners of the repair and the guard are
  unchanged for that try.
