.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for dcs and dcs_slice
.. ----------------------------------------------------------------------

=================================
Annatto-DCS integration notes
=================================

1 Design
========

``dcs`` is handed over as one hard block of 1,605.312 by 213.980 um that
holds eight placements of the hard slice ``dcs_slice`` (195.264 by
167.940 um) and the top's own logic in the strip below them. The HBM
ports are on the north edge, the L2 ports on the south edge, and the
TAP and scan ports on the west edge. The figures in these notes come from
the signed-off slice of run s26 (variant f4_swp) and the signed-off top
of run t17 (variant f7_swp) unless a table names another run; the
hand-off folder was made on these two databases (h03).
Section 11 lists what is still open.

2 Clock
=======

2.1 Clock pin
-------------

``clk`` enters at the centre of the south edge on M5, and ``tap_tck`` on
the west edge. The core clock runs at 943 ps in the functional and
MBIST modes and at 10 ns in the scan modes, on the same pin. ``tap_tck``
runs at 20 ns and is asynchronous to ``clk``.

2.2 Insertion
-------------

The top's tree is a buffered binary trunk on M6 and M7 from the pin to
one tap under each slice (plan, section 9.1). Each slice's clock pin
hangs directly on its tap, and the top's registers under a slice hang
on a line of five buffers behind the same tap, then a local tree. The
figures below are each point's midpoint between its early and late
arrival, read on sign-off's extraction of the routed top f7 with the
views of the signed-off slice f4_eco, one corner a session (t14; the
ECO of t14 changed no clock net above the leaves).

=========================================  ==============  ==============  =====
Point                                      At SS           At FF           Run
=========================================  ==============  ==============  =====
slice clock pins                           382.6-400.5 ps  280.4-294.8 ps  t14
ends of the delay lines                    493.4-510.9 ps  342.7-356.4 ps  t14
top registers, mean                        691.9 ps        466.7 ps        t14
slice registers from the slice pin, mean   335.0 ps                        s23
=========================================  ==============  ==============  =====

The clock plans of t15 and t16 added buffers behind the top's register
taps and levelled the trunk's arms, so the later top registers sit
later than in t14: the hand-off constraints of f7_swp (h03) read the
mean arrival of ``clk`` at the top's registers as 731.8 ps, and at the
slice's registers, from the slice pin, as 335.9 ps.

2.3 Port windows
----------------

Every port delay is counted from the mean arrival of its clock at the
block's registers, not from the clock pin. The hand-off constraints of
each mode name the register nearest that mean as the reference pin of
every input and output delay. A chip-level timer therefore sees the
windows below shifted by the insertion of section 2.2. The windows are
given against the rising edge at the mean arrival.

==============  ======  ===================  ============  =====================
Ports           Clock   Input valid by       Input held    Output valid by
==============  ======  ===================  ============  =====================
``hbm*``        clk     613 ps (6,500 ps)    0 ps          330 ps (3,500 ps)
``l2*``         clk     425 ps (4,500 ps)    0 ps          518 ps (5,500 ps)
``scan_*``      clk     377 ps (4,000 ps)    0 ps          566 ps (6,000 ps)
``tap_*``       tck     8 ns                 0 ns          12 ns
==============  ======  ===================  ============  =====================

Figures in parentheses hold in the shift and capture modes. An input
may change from the rising edge at the mean arrival on, and an output
changes no earlier than that edge. ``tap_tdo`` is launched on the
falling edge of ``tap_tck``, 10 ns after the rising edge, which leaves
2 ns for its path. ``scan_mode`` is static for a whole test. ``rst_n`` is
asynchronous and bounded to one period of the mode.

3 Resets
========

``rst_n`` resets the clk domain through two-flip-flop synchronizers and
``tap_trst_n`` resets the TAP and MBIST_CTRL. Their sequences are given
in the interface specification (sections 8.1 and 8.2). For the chip the
following rules follow from them:

- ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low
  for at least two clk cycles.
- At power-up ``tap_trst_n`` is asserted together with ``rst_n``,
  because the MBIST start, force and select fields reset only with
  ``tap_trst_n`` (interface specification, section 7.2).
- The release of ``tap_trst_n`` is timed against ``tap_tck`` like the
  other TAP inputs.
- After the release of ``rst_n`` each slice keeps ``l2_req_ready`` low
  for its quiet time of 256 or 385 cycles. The HBM controller is not
  reset with the block, and its longest read latency must stay below
  256 cycles.

4 Scan test
===========

4.1 Test mode
-------------

Scan test is entered with ``scan_mode`` at 1, held for the whole test,
and ``clk`` at 10 ns. With ``scan_mode`` at 1 the reset synchronizers are
bypassed and ``rst_n`` acts at the next clock edge like any other scan
input (interface specification, section 8.3). ``scan_en`` at 1 shifts,
and at 0 the flops capture. The TAP and the reset synchronizers are
outside the chains.

