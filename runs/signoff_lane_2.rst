.. ===========================================================================
.. signoff_lane_2.rst -- second whole sign-off run of the lane
.. ===========================================================================

================================
Lane Sign-off, Second Whole Run
================================

1 Run
=====

The lane of ``lane_route_2`` (the bank grid of commit ``0a008d5``) with the
bench of commit ``1f4163e`` was given the whole sign-off run with its figures
recorded, ``signoff run signoff/vdiv_lane.toml -j 4 --record``. The verdict
was::

    SIGNOFF PASS vdiv_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

The figures are in ``runs/signoff.csv``.

.. figure:: signoff_lane_2.png
   :width: 40 %

   The routed lane.

2 Figures
=========

The main figures of the run are listed below beside those of the first run.

=====================================  ===============  ===============
Figure                                 signoff_lane_1   signoff_lane_2
=====================================  ===============  ===============
Verdict                                FAIL             PASS
Setup slack, worst mode and corner     +0.115 ns        +0.127 ns
Hold slack, worst mode and corner      +0.0045 ns       +0.0070 ns
Clock insertion delay                  --               0.186 ns
Clock skew                             --               0.021 ns
Cells as placed                        28,549           28,426
Utilization                            54.9%            54.8%
Power at the workload                  28.96 mW         28.99 mW
Static drop                            0.81%            0.29%
Coverage, lines and branches           100%, 100%       100%, 100%
Mutants caught, all and control        90%, 85%         90%, 85%
Gate simulations passed                20 of 22         22 of 22
DRC and router violations              0, 0             0, 0
=====================================  ===============  ===============

3 Notes
=======

Hold at the fast corner passes with 7 ps, which leaves little for the flat
timing of the top, where a lane's internal hold reads a few picoseconds
worse. The macros have no layout and are taken as their LEF pins in DRC and
LVS, ASAP7 has no LVS deck, and paths, power and drop that involve the
macros rest on their typical-only view and are estimates.
