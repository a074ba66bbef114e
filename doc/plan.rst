.. ----------------------------------------------------------------------
.. plan.rst
.. Implementation plan, floorplan and clocking
.. ----------------------------------------------------------------------

=================================
Annatto-DCS implementation plan
=================================

1 Design
========

Annatto-DCS (``dcs``) is the GPU's tag-in-ECC HBM cache block in ASAP7 at
1.06 GHz. Each of its eight slices uses one HBM3E pseudo-channel as a
direct-mapped cache of 64-byte lines with two 32-byte sectors. The tag of a
line travels in the ECC bits of each sector, so every read beat brings back
its own tag, and a slice corrects data and tag together before it decides
hit or miss, five cycles after the beat arrives. A set that suffers a
double error is moved to a fallback format of four (72,64) SEC-DED words
with its tag held on die, and a strong-ECC codec shared by all slices
serves those sets. The block is hardened as two levels, ``dcs_slice``
(placed eight times with one outline) and the top ``dcs``. The beat, line
address and port formats are those of the interface specification
(sections 2 and 3) and are not repeated here.

Figures computed from the specification or the kit are called derived.
Measured figures name their run in ``runs/runs.csv``, for example
s08 (slice) or t05 (top). Where a run exists it
replaces the first-cut estimate, which is marked as such. DR-1 to DR-12
refer to the design review.

2 Organization
==============

2.1 Units
---------

Every slice holds the same units, and the top holds the shared ones.
Module names are fixed, because the flow scripts find cells by query.

========================  ========  =====================================
Module                    Level     Function
========================  ========  =====================================
``dcs_request``           slice     L2 intake, map lookup, HBM commands
``dcs_tracker``           slice     lines in flight, fallback engine
``dcs_decode``            slice     five-stage read beat pipeline
``dcs_write_encoder``     slice     sector merge and check-bit encode
``dcs_return_buffer``     slice     128-beat response queue, R4
``dcs_write_buffer``      slice     write and fill data by entry
``dcs_slice_mbist``       slice     March C- on the six slice macros
``dcs_codec``             top       four (72,64) encoders and decoders
``dcs_codec_link``        top       codec, MBIST and map stage a slice
``dcs_config``            top       configuration register map
``dcs_tap``               top       IEEE 1149.1 TAP
``dcs_mbist``             top       MBIST start, done and fail flags
``dcs``                   top       eight slices ``u_slice_0`` to
                                    ``u_slice_7``, reset synchronizer,
                                    scan lockup latches
========================  ========  =====================================

Macros, clock gates and synchronizers sit behind the ``dcs_sram_*``,
``dcs_regfile_64x64``, ``dcs_clock_gate`` and ``dcs_sync`` wrappers.

2.2 Tracker depth
-----------------

``TRACKER_LINES`` (accepted range 48 to 64) sets the number of lines a
slice holds in flight, and it is set to 64. It moves the slice's size
more than any other parameter, because every entry carries its own state
and compare logic. The sustained read rate follows from the interface
specification (section 4.5), with the bench's controller model
presenting each read's beat 96 cycles after the cycle in which it took
the command. A two-sector READ holds its entry for 96 + 8 cycles, so
the derived rate is ``min(1, 2 * TRACKER_LINES / 104)`` beats per cycle.

The derived and measured rates at the two ends of the range are compared
below. The workload figure is the bench's ``FIGURE read_beats_per_kcycle``,
the lowest slice's sustained read rate while L2 is always ready. The
stream figures come from a directed test of the slice control.

=====  ===============================  ========  =================
Lines  Derived, per 1,000 cycles        Workload  Two-sector stream
=====  ===============================  ========  =================
64     1,000 (128 / 104 is above 1)     976       985 to 990
48     923                              not run   896
=====  ===============================  ========  =================

At 48 lines the stream gives 896 beats per 1,000 cycles, below the limit
of 900, so an entry is held about 2 x 48 / 0.896 = 107 cycles rather than
104. ``TRACKER_LINES`` therefore stays at 64, although 48 lines would
bring the slice 6,504 cells nearer the planned 25,000 (section 2.3).

2.3 Size
--------

The first synthesis replaced the planned sizes. The table gives the
leaf cells of the committed slice RTL, with LVT and SLVT at WC.

========================  ==============  ==============
Unit                      64 lines (s08)  48 lines (s09)
========================  ==============  ==============
``u_tracker``             32,144          25,645
``u_return_buffer``       10,736          10,719
other units               11,981          11,993
Slice                     54,861          48,357
Cell area                 7,790.4 um2     6,935.3 um2
========================  ==============  ==============

The plan expected about 25,000 cells a slice (a first-cut estimate). The
measured slice is about twice that, mostly in the tracker's per-entry
state and compare logic (5,751 flip-flops at 64 lines) and in the return
buffer's 128 x 30-bit slot metadata (3,840 of its 4,288 flip-flops).
The slice's limits take 50,000 cells, and s08 is 1.10 times that. SLVT
is 15.9% of the cells at synthesis and 10.5% after placement (s10),
against the limit of 32%.

The top's own logic came to 23,263 cells in t01 (codec 4,069, each link
stage 2,131, configuration decoder 843, TAP 673, MBIST controller 555),
above the planned 14,000 to 18,000 but below the 28,000 cells of the
top's limits. The link stages have since taken the MBIST and map chains
and their own reset synchronizers (section 3.4), and the top has not been
synthesized again. The block holds 8 x 54,861 + 23,263 = 462,151 cells
at synthesis, against the planned 214,000.

3 Slice pipeline
================

3.1 Stages
----------

A read beat for a set not in fallback is answered on the L2 port five
cycles after it is presented on the HBM port. The decode pipeline has
exactly five register stages for that reason.

=====  ===========================  ====================================================
Stage  Register                     Work before the register
=====  ===========================  ====================================================
0      R0, at the slice's HBM edge  none (port register), and R0's tag addresses the
                                    tracker register file
1      R1                           nine syndrome trees and the overall parity, and the
                                    register file read completes
2      R2                           syndrome decode, correction, double error flag, and
                                    the request's tag is registered
3      R3                           tag compare against the request's tag
4      R4, at the slice's L2 edge   classification by the tracker entry (HIT, MISS,
                                    VICTIM, POISON), bypass or return-buffer select
                                    (the L2 response register)
=====  ===========================  ====================================================

Stage 1 carries the deepest logic. Each received bit feeds about five of
the ten trees, and the overall parity over 288 bits is nine levels of
two-input XOR. Stage 0 has no logic because only 275 ps are left from
the slice pin to R0 (section 6.2).

3.2 Why the pipeline never stalls
---------------------------------

The HBM read return has no ready, so every stage must advance every cycle.
Three rules make that safe.

- A read is issued only when the return buffer can reserve space for its
  beat, so a beat that finds R4 busy or L2 not ready always has a queue
  slot.
- A fallback beat takes a codec credit when its HBM read is issued, so it
  always has a credit register when it reaches R0.
- DONE, map MISS, CONFIG and fallback responses take R4 only in a cycle
  that no read beat needs.

3.3 Return buffer
-----------------

The queue holds 128 beats. A slice has at most 64 entries with two sectors
each, so 64 x 2 = 128 beats covers the case in which L2 stops accepting
while every entry has both beats in flight. Space is reserved by count
when a read is issued, and the count of issued reads whose beats have not
left stage 3, plus queued beats, never exceeds 128. The queue is striped
over two 64x256 banks in arrival order. Each bank has a 256-bit hold
register, and a bank that takes no arriving beat reads ahead, so every
cycle without an arrival removes one queued response. The entry, sector, status and tag of each queued beat
(30 bits) are held in flip-flops, 3,840 in all.

