.. ----------------------------------------------------------------------
.. t06-clock-top.rst
.. Scan, scan enable and clock trunk of the top
.. ----------------------------------------------------------------------

=========================================
t06 Scan and clock tree of the top
=========================================

The top (RTL of 301d1f8, slice views from the s14 slice) was taken from
floorplan through the clock tree with its flip-flops swapped for scan
flip-flops and its 64 chains stitched. Four problems came up, each
found in the reports of a probe run on four threads.

1 Placement
===========

Timing-driven global placement stopped in its first virtual repair::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Command terminated by signal 11

The top is placed without the timing loop since (``GPL_TIMING_DRIVEN``
is 0 in flow/dcs/config.mk).

2 Scan enable
=============

The stock repair buffered ``scan_en``, with about 7,000 loads along the
1.6 mm strip, as a chain::

    -7478.4   112  scan_en   u_slice_7/scan_en

A tree of BUFx4 buffers, each at the centre of at most 24 loads, is now
built ahead of the repair (flow/dcs/resize.tcl). It has 546 buffers in
three levels, and the far end is reached in 1.36 ns. The flow reads the
constraints with the scan ports free, and at 943 ps no tree can cross
the strip, so in the flow only the scan ports get the ten core periods
of the 10 ns test clock. The shift and capture modes time them at their
own period.

3 Clock tree
============

The stock tree over the 8:1 strip put ten delay buffers and up to 30
levels ahead of the top's registers, and repeaters on some long
branches only::

    1669.8 ^ u_mbist/settle_count[1]$_SDFFE_PN0N_/CLK
     730.10 setup skew
    [ERROR RSZ-0060] Max buffer count reached.   (10,162 hold buffers)

The trunk is now built by flow/dcs/clock_pre.tcl (plan section 9), and
the tree builder makes one tree a tap. On the first try it balanced each
slice pin against its tap's flip-flops, without the slice's own
latency, and the slices' flip-flops came 250 to 380 ps after the top's
(hold at the slice inputs -196 ps). The slice pins then hung on the
level 2 nodes, and flow/dcs/clock.tcl delays each tap and each slice pin
after the tree. The latencies at the registers of the top, before
repair, were:

======================  ==========  ==============  ==================
Tree                    SS (ps)     FF (ps)         skew SS, p1 to p99
======================  ==========  ==============  ==================
stock                   about 650   not read        730 (report)
to 1,670
trunk, taps unbalanced  451 to 804  not read        353 (report)
trunk, taps balanced    826 to 965  601 to 718      101
======================  ==========  ==============  ==================

A delay stage placed at the slice's origin instead of its clock pin
drove 100 um of wire (184 ps at FF) and was moved to the pin.

4 Not done
==========

The balance is made at SS only. The fast corner's skew and the skew at
the codec link crossings were not measured by these probes.
