.. ----------------------------------------------------------------------
.. t05-place-top.rst
.. Top synthesis and placement with registered control and status
.. ----------------------------------------------------------------------

=======================================================
t05 Top placement with the control and status chains
=======================================================

The top RTL now carries ``mbist_run``, ``mbist_select`` and
``cfg_map_clear`` east through the link stages and the slices' map and
MBIST status west through them, one register a stage, and every link
stage synchronizes ``rst_n`` itself. Run t04 synthesized it with ``make
synth-top``, and run t05 floorplanned and placed it with ``make
place-top`` on six threads, with the slice views of s13. Both ran on
commit db7bcb9 with the constraint and flow changes below not yet
committed.

1 Synthesis (t04)
=================

The table gives leaf cells, flip-flops and cell area by unit after
synthesis and after detailed placement. The link stages shrink from
west to east because stage s carries the control and status slots of
slices s to 7 only.

================  ======  =====  ========  ======  ========
Unit              Synth   Flops  Area um2  Placed  Area um2
================  ======  =====  ========  ======  ========
u_codec            4,069    925     612.4   3,949     607.5
u_link_0           2,641    835     362.8   3,174     426.2
u_link_1           2,578    805     354.7   3,700     487.8
u_link_2           2,516    775     344.9   3,496     461.3
u_link_3           2,455    745     334.9   3,387     444.8
u_link_4           2,392    715     324.3   3,299     430.4
u_link_5           2,331    685     314.3   3,170     412.5
u_link_6           2,268    655     304.0   3,026     389.2
u_link_7           2,206    625     294.0   2,506     311.9
u_config             949    117     111.5     950     111.3
u_mbist              819    119      95.3     812      94.9
u_tap                699    133      95.0     728      94.8
u_reset_sync           5      2       0.9       7       1.0
top glue and ports    69      0       5.0  10,119     764.1
total             25,997  7,136   3,554.0  42,323   5,037.9
================  ======  =====  ========  ======  ========

Synthesis gave 2,734 cells and 1,117 flip-flops more than t01, within
the 28,000 cells of the limits. SLVT takes 23.8% of the cells after
synthesis and 12.8% after placement. The placed count adds 9,847 port
buffers and the repair buffers of global placement, which join no unit.

2 Floorplan and placement (t05)
===============================

The die follows the s10 outline: 1,605.312 by 200.210 um (8.0 to 1),
slices at a pitch of 200.448 um with 5.184 um channels, on a 41.04 um
strip. The fences held 2,202 to 2,641 cells a link stage and 6,536 in the
cluster. Global placement repaired twice (8,451 and 5,849 buffers) and
took 11:25, and the whole of ``make place-top`` took 19:50.

Global routing of the placed top (layer adjustment 0.25, M2 to M7, the
same scratch setup as t03) ended without overflow after three extra
iterations, at 22.3% of the tracks.

=====  ==========  ========  =====
Layer  Resource    Demand    Usage
=====  ==========  ========  =====
M2     2,326,653   852,425   36.6%
M3     2,858,592   597,258   20.9%
M4     2,206,092   695,539   31.5%
M5     2,097,981   155,381    7.4%
M6     1,430,969   435,768   30.5%
M7     1,343,079       162    0.0%
=====  ==========  ========  =====

3 Timing
========

``make timing-top`` read each mode's constraints on the placed top, with
ideal clocks and placement parasitics. The table gives the slack of the
whole top, slice arcs included.

=======  =============  ============  ============  ============
Mode     Setup SS (ps)  TNS SS (ps)   Setup FF (ps) Hold FF (ps)
=======  =============  ============  ============  ============
func     -574.2         -8,034.3      -302.4        +6.3
mbist    -574.2         -8,034.3      -302.4        +6.3
shift    +1,866.6       0             +1,918.1      +6.3
capture  +1,866.6       0             +1,918.1      +6.3
=======  =============  ============  ============  ============

All 30 failing endpoints in func mode start at ``rst_n``. The top's own
paths, which begin and end at the top's registers, meet timing with
+277.8 ps or more. The table compares the path classes of t03 in func
mode at SS. Paths that leave a slice are given both as read from the
views and, in brackets, with the views' clock tree path set to zero in a
scratch copy (s13 explains the 959 ps).