3.4 Codec credits and links
---------------------------

A slice holds two codec credits. Each credit register holds the request
(a fallback beat to decode, write data to encode or a configuration
packet) until it is sent, and then receives the response as its landing
register, so the codec's answer always finds its register free.

The gather chain runs from ``u_link_7`` westwards to the codec, one stage
a slice, and a slice inserts its request only into an empty slot. Its
wait is bounded by the credits of the slices upstream (at most 14). The
chain delivers at most one request a cycle and the codec takes one a
cycle, so the gather chain never needs backpressure. The scatter chain
loads every stage every cycle, and each response lands in a register
reserved by its credit, so it needs none either. The codec has only an
input register and a fixed depth.

The link stages also carry the MBIST and map control and status signals,
one register a stage, and each synchronizes ``rst_n`` itself. In the
first top placement (t03) these nets ran straight from the west-end
cluster and failed by up to 952 ps across the strip, and the far loads
of the single reset synchronizer by up to 47 ps, while the codec links
met the clock with 257 ps to spare. The top has not been placed again
since. The latencies are given in the microarchitecture notes
(section 3.1).

4 Memories
==========

The block holds 48 macros, six in each slice. All are ASAP7 fake macros
with a typical view only, so their power, and every figure built on it,
is an estimate.

=============================  ======================  =====  ==============  ======
Use                            Macro                   Count  Size (um)       Power
=============================  ======================  =====  ==============  ======
Write buffer, sectors 0 and 1  ``fakeram7_64x256``     16     33.25 x 46.80   4 mW
Return buffer, banks 0 and 1   ``fakeram7_64x256``     16     33.25 x 46.80   4 mW
Fallback map                   ``fakeram7_256x32``     8      8.36 x 42.00    1 mW
Tracker register file          ``fakeregfile_64x64``   8      8.36 x 28.00    1.5 mW
=============================  ======================  =====  ==============  ======

The macro area of one slice follows from the sizes above.

==========================  =========================  ============
Macros                      Product                    Area (um2)
==========================  =========================  ============
4 x ``fakeram7_64x256``     4 x 33.25 x 46.80          6,224.40
1 x ``fakeram7_256x32``     8.36 x 42.00               351.12
1 x ``fakeregfile_64x64``   8.36 x 28.00               234.08
Slice total                                            6,809.60
==========================  =========================  ============

All macro pins are on the west edge of the LEF, on M4. A 64x256 macro has
its 512 data pins in the lower 31.8 um of that edge and its address and
control pins between 39.0 and 46.6 um. The kit's ``fakeram7_64x256``
view is a black box and its register file model has the wrong ports, so
the project's own behavioural models serve the bench and gate
simulation.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks. The names are the SDC names.

=======  ===========  ========================  ===========================
Clock    Port         Period                    Relation
=======  ===========  ========================  ===========================
clk      ``clk``      943 ps (func, mbist)      core
                      10 ns (shift, capture)
tck      ``tap_tck``  20 ns in every mode       asynchronous to clk
=======  ===========  ========================  ===========================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks.
Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, both with a 5%
OCV derate, and power at TT. The macros have a typical view only, so
their delays take a 10% derate both ways.

5.2 Modes
---------

Four timing modes are closed at both corners. The TAP is timed in every
mode.

=========  ========  ===========================================
Mode       clk       Held by case analysis
=========  ========  ===========================================
func       943 ps    ``scan_mode`` 0, ``scan_en`` 0,
                     ``mbist_run`` 0
mbist      943 ps    ``scan_mode`` 0, ``scan_en`` 0, and the
                     macro test paths are timed at speed
shift      10 ns     ``scan_mode`` 1, ``scan_en`` 1
capture    10 ns     ``scan_mode`` 1, ``scan_en`` 0
=========  ========  ===========================================

5.3 Resets
----------

Each reset and what it reaches is listed below. The behaviour seen at the
ports is defined in the interface specification (section 8).

================  ==============  =========================================
Reset             Domain          Scheme
================  ==============  =========================================
``rst_n``         clk             sampled on assertion and release by a
                                  ``dcs_sync`` at the top, in each link
                                  stage and in each slice
``tap_trst_n``    tck (TAP only)  asserted asynchronously, release timed
                                  against tck
``scan_mode``     clk             bypasses the synchronizers, so ``rst_n``
                                  reaches the flip-flops directly
================  ==============  =========================================

Valid and ready outputs are gated by the synchronizer output, one edge
before the logic is reset.
Functional flip-flops use the synchronized reset as a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous reset. The levels
can leave reset one cycle apart, so a link stage holds
``codec_req_ready`` low in reset and accepts a codec request only when
it and its slice are out of reset. The fallback map keeps its contents
through ``rst_n``.

6 Timing budgets
================

6.1 Top ports
-------------

The external delays are fixed by the specification. The time left inside
the block is the period less the external delay and the setup
uncertainty, and the flip-flop's setup comes out of it.

===========  ============  ==========  =====================================
Ports        Budget        External    Left inside the block
===========  ============  ==========  =====================================
``hbm*``     65% of clk    613 ps      943 - 613 - 28 = 302 ps to R0
``l2*``      45% of clk    424 ps      943 - 424 - 28 = 491 ps
``tap_*``    40% of tck    8 ns        20 - 8 = 12 ns
``scan_*``   40% of clk    4 ns        10 - 4 = 6 ns (shift, capture)
===========  ============  ==========  =====================================

The 5% late derate applies to the path inside the block, so the logic and
wire from an HBM pin to R0 must fit in 302 / 1.05 = 288 ps less the setup
of R0. This is why R0 has no logic in front of it and sits within about
15 um of the slice's north edge. The L2 side keeps 491 / 1.05 = 468 ps.
``tap_tdo`` is launched on the falling edge of tck, which leaves
20 - 10 - 8 = 2 ns for its path. The longest scan net runs from the link
segment of slice 7 back to the west edge, about 1.6 mm, well inside 6 ns.

6.2 Slice ports
---------------

A slice port's budget is the top's external delay plus the top's path to
the slice pin, or the link stage or lockup latch that meets it in the
strip. ``constraints/dcs_slice.sdc`` sets the budgets below as external
delays. Minimum delays are 0, because the top's own paths only add
delay, and every input is driven by a ``BUFx4_ASAP7_75t_L``.

===========================  =================================  ======  ========  =====
Ports                        Derivation                         943 ps  10 ns     Load
===========================  =================================  ======  ========  =====
``hbm_*``                    65% at the top pin, buffer, 5 um   640 ps  6,530 ps  11 fF
``l2_*``                     45% at the top pin, 40 um strip    485 ps  4,560 ps  12 fF
``codec_rsp_*``              scatter register, compare (25%)    236 ps  2,500 ps
``codec_req_ready``          next stage's valid (40%)           377 ps  4,000 ps
``codec_req_*`` outputs      link stage mux and setup (30%)     283 ps  3,000 ps  5 fF
``cfg_*``, ``map_*``         link stage under the slice (50%)   472 ps  5,000 ps  5 fF
``mbist_*``, ``slice_id``    link stage under the slice (50%)   472 ps  5,000 ps  5 fF
``scan_in``, ``scan_out``    lockup latches (40%)               377 ps  4,000 ps  5 fF
``scan_en``                  west-edge pin along strip (50%)    472 ps  5,000 ps
``scan_mode``                static test control                0       0
``rst_n``                    one period, no hold relation       943 ps  10 ns
===========================  =================================  ======  ========  =====

