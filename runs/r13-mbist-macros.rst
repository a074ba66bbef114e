.. ----------------------------------------------------------------------
.. r13-mbist-macros.rst
.. A planted fault in each of the 48 macros
.. ----------------------------------------------------------------------

============================================
r13 A planted fault in each of the 48 macros
============================================

Until t11 the MBIST netlist simulation ran March C- through the TAP once
clean and once with a fault in one macro (flag 19), so a fail flag wired
to the wrong macro, or a macro whose compare never reaches the status
chain, would have gone unseen in the other 47. ``make mbist-netlist``
now runs the clean run and then one run per macro, each with data bit 0
of that macro held at 1, and requires each run to read back exactly its
own flag from MBIST_STAT. The runs share one Verilator build and run
in parallel, four at a time unless MBIST_JOBS says otherwise.

The flag of each macro is no longer written into the testbench. The
table of flags and instances is traced from the RTL
(``scripts/mbist_macros.py``): each bit of the TAP's fail field is
followed through the MBIST controller, the link stages of the status
chain, the slice port and the slice engine's compare to the macro that
drives the compared word. The same table goes into section 7.3 of the
interface specification, which ``make mbist-table`` holds to the RTL.

1 Runs
======

The netlists were the routed top f6 (t11) and the routed slice f3
(s20), with the macros' power-up contents random (seed 1)::

    make mbist-netlist SIM_TOP_NETLIST=.../dcs/f6/6_final.v \
        SIM_SLICE_NETLIST=.../dcs_slice/f3/6_final.v MBIST_JOBS=2

The build took 13 min 10 s (Verilator ``Walltime 789.089 s (elab=12.985,
cvt=565.015, bld=203.154)``, 6.2 GB at its peak). The 49 runs took
2 min 24 s at two at a time, 3.3 to 10.3 s each (the longer ones while
the activity bench of r12 compiled beside them). Each run reads its
status about 5,157 cycles after the start::

    MBIST-RUN none      -                                             read none      8.3 s  pass
    MBIST-RUN 0         u_slice_0.u_write_buffer.u_bank_0             read 0         8.3 s  pass
    MBIST-RUN 2         u_slice_0.u_return_buffer.g_bank[0].u_bank    read 2         3.7 s  pass
    MBIST-RUN 4         u_slice_0.u_map                               read 4         3.5 s  pass
    MBIST-RUN 5         u_slice_0.u_regfile                           read 5         3.8 s  pass
    ...
    MBIST-RUN 47        u_slice_7.u_regfile                           read 47       10.3 s  pass
    FIGURE macros_named 48 of 48
    MBIST-MACROS PASS

==============================  ============  ============
Figure                          t11           r13
==============================  ============  ============
Clean run                       pass          pass
Macros with a planted fault     1             48
Faults named through the TAP    1 of 1        48 of 48
==============================  ============  ============

2 Checks seen to fail
=====================

- A macro list with the paths of flags 18 and 19 swapped
  (``make mbist-netlist-case``) fails both runs::

      MBIST-RUN 18        u_slice_3.u_write_buffer.u_bank_1             read 19        7.9 s  fail, MBIST-NETLIST FAIL 1 failed checks
      MBIST-RUN 19        u_slice_3.u_write_buffer.u_bank_0             read 18        8.0 s  fail, MBIST-NETLIST FAIL 1 failed checks
      MBIST-MACROS FAIL 2 of 3 runs

- ``make mbist-table`` refuses the interface table with two rows swapped
  and the RTL with the engine's return and write buffer compares
  swapped (``ERROR table row 4: ... RTL gives ...
  g_bank[0].u_bank.u_macro``).

3 Not covered
=============

Each run holds one data bit (bit 0) at 1, so a fault is found by the r0
elements only; a bit held at 0, address faults and the select field
(every run selects all 48 macros) were not exercised on the netlist.
The seed was 1 alone.
