.. ----------------------------------------------------------------------
.. s14-cts-slice.rst
.. First clock trees and global routes of the slice
.. ----------------------------------------------------------------------

==========================================
s14 First clock trees of the slice
==========================================

The s12 placement (RTL of 7a61fed) was taken through the clock tree and
global routing three times, on eight threads, to learn what the tree
step does to the slice. Each try changed the clock and scan steps only,
so the RTL and placement are those of s12. The RTL changes that the
tries called for were made afterwards (76b4a9a, 0165d1d) and are not in
these databases.

1 First tree (variant p1)
=========================

The stock tree was built with a BUFx12 list and clock wires estimated
on M5, with the macros' clock pins taken off the clock net before the
tree and hung on the nearest leaf afterwards. The chains were not yet
stitched. After the tree the flow constraints missed setup at the write
encoder's clock gates::

    final | ... | -64.399 | -9372.0 | -148.7 | 253 | u_write_encoder/u_out_gate/u_icg/ENA
    [INFO RSZ-0032] Inserted 1513 hold buffers.

The enable comes from ``hbm_cmd_ready``, which has the controller's 65%
budget, and the gate is clocked 245 ps ahead of the flops that it feeds
(90 ps against 335 ps), because the tree builder balances its deep gated
tree against the rest. Global routing then overflowed around
(83-92, 23-30) um, south of the core::

    comment: capacity:24 usage:214 overflow:190
    srcs: net:clknet_0_u_return_buffer\/g_slot\[46\].slot_clk ...

Placement had drawn the 128 slot gates of the return buffer together at
(45-60, 41) um beside their enable decoder, while every slot's 30 flops
lay spread over the whole buffer, with the centre of each slot near
(96, 26) um. All 128 gated trees started at that one point. The leaf
chosen for three macros was also a gated tracker net; the leaf search
was restricted to the ungated tree.

2 Cloned gates and stitched chains (variant base)
=================================================

The chains were stitched (eight chains of 1,577 and 1,578 flops) and
every clock gate was cloned for each group of sinks within 60 um, with
the gate and its clones at their groups' centres (780 clones). The
hold repair then ran out of buffers::

    final |  0 | 12791 | 0 | +5.5% | -6.166 | -52.778 | u_tracker/map_refused[7]$_SDFFE_PN0P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

At zero skew a scan hop has 15.4 ps of hold slack at FF, so the misses
came from skew between neighbours in placement order, which sit on
different gated branches. The chains were therefore reordered after the
tree: each keeps its flops, its first and its last, and takes the flops
of one clock net in a row, the nets in placement order (3,622 runs over
the eight chains). The hold repair then closed with margin::

    final |  0 | 8173 | 0 | +3.5% | 10.003 | 0.000 | u_return_buffer/g_slot[99].meta[7]$_SDFHx1/SI

The write encoder's gates still missed setup in functional mode by
70.5 ps (TNS -2,190 ps), so the cloning did not cure them. Global
routing overflowed far worse than in p1::

    6003 congested gcells, total overflow 234,298, all at y = 20 to 40 um

A density map in 10 um bins showed why: the return buffer's band rose
from 55% after placement to 70 to 98% after the tree, with the clones,
their trees, and the hold buffers of the scan hops between slot nets.
The run was stopped in global routing.

3 Changes that followed
=======================

The following table gives the cause found in each try and the change
made for it.

================================  =========================================
Cause                             Change
================================  =========================================
clock gate enable from            command and skid registers load by
``hbm_cmd_ready``                 enable (RTL, 76b4a9a)
128 slot trees over one buffer    slots load by enable (RTL, 0165d1d)
scan hops between gated nets      chains reordered along the clock nets
                                  after the tree (flow/common/dft.tcl)
clock gates of wide registers     cloned near their leaves only above 64
                                  sinks (flow/common/clock.tcl)
================================  =========================================

Neither database was routed in detail. Sign-off timing of the tree was
not run on them.
