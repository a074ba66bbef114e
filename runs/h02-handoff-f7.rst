.. ----------------------------------------------------------------------
.. h02-handoff-f7.rst
.. Hand-off of the signed-off slice f4_eco and top f7_eco
.. ----------------------------------------------------------------------

=================================================
h02 Hand-off of the signed-off f4_eco and f7_eco
=================================================

The hand-off folder was written from the two signed-off databases, the
slice f4_eco (s23) and the top f7_eco (t14), with the sign-off run folder
of each as the source of its SPEF and timing reports::

    make handoff ANAL_THREADS=1 \
        HANDOFF_SLICE_OUT=.../dcs_slice/f4_eco HANDOFF_TOP_OUT=.../dcs/f7_eco \
        HANDOFF_SLICE_VARIANT=f4_eco HANDOFF_TOP_VARIANT=f7_eco \
        HANDOFF_SLICE_SIGNOFF=build/signoff/dcs_slice_f4_eco HANDOFF_TOP_SIGNOFF=build/signoff/dcs

The slice's sign-off folder had since been reused by s24, so the slice
was signed off again first, into a folder of its own: ``signoff run
signoff/dcs_slice.toml -D variant=f4_eco -j 6 --out
build/signoff/dcs_slice_f4_eco`` ended SIGNOFF PASS dcs_slice with 29
checks passed, setup +3.0 ps and hold +6.0 ps, as in s23. The top's
folder still held t14's whole run.

1 Generated views
=================

Pin orders, chains and the mode constraints passed, each from the final
database or netlist::

    PIN-ORDER dcs_slice: 1864 signal pins (north 619, east 0, south 1245, west 0), 2 supply pins not listed
    PIN-ORDER dcs: 9913 signal pins (north 4952, east 0, south 4826, west 135), 0 supply pins not listed
    CHAINS dcs_slice: 8 chains of 1664 to 1664, 0 lockup latches
    CHAINS dcs: 64 chains of 1773 to 1774, 128 lockup latches
    MODE-SDC mean arrival of clk at its registers 335.0 ps
    MODE-SDC mean arrival of clk at its registers 690.9 ps

The chain descriptions traced through both netlists equal, line for
line, the ones that the flow wrote at stitching.

2 Timing reports
================

The flat sessions ran one at a time on one thread beside the slice's
routes, about 15 minutes and 10 GB each. The capture session at FF was
killed for memory (exit 137) while the f4_hold route ran, and was run
again alone with the same command. The first collection then stopped on
the flat setup reports of the func and mbist modes, whose first line is
sta's own warning (``Warning 1010: No common period was found between
clocks clk and tck.``); the parser knew only OpenROAD's form of a
warning. It now reads both, and the spoiled cases of
``make timing-reports-cases`` still fail as before. The collection, the
manifest and the sums were then made by the same commands as the
``handoff`` target's last steps::

    TIMING-REPORTS PASS 39 files in build/handoff/timing
    MANIFEST PASS
    68 lines in SHA256SUMS

Worst slacks of the three timing summaries (ps), every mode at every
corner; each level from its own sign-off run, the flat block from both
levels' final netlists and sign-off SPEF:

=======  ======  ==============  ==============  ==============
Mode     Corner  Slice (s23)     Top (t14)       Flat block
=======  ======  ==============  ==============  ==============
func     SS      +3.0 / +19.6    +0.2 / +24.3    -36.0 / +19.1
func     TT      +75.6 / +10.0   +75.3 / +12.7   +52.1 / +8.9
func     FF      +114.2 / +6.0   +116.4 / +0.1   +100.2 / -2.3
mbist    SS      +3.0 / +19.6    +0.2 / +24.3    -36.0 / +19.1
mbist    FF      +114.2 / +6.0   +116.4 / +0.1   +100.2 / -2.3
shift    SS      +3175.1 / +19.6 +1812.3 / +24.3 +1812.3 / +19.1
shift    FF      +3281.9 / +6.0  +1887.3 / +0.1  +1887.3 / -2.3
capture  FF      +3281.9 / +6.0  +1887.3 / +0.1  +1887.3 / -2.3
=======  ======  ==============  ==============  ==============

Each cell gives setup, then hold. The flat block misses setup at SS by
36.0 ps on 873 endpoints and hold at FF by 2.3 ps on 6, all at
``hbm_cmd_ready``, and its clock spreads over 149.3 ps at SS, 133.0 ps
at TT and 121.6 ps at FF (limit 100), in every mode. These are the
misses that ``signoff/pending`` lists.

3 Not done
==========

The hand-off was not made from a clean checkout in one ``make handoff``
run, since the capture session and the collection were run again by
hand. The pin orders, chains and mode constraints were written with
the generators of 8d12329, which are unchanged in b53ecfd, the commit
that the manifest names. Release 1.0 is not made, because the flat
block's timing and skew miss on this pair.