Inside the slice 943 - 640 - 28 = 275 ps are left from an HBM pin to R0
and 943 - 485 - 28 = 430 ps at the L2 edge. These budgets replace the
first cut (632 ps and 481 ps from 1 ps per um of wire, and half the
period at every strip port). ``rst_n`` is bounded to one period of the
mode, because in scan mode it reaches ``hbm_cmd_valid`` through the
reset bypass (s05).

6.3 Slice timing after placement
--------------------------------

The slack of the committed slice RTL after detailed placement on the
current outline (s10), with ideal clocks and placement parasitics, is
given below.

=======  ==============  ============  ============
Mode     Setup SS (ps)   Hold SS (ps)  Hold FF (ps)
=======  ==============  ============  ============
func     +4.1            +15.9         -3.9
mbist    +4.1            +15.9         -3.9
shift    +3,226.7        +15.9         +2.7
capture  +3,226.7        +15.9         -3.9
=======  ==============  ============  ============

Every mode meets the goal of -47 ps at SS after placement. The worst func
path runs from the reset synchronizer to ``hbm_cmd_valid``. The flow's
own constraints, with ``scan_en`` free, give -1.6 ps at scan enables.
Hold is not repaired before the clock tree and stands at -3.9 ps at FF.

7 Floorplan
===========

7.1 Die
-------

The die is a row of eight slices over a top strip, with the HBM side on
the north edge and L2 on the south edge. ``flow/dcs/setup.tcl`` derives
it from the size in the slice LEF, so it follows the slice outline. The
sums below are for the current outline of 195.264 by 167.940 um.

=============  ==========================================  ============
Direction      Sum                                         Result
=============  ==========================================  ============
Slice pitch    195.264 + 5, rounded up to 0.576 um         200.448 um
Width          2 x 3.456 + 7 x 200.448 + 195.264           1,605.312 um
Height         41.04 (strip) + 167.940 + 5 (north)         213.980 um
Aspect ratio   1,605.312 / 213.980                         7.5
Area           1,605.312 x 213.980                         0.344 mm2
=============  ==========================================  ============

Slices step on 0.576 um, a common multiple of the M3 to M7 track pitches,
so every slice pin lies on a top track. The channels come to 5.184 um
(at most 10 um is allowed) and the strip to the core inset plus 148 rows.
The first cut was 1,361 by 171 um, and t03 ran on 1,669.968 by
208.580 um. No top has been placed on the current die yet.

The slices stand in one row, ``u_slice_0`` at the west end, all in R0
orientation, and the channels carry no rows. Each link stage stands in
the upper 10 um of the strip under its own slice. The codec,
configuration decoder, MBIST controller and TAP share the strip's first
90 um at the west end, beside the TAP and scan pins, so the codec gathers
beats along the whole row and the scan chains start next to their pins
(DR-11). These regions steer global placement only (t02). The share was
60 um until t18, where the top of revision r3 placed its codec at 98.6%
of a 20 um square after the tree's repair and global routing overflowed
there; at 90 um the densest such square holds 52%.

Slices route on M1 to M6, the top on M1 to M7 with M7 running north to
south, and M8 and M9 carry only power. The strip's height is therefore
set by its horizontal wires on M4 and M6, which give
20.8 + 15.6 = 36.4 tracks per um of height. The first cut estimated a
peak near 970 nets at the cluster, which needs about 38 um at 70% of the
tracks, and gave the strip 41 um. In t03 the nets crossing the strip fell
from 864 at the first slice channel to 636 at the last, but reached
2,409 at the cluster's east edge, above the strip's 1,460 tracks on M4
and M6. Global routing took M2 there and ended without overflow, so the
strip stays at 41 um.

7.2 Pins
--------

Pins are placed by edge. Counts are per slice, from the interface
specification (section 3).

==================================  ===========  =====  ==================================
Pins                                Edge         Count  Placement
==================================  ===========  =====  ==================================
``hbm{s}_*``                        die north    619    straight across from the slice pin
``l2{s}_*``                         die south    603    straight across from the slice pin
``clk``, ``rst_n``                  die south    2      centre of the edge, on M5
``tap_*``, ``scan_*``               die west     135    on M4, beside the cluster
``hbm_*``                           slice north  619    over R0 and the command registers
``l2_*``, codec, MBIST, map, scan,  slice south  1,245  below their registers, codec
``slice_id``, ``clk``, ``rst_n``                        ports next to the link stage
==================================  ===========  =====  ==================================

Slice pins lie between the two macro columns (126.6 um) and alternate
between M3 and M5. The 1,245 south pins are 0.192 um apart on each layer,
one pin in 5.3 M3 tracks and one in 4 M5 tracks, and span 119.5 um. On a
single layer they would take every second M5 track. The 619 north pins
are 0.384 um apart on each layer. Buses are interleaved bit by bit (on
the south edge one bit each of ``l2_req_data``, ``l2_rsp_data``,
``codec_req_data`` and ``codec_rsp_data`` side by side), lower bits to
the west, with the control ports in the middle and ``clk`` and ``rst_n``
at the centre. The die's 9,776 HBM and L2 pins keep the layer and
position of their slice pins (t03).

7.3 Slice
---------

The slice outline is 195.264 by 167.940 um with a core inset of 1.08 um,
so the core is 193.104 by 165.780 um (32,012.8 um2). The width is a
multiple of 0.432 um (sites and M5 tracks) and the height a whole number
of rows. The frozen RTL placed 10,137.9 um2 of cells with its scan
flip-flops (s18), and with the macros' 6,809.6 um2 these fill 52.9% of
the core, and 53.2% with the taps. The earlier outline, 154.170 um
high, was sized from the synthesized cells of the earlier RTL and came
to 58.0% with the frozen RTL (s15). The first cut was 165 by 125 um.

Data flows from the HBM edge (north) to the L2 edge (south). R0 and the
HBM command registers sit within about 15 um of the north edge, and R4
and the L2 port registers at the south edge. The macros are placed by
``flow/dcs_slice/floorplan.tcl``, which finds them by master and
hierarchical name. Their positions below are in um from the slice's
south-west corner.

==================  ===========  ==============  ==============
Macro               Orientation  x               y
==================  ===========  ==============  ==============
write buffer 0      R180         1.1 to 34.3     119.9 to 166.7
write buffer 1      MX           160.9 to 194.2  119.9 to 166.7
return buffer 0     MY           1.1 to 34.3     1.1 to 47.9
return buffer 1     R0           160.9 to 194.2  1.1 to 47.9
fallback map        MY           1.1 to 9.4      62.6 to 104.6
register file       R0           185.8 to 194.2  69.7 to 97.7
==================  ===========  ==============  ==============

The four 64x256 macros stand in a west and an east column with their
pins facing the logic between them, so the west column is mirrored. The
return buffers keep their data pins at the L2 edge, next to R4. The
write buffers stand flipped, so that their data pins face the HBM edge
and both rows turn only address and control pins towards the 72.0 um
band between them. The fallback map and the register file stand in that
band against the west and east core edges, in line with the columns,
their pins facing the logic, and clear of the data pins of either row
(DR-10). This replaces the first cut, which put the map beside the west
column in front of the return buffer's address and control pins.

