.. ----------------------------------------------------------------------
.. t19-clock-r3.rst
.. Window tables and clock plan of the routed r3 top
.. ----------------------------------------------------------------------

===================================================
t19 Window tables and clock plan of the routed r3 top
===================================================

The routed r3 top (variant r3w, t18, final stage on the r3b_swp slice)
was extracted by the sign-off command (``signoff run signoff/dcs.toml
--only parasitics -D variant=r3w -D slice_variant=r3b_swp``, 6 min) and
read in the window sessions and the clock plan of ``doc/plan.rst``
sections 9.7 and 9.8, all on the r3b_swp views.

1 Window tables (flow/dcs/window.tcl, no pre-edit)
==================================================

Of 13,125 slice input pins and link stage D pins:

- at SS, 674 pins are short of setup, the worst -16.3 ps at
  ``u_slice_0/hbm_rd_data[274]``, behind three flow hold buffers and its
  input buffer; the HBM read inputs of slices 0 and 1 lead the list;
- at FF, 15 pins are short of hold, the worst -31.3 ps at
  ``u_slice_4/hbm_cmd_ready`` (-30.4 ps at slice 5, -17.1 to -5.1 ps at
  slices 6, 7, 3 and 2), then ``l2_rsp_ready`` of slices 4 and 5 (-11.3
  and -9.5 ps) and five L2 request pins of slices 4 and 5 (-2.3 to
  -1.2 ps). These are the pins that the flow's hold repair was told to
  leave to the window plan (t18).

The window plan was not made from these tables, since the clock plan
below moves the top's port reference (section 9.8), after which the
tables are read again.

2 Clock plan (flow/dcs/clock_plan.tcl)
======================================

The slice's mean register latency at SS, read in a session built from
sign-off's timing session of r3b_swp with the same arrival function that
sign-off uses, is 333.6 ps over 13,647 clock pins (335.0 ps on f4). With
it, the plan put 44 BUFx12 stages behind the top's roots: three behind
``clk_lockup_0`` and ``clk_cluster``, four behind each other lockup
root, one behind the link roots of slices 0 to 5 and two behind those of
slices 6 and 7. The slice pins arrive at 700.2 to 739.1 ps at SS
(slices 0 and 1 earliest, 4 and 5 latest), so the trunk plan of t16,
which levelled another pattern, was not applied.

The ECO (``flow/common/eco.tcl`` with the plan and ``ECO_HOLD=1``,
variant r3w_clk) delayed 44 nets, split one leaf clock net
(``clknet_leaf_45_clk_link_2``, 6 sinks at 64.6 ps), buffered nine nets
for slew (eight buffers) and added eight hold buffers: 62 cells new or
resized, 96 nets to route again. Its route from the guides, on eight
threads, left 15,624 violations after its first pass and was stopped in
its second, so that the slice's second ECO (s29) could be routed in the
memory that both routes would have needed together (about 17 and 33 GB
of 47).

The split of a leaf hangs its sinks one stage deeper, which is what
made the slice's r3b_eco port skew fail (s29). The ECO was therefore run
again on the same plan with ``TOP_ECO_SLEW`` at 1000, as the Makefile's
note on the clock plan intends: no leaf split, 44 nets delayed, eight
slew buffers on nine nets and eight hold buffers, 60 cells new or
resized and 93 nets to route again. Its route waits for the slice's
route to end; the slice mean is to be read again on the final slice's
sign-off run.
