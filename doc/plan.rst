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
Figures that rest on planned sizes are first-cut estimates, reset from the
first synthesis and placement. DR-1 to DR-12 refer to the design review.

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
``dcs_codec_link``        top       one gather and scatter stage a slice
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

``TRACKER_LINES`` (default 64, accepted range 48 to 64) sets the number of
lines a slice holds in flight. It moves the slice's size more than any
other parameter, because each entry's state and its return-buffer share
are in flip-flops (about 3,000 at 64 lines). The sustained read rate
follows from the interface specification (section 4.5), with the bench's
controller model returning reads after 96 cycles. A two-sector READ holds
its entry for 96 + 8 cycles, so the rate is
``min(1, 2 * TRACKER_LINES / 104)`` beats per cycle.

The derived rate at the two ends of the accepted range is given below.
These figures are derived, not measured. The workload run measures them.

=============  ==============  =====================================
Lines          Rate            Beats per 1,000 cycles
=============  ==============  =====================================
64             1.0             1,000 (128 / 104 is above 1)
48             0.92            923
=============  ==============  =====================================

At 48 lines the rate clears the specification's limit of 900 beats per
1,000 cycles by only 2.5%, so the depth is set from the first synthesis
area together with the measured rate.

3 Slice pipeline
================

3.1 Stages
----------

A read beat for a set not in fallback is answered on the L2 port five
cycles after it is presented on the HBM port. The decode pipeline has
exactly five register stages for that reason.

=====  ==============================  ====================================
Stage  Register                        Work before the register
=====  ==============================  ====================================
0      R0, at the slice's HBM edge     none (port register); the tag in
                                       R0 addresses the tracker register
                                       file
1      R1                              nine syndrome trees and the overall
                                       parity over the received beat; the
                                       register file read completes
2      R2                              syndrome decode, correction, double
                                       error flag; the request's tag is
                                       registered
3      R3                              tag compare against the request's
                                       tag
4      R4, at the slice's L2 edge      classification by the tracker entry
                                       (HIT, MISS, VICTIM, POISON), bypass
                                       or return-buffer select (the L2
                                       response register)
=====  ==============================  ====================================

Stage 1 carries the deepest logic. Each received bit feeds about five of
the ten trees, and the overall parity over 288 bits is nine levels of
two-input XOR. Stage 0 has no logic because about 300 ps is left from the
top pin (section 6).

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
over two 64x256 banks in arrival order. When the drain and an arriving
beat need the same single-port bank, the drain skips one cycle, and the
two then alternate. Each queued beat's entry, sector, status and tag are
held in flip-flops.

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

All macro pins are on one long edge on M4. A 64x256 macro has its 512 data
pins in the lower 31.8 um of that edge and its address and control pins
between 39.0 and 46.6 um. The kit's ``fakeram7_64x256`` view is a black
box and its register file model has the wrong ports, so the project's own
behavioural models serve the bench and gate simulation.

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
OCV derate, and power at TT.

5.2 Modes
---------

Four timing modes are closed at both corners. The TAP is timed in every
mode.

=========  ========  ===========================================
Mode       clk       Held by case analysis
=========  ========  ===========================================
func       943 ps    ``scan_mode`` 0, ``scan_en`` 0, macro test
                     selects inactive
mbist      943 ps    ``scan_mode`` 0, ``scan_en`` 0; the macro
                     test paths are timed at speed
shift      10 ns     ``scan_mode`` 1, ``scan_en`` 1
capture    10 ns     ``scan_mode`` 1, ``scan_en`` 0
=========  ========  ===========================================

5.3 Resets
----------

Each reset and what it reaches is listed below. The behaviour seen at the
ports is defined in the interface specification (section 8).

================  ==================  =====================================
Reset             Domain              Scheme
================  ==================  =====================================
``rst_n``         clk                 asserted asynchronously; released
                                      through a ``dcs_sync`` at the top
                                      and one in each slice; valid and
                                      ready outputs gated by the
                                      synchronizer output
``tap_trst_n``    tck (TAP only)      asynchronous assertion; release
                                      timed against tck
``scan_mode``     clk                 the synchronizers are bypassed, so
                                      ``rst_n`` reaches the flip-flops
                                      directly
