.. ----------------------------------------------------------------------
.. h01-handoff-f6.rst
.. Hand-off of the f3 slice and the f6 top
.. ----------------------------------------------------------------------

=======================================
h01 Hand-off of the f3 slice and f6 top
=======================================

The hand-off folder was written from the routed slice of s20 (variant
f3) and the routed top of t11 (variant f6), taken as they were built::

    make handoff HANDOFF_SLICE_OUT=.../dcs_slice/f3 HANDOFF_TOP_OUT=.../dcs/f6 \
                 HANDOFF_SLICE_VARIANT=f3 HANDOFF_TOP_VARIANT=f6

With the results folders named on the command line no rule of the flow
applies to them, so nothing was synthesized, placed or routed again.
Without them the checkout's own results folders are empty and
``make handoff`` would start from synthesis.

1 Generated views
=================

The pin orders came from one openroad session a level on the final
database (under 0.5 GB and 2 s each), the chain descriptions from the
two final netlists (3 s), and the mode constraints from one sta session
a level and mode on the final netlist with its SPEF at SS (about 1 min
and 1.3 GB each)::

    PIN-ORDER dcs_slice: 1864 signal pins (north 619, east 0, south 1245, west 0)
    PIN-ORDER dcs: 9913 signal pins (north 4952, east 0, south 4826, west 135)
    CHAINS dcs_slice: 8 chains of 1659 to 1660, 0 lockup latches
    CHAINS dcs: 64 chains of 1768 to 1769, 128 lockup latches
    NOTE build/handoff/dcs/dcs_scan_chains.txt matches .../dcs/f6/scan_chains.txt line for line
    MODE-SDC mean arrival of clk at its registers 802.3 ps
    MODE-SDC mean arrival of tck at its registers 93.6 ps
    MODE-SDC build/handoff/dcs/dcs_func.sdc: 19819 port delays, 19819 against a reference pin
    MODE-SDC mean arrival of clk at its registers 319.4 ps
    MODE-SDC build/handoff/dcs_slice/dcs_slice_func.sdc: 3723 port delays, 3723 against a reference pin

The slice's pins match the plan's counts (619 north, 1,245 south), and
the top's are eight slices' worth with ``clk`` and ``rst_n`` on the
south edge and 135 TAP and scan pins on the west edge. The descriptions
traced through the netlists are the same, line for line, as those that
the flow wrote at stitching. The top's registers have a mean of 802.3
ps at SS on the routed top, against 871.9 ps at the clock tree step of
t11. The folder holds 24 views, the manifest and the sums.

The func files of both levels were read back by hand in a fresh sta
session on the same netlists and SPEF at SS, without the project's
constraint files. Neither gave a warning, and the worst setup slack
came to -55.28 ps on the slice and -75.75 ps on the top (with the
slice's slow view), against -55.3 ps in s20 and -76.1 ps in t11. The
other three modes were not read back.

2 Scan shift
============

The bench now drives each chain from the input that its description
names, and checks the cycle in which a bit reaches the slice's
``scan_in`` and ``scan_out`` pins as well as ``scan_out``::

    NOTE 64 chains read from .../dcs_scan_chains.txt and .../dcs_slice_scan_chains.txt, longest 1769
    CHAIN  0 scan_in[0] to scan_out[0] length 1769 (slice pins at 104 and 1764) inversion 1 ok
    CHAIN 63 scan_in[63] to scan_out[63] length 1768 (slice pins at 77 and 1736) inversion 0 ok
    FIGURE chains_passed 64 of 64
    SCAN-SHIFT PASS

A description with chain 5's slice segment one flop early, whose ports,
length and inversion are right and which the earlier bench would have
passed, fails (``make scan-shift-cases``)::

    ERROR chain 5 (scan_in[5] to scan_out[5]): u_slice_0 scan_in[5] reached after 104 flops, 0 of 96 bits wrong; described after 103
    ERROR chain 5 (scan_in[5] to scan_out[5]): u_slice_0 scan_out[5] reached after 1764 flops, 0 of 96 bits wrong; described after 1763
    FIGURE chains_passed 63 of 64
    SCAN-SHIFT FAIL 2 failed checks

The generators fail on their spoiled inputs as well: the pin order on a
slice with ``hbm_rd_valid`` moved 10 um into the core, and the chain
trace on the top netlist cut by ``scan_broken_chain.sed``, whose cut
flop now sits on chain 49 rather than chain 0.

3 Not covered
=============

- One SPEF a level serves SS, TT and FF, because the kit has a single
  extraction rule set.
- The mode constraints were resolved at SS alone, so their reference
  pins are the registers nearest the SS mean.
- The top has no abstract or Liberty view of its own, and no timing or
  IR report is part of the folder.
- The MBIST netlist simulation was not run again; its result is t11's.
