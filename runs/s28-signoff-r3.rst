.. ----------------------------------------------------------------------
.. s28-signoff-r3.rst
.. Sign-off of the routed r3 slice, its ECO and its flavour swaps
.. ----------------------------------------------------------------------

===========================================================
s28 Sign-off of the r3 slice, its ECO and its flavour swaps
===========================================================

The routed slice of RTL revision r3 (variant r3b, s27) was taken
through the final stage and its views (``make final-slice views-slice
SLICE_VARIANT=r3b``, eight and four threads), and the whole sign-off
command was run on it::

    signoff run signoff/dcs_slice.toml -D variant=r3b -j 8 --out build/signoff/dcs_slice_r3b

1 Sign-off of r3b
=================

The run ended SIGNOFF FAIL with 25 checks passed. Among them are DRC,
LVS, the equivalence check, crossings, routing, the bench, coverage,
mutants (2 of 2 items, survivor 91 as listed in ``runs/b02-bench-r3.rst``)
and gatesim, which is the first gate-level simulation of revision r3:
24 of 24 items on the routed netlist. It failed:

- slack: setup at SS in func and mbist, -33.2 ps at ``l2_rsp_valid``
  (from the reset synchronizer through ``place10404``,
  ``u_return_buffer/_24865_`` and ``_35034_``, all in the L flavour) and
  -22.7 ps at the ENA pin of the return buffer's head gate, 22 endpoints
  in all; hold passed at +4.9 ps.
- electrical: slew at 38 pins at SS (329.2 ps against 320 ps) and 30 at
  FF (328.6 ps), on four nets: ``place12056`` (BUFx5 SL, 64 scan enable
  pins), ``u_return_buffer/place9308`` (BUFx3 L, 33 pins),
  ``u_tracker/place11398`` (BUFx10 L, 84 pins) and
  ``u_write_buffer/_333_`` (INVx8 SL, 92 pins).
- clocks: port skew at SS in func and mbist, 51.8 ps against 47.15 ps,
  at ``u_request/g_slot[1].data_q[252]``, the only register on its leaf
  buffer, 1 of 2,869 port registers.
- record: the figures differ from those recorded for f4_swp (cells at
  synthesis 69,946 against 68,047, cell area 12,049 against 11,736 um2,
  and others), as revision r3 makes them differ.

The run took 75 minutes on eight jobs beside the top's flow.

2 ECO with an incremental route (r3b_eco, stopped)
==================================================

The scripted ECO (``make eco-slice SLICE_VARIANT=r3b
SLICE_ECO_ROUTE_ALL=0``) read sign-off's extraction of r3b. It split one
clock leaf, buffered seven nets for slew (six buffers), resized 47
cells, buffered two clock gate enable nets and added two hold buffers:
56 cells new or resized and 139 nets to route again. Its own reading
after the repair was setup -6.5 ps at SS, at a request slot gate's ENA
pin.

The detailed route of those nets, on six threads, left 4,573
violations after its first pass and 3,872 after its second, each pass
taking about 50 minutes in 30 GB. It was stopped at that point, since it
would not have ended in this pass, and its memory kept the top's
detailed route from running. The full route from the guides
(``SLICE_ECO_ROUTE_ALL=1``), which s23 needed for the same reason, took
two hours on twelve threads.

3 Flavour swaps (r3b_swp)
=========================

Timing sessions on sign-off's extraction of r3b, one corner a session,
tried flavour swaps, which keep every wire: the failing paths' cells to
their SL twins, the ENA endpoints' clock gates to ICGx1 SL, and the one
port register's leaf buffer to the R flavour. With the 37 swaps of
``flow/dcs_slice/swap_plan_r3.txt`` the sessions read:

=====================================  ==============  ==============
Figure                                 r3b             with the swaps
=====================================  ==============  ==============
worst setup endpoint at SS, func       -33.2 ps        above +10 ps
worst hold endpoint at FF, func        +4.9 ps         above +6 ps
``data_q[252]`` clock, SS, late        301.4 ps        308.8 ps
slew at SS, worst pin                  329.2 ps        329.2 ps
slew at FF, worst pin                  328.6 ps        325.9 ps
=====================================  ==============  ==============

The swaps cannot mend slew on ``place12056`` and
``u_write_buffer/_333_``, whose drivers are already SL, nor on
``u_tracker/place11398``: those nets need buffers and a route. The
swapped slice was written as variant r3b_swp (``flow/common/swap.tcl``)
and the whole sign-off command was run on it (section 4).

4 Sign-off of r3b_swp
=====================

The whole run (``signoff run signoff/dcs_slice.toml -D variant=r3b_swp
-j 8``, 95 minutes beside the top's detailed route) ended::

    SIGNOFF FAIL dcs_slice (not signed off): 26 passed; failed: slack, electrical, record

=====================================  ==============  ==============
Check or figure                        r3b             r3b_swp
=====================================  ==============  ==============
setup at SS, internal paths            -22.7 ps        met
output setup at SS                     -33.2 ps        -1.8 ps (3 endpoints)
hold, worst corner                     +4.9 ps         +3.4 ps
slew at SS / FF, pins over 320 ps      38 / 30         17 / 27
worst slew at SS / FF                  329.2 / 328.6   329.2 / 325.9
clocks (port skew)                     fail, 51.8 ps   pass
checks passed                          25              26
=====================================  ==============  ==============

The new output miss is ``hbm_cmd_wdata[133]`` from the write encoder's
``read_copy[4]`` register (-1.8 ps, three endpoints), which the timing
sessions did not show: they read output paths against another port
reference than the sign-off run's. The slew misses are the nets of
section 3 that need buffers. DRC, LVS, equivalence, routing, gatesim
(24 of 24), mutants, coverage, clocks and IR pass on the swapped slice.
The record check fails as on r3b, since revision r3 changes the
recorded figures.

5 Open
======

- A route of the ECO's buffers for the three slew nets, from the
  guides (``SLICE_ECO_ROUTE_ALL=1``), then the swaps found again on
  that route, with ``hbm_cmd_wdata[133]``'s path among them.
- The top's ECO rounds and sign-off on the slice that results (t18).
