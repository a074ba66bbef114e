.. ----------------------------------------------------------------------
.. s21-synth-r1.rst
.. Slice synthesis of the setup revision
.. ----------------------------------------------------------------------

=========================================
s21 Slice synthesis of the setup revision
=========================================

The s20 sign-off run of variant f3 failed setup at SS by -55.3 ps on 359
endpoints, and the frozen RTL was revised for its two path groups::

    fail setup/func/SS: -0.055282 ns, u_return_buffer/head_select[69]$_SDFF_PN0_/QN
         to u_return_buffer/l2_rsp_id[3]$_SDFF_PN0_/D; 359 of 28480 endpoints miss

The first group ran from the one-hot head select through the 128-slot
metadata multiplexer and the tracker's 64-way identifier lookup to R4.
The return buffer now keeps the head's identifier and entry and the
entry of the slot after it in registers (109da13). The second group ran
from ``hbm_cmd_ready``, which reached the valid bits and the load enables
of the command and skid registers (worst -32.2 ps at
``hbm_cmd_wdata[268]``). The write encoder now has a two-slot queue
(e8e9460). A third change makes a DONE and a fallback map update wait
until the controller has taken the request's writes (b2fbf15). The
microarchitecture document, sections 2.3 and 2.4, describes all three.

1 Synthesis
===========

The revision (b2fbf15) was synthesized with
``make synth-slice NUM_CORES=4 SLICE_VARIANT=r1``. The table compares it
with the f3 synthesis of the frozen RTL, by unit.

===================  ======  =====  =========  ======  =====  =========
Unit                 Cells   Flops  Area um2   Cells   Flops  Area um2
                     (f3)    (f3)   (f3)       (r1)    (r1)   (r1)
===================  ======  =====  =========  ======  =====  =========
u_tracker            32,791  5,895    4,252.2  32,997  5,895    4,260.9
u_return_buffer      21,611  4,803    2,988.5  20,803  4,823    2,981.9
u_write_encoder       4,416    644      573.2   4,709    649      579.6
other units           8,750  1,938    1,230.3   8,750  1,938    1,230.3
total                67,568 13,280    9,044.2  67,259 13,305    9,052.7
===================  ======  =====  =========  ======  =====  =========

The return buffer gains the 20 flip-flops of ``head_entry``,
``head_id`` and ``second_entry`` and loses about 800 cells, because the
identifier lookup no longer follows the head multiplexer. The write
encoder gains a write pointer, a read pointer and a copy of it that
synthesis adds, a third valid bit and the ``cmd_accept`` flip-flop.

2 Paths
=======

OpenSTA timed both synthesized netlists at the slow corner with
``constraints/dcs_slice_func.sdc``, an ideal clock and no wires. The
figures below are slacks.

================================================  =========  =========
Path                                              f3         r1
================================================  =========  =========
to ``l2_rsp_id``, worst                           +239.4 ps  +293.8 ps
through ``head_select``, worst                    +239.4 ps  +579.8 ps
from ``hbm_cmd_ready``, worst                     +50.4 ps   +143.0 ps
endpoints reached from ``hbm_cmd_ready``          644        6
to ``hbm_cmd_wdata``, ``_addr``, ``_tag``, worst  +143.5 ps  +30.3 ps
to ``hbm_cmd_valid``                              +41.9 ps   +27.9 ps
whole slice, worst                                +41.9 ps   +27.9 ps
================================================  =========  =========

The worst path to ``l2_rsp_id`` now starts at the ``queued`` count and
passes the lookup of an arriving beat, which bypasses the queue. The
command outputs lose 113 ps, the cost of the 2:1 multiplexer after the
slots and of the read pointer's fanout of 321, which synthesis buffers
in four BUFx2 stages. ``hbm_cmd_valid`` is still one AND gate after its
own flip-flop, and its path runs from the reset synchronizer through
the reset buffer tree, which now has 33 more loads in the write encoder.

3 Bench
=======

``signoff run signoff/dcs_slice.toml --only design,bench`` passes 15 of
15 items on b2fbf15, with 976 read beats per 1,000 cycles as before and
7,376 cycles in the workload run against 7,375. The bench checks a DONE
against the writes that the controller has taken but allows two to be
outstanding, so it does not test the new ordering at its bound. With
that allowance set to zero in a scratch copy of the bench, every run
passed on b2fbf15, and on e8e9460 the runs ``test=basic`` and
``test=reset,reset_edges`` failed (``DONE of id 17 before its 1 HBM
writes were issued``).

``signoff run signoff/dcs_slice.toml --only coverage -j 4`` passes on
b2fbf15 with 95.139% of lines (1,096 of 1,152) and 97.258% of branches
(532 of 547), against 95.044% and 97.217% in s20. Both arms of the
engine's new wait before the tag word write are reached.
``signoff run signoff/dcs_slice.toml --only mutants -j 4`` passes with
30 of 30 mutants caught over all modules and 19 of 20 in control logic.
The survivor stands in the write issuer (``writer_remaining == 2'b11``
stuck at 0 in ``writer_next_sector``), which this revision does not
touch.

4 Not run
=========

Placement, routing and the sign-off command were not run on the
revision, so the figures above are estimates without wires or a clock
tree. The command outputs and ``hbm_cmd_valid`` are the paths to watch
at the top, where s20 and t11 already missed output setup at
``hbm0_cmd_valid`` by 36.5 ps. Gatesim and the rtl and equiv checks
were not run.
