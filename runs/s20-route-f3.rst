.. ----------------------------------------------------------------------
.. s20-route-f3.rst
.. Slice rebuilt with cloned clock gates and its own macro straps
.. ----------------------------------------------------------------------

==================================================================
s20 Slice rebuilt with cloned clock gates and its own macro straps
==================================================================

The slice's databases went with the machine after s19, so the frozen
RTL (0165d1d) was taken again from synthesis to GDS, as variant f3 with
the inputs of 56c54dd: synthesis, floorplan, placement and the tree on
eight and ten threads, global and detailed routing on ten. The views
were then written (``make views-slice``, one session a corner, with
scan_mode at 0 since 481ef8e) and the whole sign-off command ran on
six cores (``signoff run signoff/dcs_slice.toml -D variant=f3 -j 6
--record``). The routed layout is ``runs/pictures/dcs_slice_route.png``.

1 What changed against s18
==========================

- Clock gates with 9 to 64 flops are cloned for each group of their
  flops within 30 um, one gate ahead of every flop as before
  (``flow/dcs_slice/clock_pre.tcl``). s18 had 131 clock pins over the
  60 ps clock slew limit behind the tracker's entry gates.
- The repair aims 20% under the slew and capacitance limits
  (``SLEW_MARGIN``, ``CAP_MARGIN``).
- The map and the register file have M5 straps of their own every
  1.08 um: 8 a rail across the register file, where the core grid gave 2.
- A stitched ``scan_out`` port gets a buffer when stitching leaves none.

2 Stages
========

The tree step's log::

    [INFO FLW-0963] clock: 8 clock gates over 64 sinks split at 60 um, 55 clones added
    [INFO FLW-0963] clock: 99 clock gates over 8 sinks split at 30 um, 620 clones added
    [INFO FLW-0964] scan: chains reordered over 2779 clock net runs
    [INFO RSZ-0032] Inserted 5075 hold buffers.

==============================  ==================  ==================
Figure                          s18 (f2)            s20 (f3)
==============================  ==================  ==================
utilization after placement     53.2%               53.2%
hold buffers, tree              4,380               5,075
hold buffers, global route      739                 722
global route, tracks used       46.6%               47.6%, no overflow
flow setup after global route   -15.0 ps            -32.2 ps
router violations, pass 0       25,629 (34 min)     27,921 (26 min)
router passes to clean          8 (3 h 6 min, 11    7 (2 h 15 min, 10
                                threads)            threads), 31.0 GB
==============================  ==================  ==================

The global-route repair ended at -32.2 ps (``FLW-0009``), with the
paths from ``hbm_cmd_ready`` to the write encoder's skid and command
registers worst: the input has 640 ps of the slice's budget, and the
tree clocks those capture flops about 37 ps ahead of the slice's mean
arrival, which the 5% derates widen to 69 ps on this path at the tree
step.

3 Sign-off
==========

The verdict was ``SIGNOFF FAIL dcs_slice (not signed off): 21 passed;
failed: structure, ir, slack, clocks, electrical; open: rtl``. The
structure, ir and clocks checks failed only on three pending rows that
no longer had a miss under them (``nothing fails under the pending row
dcs_slice:ir: remove the row``); those rows are gone.

============  ======  ==================================================
Check         Result  Figure
============  ======  ==================================================
ir            pass    0.393% on VDD, 0.391% on VSS (limit 0.4%), 2.75 mV
                      at the register file (s18: 1.01%, 7.09 mV)
clocks        pass    clock-pin slew 46.1 ps at TT (limit 60; s18: 90.9
                      ps on 131 pins); port skew 28.9 ps at SS
slack         fail    setup -55.3 ps at SS in func and mbist,
                      u_return_buffer head_select[69] through the
                      tracker to l2_rsp_id[3], 359 of 28,480 endpoints;
                      TT +40.1 ps, FF +68.9 ps; hold +5.0 ps at FF
electrical    fail    35 (SS) to 38 (FF) pins over the 320 ps slew limit,
                      worst 411.7 ps at FF on u_return_buffer/_28238_/A1
rtl           open    the 256 bits of l2_rsp_data, as in s18
equiv, lvs,   pass
drc,
crossings,
bench,
gatesim,
coverage,
mutants,
sdc,
constrained,
exceptions
============  ======  ==================================================

Power read 69.84 mW (s18: 67.21), of which 13.95 mW in the clock, and
the routed cell area 11,698 um2 (s18: 10,998), the 675 gate clones and
the hold buffers most of the growth.

The worst setup path runs from a head-select flop behind the return
buffer's head gate (clocked at 345 ps) through six gates and two
buffers of the tracker (``place9970``, BUFx24 with 77 loads, then an
OA211x2 of 153 ps) back to the response register, which its own clone
of the R4 gate clocks 311 ps after the edge, 35 ps earlier than the
launching flop.

4 What follows
==============

- The scripted ECO (``make eco-slice``) with the extracted parasitics,
  for setup and slew, on f3. Its repair ran once: it read -55.28 ps of
  setup before repair, as sign-off did, and left -23.6 ps (the
  hbm_cmd_ready paths to the write encoder) after 439 resized and 82
  cloned cells and 7 hold buffers, with 596 nets to route again; it
  found only 8 slew violations against sign-off's 35 to 38 pins. Its
  detailed route was killed by the kernel for memory at 10% of the
  first pass, while the top's sign-off and flat timing ran beside it,
  so it has no GDS.
- Useful skew for the hbm_cmd_ready capture flops. A trial from f3's
  global placement with buffer trees under every net of more than 24
  loads (965 nets, 2,420 buffers) moved the tree step's func setup from
  -52.5 to -45.1 ps; it is not in the flow.
