.. ----------------------------------------------------------------------
.. s32-rebuild-r3.rst
.. The r3 slice rebuilt from the committed files, and the plan of its
.. next ECO (reset gates and clock plan)
.. ----------------------------------------------------------------------

=====================================================================
s32 The r3 slice rebuilt (base), and the plan of its next ECO
=====================================================================

The signed-off r3 pair (slice r3b_esh, top r3w_c2 on it, s31) misses
two figures that the pair of 496ab50 met: the four-state reset
simulation fails, since the reset gates of three ``queued`` bits are not
in the slice's layout, and the block's clock spread in flat timing is
137.4 ps at SS against 100 ps. This machine had no layout database, so
the slice was built again from the committed files of aaf54ff (RTL
revision r3 and the flow of the r3 chain, unchanged at this record's
commit), as variant ``base``, to carry the next ECO.

1 Causes
========

- **Reset.** The reset plan (``flow/dcs_slice/reset_plan_r3.txt``)
  passes RESET-X with its three AND2 gates put into the netlist as text
  (s31), but its ECO routed only the nets that it touched, and that
  route stopped on a pin without an access point and then did not
  converge (s31: 1,758, 4,389 and 3,852 violations). The incremental
  route of the f4 clock plan ECO diverged in the same way (s24). Every
  ECO of this slice that routed every net again from its guides ended
  clean (s24: 2 h 56 min; s29: r3b_eco 3 h 13 min and r3b_ec2 2 h
  21 min).
- **Block skew.** Flat timing counts every register's and macro's active
  edge across the block. The r3 slice spreads its own registers over
  87.4 ps at SS (sign-off's clock skew of r3b_esw and r3b_esx, s30),
  which leaves 12.6 ps for the spread of the eight slices' clock pins
  and the top's own registers. The r3 chain never applied the slice's
  clock plan; the f4 slice took one (s24: ten clock gates delayed by a
  BUFx12 and the register file's leaf buffer moved to its pins), which
  brought its spread from 109.7 to 52.8 ps, and the pair of 496ab50 then
  met the block's 100 ps in every mode (t17: 91.2 ps at SS).

2 The rebuilt slice
===================

``make cts-slice NUM_CORES=6``, then ``make final-slice views-slice
NUM_CORES=14``, as r3b was placed on six threads. Every figure read so
far equals s27's:

====================================  ==============  ==============
Figure                                r3b (s27)       base (s32)
====================================  ==============  ==============
Cells at synthesis                    69,946          69,946
Hold buffers, tree step               5,914           5,914
Hold buffers, global route            504             504
Route violations after passes 1 to 3  29,471 4,216    29,471 4,216
                                      2,785           2,785
====================================  ==============  ==============

Synthesis took 5 min 43 s, placement and the tree about 40 minutes, and
global route 24 minutes. The detailed route's first three passes took
about 63, 85 and 77 minutes on fourteen threads, with up to 32.5 GB;
s27's whole route step took 220 minutes on ten threads. The fourth
pass was running when this record was committed. The top's synthesis
from the same files took 70 s.

The reset plan's control net, ``net10401`` (driver ``place10403``, 23
loads), is in the rebuilt slice's tree-stage database under the same
name.

3 Plan of the next ECO (base_ck)
================================

One ECO on the routed base, on sign-off's extraction of it, in this
order: the 37 swaps of ``swap_plan_r3.txt``, the 27 window swaps of
``swap_plan_r3w.txt`` and the ten hold swaps of ``swap_plan_r3h.txt``
(all three name cells of the synthesized netlist), the scan enable
buffer of ``eco_plan_r3.txt``, the three reset gates of
``reset_plan_r3.txt``, and the slice clock plan that ``make
clock-plan-slice`` writes from the base's arrivals at SS; then the
flow's slew, setup and hold repair with no clock leaf split, and every
net routed again from its guides::

    make eco-slice views-eco-slice SLICE_VARIANT=base SLICE_ECO_VARIANT=base_ck \
        SLICE_ECO_PLAN="flow/dcs_slice/swap_plan_r3.txt flow/dcs_slice/swap_plan_r3w.txt \
        flow/dcs_slice/swap_plan_r3h.txt flow/dcs_slice/eco_plan_r3.txt \
        flow/dcs_slice/reset_plan_r3.txt build/dcs_slice/eco_parasitics/base/clock_plan.txt"

The six swaps of ``swap_plan_r3e.txt`` and the three delay cells of
``window_plan_r3.txt`` are left out: the first name cells of the r3b_ec2
repair, the second were the set-aside alternative to the hold swaps.
The top then goes to GDS on the base views, as r3w did on r3b's, and
takes its clock plan and window plan on the views of the signed-off
slice.

4 Not done in this session
==========================

The base slice's route had not ended when this record was written, and
its final stage, views, sign-off extraction and clock plan had not run.
No ECO was made, no sign-off or flat timing was run, and no figure of
the README's targets changed.