Rows stop 1.08 um from every macro. A soft blockage 4.32 um deep in front
of each bank's pin edge keeps global placement out of the pin escape and
lets repair and hold buffers in later. Global routing of the placed
slice (s10) used 36.4% of the M2 to M6 resources with no overflow.

8 Power
=======

8.1 Estimate
------------

The estimate below is at TT for the specification's workload, with
typical-only macros, 1.2 uW a cell, the synthesized cell count and the
current die. It replaces the first cut's 214,000 instances (398 mW,
1.7 W/mm2). No power analysis has run.

=============================  =======================  ========
Item                           Sum                      Power
=============================  =======================  ========
``fakeram7_64x256``            32 x 4 mW                128 mW
``fakeregfile_64x64``          8 x 1.5 mW               12 mW
``fakeram7_256x32``            8 x 1 mW                 8 mW
Macros                                                  148 mW
Logic                          462,151 x 1.2 uW         555 mW
Block                                                   703 mW
Density                        703 mW / 0.344 mm2       2.0 W/mm2
=============================  =======================  ========

8.2 Grid and IR budget
----------------------

Each slice has rails on M1 and M2, M5 straps of 0.12 um every 4.32 um
and M6 straps of 0.288 um every 5.4 um. The M6 straps are the slice's
supply pins, and the M5 straps cross the macros and land on their M4
supply bars. The top joins the slice pins with M7 and carries a mesh on
M8 and M9 fed by bumps on a 50 um pitch over the whole outline, VDD and
VSS in a checkerboard. Each bump is modelled as a 16 um pad on the M9
straps. The die holds 32 x 4 = 128 bump sites, 64 a rail, so each VDD
bump carries about 0.70 W / 0.7 V / 64 = 16 mA at the estimated power.

The static drop limit is 3% at 1.25 times the peak workload. The drop
scales with power, so the limit at the workload's own power is
3 / 1.25 = 2.4%. The levels' drops add, so the budget is shared as
below.

=========  =======  ========  ===========================================
Level      Share    At 0.7 V  Reason
=========  =======  ========  ===========================================
Top        2.0%     14.0 mV   the M8 and M9 mesh carries the whole block
Slice      0.4%     2.8 mV    short paths from the M6 pins to the rails
Sum        2.4%     16.8 mV   3% / 1.25
=========  =======  ========  ===========================================

At 1.7 W/mm2 and stock strap density the top's drop was estimated near
2.6%, so the M8 and M9 mesh is planned at about twice that density
(DR-9). At 2.2 W/mm2 the same estimate scales to about 3.4%, which
leaves less margin on the doubled mesh. The project's own script adds
the two levels' reported drops and checks the sum.

Sign-off judges the functional workload alone, so every mode is also
analysed with its own activity against the same shares (``make
ir-modes``). The functional mode takes the workload's rate phase with
the codec busy. MBIST runs every macro at its March C- duty, which is a
quarter of the cycles for the 64-word macros and all of them for the
map. Shift and capture run at 100 MHz with half the flip-flops toggling
each cycle.

9 Clock tree
============

9.1 Structure
-------------

``clk`` enters at the centre of the die's south edge. A buffered binary
trunk carries it along the strip to one tap under each slice's clock pin
(centre of the slice's south edge). Every path from the pin to a tap has
the same buffers and the same wire lengths, so the eight taps are
balanced by construction. A tap drives its slice's clock pin directly.
Behind it a delay line of identical buffers leads to the roots of the
local trees of the top's registers under that slice, which are the link
stage with its lockup latches and, under slice 0, also the west cluster.
The tree builder makes only these local trees and the TAP's tck tree,
and nothing is added to balance the tree after it is built. The skew
limit of 100 ps holds across all registers of both levels in every mode.

The stages of one path from the pin to a top register are listed below.

============  ==========  ==================================  ===========
Stage         Cell        Placement                           In a path
============  ==========  ==================================  ===========
Root          BUFx24      20 um above the clk pin             1
Trunk         BUFx24      strip, 20 um above the die edge,    4
                          arms of 401, 200 and 100 um cut
                          into segments of at most 200 um
Delay line    BUFx12      beside the tap                      5
Local root    BUFx24      beside the tap                      1
Local tree    BUFx12      tree builder, over the link band    3 or 4
                          or the cluster
Lockup root   BUFx12      beside the tap, from the line's     1
                          end, with a tree of its own
============  ==========  ==================================  ===========

The lockup latches open on the falling edge, which reaches the leaves
about 65 ps after the rising edge at SS. Each slice's 16 latches
therefore have their own root and a shallower tree than the link stage.

The trunk nets have a non-default rule of twice the width and spacing
on M6 and M7. The clock nets above the leaves are routed on M6 and M7,
set in the tree step, because the layer range that the floorplan stores
in the database is what global routing reads. The tree step estimates
clock wires on M6 instead of the platform's 51 ohm/um. The tree
builder's long-wire repair is off, because it buffered some trunk arms
and not others, which left the slices 50 ps apart. Its leaves take at
most 12 sinks within 25 um, and a leaf net whose sinks still span more
than 30 um (width plus height) is split, with a copy of its leaf buffer
for each group, since single leaves gathering sinks 100 um apart broke
the slew limit after global routing. The previous trunk (t11)
hung each slice pin ahead of its tap and balanced the taps and pins
afterwards with 22 ps BUFx12 stages against tree-stage slice views.

9.2 Insertion and skew budget
-----------------------------

The routed slice's views (f3) give its own clock latency, between its
shortest and longest clock path.

======  ========  ========  ========  ========
Corner  Min (ps)  Max (ps)  Mid (ps)  Spread
======  ========  ========  ========  ========
SS      256.6     339.9     298.3     83.3
FF      158.6     222.0     190.3     63.4
======  ========  ========  ========  ========

The top's registers are clocked one slice latency after the slice pin,
so the delay line, local root and local tree make up about 300 ps at SS
behind each tap. The trunk alone sets the slice pin's latency, and it
cannot be shorter than the 740 um of wire from the clk pin to the far
slices' pins. Estimated on M6, a repeated trunk takes about 0.5 ps/um
at SS whether the segments are 100 or 200 um long (trials k1 and k3), so
the pins sit near 400 ps and the top's registers near 680 ps. Routed on
M6 and M7, the pins came to 340 to 367 ps and the top's mean to 659 ps
(trial k7, global route).

The skew limit is shared between the levels as below.

=================================================  ========
Item                                               SS (ps)
=================================================  ========
Slice's own spread (f3 view)                       83.3
Spread of one local tree of the top                15
Offset of a slice's mid latency from the top mean  10
Sum against the limit of 100 ps                    108.3
=================================================  ========

The slice's own spread leaves 16.7 ps for the top, so the limit holds
with margin only once the slice's tree spreads over about 70 ps or less.
At the link crossings the slice pin and the link stage share the whole
trunk, so their skew is the offset and the tree spread, within the 30 ps
asked below.

9.3 HBM port window
-------------------

The HBM port budgets count from the mean clock arrival at the top's
registers, through one reference register near the mean. OpenSTA gives
no common-path credit between that register's clock path and a slice
pin's (0.0 ps in f6's reports where the two shared 508 ps of trunk), so
the 5% derates apply to both whole insertions. With L\ :sub:`r` the
reference register's latency, L\ :sub:`p` the slice pin's,
D = L\ :sub:`r` - L\ :sub:`p` and S = L\ :sub:`r` + L\ :sub:`p`, the
worst HBM pins of the f3 views give the slacks below. The view's setup
time at ``hbm_cmd_ready`` is -41.7 ps, its hold time 223.9 ps at SS and
140.4 ps at FF, and its clock to ``hbm_cmd_valid`` 568.4 ps at SS; the
port buffer and wire take 17.8 to 23.4 ps.

