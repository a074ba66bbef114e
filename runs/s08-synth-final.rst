.. ----------------------------------------------------------------------
.. s08-synth-final.rst
.. Slice synthesis of the committed RTL at 64 and 48 lines
.. ----------------------------------------------------------------------

=======================================
s08 Slice synthesis, committed RTL
=======================================

The slice RTL as committed in 185b9d2 was synthesized at 64 tracker
lines (s08) and at 48 (s09), with LVT and SLVT at the WC corner and every
unit kept as its own module. The table gives leaf cells, flip-flops and
cell area by unit.

===================  ======  =====  =========  ======  =====  =========
Unit                 Cells   Flops  Area um2   Cells   Flops  Area um2
                     (64)    (64)   (64)       (48)    (48)   (48)
===================  ======  =====  =========  ======  =====  =========
u_tracker            32,144  5,751    4,163.9  25,645  4,583    3,308.7
u_return_buffer      10,736  4,288    1,949.9  10,719  4,288    1,948.4
u_decode              3,368  1,191      564.6   3,380  1,191      566.2
u_write_encoder       3,241    644      448.3   3,241    644      448.3
u_request             2,613    711      391.5   2,613    711      391.5
u_mbist               1,300     33      129.3   1,300     33      129.3
u_write_buffer        1,269      1      123.8   1,269      1      123.8
other                   190      2       19.1     190      2       19.1
total                54,861 12,621    7,790.4  48,357 11,453    6,935.3
===================  ======  =====  =========  ======  =====  =========

Against s02, the rework of the request unit and tracker removed 18,000
cells. The slice is still about twice the 25,000 instances of the plan.
Most of the rest is state in flip-flops: 5,751 in the tracker and 4,288
in the return buffer (the 128 queued beats' entry, sector, status and
tag). Going from 64 to 48 lines saves 6,504 cells (12%) and 855 um2 of
cells, nearly all of it in the tracker.

==================  =========  =========
Figure              64 lines   48 lines
==================  =========  =========
LVT share           83.8%      83.5%
SLVT share          15.9%      16.1%
RVT (clock gates)   200        184
setup slack, SS     +38.4 ps   +28.6 ps
==================  =========  =========

The setup slack is that of the netlist without wires. The worst path ran
from ``u_decode/s3_double`` to ``u_return_buffer/l2_rsp_status`` through
7 cells at 64 lines and 8 at 48. The cell area at 64 lines equals that
of the synthesis the outline was sized from, so the outline stands.
