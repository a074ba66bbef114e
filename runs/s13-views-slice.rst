.. ----------------------------------------------------------------------
.. s13-views-slice.rst
.. Abstract and timing views of the placed slice
.. ----------------------------------------------------------------------

=================================
s13 Slice views for the top level
=================================

``make views-slice`` wrote the abstract and the timing views of the slice
from the placed database of s10 (``3_place.odb``, 55,898 cells) into the
slice's results folder. The abstract came from ``write_abstract_lef
-bloat_occupied_layers``. Each Liberty view came from an OpenROAD session
of its own, with only that corner's libraries loaded, because with
several loaded every view takes the slow corner's clock-to-output. The
views were written from the slice constraints with every
``set_driving_cell`` line removed, since ``write_timing_model`` counts an
input's driving cell into each arc from that input.

These views rest on a placed slice that is neither routed nor given a
clock tree. The parasitics are the placement estimates and the clock is
ideal, so every figure that the top reads from them is an estimate.

1 Views
=======

The four sessions ran side by side in 37 s. The table gives some values
of each corner's view at the smallest load.

===================================  ========  ========  ========
Value                                slow      typ       fast
===================================  ========  ========  ========
``clk`` pin capacitance (fF)         1,978.3   2,092.4   2,277.7
max clock tree path, rise (ps)       959.0     630.3     458.3
``clk`` to ``hbm_cmd_valid`` (ps)    261.5     188.1     147.0
``clk`` to ``mbist_done`` (ps)       237.0     167.5     128.1
setup at ``mbist_run`` (ps)          302.2     235.6     193.4
setup at ``rst_n`` (ps)              663.3     472.0     358.8
===================================  ========  ========  ========

The LEF outline is 195.264 by 154.170 um, as placed. The fast view's
clock-to-output is its own, so the sessions did keep the corners apart.

2 Clock tree path
=================

With no tree, the clock net is one net to 12,621 flip-flops and 200
clock gates, and the model gives its estimated wire delay as the pin's
``max_clock_tree_path`` (959 ps at SS) while the arcs themselves count
from an ideal clock. In ideal-clock timing at the top, OpenSTA takes that
path off every clock-to-output arc::

   0.0    0.0 ^ u_slice_2/clk (dcs_slice)
  -685.0 -685.0 ^ u_slice_2/hbm_cmd_valid (dcs_slice)

Paths that leave a slice are therefore about 960 ps optimistic at SS
with these views, while input setup arcs are as written. The same
session with a propagated clock, with the clock wires set to zero
resistance and capacitance, or with ``set_ideal_network`` on ``clk``,
wrote the same values. The top's record gives its boundary slack both as
read and with the tree path set to zero in a scratch copy of the views.
Views written after the slice's clock tree will carry a real insertion
delay of a few hundred picoseconds in place of this one.

3 Not checked
=============

The views were not compared with flat timing of a top built with the
slice netlist. The typical view was written but no run at the top reads
it yet.