================  ==================  =====================================

Functional flip-flops use the synchronized reset as a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous reset. The top and the
slices can leave reset one cycle apart, so the codec link handshake starts
only when both ends are out of reset. The fallback map keeps its contents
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
segment of slice 7 back to the west edge, about 1.2 mm, well inside 6 ns.

6.2 Slice ports
---------------

A slice port's budget is the top's external delay plus the time from the
top pin to the slice pin. That time is an estimate. The plan assumes
1 ps per um of buffered wire at SS, which is pessimistic for M4 to M7 in
ASAP7, plus 10 ps for one buffer. Budgets are rounded up to a whole
percent of the period, which leaves the difference to the top.

===========  ================  =========  ============  =====================
Slice ports  Top pin to slice  Wire time  External      Left inside the slice
===========  ================  =========  ============  =====================
``hbm_*``    about 5 um        15 ps      67%, 632 ps   943 - 632 - 28 =
                                                        283 ps to R0
``l2_*``     about 41 um       51 ps      51%, 481 ps   943 - 481 - 28 =
                                                        434 ps
===========  ================  =========  ============  =====================

The top's HBM pins lie about 5 um above the slice's own, and the L2 pins
cross the strip. Codec, MBIST and scan ports of the slice meet registers
in the strip within about 20 um. They get half the period on each side in
the first cut, and the flat timing script checks them across the
boundary.

7 Floorplan
===========

7.1 Die
-------

The die is a row of eight slices over a top strip, with the HBM side on
the north edge and L2 on the south edge. Its size is built up below. All
sizes are first-cut estimates.

=========================  =========================================  =========
Direction                  Sum                                        Result
=========================  =========================================  =========
Width                      3 + 8 x 165 + 7 x 5 + 3                    1,361 um
Height                     5 (north) + 125 (slices) + 41 (strip)      171 um
Aspect ratio               1,361 / 171                                8.0
Area                       1,361 x 171                                0.233 mm2
=========================  =========================================  =========

The slices stand in one row, ``u_slice_0`` at the west end, all in N
orientation with 5 um channels between them (the specification allows at
most 10 um). The top strip runs along the whole south edge under the
slices. The codec, configuration decoder, MBIST controller and TAP sit
together at its west end, beside the TAP and scan pins, so the codec
gathers beats along the whole row and the scan chains start next to their
pins (DR-11).

Slices route on M1 to M6 and the top on M1 to M7, with M7 running north
to south over the slices. M8 and M9 carry only power. The strip's height
is therefore set by its horizontal wires on M4 and M6. The codec links need about 600 wires
between neighbouring stages along the whole row. Scan, MBIST and map
status nets that run to the west end add about 370, so the demand peaks
near 970 at the cluster. M4 and M6 give 20.8 + 15.6 = 36.4 tracks per um
of height, and at about 70% of those tracks the peak needs about 38 um.
The strip is given 41 um, which makes the die 171 um high. The margin is
thin, so the top's global route confirms it, or the strip grows.

7.2 Pins
--------

Pins are placed by edge. Counts are per slice, from the interface
specification (section 3).

==================================  ============  ======  ====================
Pins                                Edge          Count   Placement
==================================  ============  ======  ====================
``hbm{s}_*``                        die north     619     above slice s, in
                                                          the slice's order
``l2{s}_*``                         die south     603     below slice s
``clk``, ``rst_n``                  die south     2       centre of the edge
``tap_*``, ``scan_*``               die west      135     whole edge
``hbm_*``                           slice north   619     over R0 and the
                                                          command registers
``l2_*``, codec, MBIST, scan,       slice south   1,239   L2 ports below
``slice_id``, ``clk``, ``rst_n``                          their registers,
                                                          codec ports next to
                                                          the link stage
==================================  ============  ======  ====================

About 4,950 HBM pins share the 1,361 um north edge, one every 0.27 um, and
the slice's south edge carries one pin every 0.13 um on M3 and M5.

7.3 Slice
---------

The slice outline is about 165 x 125 um (20,625 um2). It holds 6,809.6 um2
of macros and about 4,100 um2 of cells (an estimate for about 25,000
instances), so its utilization is 10,910 / 20,625 = 53%.