4.2 Chains
----------

There are 64 chains from ``scan_in[c]`` to ``scan_out[c]``. Chain
``8s+c`` passes a segment of the top's flops, a lockup latch, chain
``c`` of slice ``s``, a second lockup latch and a second segment of the
top's flops. The lockup latches (``DLLx1``) are transparent while
``clk`` is low. A bit shifted in reaches ``scan_out`` after as many
rising edges as the chain has flops, and some chains deliver it
complemented. The chains of the hand-off netlists (s20, t11) are
summarized below.

==========  ======  ====================  ==============  ========
Level       Chains  Flops a chain         Lockup latches  Inverted
==========  ======  ====================  ==============  ========
dcs_slice   8       1,659 to 1,660        none            2
dcs         64      1,768 to 1,769        128             55
==========  ======  ====================  ==============  ========

4.3 Chain files
---------------

``dcs_scan_chains.txt`` and ``dcs_slice_scan_chains.txt`` are traced
through the final netlists by ``scripts/scan_chains.py`` (``make
scan-chains``). Each chain is a block from ``chain N`` to ``end`` that
gives its ``scan_in`` and ``scan_out`` ports, ``length`` (flops),
``inversion`` (1 when a bit arrives complemented) and then its elements
in shift order, from the scan input. The top's blocks list ``flop``,
``lockup`` and one ``slice`` line, which gives the instance, the slice
chain, its length and its inversion. The slice's flops are listed once,
in the slice's own file.

The scan shift simulation (``make scan-shift``) reads both files, drives
every chain from its described input and checks, through all 64 chains
of the two final netlists, the length and inversion at ``scan_out`` and
the cycle in which a bit reaches each slice's ``scan_in`` and
``scan_out`` pin. ``make scan-shift-cases`` runs it once more on a
description whose slice segment starts one flop early, which must fail.

5 TAP and MBIST
===============

5.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions IDCODE, MBIST_CTRL, MBIST_STAT and BYPASS, their codes and
register layouts are given in the interface specification (section 7.1).
IDCODE reads 0x1DC5_0A71.

5.2 MBIST
---------

MBIST runs March C- on the 48 macros at the core clock. A run is
made through the TAP as follows:

1. Assert ``tap_trst_n`` and ``rst_n`` at power-up and release both.
2. Keep the L2 request ports idle with every response received. A start
   is judged no earlier than 400 clk cycles after the release of
   ``rst_n``.
3. Shift MBIST_CTRL with the select bits of the macros to test, the
   start bit at 1 and the force bit at 0.
4. Read MBIST_STAT until done is set. A run keeps busy set for about
   2,580 clk cycles when every slice is idle at the start.
5. Read the fail flags, which MBIST_STAT shows only while done is set.
   Flag ``6s+k`` names macro ``k`` of slice ``s`` (interface
   specification, section 7.3).
6. Shift MBIST_CTRL with the start bit at 0, which clears done and
   refused.

A run is refused, with refused and done set, the fail flags 0 and no
macro touched, while any slice's fallback map holds a set and the force
bit is clear. The force bit is never set in operation. On the final
netlists of s20 and t11 the netlist simulation (``make mbist-netlist``)
passed through the TAP, with done read 5,157 cycles after the start, and
named the planted fault in macro 19 (slice 3, write buffer, sector 1).

6 Power
=======

6.1 Bumps and rails
-------------------

The block has two rails, VDD at 0.7 V and VSS. Bumps are placed on a 50 um
pitch over the whole outline, 32 by 4 sites with VDD and VSS in a
checkerboard, each modelled as a 16 um pad on the M9 straps. Their
positions are in ``signoff/dcs_bumps.toml``, written from the top's
floorplan by ``flow/dcs/bumps.tcl``. The top carries an M8 and M9 mesh
and joins each slice's M6 supply straps with M7. The slice's supply pins
are its M6 straps, as its abstract shows.

6.2 IR share
------------

The static drop limit is 3% at 1.25 times the peak workload, which is
2.4% at the workload's own power. The levels' drops add, so the limit is
shared as below, with the limits of each level's sign-off
configuration. The power behind these figures rests on typical-only
macro models and is an estimate.

=========  =====  ==================================  ========
Level      Limit  Static drop (VDD, VSS)              Run
=========  =====  ==================================  ========
dcs_slice  0.4%   0.393%, 0.391%                      s20
dcs        2.0%   1.83%, 1.94%                        t11
Sum        2.4%   2.22%, 2.33% (``make ir-sum``)      s20, t11
=========  =====  ==================================  ========

