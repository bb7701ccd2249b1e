.. ===========================================================================
.. signoff_lane_3.rst -- lane sign-off on its regenerated GDS
.. ===========================================================================

===============================
Lane Sign-off, Third Whole Run
===============================

1 Run
=====

The top's whole run of ``top_route_3`` failed its ``levels`` check with
``vdiv_lane: no run of its own has judged this GDS``. The lane's GDS had been
merged again from the same routed DEF, and a new merge differs in its bytes,
so the lane's own run of ``signoff_lane_2`` no longer matched it. Without a
matching run the top also counts no power for the lanes, and read 6.6 mW and
a drop of 0.31% in place of the unit's. The lane's database is that of
``lane_route_2``, unchanged since, apart from its abstract, which now closes
M1 to M4 (``top_route_3``).

The lane was given the whole run again with ``make signoff-lane``
(``signoff run signoff/vdiv_lane.toml -j 6``) at commit ``1c21f24``. It took
15 minutes, and the verdict was::

    SIGNOFF PASS vdiv_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Its figures lie within the record of ``runs/signoff.csv``, so it was not
recorded again. The outline goal that joined the limits at RTL freeze
passed at 10,008 um2 against at most 10,010.

2 Figures
=========

The main figures are listed below beside those of the second run.

=====================================  ===============  ===============
Figure                                 signoff_lane_2   signoff_lane_3
=====================================  ===============  ===============
Verdict                                PASS             PASS
Setup slack, worst mode and corner     +0.127 ns        +0.127 ns
Hold slack, worst mode and corner      +0.0070 ns       +0.0070 ns
Clock insertion delay                  0.186 ns         0.186 ns
Clock skew                             0.021 ns         0.021 ns
Static drop, worst rail                0.29%            0.29%
Power at the workload                  29.0 mW          29.0 mW
Mutants caught, all and control        90%, 85%         90%, 85%
Die area                               10,008 um2       10,008 um2
=====================================  ===============  ===============

3 Not Checked
=============

Antennas are not applicable to the kit. The drop and power rest on the
macro's typical-only view and are estimates.