Data flows from the HBM edge (north) to the L2 edge (south). R0 and the HBM
command registers sit within about 15 um of the north edge, and R4 and the
L2 port registers at the south edge. The four 64x256 macros stand in a west
and an east column, each 33.25 um wide, with their pins facing the logic
between them, so the west column is mirrored (FN) and the east column is
in N orientation. The return buffers are placed against the south edge
(0 to 46.8 um), next to R4, and the write buffers against the north edge
(78.2 to 125 um), next to the HBM command register.

The fallback map and the tracker register file go in the band between the
two rows, about 47 to 78 um from the south edge, with their own pins
facing the logic. The register file (28 um) stands beside the east column
inside that band. The map is 42 um tall, so it stands beside the west
column from about 35 to 77 um, where the column's pin edge carries only
the return buffer's nine address and control pins. Both stay clear of the
data pins of either row, because a macro placed across them would leave
M6 alone for 512 nets and the power straps (DR-10). The few pins behind
the map are reached on M5 through the macro halo.

8 Power
=======

8.1 Estimate
------------

The first power estimate is at TT for the specification's workload. The
macro figures rest on typical-only fake macros, and the logic figure on
the planned 214,000 instances at about 1.2 uW each, so both are
estimates.

=============================  =======================  ========
Item                           Sum                      Power
=============================  =======================  ========
``fakeram7_64x256``            32 x 4 mW                128 mW
``fakeregfile_64x64``          8 x 1.5 mW               12 mW
``fakeram7_256x32``            8 x 1 mW                 8 mW
Macros                                                  148 mW
Logic                                                   250 mW
Block                                                   398 mW
Density                        398 mW / 0.233 mm2       1.7 W/mm2
=============================  =======================  ========

8.2 Grid and IR budget
----------------------

Each slice has rails on M1, straps up to M6 and its supply pins on M6,
with M5 straps across the macros' M4 supply pins. The top joins the slice
pins with M7 and carries a mesh on M8 and M9 fed by bumps on a 50 um pitch
over the whole outline, VDD and VSS in a checkerboard. Each bump is
modelled as its pad on the M9 straps. The die holds about
232,731 / 2,500 = 93 bump sites, about 46 a rail, so each VDD bump carries
about 0.57 A / 46 = 12 mA at the estimated power and 0.7 V.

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

With stock strap density the top's drop is near 2.6%, so the M8 and M9
mesh is planned at about twice that density (DR-9). The project's own
script adds the two levels' reported drops and checks the sum.

9 Clock tree
============

``clk`` enters at the centre of the die's south edge and runs along the
strip in a balanced trunk to each slice's clock pin (centre of its south
edge) and to the top's registers. The skew limit of 100 ps holds across
all registers of both levels in every mode.

At the codec link crossings (a slice's codec port registers to its link
stage, and each link stage to the next) skew is held to 30 ps at SS and
FF. Each link stage's clock branch is balanced to the slice abstract's
insertion delay. The reason is the hold margin at FF, where a crossing
path is about 60 ps.

==============  =====================================  ====================
Skew            Hold need at FF                        Result
==============  =====================================  ====================
100 ps          100 + 8 + OCV, above the 60 ps path    about six hold
                                                       buffers a bit
30 ps           30 + 8 + OCV, below the 60 ps path     no hold buffers
==============  =====================================  ====================

About 1,200 bits cross at each slice pitch (the request and response
links of the slice and of the neighbouring stage), about 9,600 for the
row, so a 100 ps skew there would cost tens of thousands of hold buffers
(DR-12).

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
likewise, and all 64 chains lie within 2% of each other. Clock gates take
``scan_en`` on their test enable. The TAP and the reset synchronizers are
outside the chains.

10.2 MBIST
----------

MBIST runs March C- on all 48 macros at speed. The TAP's MBIST_CTRL
register selects macros and starts a run, the start crosses into clk
through a synchronizer, and the eight slice engines run in parallel
through the wrappers' test ports. Done and the 48 fail flags return to
MBIST_STAT, captured after done is synchronized into tck. A run is
refused while any map holds a fallback set, because the map is the only
record of those sets (DR-6).