=========================  =====================================  ======================
Check                      Terms (ps)                             Slack (ps)
=========================  =====================================  ======================
``hbm_cmd_ready`` setup    943 - 28 - 613 + 41.7 - 21.8           321.9 - D - 0.05 S
``hbm_cmd_ready`` hold SS  17.8 - 8 - 223.9                       -214.1 + D - 0.05 S
``hbm_cmd_valid`` setup    943 - 28 - 613 - 568.4 - 23.4          -289.8 + D - 0.05 S
``hbm_cmd_ready`` hold FF  10.8 - 8 - 140.4 (D and S at FF)       -137.6 + D - 0.05 S
=========================  =====================================  ======================

The two setup checks add up to 32.1 - 0.1 S, so both pass only if S is
at most 321 ps, while S = 2 L\ :sub:`p` + D is about 1,100 ps with the
trunk estimated on M6 and about 800 ps if the trunk's wire were twice as
fast. The best split puts D at 306 ps, about the slice's mid latency,
which leaves each setup check near -39 ps at S = 1,100 and -24 ps at
S = 800. The window therefore cannot be closed by the clock tree alone.
The slice's HBM paths carry its own 298 ps of latency on both sides (an
input hold time of 223.9 ps, a clock to output of 568.4 ps), and closing
the window needs them shorter or a different split of the period at the
ports. The delay line is sized for the least of these slacks rather than
for zero skew: five stages put the slices' registers 22 to 26 ps after
the top's mean at SS (trial k3, wires estimated on M6). After global
routing they lie 21 ps before to 6 ps after it (trial k7).

9.5 Trial results
-----------------

The trials start from t11's placement (variant f6) with the routed f3
slice views and run the tree step, then global routing with its hold
repair. Each figure below comes from OpenSTA with one corner loaded and
the functional constraints, with clock wires estimated on M6 at the tree
step and the global route's parasitics after it. The f6 columns read
t11's own databases with the same script. Latencies are mean arrivals
at the top's registers; "with the slice" adds the slice view's shortest
and longest clock paths to each slice pin.

=============================================  =========  =========  =========  =========  =========
Figure                                         f6 tree    k7 tree    f6 route   k7 route   k9 route
=============================================  =========  =========  =========  =========  =========
Slice pin latency, SS (ps)                     405-434    397-401    444-554    340-367    339-365
Top registers' mean, SS (ps)                   665.1      677.3      784.6      659.0      656.6
Top registers' mean, FF (ps)                   447.7      450.5      549.7      429.4      427.4
Top registers' spread, SS (ps)                 109.0      70.5       206.7      158.5      121.9
Slices' registers from top mean, SS (ps)       +38/+67    +18/+22    -42/+68    -21/+6     -19/+6
Spread with the slice, SS (ps)                 128.0      103.5      225.5      158.5      121.9
Spread with the slice, FF (ps)                 94.2       84.7       179.4      133.1      107.7
Worst clock pin slew, SS (ps)                  68.8       42.2       175.7      154.7      64.2
Clock pins over 60 ps, SS                      5          0          68         11         1
``hbm_cmd_ready`` setup, SS (ps)               -10.6      -23.0      -138.0     -71.8      -87.8
``hbm_cmd_ready`` hold, SS (ps)                -48.8      -4.3       -29.9      +28.7      +45.7
``hbm_cmd_ready`` hold, FF (ps)                -44.1      -19.1      -30.8      -1.4       -7.0
``hbm_cmd_valid`` setup, SS (ps)               -38.7      +4.0       -2.2       +34.5      +52.7
Hold buffers inserted                          6,310      4,265      6          718        503
=============================================  =========  =========  =========  =========  =========

Trial k9 differs from k7 only in splitting leaf groups down to single
sinks (96 leaf buffers added instead of 79).

The routed trunk cut the top's insertion by 126 ps at SS and the spread
of the slice pins from 110 to 27 ps. The sum of the HBM input setup and
hold slacks at SS, which the clock decides, rose from -167.9 to
-43.1 ps. How that sum is split between setup and hold follows the hold
repair after global routing, which put 718 buffers on the HBM inputs in
k7 and 30 in trial k6 (setup -17.2 ps, hold -20.9 ps there). The spread
of the top's registers after global routing came from the link stages'
local trees (up to 90 ps in ``u_link_3`` in k7), whose leaves gathered
sinks far apart, and falls to 50 ps in k9. Sinks hung one level up by the
tree builder are still about 30 ps early, and the lockup latches, 70 ps
before the mean after global routing, now set the least latency of the
top's registers.

9.6 Routed top on the routed slice
----------------------------------

Variant f7 was routed on the new trunk and timed with sign-off's
extraction of it and the routed slice's views, one corner at a time in
the functional mode (t13, read again on the f4_eco views in t14). The
arrivals below are each pin's midpoint between its early and late
arrival, as sign-off's port reference counts them (t14).

=============================================  ===========  ===========
Figure                                         SS           FF
=============================================  ===========  ===========
Slice pins, from ``clk`` (ps)                  382.6-400.5  280.4-294.8
End of a delay line, from ``clk`` (ps)         493.4-510.9  342.7-356.4
Top registers' mean, from ``clk`` (ps)         691.9        466.7
Top registers behind the slice pins (ps)       about 300    about 180
Slice registers' mean behind its pin (ps)      335.0        not read
=============================================  ===========  ===========

The top's registers sit about 300 ps behind the slice pins at SS and
180 ps at FF, a ratio of 1.67; the slice's own tree is built of the
same buffers. The first reading of f7 (t13) compared a late arrival of
the reference with an early arrival of a slice pin and took their
5% derates for a corner swing of 113 ps; there is none of that size.
The slices' pins of slices 0, 1, 4 and 5 arrive 12 to 14 ps after
those of slices 2, 3, 6 and 7 at both corners, from the routed lengths
of the second trunk level (``clk_trunk_ww_1`` 114.7 ps against
``clk_trunk_we_1`` 96.2 ps at SS).

What closes the HBM window is the derates. Against the reference pin
the timer gives no common-path credit, so a setup check at SS loses
5% of both whole clock paths, about 0.05 x (692 + 391) = 54 ps, and a
hold check at FF about 0.05 x (467 + 288) = 38 ps, besides the
uncertainties of 28 and 8 ps. What is left of the window at each slice
pin is the sum of its setup slack at SS and its hold slack at FF,
whatever the clock's split: 15 to 17 ps at ``hbm_cmd_ready``, whose
slice view uses most of the window (setup time -109.3 ps at SS, hold
time 142.4 ps at FF), and 50 to 110 ps at the read data pins. A cell
added on the path takes about twice as much at SS as it gives at FF,
so the split of a narrow window comes from the choice of cells, one
pin at a time (section 9.7).

9.7 Port window ECO
-------------------

The flow's hold repair, in a session with all corners loaded, reads
another reference register and put up to five hold buffers on each HBM
read input, which left setup -32.2 ps at SS where hold had 14.9 ps to
spare at FF. The ECO on the routed top now takes a plan written from
sessions with one corner each (``flow/dcs/window.tcl``,
``scripts/port_window.py``, ``make window-top``):

- every slice input pin's worst setup path at SS and hold path at FF,
  with each top cell on it and its stage delay;
