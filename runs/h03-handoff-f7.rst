.. ----------------------------------------------------------------------
.. h03-handoff-f7.rst
.. Hand-off of the signed-off slice f4_swp and top f7_swp
.. ----------------------------------------------------------------------

=================================================
h03 Hand-off of the signed-off f4_swp and f7_swp
=================================================

The hand-off folder was written from the two signed-off databases, the
slice f4_swp (s26) and the top f7_swp (t17), with the sign-off run
folder of each (``build/signoff/dcs_slice``, ``build/signoff/dcs_f7_swp``)
as the source of its SPEF and timing reports. The steps of ``make
handoff`` were run one by one with the same variables, so that the flat
sessions could run beside the top's sign-off run::

    make handoff-views pin-orders scan-chains mode-sdc \
        HANDOFF_SLICE_OUT=.../dcs_slice/f4_swp HANDOFF_TOP_OUT=.../dcs/f7_swp \
        HANDOFF_SLICE_VARIANT=f4_swp HANDOFF_TOP_VARIANT=f7_swp \
        HANDOFF_SLICE_SIGNOFF=build/signoff/dcs_slice HANDOFF_TOP_SIGNOFF=build/signoff/dcs_f7_swp

1 Generated views
=================

::

    PIN-ORDER dcs_slice: 1864 signal pins (north 619, east 0, south 1245, west 0), 2 supply pins not listed
    PIN-ORDER dcs: 9913 signal pins (north 4952, east 0, south 4826, west 135), 0 supply pins not listed
    CHAINS dcs_slice: 8 chains of 1664 to 1664, 0 lockup latches
    CHAINS dcs: 64 chains of 1773 to 1774, 128 lockup latches
    SCAN-CHAINS PASS
    MODE-SDC mean arrival of clk at its registers 335.9 ps
    MODE-SDC mean arrival of clk at its registers 731.8 ps

2 Timing reports
================

The twelve flat sessions (``make flat-reports``) ran two at a time
beside the top's first sign-off run, which the kernel killed for
memory (t17); the six left were then run one at a time, each by its
own target of ``flow/analysis.mk``, with the same netlists and SPEF.
The top's port sessions waited for the sign-off run's report, which
names the slice views it read. The collection, the manifest and the
sums are the target's last steps::

    TIMING-REPORTS PASS 39 files in build/handoff/timing
    MANIFEST PASS
    68 SHA256SUMS

The manifest's first run stopped on ``runs/runs.csv``, whose row of
s26 did not name its variant; the row now ends with it.

Worst slacks, func (ps, setup then hold; mbist alike, shift and capture
with setup over 1.8 ns):

======  ==============  ==============  ===============
Corner  Slice (s26)     Top (t17)       Flat block
======  ==============  ==============  ===============
SS      +8.4 / +14.6    +1.1 / +26.9    -2.5 / +5.9
TT      +74.4 / +11.2   +86.5 / +13.8   +83.1 / -6.2
FF      +112.5 / +4.0   +123.3 / +4.2   +118.4 / -16.9
======  ==============  ==============  ===============

3 Not done
==========

The hand-off was not made from a clean checkout in one ``make
handoff`` run. Release 1.0 is not made, because the flat block misses
hold at ``hbm_cmd_ready`` and ``l2_rsp_ready`` and setup at 39 HBM read
ports (``signoff/pending``).