7 Pin orders
============

``dcs_pins.txt`` and ``dcs_slice_pins.txt`` list every signal pin of
the routed database with its side, its order along that side, its layer
and the centre of its shape in um. They are written by
``flow/common/pin_order.tcl`` from each level's final database (``make
pin-orders``). Order counts from the west end of the north and south
sides and from the south end of the west and east sides. Supply pins
are not listed, because the slice's are its M6 straps in the abstract
and the top is fed from its bumps. The pins are placed by edge as the
plan describes (section 7.2). The counts of the hand-off databases (s20,
t11) are given below.

==========  =====  =====  =====  =====  =====
Level       North  East   South  West   Total
==========  =====  =====  =====  =====  =====
dcs_slice   619    0      1,245  0      1,864
dcs         4,952  0      4,826  135    9,913
==========  =====  =====  =====  =====  =====

8 Hand-off views
================

``make handoff`` writes ``build/handoff`` with a folder for each level,
a ``MANIFEST`` that names the variant, run and commit behind every file,
and ``SHA256SUMS`` over all of them. ``HANDOFF_SLICE_OUT`` and
``HANDOFF_TOP_OUT`` may name results folders that were built earlier, so
that nothing is rebuilt. The views and the targets that rebuild them are
listed below.

============================  ================================  =======================
File                          Content                           Rebuilt by
============================  ================================  =======================
``LEVEL.gds``                 layout, the top merged with the   ``make final-slice``,
                              slice                             ``make final-top``
``LEVEL.v``                   netlist with scan, MBIST and the  as above
                              lockup latches
``LEVEL_CORNER.spef``         parasitics at SS, TT and FF,      ``signoff run``
                              from sign-off's extraction
``LEVEL.sdc``                 constraints of the flow           as above
``LEVEL_MODE.sdc``            constraints of each mode          ``make mode-sdc``
``dcs_slice.lef``             abstract of the slice             ``make views-slice``
``dcs_slice_CORNER.lib``      Liberty at SS, FF and TT          ``make views-slice``
``LEVEL_pins.txt``            pin order                         ``make pin-orders``
``LEVEL_scan_chains.txt``     chain description                 ``make scan-chains``
``timing/``                   timing reports (section 10)       ``make timing-reports``
============================  ================================  =======================

The ASAP7 kit has a single extraction rule set, so the three SPEF files
of a level hold the same parasitics. They are sign-off's extraction,
which the timing reports of section 10 read, and not the flow's, whose
via resistances differ. The mode files (func, mbist, shift and capture) are the
committed constraints read on the final netlist with its parasitics at
SS and written out by ``flow/common/mode_sdc.tcl``, with the reference
pins of section 2.3 resolved. The top has no abstract or Liberty view
of its own yet, and the folder holds no IR report.

9 Timing modes
==============

The four modes hold the test controls by case analysis as the plan
gives them (section 5.2). Setup is timed at SS and hold at SS and FF,
with a 5% derate, and the macros' typical-only views take 10% both
ways.

10 Timing reports
=================

10.1 Files
----------

The timing reports cover the four modes at SS, TT and FF for each
level and for the block timed flat, in the folders ``timing/dcs_slice``,
``timing/dcs`` and ``timing/flat`` of the hand-off. ``make
timing-reports`` writes them alone. Each folder holds the files below,
where LEVEL is ``dcs_slice``, ``dcs`` or ``flat``.

===========================  =============================================================
File                         Content
===========================  =============================================================
``LEVEL_timing.txt``         one row a mode and corner: setup and hold WNS, TNS and
                             violating endpoints, and the skew of each clock
``LEVEL_MODE_CORNER.rpt``    the same row, the worst setup and the worst hold path of each
                             path group, and the worst setup and hold path of each port bus
===========================  =============================================================

Slack and skew are in ps, except in the path excerpts of the two levels,
which keep sign-off's ns. TNS sums the negative slack of every timed
endpoint, output ports and recovery and removal checks included, and a
violator is an endpoint with negative slack. Skew is the latest less the
earliest arrival of one clock at its registers, each register taken
midway between its early and late arrival. A port bus is a port name
without its bit index. A bus with no timed path in the mode, such as
``scan_en`` in the functional mode, shows dashes in place of a path.

10.2 Sources
------------

The figures and path excerpts of ``dcs_slice`` and ``dcs`` are
sign-off's own, read from each level's sign-off run folder, whose run
must have read the database handed off. Sign-off lists no path per
port, so the port tables come from one sta session a mode and corner
(``scripts/level_ports.tcl``) on the same final netlist and extracted
parasitics with the mode's constraints, and the top's sessions read the
slice view that its run read. The flat reports come from
``scripts/flat_timing.tcl`` on both levels' netlists and parasitics from
the same run folders, with the eight slices expanded (``make
flat-reports``). The sources of each item are given below.

