.. ----------------------------------------------------------------------
.. b01-bench.rst
.. First sign-off function run of the slice
.. ----------------------------------------------------------------------

=====================================
b01 Bench, coverage and mutants
=====================================

``signoff run signoff/dcs_slice.toml --only bench,coverage,mutants`` ran
on 5d9ca88 with five cores. The slice is tested where it stands, through
the top-level bench, in all eight instances.

1 Result
========

The checks gave the following verdicts.

==========  =======  ==============================================
Check       Result   Figures
==========  =======  ==============================================
bench       PASS     11 runs; workload ``read_beats_per_kcycle`` 976
coverage    PASS     lines and branches above 90%
mutants     PASS     27 of 30 over all modules, 18 of 20 in control
==========  =======  ==============================================

The workload run keeps every slice decoding a beat each cycle with L2
always ready for 2,000 cycles, and its figure is the lowest slice's rate
(976 per 1,000 cycles at 64 tracker lines).

2 Survivors
===========

Five mutants survived. Each needs a better test, which has not been
written yet::

    4   rtl/dcs_write_encoder.sv:131  reset of the command register's address stuck off
    14  rtl/dcs_tracker.sv:286        live[40] stuck at 0 in the collision compare
    29  rtl/dcs_tracker.sv:174        constant bit in the DONE priority rotation
    92  rtl/dcs_tracker.sv:651        writer_remaining == 2'b11 stuck at 0
    100 rtl/dcs_tracker.sv:1217       s3_record stuck at 1 in the double-error record

Survivor 14 shows that no run collides on entry 40, and survivor 92 that
no run depends on the order of a two-sector write's commands; both are
reachable by a longer collision run and a write-order check. Gate-level
simulation was not run.
