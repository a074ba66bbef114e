.. ----------------------------------------------------------------------
.. b03-codec-count.rst
.. CODEC_COUNT past bit 15
.. ----------------------------------------------------------------------

=====================================
b03 CODEC_COUNT past bit 15
=====================================

The bench phase ``codec_count`` takes the uncorrectable half of
CODEC_COUNT (interface section 6) past bit 15 at the top, so that a
count that loses its bit 15 fails a run. No run takes the corrected
half past bit 15 or either half to saturation (section 4). The RTL and
the layouts did not change.

1 The run
=========

In ``codec_count`` every slice puts four sets into its map, as
``fallback_light`` does, and writes them in the fallback format. Two
bits of every word of both sectors are then inverted, so the codec finds
each word uncorrectable, and each slice issues 520 two-sector READs of
the four sets (``+codec_reads`` sets another count). That is 8 words a
READ and 33,280 words over the eight slices, between 32,768 and 65,534.
The top then compares CODEC_COUNT and every SLICE_STATUS with the
model (``check_registers``), and fails the run if the model's count lies
outside that range.

The phase ends the top's first bench run, which is now
``+test=config,basic,request_rate,read_stream,codec_count
+limit_cycles=90000``. The design check bounds the bench at twelve
runs a level, so the phase was appended to a run and not given one of
its own. The slice's runs are unchanged.

That run resets the block in ``request_rate`` after ``config`` has
counted codec words, so it also reads CODEC_COUNT after a core reset.
The model clears both halves of CODEC_COUNT and the refused count of
SLICE_STATUS whenever the bench sees ``rst_n`` taken (``reset_counts``
in ``model/dcs_ref.sv``), as section 6 states.

2 Results
=========

Each line below is one simulation of the top's bench, seed 1. The
unchanged RTL ran in the binary that the sign-off command built for
its bench check (section 3); the faulty RTL in one built with the same
Verilator command from a copy of the RTL outside the repository. Times
are wall-clock on a loaded machine.

==============================================  ======  ==========================================
RTL and run                                     Result  First error, or cycles and time
==============================================  ======  ==========================================
RTL, ``codec_count`` alone                      pass    38,963 cycles, 12.4 s
RTL, the merged run                             pass    46,159 cycles, 15.6 s
RTL with bit 15 dropped, ``codec_count`` alone  fail    CONFIG read of 0C: expected 82000000,
                                                        seen 02000000
RTL with bit 15 dropped, the merged run         fail    CONFIG read of 0C: expected 82000000,
                                                        seen 02000000
RTL, ``codec_count`` with ``+codec_reads=100``  fail    codec_count left 6400 uncorrectable
                                                        words, not 32,768 to 65,534
==============================================  ======  ==========================================

The fault is the one-line change at line 129 of ``rtl/dcs_config.sv``,
``uncorrectable_sum[15:0]`` to ``uncorrectable_sum[14:0]``, made on a
copy of the RTL outside the repository.

3 Function checks
=================

``signoff run --only lock,design,bench,coverage,mutants`` passed at both
levels on c4dd208 and again on 20bc877, where ``fallback_light`` and
``codec_count`` share their steps into the map (``enter_fallback``),
each time the top with eight jobs and the slice with six, side by side.
The figures below are of 20bc877; those of c4dd208 are the same but for
the run times (top 74 s, slice 64 s).

======  ============================  ==============================================
Level   Check                         Result
======  ============================  ==============================================
top     bench                         16 of 16 items; the runs took 87 s in all
                                      beside the slice's checks and a build (64 s
                                      before the change); ``bench_cycles`` 6487 and
                                      ``read_beats_per_kcycle`` 984, as before
top     coverage                      3 of 3 items
top     mutants                       27 of 30 over all modules, 17 of 20 in
                                      control; the survivors are 16, 23, 25, 95,
                                      102 and 104, as in ``b02-bench-r3.rst``
slice   bench                         15 of 15 items; 72 s beside the top's checks
slice   coverage                      3 of 3 items
slice   mutants                       30 of 30 and 19 of 20; 91 survives, as in
                                      ``b02-bench-r3.rst``
======  ============================  ==============================================

One of the top's drawn mutants lies in ``dcs_config`` (6, a bit of the
reset value of ``uncorrectable_words`` at line 124, caught by the
workload run); none lies at line 129, so the fault of section 2 is
judged by the runs of that section alone.

4 Not done
==========

- No run takes CODEC_COUNT to saturation, and its corrected half stays
  below bit 15. The fallback engines decode about 0.87 words a cycle
  over the eight slices (33,280 words in about 38,000 cycles), so
  65,535 words of one kind would take about 75,000 cycles, some 21 s of
  simulation, where the top's twelve runs take 74 s now and the
  sign-off command asks for 40.
- Gatesim was not run on the new run: the top's and the slice's
  netlists are not on this machine.
