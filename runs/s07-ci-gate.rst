.. ----------------------------------------------------------------------
.. s07-ci-gate.rst
.. Integration gate on the globally placed slice
.. ----------------------------------------------------------------------

=====================================
s07 Integration gate, first full run
=====================================

``make ci-place-slice`` builds the slice in a variant of its own through
global placement, without the timing loop, and then reads each mode's
constraints on the placed database in a session of its own. A run fails
on any warning while the constraints are read (a name that matches
nothing), an unconstrained endpoint, a clock missing or doubled, a
loop, a macro that is not fixed, leaves the core, sits off the
manufacturing grid or overlaps another, and a supply pin or grid shape
left unconnected.

1 Shift mode
============

The first full run failed in shift mode only::

  [WARNING FLW-0930] constraints/dcs_slice_shift.sdc: Warning: There are 10353 unconstrained endpoints.

With ``scan_en`` held at 1, OpenSTA passes no clock edge through the
ICGs, so every register behind a clock gate looked unclocked. Sign-off
times these registers itself. The gate now releases ``scan_en`` when a
clock gate's SE is held at 1, which times every path of shift mode and
more, and all four modes passed on the same database. A copy of the
constraints with one unknown port and one unknown pin failed as it
should::

  [WARNING FLW-0930] build/flow/bad.sdc: [WARNING STA-0366] port 'no_such_port' not found.
  check: 3 failures in build/flow/bad.sdc

2 Time
======

The run took 14 min 39 s with two threads on a loaded machine.

=====================  ======
Step                   Time
=====================  ======
synthesis              4:40
floorplan              2:41
global placement       4:35
checks, four modes     2:40
=====================  ======

Global placement itself took 78 s; the rest of that step went to port
buffering and the stage reports, which the gate now skips. The gate on
the committed RTL (s11), from a clean build on four threads, took 12 min
35 s and passed in all four modes.

3 Sign-off early check
======================

``signoff run --early`` on the same database passed lock, placement
(taps), exceptions, constrained and sdc once the slice configuration
held the port budgets of the slice (``[[timing.port]]`` entries for
every port group and both clock periods). Without them the sdc check
fails on every port, because the locked slice limits give no port
budget.