- a pin whose path holds flow hold buffers loses them, the slowest at
  SS first, while its estimated hold slack at FF stays at 10 ps or more
  (flat timing read hold 4 to 6 ps lower than the top with views);
- a pin that still misses 10 ps of setup or 6 ps of hold is tried with
  thirteen candidate edits (a delay cell added, the input buffer
  swapped for another size or flavour), each timed at SS and FF, and
  takes the one with the largest least slack.

The ECO applies the plan and repairs slew, and leaves hold repair out.
On f7 (t14) the plan removed 4,847 hold buffers on 2,670 pins and added
or swapped 27 cells on 24 pins, and after the full reroute sign-off's
extraction read setup +0.2 ps at SS and hold +0.1 ps at FF, both at
``hbm_cmd_ready``, with the HBM read inputs at +22.1 ps and +6.6 ps.

Flat timing reads the same pins against the mean of both levels'
registers, about 30 ps after the top's own at SS, and there the
``hbm_cmd_ready`` window is negative: setup -36.0 ps at SS and hold
-2.3 ps at FF (t14). The two readings agree only when the top's
registers are clocked with the slices' mean, and then the top's own
check loses the same 30 ps at ``hbm_cmd_ready``. The pin's window has
to grow inside the slice: fewer of its paths from the pin in series
with logic, or its capture registers clocked with the slice's mean.

9.4 Slice tree and link crossings
---------------------------------

In the slice the stock tree is built with BUFx12 buffers, its wires
estimated on M5. The macros' clock pins are taken off the clock net
before the tree and hung on the nearest leaf of the ungated register
tree afterwards, so that the tree builder cannot clock them on a
separate, earlier tree. A clock gate with more than 64 sinks is cloned
for each group of its sinks within 60 um, with each copy at its group's
centre, so that it is clocked near the leaves.

At the codec link crossings (a slice's codec port registers to its link
stage, and each link stage to the next) skew is held to 30 ps at SS and
FF. Each link stage's clock branch is delayed behind the slice's own
tap, so that it meets the slice's registers. The reason is the hold
margin at FF, where a crossing path is about 60 ps.

======  ====================================  =============================
Skew    Hold need at FF                       Result
======  ====================================  =============================
100 ps  100 + 8 + OCV, above the 60 ps path   about six hold buffers a bit
30 ps   30 + 8 + OCV, below the 60 ps path    no hold buffers
======  ====================================  =============================

About 1,200 bits cross at each slice pitch (the request and response
links of the slice and of the neighbouring stage), about 9,600 for the
row, so a 100 ps skew there would cost tens of thousands of hold buffers
(DR-12).

9.8 Clock plans
---------------

The block's register clocks must lie within 100 ps of each other. On
f7_eco with the slice f4_eco (t14) they spread over 149.3 ps at SS in
flat timing. Both levels add to it, and the arrivals below, read at SS
alone on sign-off's extraction, show where.

=============================================  ============  =========================
Group                                          Registers     Arrival at SS (ps)
=============================================  ============  =========================
Slice, whole tree (f4_eco, from its pin)       13,320        288.3 to 400.5, mean 335.0
Slice, register file clock pin                 1             400.5
Slice, flops behind the ECO's split leaf       13            394.3 to 398.0
Slice, four early clock gates' branches        about 260     288 to 302
Top, lockup latches                            128           635.0 to 654.5
Top, link stages                               5,940         636.4 to 750.5
Top, cluster                                   1,163         673.6 to 714.0
Slice pins                                     8             382.6 to 400.5
=============================================  ============  =========================

In the slice, the s23 ECO split a leaf net whose driver also fed the
register file's two clock pins, so the split's flops hang one buffer
below the other leaves, and the leaf's wire to the register file takes
40 ps. Without these and the gated branches that have one stage fewer
than the free tree, the slice spreads over about 75 ps. At the top, the
delay lines were sized against tree-stage views, so every group behind
a tap is early against the slice registers behind the same tap, the
link stages by 22 to 52 ps and the lockup latches by about 80 ps.

Both levels get a plan written from these arrivals, which the scripted
ECO applies to the routed database:

- in the slice (``flow/dcs_slice/clock_plan.tcl``), a late buffer whose
  parent leaf also drives sinks is fed from the net above that parent,
  a leaf left driving only late macro clock pins is placed beside them,
  and a clock gate whose registers are all more than 30 ps early gets
  one BUFx12 behind it;
- at the top (``flow/dcs/clock_plan.tcl``), each root behind a tap gets
  the number of BUFx12 stages, 22.4 ps each at SS, that brings its
  registers' mean nearest to the slice pin's arrival plus the slice's
  mean latency (335.0 ps).

The slice registers then lie between their pin's arrival plus about 300
and plus about 370 ps, 683 to 771 ps at SS over the eight pins, and the
top's groups are centred in the same range. The top's port reference,
the mean of its registers, moves about 34 ps later at SS with them, so
the slice input pins' windows are planned again after the clock ECO
(section 9.7).

Applied to f4_eco (s24, variant f4_clk) and f7_eco (t15, variant
f7_clk), with every net routed again from its guides, the plans gave
the spreads below, read by flat timing in the func mode (the slice's
own figure from its extraction alone).

=========================================  ===========  ===========
Figure                                     SS (ps)      FF (ps)
=========================================  ===========  ===========
Slice's own spread, f4_eco                 112.2        not read
Slice's own spread, f4_clk                 73.6         not read
Top registers, f7_eco                      635.0-750.5  423.2-513.2
Top registers, f7_clk                      680.0-774.9  458.2-528.4
Block, f7_eco on f4_eco                    149.3        121.6
Block, f7_clk on f4_clk                    99.7         70.2
=========================================  ===========  ===========

The register file's clock pin is still the slice's latest sink
(382.5 ps), and the link stages' own trees set the top's range at both
ends, so the limit holds with 0.3 ps at SS. The four stages behind each
lockup root came out about 20 ps late, and the link crossings stay at
72 to 75 ps at SS, since each crossing path pairs a register at one end
of a stage's tree with one at the other end of the slice's.

The aligned top also reads the port windows as flat timing reads them.
A window plan on f7_clk with the f4_clk views (t15) left all eight
``hbm_cmd_ready`` pins 9.8 to 18.2 ps short of its margins and the L2
valid and ready pins of four slices 1.4 to 13.7 ps short, after
removing 4,122 hold buffers. The skew limit and these windows close
together only once the slice's paths from the three pins leave more of
the window, so the next slice revision starts there.

9.9 Slice input windows
-----------------------

Three slice inputs set the top's narrowest windows once both levels'
clocks are aligned (section 9.8): ``hbm_cmd_ready``, ``l2_req_valid``
and ``l2_rsp_ready``. Their windows inside the slice are the sum of the
latest register's setup slack at SS and the earliest one's hold slack
at FF, at the slice's own budgets. The first ECO plan
for them (s25, variant f4_fix) moves both L2
input buffers to their pins, gives the late branch of ``hbm_cmd_ready``
a BUFx12f, and puts a delay cell ahead of each of its six early
registers. On sign-off's extraction the windows changed as below.

==================  ===================  ===================
Input               f4_clk setup, hold   f4_fix setup, hold
==================  ===================  ===================
``hbm_cmd_ready``   +26.0, +13.3         +20.0, +28.7
``l2_req_valid``    +19.1, +19.5         +12.5, +22.9
``l2_rsp_ready``    +17.7, +18.1         +21.2, +21.1
==================  ===================  ===================

