.. ----------------------------------------------------------------------
.. t01-synth-top.rst
.. First synthesis of the top level dcs
.. ----------------------------------------------------------------------

============================
t01 Top synthesis, first run
============================

The top was synthesized hierarchically with LVT and SLVT at the WC
corner. ``dcs_slice`` is a black box: its RTL is read only for its
ports, and the elaborator's default ``TRACKER_LINES`` is taken off the
eight instances, because the hardened slice has no parameters. The table
gives leaf cells, flip-flops and cell area by unit.

================  ======  =====  ========
Unit              Cells   Flops  Area um2
================  ======  =====  ========
u_codec            4,069    925     612.4
u_link_0           2,131    592     279.1
u_link_1           2,131    592     281.7
u_link_2           2,131    592     281.7
u_link_3           2,131    592     281.8
u_link_4           2,131    592     281.7
u_link_5           2,131    592     281.8
u_link_6           2,131    592     281.8
u_link_7           2,132    592     282.1
u_config             843    112      99.1
u_tap                673    133      94.6
u_mbist              555    111      70.4
u_reset_sync           5      2       0.9
top glue              69      0       5.0
total             23,263  6,019   3,134.2
================  ======  =====  ========

The plan expects 14,000 to 18,000 cells. The link stages hold 4,736
flip-flops, as planned, but each flip-flop maps to DFFHQNx1 and an
inverter, because the only flop with a true output (DFFHQx4) is barred
for want of a scan twin. About 300 buffers a stage drive the response
ports that repeat the stage's own register outputs; the floorplan stage
removes them (REMOVE_ABC_BUFFERS). The total lies within the planned
28,000 cells of the limits.

SLVT takes 25.8% of the cells, most of them the link stages' input
multiplexers (AND2x2 and AO21x2), which have over 250 ps of slack after
placement (t03). A swap to LVT by slack is left for the routed top.

The worst paths on the netlist (flow constraints, no wires, -340.7 ps)
run from ``scan_mode`` to ``hbm{s}_cmd_valid`` through the slice's
combinational reset arc. The flow constraints leave ``scan_mode`` free
with a 377 ps input delay against the 943 ps clock, so these paths are
not real in any sign-off mode.
