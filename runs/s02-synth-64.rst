.. ----------------------------------------------------------------------
.. s02-synth-64.rst
.. First full slice synthesis at 64 and 48 tracker lines
.. ----------------------------------------------------------------------

=====================================
s02 Slice synthesis, tracker depth
=====================================

The slice was synthesized hierarchically (every unit keeps its module
name) with LVT and SLVT at the WC corner, at the default 64 tracker lines
(s02) and at 48 (s03), from the same RTL. The table gives leaf cells,
flip-flops and cell area by unit.

===================  ======  =====  =========  ======  =====  =========
Unit                 Cells   Flops  Area um2   Cells   Flops  Area um2
                     (64)    (64)   (64)       (48)    (48)   (48)
===================  ======  =====  =========  ======  =====  =========
u_tracker            48,610  5,723    5,620.3  38,112  4,555    4,421.6
u_return_buffer      10,732  4,288    1,951.5  10,752  4,288    1,952.3
u_request             4,267    709      515.7   4,267    709      515.7
u_decode              3,370  1,191      565.5   3,375  1,191      565.0
u_write_encoder       3,249    644      449.2   3,249    644      449.2
u_mbist               1,301     33      129.2   1,301     33      129.2
u_write_buffer        1,269      1      124.7   1,269      1      124.7
other                   190      2       19.0     190      2       19.0
total                72,988 12,591    9,375.2  62,515 11,423    8,176.8
===================  ======  =====  =========  ======  =====  =========

The plan expects about 25,000 instances. The tracker alone is twice that,
and it is also the unit that the depth moves: 48 lines save 10,500 cells
and 1,200 um2. The worst setup path on the netlist (no wires) ran from
``u_request/read_ptr`` to ``u_tracker/free_entry`` through 32 levels
(-76.0 ps at 64 lines, -91.5 ps at 48).

The first outline was sized from s02 (run s04): cells of the scan
netlist and macros at 53% of the core, a die of 8:1, giving 203.472 by
162.540 um. The RTL of the request unit and tracker was reworked while
the first placement ran (54,714 cells at 64 lines, 48,590 at 48), and
the outline was reset from that synthesis to 195.264 by 154.170 um.
