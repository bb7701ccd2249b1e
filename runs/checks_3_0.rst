.. ===========================================================================
.. checks_3_0.rst -- the named hold classes and the top's pin check on 3.0
.. ===========================================================================

==============================
Checks Added after Release 3.0
==============================

1 Run
=====

Two of the project's own checks were extended after release 3.0 and run on
its layouts. The layouts were built again with ``make lane top`` at commit
``0567b8d``, whose layout inputs the later commits leave unchanged, and
their final DEFs equal those of ``release_3_0`` byte for byte (SHA-256
``efd71372...`` for the lane and ``a9b66036...`` for the top). ``make
signoff``, without ``--record``, then ran on them in the same folder with
the files of commit ``adf1fb2`` and ended with::

    SIGNOFF PASS vdiv_lane-900: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vdiv_top-900: 31 passed; not applicable: frozen, antenna,
    rebuilt
    signoff: 15 passed, 0 failed

The ``record`` item, which ``release_3_0`` listed as not applicable under
``--record``, ran here and passed (20 of 20 items in the lane, 21 of 21 at
the top). The lane's figures equal the release's: ``power_mw`` 15.775,
setup +0.096 ns and hold +0.0069 ns.

2 Named Hold Classes in Flat Timing
===================================

The design review's row 47 names two hold paths that trimming hold cells
could break: the operand feed-through into ``u_lane7``, at the east end of
the clock trunk, and the top's issue-port registers. ``release_3_0`` gave
them only as bounds read from the ten worst paths. Flat timing now reports
each class in every session, with its worst path in its own report, and
judges it at the +5 ps hold floor; a class with no pins or no path fails.

* ``lane7_operand_hold``: the worst hold path through the 128 operand pins
  of ``u_lane7`` (``opnd_dividend`` and ``opnd_divisor``).
* ``issue_hold``: the worst hold path into a data pin of any register of
  the issue queue ``u_issue``, whose issue-port registers are among them,
  so that the figure bounds them from below.

The table of ``make flat-timing`` was::

    mode     corner     setup reg-setup      hold   x-setup    x-hold   l7-opnd     issue      skew  lane-ins  verdict
    ------------------------------------------------------------------------------------------------------------------
    func     SS           0.0      30.4      17.1      56.6      48.2      44.7      33.2      40.0     184.4  PASS
    func     FF          66.5     140.0       5.4     213.7      16.0      17.7      11.4      29.7     110.0  PASS
    shift    SS         941.6     941.6      17.1    4660.7      48.2      44.7      33.2      40.0     184.4  PASS
    shift    FF        1025.1    1025.1       5.4    4798.8      16.0      17.7      11.4      29.7     110.0  PASS
    capture  SS           0.0      30.4      17.1      56.6      48.2      44.7      33.2      40.0     184.4  PASS
    capture  FF          66.5     140.0       5.4     213.7      16.0      17.7      11.4      29.7     110.0  PASS
    bist     SS           0.0      30.4      17.1      56.6      48.2      44.7      33.2      40.0     184.4  PASS
    bist     FF          66.5     140.0       5.4     213.7      16.0      17.7      11.4      29.7     110.0  PASS
    8 sessions, 0 failures

At FF the operand feed-through into ``u_lane7`` has +17.7 ps, from
``opnd_divisor[487]`` to ``u_lane7/beat_divisor[39]`` (revision 2.0:
+7.9 ps). The worst hold into the issue queue has +11.4 ps, on a scan link
from ``u_issue.g_entry[12].vl[9]`` to the SI pin of
``u_issue.g_entry[14].vl[4]`` (revision 2.0's thinnest issue-port register,
``u_issue.desc_tag[1]``: +7.6 ps). The other columns equal those of
``release_3_0``. The thinnest hold of the unit, +5.4 ps, lies elsewhere, as
``release_3_0`` gives it.

``make check-flat-rejects``, whose session sets the floors to 1,000 ps,
now also expects both items to fail, and they did::

    lane7_operand_hold  17.7 {opnd_divisor[487]} {u_lane7/beat_divisor[39]$_DFF_P_/D}  FAIL
    issue_hold          11.4 {u_issue.g_entry[12].vl[9]$_DFF_P_/QN} {u_issue.g_entry[14].vl[4]$_DFF_P_/SI}  FAIL

3 The Top's Pins over the Lanes
===============================

``top.pins_over_lanes`` of ``make check-floorplan-top`` looked for a lane
pin on the net of each north port. Since the operand ports gained input
buffers, the port's net ends at the buffer, and the check found no lane pin
for 1,024 of them, on revision 2.0's layouts and on revision 3.0's. It now
follows a port's one input buffer to the lane pin that the buffer feeds.
On revision 3.0's placed top it gave::

    PASS  top.pins_over_lanes    1536 pins, worst 0.000 um, 0 off their track, 0 without a lane pin
    FAIL  top.cells              19,547 without lanes, taps or fill  [target: 27,500 within 25 %]
    PASS  top.instances          21,942 with 2,395 taps  [target: 27,500 within 25 %]
    30 passed, 1 failed

``make check-floorplan-top-rejects`` moves the first buffered operand pin
ten tracks east in a copy of the placed top, and the check fails it::

    FAIL  top.pins_over_lanes    1536 pins, worst 0.480 um, 1 off their track, 0 without a lane pin
    rejected as expected: top.pins_over_lanes

``top.cells`` still misses. It counts the top's cells without taps against
the plan of 27,500, which the specification (section 1.1) gives with taps
and with the hold cells that come after placement. ``top.instances``, which
counts the taps, passes at 21,942. The miss stays listed; neither check
runs in ``make test`` or ``make signoff``.
