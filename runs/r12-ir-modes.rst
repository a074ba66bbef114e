.. ----------------------------------------------------------------------
.. r12-ir-modes.rst
.. Static IR drop in every mode
.. ----------------------------------------------------------------------

================================
r12 Static IR drop in every mode
================================

Sign-off's drop check judges the functional workload alone. ``make
ir-modes`` analyses the routed slice f3 (s20) and the routed top f6
(t11) in each of the four modes with that mode's own activity, one
openroad session a level and mode, and adds the two levels' worst drops
per rail as ``scripts/ir_sum.py`` does::

    make ir-modes IR_SLICE_DB=.../dcs_slice/f3/6_final.odb IR_TOP_DB=.../dcs/f6/6_final.odb

Each session reads the typical libraries, the routed database, its
SPEF and the mode's SDC, sets the activity, gives every macro its power
and runs ``analyze_power_grid`` on VDD and VSS at 0.7 V. The layers take
the resistances of the sign-off check (M8 and M9 0.401 ohm a square,
which the kit leaves at zero). The slice is fed at its 31 M6 pins a
rail, the top at the 960 bump feed points a rail of the bump file,
each a pin box as wide as the M9 strap under it. A slice in the top
draws the power that the slice level found for the same mode.

1 Activity and power
====================

The table below gives the activity of each mode. The macro figures are
the specification's estimates, so every figure here is an estimate.

=======  ==================================================  =================================
Mode     Logic                                               Macros (per slice)
=======  ==================================================  =================================
func     RTL workload, rate phase (2,785 cycles), on          4 x 4, 1 x 1.5 and 1 x 1 mW
         13,256 of 13,280 slice and 7,094 of 7,136 top
         flip-flops and every input bit; the codec and
         link stages' 6,765 register outputs at 0.5
mbist    ports still, the engines' registers at 0.25          64-word macros at 25% (640 of
                                                              2,560 cycles), the map at 100%
shift    100 MHz, every flip-flop and input at 0.5            every macro at 100 / 1,060 of its
                                                              figure
capture  as shift, with ``scan_en`` low                       as shift
=======  ==================================================  =================================

The functional activity comes from the top-level bench's workload test
on the RTL, recorded as SAIF by ``tests/sim/activity_tb.sv``. The SAIF
writer ignores ``$dumpoff``, so the bench runs twice, to the start and
to the end of the rate phase, and ``scripts/saif_activity.py`` takes the
difference and maps each register bit onto the netlist flip-flop of the
same name (the busiest slice, ``u_slice_7``, for the slice level). The
rate phase leaves the codec idle (no flip-flop of the top toggles in
it), while the peak workload keeps it busy, so its registers and
those of the link stages are set to a new random beat every cycle,
which is the most they can carry.

2 Cause and fix
===============

The first pass set the activities and let the tool propagate them
through the gates. Its functional drops failed at both levels::

    IR-MODES dcs_slice func VDD drop 12.26 mV, 1.751 % at the mode's power, 2.189 % at 1.25 times
    IR-MODES dcs func VSS drop 18.04 mV, 2.577 % at the mode's power, 3.221 % at 1.25 times

Both worst points sat in a few XOR gates of a syndrome tree (slice at
``u_decode`` near (102.8, 34.5) um, top at ``u_codec`` near (20.5, 10.3)
um). The tool propagates transition density, which adds up along an
XOR tree::

    u_decode/_3794_/Y 6.37052e+10 0.500 propagated
    clkload161/Y 2.12089e+09 0.500 clock

