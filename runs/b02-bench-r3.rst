.. ----------------------------------------------------------------------
.. b02-bench-r3.rst
.. Bench on RTL revision r3
.. ----------------------------------------------------------------------

=====================================
b02 Bench on RTL revision r3
=====================================

Revision r3 of the RTL mends four defects that legal inputs at the ports
of ``dcs`` and ``dcs_slice`` had shown on the laid-out design (DR-45 to
DR-48 in ``doc/design_review.rst``). Each got a bench run that failed on
the RTL at 496ab50, and the reference model follows the revised rules of
the interface specification, sections 4.3, 4.5, 5.1, 5.2, 7.2 and 8.1.

1 Fixes
=======

The fixes are listed below with the units that carry them.

======  =====================  ==============================================
Case    Unit                   Fix
======  =====================  ==============================================
DR-45   tracker, return        a WRITE or FILL that owes a VICTIM waits in
        buffer                 P_SEND until R4 has handed it to L2; the
                               engine waits for the transfer of its VICTIM or
                               POISON before it rewrites the key or writes
                               over the sector (E_SIDE_WAIT), and enters a
                               set only after the entry's VICTIMs have gone
                               (E_ENTER); R4 reports its entry from
                               flip-flops
DR-46   tracker                the other sector is read again on a refused
                               set too and names the owner; a set with no
                               owner is entered with the line invalid and
                               its faulted sectors poisoned and dirty, which
                               every READ gets as POISON until a WRITE or
                               FILL covers them; a refused set answers from
                               the owner, and its second read returns no
                               VICTIM
DR-47   request                a third queue slot; ``l2_req_ready`` is set
                               while a slot will be free after the cycle
DR-48   MBIST controller       a refusal clears the fail flags
======  =====================  ==============================================

2 Runs
======

``signoff run --only bench`` passed at both levels on 81d1e08 (slice 19
of 19 items, top 20 of 20), with the four new tests among them. The
design check bounds the bench at twelve runs a level, so the new tests
were then appended to existing runs (``config,basic,request_rate``,
``map,double,lost_dirty,poison_owner`` and
``held_write,cut_fallback,reset_victim,reset_poison,reset_convert``),
each merged run passing on its own before the change. The table below gives the first error of each new run on the RTL
at 496ab50 and its result on r3.

==============================  ==========================================  ======
Run                             First error at 496ab50                      r3
==============================  ==========================================  ======
``reset_victim``                HBM write of set 06af47 sector 0 before     pass
                                its VICTIM was taken by L2; READ A then
                                MISS with tag 00501
``reset_poison``                HBM write before its POISON was taken;      pass
                                READ B then MISS with tag 00502
``reset_convert``               READ B of sector 1 after the cut: MISS      pass
                                with tag 00501, no HIT
``poison_owner``                READ B of sector 0 answered MISS with       pass
                                tag 7e7c2 where POISON was owed
``request_rate``                transfers in cycles 0 1 3 4 6 7 ... 21 22   pass
``mbist_refused_fail``          refused after power-up: fail                pass
                                049fec9cf03e
==============================  ==========================================  ======

Every bench run now also fails an HBM write of a WRITE or FILL taken
while one of its VICTIMs or POISONs is still on its way to L2. The
reference model changed for the double-error rules, so the runs
``config``, ``late_fill``, ``map``, ``double``, ``cut_fallback``,
``cut_m3``, ``reset``, ``reset_edges`` and ``workload`` fail on the RTL
at 496ab50 too.

3 Figures
=========

The figures below come from the top's bench run on 81d1e08.

======================================  ===============  ===============
Figure                                  496ab50          r3
======================================  ===============  ===============
``read_beats_per_kcycle`` (workload)    976              984
workload responses in five cycles       2,600 of 2,600   2,600 of 2,600
stall_latency, slice 0                  127 late, 1,464  124 late, 1,466
                                        in five cycles   in five cycles
16 single-sector READs                  23 cycles        16 cycles
CONFIG answer on an idle block          t + 10 + 2s      t + 10 + 2s
======================================  ===============  ===============

The CONFIG figure was read by a probe bound to the bench outside the
repository, on the ``config,basic`` run: no CONFIG on slice s was
answered sooner than 10 + 2s cycles after its transfer. A build with 48
tracker lines gives 879 read beats per 1,000 cycles, which the 64-line
design does not need.

Writes that owe VICTIMs now take one or two cycles more to their first
HBM write (M-3: 151 to 153 cycles, M-4: 37 to 38). While L2 holds
``l2_rsp_ready`` low the fallback engine waits for its VICTIM or POISON,
so other entries' fallback work waits with it. A run of two-sector
WRITEs or FILLs is taken at two transfers in three cycles (interface
section 4.5).

4 Coverage and mutants
======================

CI's function checks on 81d1e08 (``.ci/run`` in a clean clone with an
empty HOME) passed bench, coverage and mutants at both levels and
failed only the design check on sixteen bench runs, which the merge
above mends. Eleven mutants survived: 14 and 91 at the slice, and 16,
23, 25, 27, 93, 95, 100, 102 and 104 at the top. Directed phases were
then added for them (``collide_entries``, ``write_order``,
``buffer_wrap``, ``read_stream`` and ``victim_sweep``), each first shown
to fail on a copy of the RTL with the mutation made by hand. CI on
73e74f5 passed 8 of 8, with the mutants below still alive.

=====  =========  =========================================================
Level  Mutant     Site and reading
=====  =========  =========================================================
slice  91         ``dcs_tracker.sv:762``, ``writer_remaining == 2'b11``
                  stuck at 0: after a refused offer the write issuer
                  takes sector 1 first; no rule of the specification fixes
                  the order or spacing of a request's HBM writes
top    16 (all)   ``dcs_sync.sv:16``, first stage of ``u_link_6``'s reset
                  synchronizer stuck at 1: its neighbours take the same
                  ``rst_n`` on the same edges, so zero-delay simulation
                  shows no difference (argued equivalent)
top    23 (all)   ``dcs_tracker.sv:182``, constant bit in the DONE
                  priority rotation: changes only the order of DONEs that
                  wait together, which section 4.3 leaves free
top    25 (all)   ``dcs_return_buffer.sv:451``, ``reserved[3]`` inverted:
                  shows only as a one-cycle hold of an HBM read when the
                  wrong count reads 128; no run found
top    95         ``dcs_slice_mbist.sv:179``, ``active`` low in the single
                  check cycle, when every functional macro enable is low
                  (argued equivalent)
top    102        ``dcs_tracker.sv:169``, a node of ``first_set`` in
                  ``writer_any``: in the check's mutated netlist the term
                  feeds the arm of a multiplexer that its own node
                  selects (``s ? (s | m) : x``), so it changes nothing
                  (equivalent as built); all 63 hand-made node mutations
                  of the RTL are caught by ``write_order``
top    104        ``dcs_return_buffer.sv:181``, ``~held[b]`` stuck at 1:
                  ``held[b] & (fetched[b] | arrival_near[b])`` is never
                  true, shown by k-induction with sby on a copy of the
                  return buffer outside the repository (equivalent)
=====  =========  =========================================================

The slice reads 30 of 30 in its general draw and 19 of 20 in control
logic, the top 27 of 30 and 17 of 20. Mutant 100, in the new wait of
DR-45 for entry 49 of slice 1 alone, is caught since ``victim_sweep``
holds a WRITE with a queued VICTIM on every tracker line.

5 Not run
=========

Gate-level simulation of r3 was not run, and r3 has not been laid out
beyond the route of ``s27``.