=================================================  =========  ===================
Path class                                         t03 (ps)   t05 (ps)
=================================================  =========  ===================
link stage to link stage, gather and scatter        +257.0    +277.8
codec pipeline and ``u_link_0``                     +379.2    +401.5
top reset synchronizer to codec, MBIST, config      -46.5     +551.6
link stage synchronizers to their loads             (none)    +603.9
``rst_n`` to the link stage synchronizers           (none)    +317.4
``u_mbist`` to ``u_slice_7/mbist_run``              -952.1    +437.5
``mbist_run`` into any slice                        -138.3    +393.2
``u_config`` to ``u_slice_7/cfg_map_clear``         -550.7    +688.9
``mbist_select`` into any slice                     (none)    +458.7
slice status into its link stage                    (none)    +1,580.1 (+621.1)
``u_link_0`` status into ``u_mbist``, ``u_config``  (none)    +331.7
slice codec requests into the link stages           (none)    +1,328.4 (+369.5)
slices to HBM outputs                               (none)    +939.5 (-19.4)
slices to L2 outputs                                (none)    +1,032.0 (+73.1)
``rst_n`` through a slice to the link valid         -59.9     -93.2
``rst_n`` to the slice ``rst_n`` pins               (none)    -354.3
``rst_n`` through a slice to HBM and L2 outputs     -596.3    -574.2
=================================================  =========  ===================

The control and status chains close with over 300 ps, and no control,
status or reset net spans the strip any more. What fails is the
assertion of ``rst_n``, bounded to one clock period, through the slice
views: the buffered ``rst_n`` net reaches ``u_slice_7`` after 606 ps,
and the slice adds 270 ps to ``hbm7_cmd_valid``, whose 613 ps output
budget leaves 330 ps. The ``rst_n`` setup of 663 ps at the slice pin
most likely comes from the flow constraints of the view, in which ``scan_mode`` is
free and ``rst_n`` reaches the flip-flops through the scan bypass. In the
slice's own func mode that path does not exist. Slack to the HBM and L2
outputs rests on the views and is an estimate.

4 Flow constraints
==================

``scan_mode`` now has a zero input delay as a static test control, and
the clock crossing bounds and the ``rst_n`` bound take the mode's clock
period, so shift and capture see 10 ns. In the flow's own constraints,
where ``scan_mode`` and ``scan_en`` are free, the worst path went from
-1,624.9 to -1,247.2 ps::

  -1247.2    19  scan_mode      hbm7_cmd_valid
  -1116.7    18  scan_en        u_slice_7/scan_en

Both run from the west edge across the row, ``scan_mode`` through the
slice's bypass arc to an HBM output and ``scan_en`` to slice 7 at 943
ps. Neither exists in a sign-off mode, but placement still repairs them.

The mode files now find ``dcs.sdc`` beside themselves, and
``timing-top`` names them by absolute path.

5 Early sign-off
================

``make early-top TOP_EARLY=build/dcs/results/asap7/dcs/base/3_place.odb
TOP_EARLY_OUT=build/signoff/top_early2`` gave SIGNOFF PARTIAL with lock,
placement (taps of all 42,323 cells), exceptions, constrained and sdc
passed in 4:20. The same command on the synthesized netlist, run
directly with ``-j 2``, passed lock, exceptions, constrained and sdc.

6 Pictures
==========

``make pictures`` draws both placements from their DEF with KLayout into
``runs/pictures/dcs_place.png`` and ``runs/pictures/dcs_slice_place.png``.
Macros and slice outlines are grey with a black frame, and cells are
coloured by unit (in the top: link stages from orange for ``u_link_0``
to maroon for ``u_link_7``, the codec green, port buffers red).

7 Not checked
=============

Hold was not repaired and no clock tree was built, so the 30 ps skew at
the link crossings was not judged. Slack across the slice boundary rests
on views of an unrouted slice without a tree. The repair reported two
floating nets (RSZ-0020), which were not traced.
