.. ===========================================================================
.. signoff_lane_1.rst -- first whole sign-off run of the lane
.. ===========================================================================

===============================
Lane Sign-off, First Whole Run
===============================

1 Run
=====

The routed lane of ``lane_route_1`` (commit ``07a9350``) was given the whole
sign-off run, ``signoff run signoff/vdiv_lane.toml -j 4``. The design
description in the working tree already held a bench run that was still
being written (``+test=bist_fault``), which the run included. The verdict
was::

    SIGNOFF FAIL vdiv_lane (not signed off): 25 passed; failed: gatesim, ir, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

2 Failures
==========

The failing items and what followed are listed below.

==========  ===========================================================  ==========================
Check       Report                                                       Follow-up
==========  ===========================================================  ==========================
ir          ``drop/VDD: 0.80814 % (at most 0.6), 5.66 mV at``            Bank grid, ``lane_route_2``
            ``u_divisor_collar.u_bank.u_macro``                          (0.29%)
gatesim     ``test=bist_fault``: ``BIST_RESULT ... read 00000003,``      The new run's macro path
            ``expected 02000001`` on the synthesized and final netlists  does not match netlist
                                                                         names; bench
record      ``runs/signoff.csv has no row for vdiv_lane``                A recorded run is needed
==========  ===========================================================  ==========================

3 Figures
=========

The main figures of the run are listed below.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, worst mode and corner     +0.115 ns (SS)
Hold slack, worst mode and corner      +0.0045 ns (FF)
Cells as placed                        28,549
Synthesized cells                      25,097
Utilization                            54.9%
Coverage, lines and branches           100%, 100%
Mutants caught, all and control        90%, 85%
Power at the workload                  28.96 mW
Static drop                            0.81%
DRC violations (stock-block rules      0 (10,798)
not judged)
Router violations                      0
=====================================  ===============

4 Notes
=======

The macros have no layout and are taken as their LEF pins in DRC and LVS,
and ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins only.
Paths that touch the macros rest on their typical-only view and are
estimates, as are power and drop.
