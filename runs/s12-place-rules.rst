.. ----------------------------------------------------------------------
.. s12-place-rules.rst
.. Slice placement after the tracker rule changes
.. ----------------------------------------------------------------------

==========================================
s12 Slice placement after the rule changes
==========================================

The message model found three gaps in the write and fallback rules, and
the tracker was changed for them at 7a61fed: a WRITE or FILL answers
POISON for each sector it cannot decode, a sector outside the mask is
rewritten unless it matches on its own, and the fallback engine writes
the tag word before the key word and clears line valid before the first
fallback HBM write of a miss. The slice was built again from synthesis
through detailed placement (``make place-slice SLICE_VARIANT=r2``, six
threads) on the same outline.

1 Result
========

The placed slice compares with s10 as follows (SS, ideal clocks,
placement parasitics, flow constraints with the scan controls free).

=======================  ==========  ==========
Figure                   s10         s12
=======================  ==========  ==========
cells after placement    55,898      55,760
tracker cells            32,144      30,355
cell area (um2)          8,861.5     8,861.5
utilization              53.6%       53.6%
setup WNS, SS (ps)       -1.6        +3.5
setup WNS, FF (ps)       n/a         +79.6
hold WNS, FF (ps)        -3.9        -4.2
=======================  ==========  ==========

The summary's worst paths are the scan enables of the return buffer's
slot metadata (five cells from ``scan_en``, +3.5 ps) and the request
unit's collision compare (21 cells, +5.5 ps)::

     3.5     5  scan_en                    u_return_buffer/g_slot[119].meta[26]$_DFF_P_/SE
     5.5    21  u_request/g_slot[1].op_q[1]$_DFF_P_/QN   u_request/slot_collide[1]$_DFF_P_/D

Hold is not repaired, because no clock tree is built yet; the -4.2 ps at
FF is left for the tree step. The per-mode sign-off timing of this
database was not run.