=====================  =====================================  ===================================
Item                   ``dcs_slice``, ``dcs``                 ``flat``
=====================  =====================================  ===================================
WNS, TNS, violators    sign-off's slack table                 flat session
Skew                   sign-off's register clock arrivals     flat session
Path group paths       sign-off's path reports                flat session, one path a group
Port paths             port session                           flat session
=====================  =====================================  ===================================

The kit's clock gates carry their clock arcs with a condition on the
enables, which case analysis would evaluate, so that a gate held off in
a mode would pass no clock. Sign-off times those arcs unconditionally,
and the port and flat sessions read a copy of the sequential libraries
with the condition removed (``scripts/gate_liberty.tcl``) to do the
same. On s22 and t11 the port tables then agree with sign-off's
figures for the same ports within 2 ps. The one larger difference is
the path from ``rst_n`` to ``hbm_cmd_valid`` of the slice in the scan
modes, which passes the bypassed reset synchronizer under its max-delay
bound and which sign-off's figure for that output does not show. The
flat check of ``make flat-timing`` still reads the kit's libraries as
they are. A generated report fails, and none is written,
when any mode or corner lacks a file or holds a line that cannot be
read (``make timing-reports-cases``).

10.3 Results
------------

The reports of h03 were collected from the sign-off runs of the
signed-off pair, the slice f4_swp (s26) and the top f7_swp (t17), and
the flat sessions on both final netlists and sign-off SPEF. The table
gives the func mode in ps; the MBIST mode gives the same figures, and
shift and capture the same hold with setup met by over 1.8 ns.

=========  ======  =========  ========  =========  ========  =========  =========  ==========
Level      Corner  Setup WNS  TNS       Violators  Hold WNS  TNS        Violators  ``clk`` skew
=========  ======  =========  ========  =========  ========  =========  =========  ==========
dcs_slice  SS      8.4        0.0       0          14.6      0.0        0          57.6
dcs_slice  TT      74.4       0.0       0          11.2      0.0        0          43.8
dcs_slice  FF      112.5      0.0       0          4.0       0.0        0          37.1
dcs        SS      1.1        0.0       0          26.9      0.0        0          91.1
dcs        TT      86.5       0.0       0          13.8      0.0        0          74.8
dcs        FF      123.3      0.0       0          4.2       0.0        0          67.5
flat       SS      -2.5       -27.0     46         5.9       0.0        0          91.2
flat       TT      83.1       0.0       0          -6.2      -33.7      10         75.9
flat       FF      118.4      0.0       0          -16.9     -336.9     59         68.4
=========  ======  =========  ========  =========  ========  =========  =========  ==========

11 Known limits
===============

The hand-off views (h03) are of the RTL before revision r3, on which both
levels are signed off (s26, t17). They carry the four defects that r3
mends (design review, DR-45 to DR-48): a core reset can lose dirty data
whose VICTIM or POISON has not reached L2, a double-error loss whose
owner is unknown is reported to the wrong line, the request port takes
two transfers in three cycles, and a refused MBIST run shows stale fail
flags. The interface specification describes r3, whose layout and views
have not been made. The items below stand in the pending list or among
the project's own checks, each with the run that measured it.

==========================  ==========================================================  =====
Item                        Figure                                                      Run
==========================  ==========================================================  =====
Top sign-off run            SIGNOFF PASS dcs (29 checks); setup +1.1 ps at               t17
                            ``hbm_cmd_ready`` at SS and hold +4.2 ps at FF
Flat timing                 every mode: hold -16.9 ps at FF and -6.2 ps at TT at         t17
                            ``hbm_cmd_ready`` of every slice and ``l2_rsp_ready`` of
                            slices 0, 1, 4 and 5 (59 endpoints); func and mbist:
                            setup -2.5 ps at SS at 39 HBM read ports (46 endpoints)
Skew, flat                  91.2 ps at SS and 68.4 ps at FF, within 100 ps; link        t17
                            crossings 75.7 ps against the plan's 30 ps
==========================  ==========================================================  =====

The HBM port windows of section 2.3 are where the block is tightest.
Against the top's own registers, as sign-off reads the top with the
slice views, ``hbm_cmd_ready`` keeps +1.1 ps of setup at SS (t17);
against the mean of both levels' registers, as flat timing reads the
block, it misses hold at FF by up to 16.9 ps. The slice views carry
each pin's longest path alone, so a chip-level timer that reads them
sees hold at the slice pins as met; flat timing of the hand-off's
netlists and SPEF gives the figures above. The 5% derates over both
whole clock paths take about 75 ps at SS and 45 ps at FF of each port's
window (plan, section 9.12).