``hbm_cmd_ready`` gained 9.4 ps of window, but its delay cells moved it
toward hold, which the top does not need. The L2 input buffers at the
pins take the top's driver off the pins' wires (19.0 fF to 2.6 fF), but
the wire from pin to logic then slows the first gate: 34.7 ps of wire
and 105 ps of slew at ``u_request/_1818_``. The top's window plan on f7_clk
with the f4_fix views (s25, section 9.7) still leaves every
``hbm_cmd_ready`` pin short (-1.1 to -21.1 ps of setup), with 15 to
33 ps of hold to spare, and the L2 valid and ready pins of slices 2,
3, 6 and 7 short by 2.9 to 13.5 ps. Those four slices take their clock
12 to 14 ps before the others (section 9.6), which costs their inputs
that much setup.

At the top, each ``hbm_cmd_ready`` pin's window (its setup slack at SS
plus its hold slack at FF, with the earlier plans' delay cells taken
off) is 12.2 to 14.4 ps on the f4_fix views, against the 16 ps of the
plan's margins (10 ps of setup and 6 ps of hold). The pins are also
off centre, with 15 to 33 ps of hold beside their setup misses, and
the f4_fix cells ahead of the early registers pushed them further that
way. A delay cell costs about twice its FF delay at SS (HB2xp67:
34.7 ps against 16.9 ps), the tree's buffers about 1.67 times (section
9.6). If the logic behind the pin scales like the buffers, every
picosecond taken off it at SS adds about half a picosecond to the
window, with 5% derates at both corners, and moves the rest towards
setup. The second plan, now
``flow/dcs_slice/port_plan.txt``, therefore takes the
cells ahead of the early registers out again and shortens the chain
behind the pin: the ``command_taken`` gate becomes an AND2x4, the
copies' buffer a BUFx12f, and the copies' XNOR and reset gates SLVT. In
the ECO session it reads +54.8 ps of setup and +10.1 ps of hold, a
window of 64.9 ps against 41.1 ps without a plan (s25, variant
f4_win). If that is not enough once routed, each register's next state
can be selected with ``hbm_cmd_ready`` last, from two values computed
from registers alone, which takes about 70 ps more off at SS. At the top, the earlier plans' delay cells come off these pins
(``scripts/port_window.py``), and a delay stage at the early half of
the trunk levels the slices' pin arrivals, which gives the inputs of
slices 2, 3, 6 and 7 their 12 to 14 ps of setup back.

Routed (s26, every net again from its guides) and read on sign-off's
extraction, the second plan gives the windows below (f4_win, ps).

==================  ===================  ===================
Input               f4_clk setup, hold   f4_win setup, hold
==================  ===================  ===================
``hbm_cmd_ready``   +26.0, +13.3         +53.6, +11.1
``l2_req_valid``    +19.1, +19.5         +13.7, +22.1
``l2_rsp_ready``    +17.7, +18.1         +21.5, +19.8
==================  ===================  ===================

``hbm_cmd_ready`` now has a window of 64.7 ps, most of it on the setup
side, where the top needs it. ``l2_req_valid`` lost 5.4 ps of setup:
its worst endpoint is the enable of a cloned clock gate of the request
slots (``u_request/g_slot[1].u_gate/u_icg_split15``), whose clock comes
early, and the input buffer moved to the pin now drives the wire to
it. Its whole sign-off run missed hold on one input path, by 3.9 ps at
FF in every mode (``codec_rsp_data[56]`` to ``u_tracker/c1_data[56]``);
the reroute had moved it, as in f4_fix. The three cells on that path
were put in the R flavour, which ASAP7 draws exactly like the L cells,
so every wire stays (``flow/common/swap.tcl``,
``flow/dcs_slice/swap_plan.txt``, variant f4_hsw): in the same session
as sign-off's extraction, with its 5% derates, the path's hold went
from -3.86 to +4.01 ps at FF and the port's worst setup from 364.3 to
346.1 ps at SS.

9.10 Trunk arms
---------------

The trunk splits in halves (``flow/dcs/clock_pre.tcl``), and its
segment lengths are equal by construction, but the routed arms are not:
on f7_clk, read with sign-off's extraction one corner a session (s26),
the second level's western arm ``clk_trunk_w_2`` reaches
``clk_trunk_ww_1`` 5.9 ps after ``clk_trunk_we_1``, and the third
level's net behind ``clk_trunk_ww_1`` takes 20.7 ps of wire against
15.3 ps behind ``clk_trunk_we_1``. The eastern half repeats it. The
slice clock pins then arrive as below (ps).

==============================  =============  =============
Slice pins                      SS             FF
==============================  =============  =============
0, 1, 4 and 5                   421.8-427.7    311.1-316.1
2, 3, 6 and 7                   406.4-412.4    298.3-302.4
2, 3, 6 and 7, BUFx8 arms       419.2-426.1    299.2-304.0
==============================  =============  =============

Swapping the two early arms' BUFx24 (``clk_trunk_we_1`` and
``clk_trunk_ee_1``) for a BUFx8, timed in the same sessions with the
cell replaced and the extraction kept, levels the pins at SS to 8.5 ps;
its slower edge, not its intrinsic delay, brings the lateness, so at FF
they stay 12 ps early, where the hold windows have room. The plan
(``flow/dcs/trunk_plan.txt``, ``TOP_TRUNK_PLAN``) is applied in the
window sessions before the constraints are read, so that the port
reference and the window tables see it, and by the ECO ahead of the
window plan. On f7_clk with the f4_fix views it moves the top's port
reference 5.0 ps later at SS, so the inputs of slices 0, 1, 4 and 5
lose 5.0 ps of setup and those of slices 2, 3, 6 and 7 gain 7.4 to
8.1 ps; the worst ``l2_req_valid`` pin before the plan's hold buffer
removal goes from -13.5 ps (slice 2) to -7.3 ps (slice 0).

On the f4_win views the window plan (``make window-top`` with
``TOP_TRUNK_PLAN``) first left six pins short. Two new kinds of
candidate closed two of them: ``cut`` takes out an earlier plan's
delay cell that the removal rule keeps for hold (the ``hbm_cmd_ready``
pins of slices 0, 1 and 4, which had a second stage), and the SLVT
BUFx6f, BUFx8 and BUFx12f as input buffers. A session with the whole
plan applied (``WINDOW_PRE`` naming the trunk plan and the window plan)
reads the estimates back. The narrowest pins after the plan (s26, ps):

=========================  ==================  ==================
Pins                       setup at SS         hold at FF
=========================  ==================  ==================
``hbm_cmd_ready``, 0 to 7  +6.0 to +17.1       +4.1 to +15.3
``l2_req_valid``, 4 to 7   +2.6 to +7.6        +16.4 to +32.4
``l2_req_valid``, 0 to 3   -4.1 to -0.3        +22.2 to +35.5
``l2_rsp_ready``, 0 to 7   +4.4 to +13.4       +14.8 to +32.0
=========================  ==================  ==================

The L2 valid pins of slices 0 to 3 stay short of setup with 22 ps or
more of hold beside them. Their windows are wide enough; the pin's
path is one input buffer (23 to 26 ps at SS), and the slices' clocks
decide the split. Three further trunk plans were timed the same way and
set aside: BUFx8 on the third-level arms of slices 2 and 3 moves the
port reference 2.7 ps later and leaves four pins short (-3.9 to
-3.0 ps); BUFx8 on ``clk_trunk_w_1`` and on the arms of slices 2, 3
and 7 as well levels the pins at SS within 5 ps, and by the sum of the
measured shifts (not timed as a whole) would lift every L2 valid pin
to about +1.7 ps, but its late-derated register arrivals at SS put the
top's latest register (in ``u_link_2``) 12.5 ps after the latest under
the committed plan, which the block's skew (99.7 ps in t15) cannot
take. The committed plan (two BUFx8) leaves the top's latest register
where it was.

