.. ----------------------------------------------------------------------
.. s29-eco-r3.rst
.. The r3 slice's ECO routed from its guides, and a second ECO
.. ----------------------------------------------------------------------

=====================================================
s29 The r3 slice's ECO routed from its guides (r3b_eco)
=====================================================

The ECO of s28 on the routed r3 slice (variant r3b_eco: one clock leaf
split, six slew buffers on seven nets, 47 cells resized, two clock gate
enable nets buffered, two hold buffers; 56 cells and 139 nets) had been
routed incrementally and stopped. Its database was routed again with
every signal and clock net freed and routed from its guides
(``flow/common/eco_route.tcl`` with ``ECO_ROUTE_ALL=1``, twelve threads).

1 Route
=======

The router ended clean after seven passes (29,897, 3,994, 2,935, 100,
24, 24 and 0 violations) in 3 h 13 min, with a peak of 32.9 GB. The
final stage and sign-off's extraction followed (``signoff run
signoff/dcs_slice.toml --only parasitics -D variant=r3b_eco``).

2 Timing on sign-off's extraction
=================================

The whole sign-off command was not run on r3b_eco. Its timing was read
instead in sessions built from sign-off's own timing session for the
slice, with the database and extraction of r3b_eco, one mode and corner
a session (func at SS, TT and FF, mbist at SS), each once as routed and
once with the 37 flavour swaps of ``flow/dcs_slice/swap_plan_r3.txt``
applied where the ECO had left the cell's size (33 of them; the ECO had
resized ``u_return_buffer/_35034_``, and three cells were already in
the plan's flavour). With the swaps:

- setup at SS: four endpoints under 0, the worst -6.8 ps at
  ``u_request/g_slot[1].u_gate/u_icg_split6_near3/ENA`` from
  ``l2_req_valid``, through the enable buffer that the ECO put ahead of
  the request slot gates (every cell on the path already SLVT); as
  routed, without the swaps, ten endpoints, the worst -17.4 ps;
- hold at FF: no endpoint under 0 ps;
- slew: the scan enable net of the return buffer's registers
  (``net12054``, driven by ``place12056``, BUFx5 in SLVT, 63 SE pins)
  at 356.8 ps at SS and 341.0 ps at FF against 320 ps, against 329.2 ps
  on r3b. The ECO's slew repair had mended the tracker and write buffer
  nets but left this one as it was; after the full route its wires came
  back longer;
- port skew: ``u_mbist/check_read[5]`` at 403.6 ps at SS against the
  registers' mean of 333.6 ps, 70.1 ps against the limit of 47.15 ps (it
  was not the worst register on r3b). It hangs on
  ``clkbuf_leaf_526_clk_regs``, the leaf that the ECO split, which now
  drives 15 pins and 60.9 fF at 78 ps of slew.

So the ECO's leaf split and the scan enable net left r3b_eco further
from sign-off than r3b_swp, and no flavour swap reaches either: the
driver of ``net12054`` is already SLVT, and a swap moves a clock pin by
a few picoseconds, not 23.

3 Second ECO (r3b_ec2)
======================

A second ECO on r3b takes the lessons above:

- the 37 flavour swaps of ``flow/dcs_slice/swap_plan_r3.txt`` come
  first, so that the repair starts from r3b_swp's timing (internal
  setup met), and no clock gate enable net then needs a buffer;
- ``flow/dcs_slice/eco_plan_r3.txt`` puts one BUFx12f in SLVT at the
  centre of ``net12054``'s loads, fed by the old driver alone;
- with a plan named, the ECO splits no clock leaf (``ECO_CLOCK_SLEW``
  1000, Makefile), as the r2 rounds already did;
- the flow's slew, setup and hold repair follow as before.

``make eco-slice SLICE_VARIANT=r3b SLICE_ECO_VARIANT=r3b_ec2
SLICE_ECO_PLAN="flow/dcs_slice/swap_plan_r3.txt
flow/dcs_slice/eco_plan_r3.txt"`` needed two mends on the way, both in
this commit: the Makefile passed a plan list of two files unquoted, so
the second file became a make goal; and ``flow/common/eco.tcl`` looked
a swap's instance up by its plain name, which misses the tree buffer
whose name holds an escaped slash (``swap.tcl`` already looked it up
escaped). The ECO then applied 37 swaps and the buffer, found seven slew
violations (six buffers), read setup +5.3 ps at SS after its repair
against its 10 ps margin (18 cells swapped to SLVT), and added two hold
buffers: 63 cells new or resized, 151 nets to route again.

4 Route of r3b_ec2 and its swaps (r3b_esw)
==========================================

The route from the guides, on fourteen threads, ended clean after seven
passes (29,396, 4,044, 2,959, 104, 2, 2 and 0 violations) in 2 h 21 min,
with a peak of 33.5 GB. After the final stage and sign-off's extraction,
the same sessions as in section 2 (no plan applied) read:

- slew: no pin over the limit at SS, TT or FF;
- setup at SS: three endpoints short, the worst -5.2 ps at
  ``u_request/g_slot[2].u_gate/u_icg_split13/ENA`` from
  ``l2_req_valid``; every cell on the path is SLVT, and 42 ps of it is
  the enable net's wire from ``rebuffer12538`` to the gate;
- hold at FF: no endpoint under 0 ps;
- port skew: 50.4 ps at SS at ``u_request/g_slot[1].data_q[252]``,
  whose leaf buffer the ECO's repair had put back into the L flavour
  after the plan's swap to R.

Four flavour swaps (``flow/dcs_slice/swap_plan_r3e.txt``) were timed in
the same sessions: that leaf buffer to R again, the two R clock gates of
slot 2 on the short paths to SLVT, and the leaf buffer ahead of slot 2's
gates (``clkbuf_leaf_14_clk``) to R, which moves their clock pins later.
With them the sessions read no setup endpoint under 0 ps at SS (func
and mbist), no hold endpoint under 0 ps at FF, no slew over the limit,
and port skew 43.6 ps at SS. The sessions list endpoints under a margin
in the timer's unit, picoseconds, so the margins meant as 10 and 4 ps
read 0.01 and 0.004 ps; the slacks above 0 were not read further.

The swaps were applied with every wire kept (``flow/common/swap.tcl``,
variant r3b_esw of r3b_ec2), then its final stage, sign-off's extraction
and its views. On that extraction the same sessions read in func at SS
four endpoints short by up to 0.24 ps: the ENA pins of three copies of
the return buffer's head gate (from ``l2_rsp_ready``) and
``u_request/g_slot[2].u_gate/u_icg_split13/ENA`` (-0.22 ps); at FF no
hold endpoint under 0 ps; in shift and capture at SS and FF no endpoint
under 0 ps; port skew 43.6 ps; no slew over the limit. So r3b_esw with four
swaps still misses setup by 0.24 ps. Two more lines were then timed on
that extraction and added to the plan: the leaf buffer of the head gate
copies (``clkbuf_leaf_2_clk``) and the buffer above slot 2's leaf
(``clkbuf_4_5__f_clk``) to R. With them, listing endpoints under 5 ps
of setup and 3 ps of hold, the sessions read setup +1.6 ps at SS (func
and mbist, at an R4 gate enable from ``l2_rsp_ready``), no hold endpoint
under +3 ps at FF, and port skew 44.0 ps. The variant r3b_esw in the
build holds the first four swaps; it is to be made again with all six,
then signed off. The whole sign-off run of r3b_esw, with ``--record``, is
the next step; until it has run, none of the figures above is sign-off's.
