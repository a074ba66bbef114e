.. ----------------------------------------------------------------------
.. s01-synth-mixvt.rst
.. First slice synthesis, threshold voltage mix
.. ----------------------------------------------------------------------

=================================
s01 Slice synthesis, flavour mix
=================================

The first synthesis of ``dcs_slice`` loaded LVT, RVT and SLVT, with LVT
named first. ABC took the RVT cells wherever they were smaller and fast
enough, so RVT became the main flavour.

========  ======  =======
Flavour   Cells   Share
========  ======  =======
LVT       15,103  20.5%
RVT       44,803  60.9%
SLVT      13,616  18.5%
========  ======  =======

The plan makes LVT the main flavour. The RVT libraries are now loaded
for the instantiated ICG alone (its sequential library and LEF), with
every other RVT cell barred, and ABC chooses between LVT and SLVT. Run
s02 gave 83.9% LVT and 15.9% SLVT for the same RTL.

The setup figure of this run (-350.8 ps) came from a path from
``scan_mode`` through the reset bypass to ``hbm_cmd_valid``, which the
flow's own constraints timed against a 472 ps input budget. ``scan_mode``
is a static test control, and its input delay is now 0.