that is 30 transitions a cycle against the clock's two, and up to 50 at
``u_decode/_3923_``. A net without glitches changes at most once a
cycle, so every gate output above that is now held to one transition a
cycle (957 in the slice and 843 in the top in func, 120 in the slice in
shift, where the slice's drop fell from 0.205% and 0.243% to 0.043%). Holding a pin only lowers what follows it, so one pass is
enough. With the bound the slice's functional drop is the sign-off
check's own (0.393% and 0.391% on f3), at the register file.

==========================  ==================  ==================
Figure (func)               without the bound   with the bound
==========================  ==================  ==================
Slice power                 64.0 mW             59.9 mW
Slice drop VDD / VSS        1.751 / 2.023%      0.393 / 0.392%
Top power                   569.2 mW            533.0 mW
Top drop VDD / VSS          1.824 / 2.577%      1.575 / 1.669%
Sum VDD / VSS (limit 2.4)   3.575 / 4.600%      1.968 / 2.061%
==========================  ==================  ==================

3 Results
=========

The table below gives the worst static drop of each rail at the mode's
power, against the shares of the sign-off limits (slice 0.4%, top 2.0%,
sum 2.4% at the workload's power, which is 3% at 1.25 times). The last
column is the sum at 1.25 times the mode's power against the
specification's 3%.

=======  ====  ===========  ===========  ===========  ===========  =========  =============
Mode     Rail  Slice (mW)   Slice drop   Top (mW)     Top drop     Sum        Sum x 1.25
=======  ====  ===========  ===========  ===========  ===========  =========  =============
func     VDD   59.9         0.393%       533.0        1.575%       1.968%     2.460%
func     VSS   59.9         0.392%       533.0        1.669%       2.061%     2.576%
mbist    VDD   32.2         0.332%       274.0        0.841%       1.173%     1.467%
mbist    VSS   32.2         0.331%       274.0        0.895%       1.226%     1.533%
shift    VDD   10.5         0.043%       90.5         0.276%       0.319%     0.399%
shift    VSS   10.5         0.043%       90.5         0.293%       0.336%     0.420%
capture  VDD   10.5         0.043%       90.5         0.276%       0.319%     0.399%
capture  VSS   10.5         0.043%       90.5         0.293%       0.336%     0.420%
=======  ====  ===========  ===========  ===========  ===========  =========  =============

The judge's own lines for the functional mode::

    ir-modes             drop_func_VDD_sum_pct                   1.968    <=2.4  pass  slice 0.393 + top 1.575, 2.460% at 1.25 times (limit 3)
    ir-modes             drop_func_VSS_top_pct                   1.669    <=2.0  pass  11.69 mV at 533.0 mW, 2.087% at 1.25 times
    ir-modes             drop_func_VSS_sum_pct                   2.061    <=2.4  pass  slice 0.392 + top 1.669, 2.576% at 1.25 times (limit 3)

The eight sessions took 38 min 31 s, one at a time (about 3 min for a
slice session and 3 to 8 min for a top session, 5.1 GB at the top).

Every mode draws less than the functional peak (slice 59.9 mW in func,
32.2 mW in mbist, 10.5 mW in shift and capture; top 533.0,
274.0 and 90.5 mW), and every mode holds the limit at
both levels and summed. In every mode the slice's worst point is at the
register file macro (190.0, 83.6 um) and the top's at the pins of
``u_slice_1`` on VDD and ``u_slice_7`` on VSS.

4 Not covered
=============

- The functional activity of the gates is propagated by the tool from
  the registers and ports, with the bound above, and not simulated on
  the netlist. The codec's activity is an upper bound, not a workload
  figure, and the slices' codec response ports stay idle as in the
  rate phase.
- MBIST is averaged over the whole run. Within the 64-address window of
  each element the 64-word macros draw their full figure, as in func,
  while the logic stays near the mbist figure; that window was not
  analysed by itself.
- Shift and capture use the same model, so their figures are the same.
  Half the flip-flops toggling is the rate of random shift data; the
  scan shift simulation's own toggle count was not read, and capture
  was not simulated.
- The top's functional power here (533.0 mW, slices at 59.9 mW) is
  below that of the sign-off run (585 mW, slices at 69.8 mW), and so
  are its drops (1.575% and 1.669% against 1.83% and 1.94%). The
  sign-off figure stays the one that judges the functional mode.
- The levels' worst points are at different places, so their sum is an
  upper bound of the drop at any one cell, as in the sign-off sum.