9.11 What the views cannot show
--------------------------------

The slice's timing views come from ``write_timing_model``, one corner a
session. Each output pin gets one arc from ``clk``, the latest path to
it, and the top's sign-off reads that arc for hold as well. At
``codec_req_data[239]`` the fast view gives 457.4 to 574.4 ps; flat
timing of f7_fix on the slice f4_hsw (s26, func at FF) finds the pin's
earliest path, from ``u_tracker/c1_data[239]`` behind the pin's clock,
at about 235 ps. The top therefore reads the hold of every path from a
slice output to a top register as met by a wide margin, whatever it
is, and only flat timing judges it. In that flat run 1,890 endpoints
miss hold at FF, the worst -17.3 ps from ``u_slice_2/u_tracker/c1_data[239]``
to ``u_link_2/down_data[239]``: the link stage's leaf is clocked 105 ps
after the slice register (late and early derates included), since the
clock plan of section 9.8 added stages behind each link stage's root
to meet the slice registers' mean at SS.

Flat timing also reads the block's input ports against the mean of all
its registers, which the slices' 106,560 registers dominate, while the
top's sign-off reads them against the mean of the top's 7,131. The two
agree at SS since the clock plan, but not at FF: in the same flat run
the ``hbm_cmd_ready`` pins of slices 0, 1 and 4 miss hold by 16.4 to
16.6 ps and the HBM read data of slice 0 by 12.5 ps, where the top
with the views, on sign-off's extraction one corner a session
(``flow/dcs/window.tcl``, f4_swp views), reads +3.9 to +4.7 ps and
+9.4 ps.
At FF the top's registers sit about 20 ps later against the slices'
than at SS.

The views' input pins carry the same fault the other way. Each hold
arc is written from the pin's longest path, so at FF the view of f4_swp
asks 145.6 ps of hold at ``hbm_cmd_ready`` against ``clk``, where the
earliest path, into ``u_write_encoder/read_copy[9]``, asks about 180 ps.

9.12 Window plan on flat figures
--------------------------------

Since the views cannot carry the earliest paths, the top's window plan
(section 9.7) now meets flat timing's figures instead of its own. The
flat sessions of both levels' sign-off netlists and extraction, func at
SS and at FF, write beside their verdict a table of the worst hold and
setup slack from each core clock input port and into each link stage
register's D pin (``make flat-timing FLAT_PIN_DIR=...``). The window
sessions (``flow/dcs/window.tcl``) time the link stage D pins beside
the slice input pins, and ``scripts/port_window.py`` given both tables
(``TOP_WINDOW_FLAT``) moves each pin's figures to the flat ones before
it chooses an edit. An added or swapped cell changes both figures by
the same stage delays, so the candidates move with them. An edit is
taken only where the top's own slack, which sign-off reads, and the
flat slack both stay at 3 ps or more, unless one was below already.

A cell at hand adds about twice as much delay at SS as at FF (ratio 2.0
to 2.2 for BUFx2, HB1xp67 and HB3xp67 in both flavours on f7_fix), so
padding at the top closes a pin only while its SS setup slack is at
least twice its FF hold miss, and the best it can reach is about a
third of (setup + 2 x hold). For the HBM read data that is +4 to +15 ps,
for the link stage D pins, with over 300 ps of setup, all of the miss.
At ``hbm_cmd_ready`` it is -8 to 0 ps. That pin's flat setup at SS binds
at ``u_write_encoder/out_valid`` (+1.1 to +16.9 ps) and its hold at FF
at ``read_copy[9]``, ``read_pointer`` and ``cmd_accept`` (-4.0 to
-17.5 ps), behind the same pin and on the same delayed clock branch of
the slice. A port's path gets no common path credit between the
reference register's clock and the capture register's, so each takes
its 5% derate over the whole insertion of 450 to 770 ps, and about
45 ps at FF and 75 ps at SS of the 943 ps cycle go to derates at this
port alone.

The table gives flat timing in func before and after the plan (t17).
The route moved the HBM read pins by 2 to 5 ps against the plan's 3 ps
margin, and 252 flavour swaps chosen by ``scripts/swap_window.py`` from
the routed top's own tables won back half of it, with every wire kept.

======================  ======================  ======================
Flat figure (func)      f7_fix (t16)            f7_swp (t17)
======================  ======================  ======================
setup at SS             +1.1 ps                 -2.5 ps on 39 ports
hold at FF              -17.5 ps, 2,003 ends    -16.9 ps on 12 ports
======================  ======================  ======================

What stays open is the ``hbm_cmd_ready`` window of every slice and the
``l2_rsp_ready`` windows of four, which padding at the top cannot
widen, and 39 HBM read ports whose paths hold only SL cells. Inside
the slice, ``read_copy[9]`` and ``read_pointer`` could take hold delay
behind the AND2x4 that fans ``hbm_cmd_ready`` out, since their own
setup has 36 to 53 ps. ``out_valid`` and ``cmd_accept`` cannot: each
endpoint's window alone, flat setup at SS plus flat hold at FF, is
-2.0 to 6.0 ps in slices 0, 1, 4 and 5 (t16). A wider window at that
pin needs less insertion on both levels, and so less derate, or a
register between the pin and those two decisions, which changes the
write encoder's timing at the HBM port.

10 Test
=======

10.1 Scan
---------

There are 64 placement-ordered chains, eight in each slice. Chain 8s+c
runs from ``scan_in[8s+c]`` through an equal share of the west-end
cluster's flip-flops, a lockup latch, chain c of slice s, a second lockup
latch and a segment of slice s's link stage, to ``scan_out[8s+c]``. Every
chain runs along the strip once each way, out to its slice and back.
The lockup latches cover shift hold between the top's clock branch and
each slice's. Slice chains are balanced to one flip-flop, top segments
likewise, and all 64 chains lie within 2% of each other. With the 12,619
scan flip-flops of s10 a slice chain holds about 1,577, so 2% is a
little over 30 flip-flops. Clock gates take ``scan_en`` on their test
enable. The TAP and the reset synchronizers are outside the chains.

The slice's chains are stitched after global placement: each chain takes
one eighth of the scan flip-flops by x, west to east in the order of its
pins, and runs north through one half of its column and back through the
other. After the clock tree each chain is ordered again along the clock
nets, keeping its flip-flops and its ends, so that only the hops between
two clock nets see skew. In placement order almost every hop crossed
two gated branches and the hold repair ran out of buffers (run s14).
The top swaps its flip-flops for scan flip-flops after floorplan and
stitches its segments and lockup latches (DLLx1, transparent while clk
is low) before the repair of placement. A chain description for each
level is written to the results folder as ``scan_chains.txt``.

10.2 MBIST
----------

MBIST runs March C- on all 48 macros at speed. The TAP's MBIST_CTRL
register selects macros and starts a run, the start crosses into clk
through a synchronizer, and the eight slice engines run in parallel
through the wrappers' test ports, with the request, done and fail flags
passing through the link stages. Done and the 48 fail flags return to
MBIST_STAT, captured after done is synchronized into tck. A run is
refused while any map holds a fallback set, because the map is the only
record of those sets (DR-6).
