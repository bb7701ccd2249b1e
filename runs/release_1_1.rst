.. ===========================================================================
.. release_1_1.rst -- release 1.1, the 900 MHz grade from a fresh clone
.. ===========================================================================

===============
Release 1.1 Run
===============

1 Run
=====

Release 1.1 is commit ``f4e5f27``, the first at which GRADE=900 is the
default. It adds the 900 MHz speed grade (specification, section 12): the
grade table in constraints/grade.tcl, the grade's design descriptions,
sign-off names and build folder, the lane floorplan with its outline given,
the flow's two fixes found at 1.111 ns (``grade900_layout_1``) and flat
timing's fix for output pins on no net. The repository was cloned afresh
at that commit into a folder beside the locked limits, with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran
there, at GRADE=900. ``make handoff-views`` then built the views of the
grade in the same clone.

A first release run, at commit ``b8aab56``, was stopped during the top's
sign-off, after flat timing was found to crash on the grade's netlists
(``flat_timing_900_1``). Its lane had passed sign-off. Commit ``f4e5f27``
mends flat timing's script and changes nothing else that the build reads.

The run took 89 minutes on 15 cores. The rebuilt layouts equal those of
the grade's working runs: both final DEF files are the same files byte for
byte, and every figure that sign-off records came out equal to the rows of
runs/signoff.csv, which the run left unchanged.

2 Verdicts
==========

The verdicts of the two levels were::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top-900: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

The lock check ran and passed at both levels, with the locked bench and
limits and an empty tb/pending. The top's ``levels`` check read the lane's
report of the same run. The project's own steps ended as listed below, and
the run's last line was::

    signoff: 8 passed, 0 failed

======================  ==========================================================
Step                    Result
======================  ==========================================================
``signoff-layout``      Both levels to GDS at 1.111 ns, with views
``signoff-lane``        SIGNOFF PASS, figures recorded
``signoff-top``         SIGNOFF PASS, figures recorded
``sim-netlists``        5 passed, 0 failed: cell models (643), scan shift in the
                        lane (44) and the top (45), TAP and BIST with injected
                        faults (17), four-state reset (32)
``flat-timing``         8 sessions, 0 failures: setup 0.0 ps at SS, where the scan
                        entry latches borrow, hold +1.6 ps at FF
``check-layout-lane``   5 passed, 0 failed: SLVT 0.4%, chains 696 to 697, longest
                        link 33.5 um, lane insertion 179.7 ps flat
``check-layout-top``    5 passed, 0 failed: SLVT 12.5%, chains 6,095 to 6,103,
                        longest link 26.7 um, 264,089 unit instances
``check-handoff``       The regenerated tables equal those of ``handoff/900``
======================  ==========================================================

``make handoff-views`` then collected 35 files of the grade in
build/900/handoff/.

3 Figures
=========

The main figures of the run are listed below, with those of release 1.0.1
at 800 MHz for comparison.

=======================================  ============  ============  ============  ============
Figure                                   Lane 800      Lane 900      Top 800       Top 900
=======================================  ============  ============  ============  ============
Setup slack, SS, every mode but shift    +0.127 ns     +0.104 ns     +0.015 ns     0.000 ns
Hold slack, FF, every mode               +0.007 ns     +0.009 ns     +0.004 ns     +0.006 ns
Static drop (limit 0.4% and 2.0%)        0.29%         0.34%         1.66%         1.80%
Power at the workload                    28.99 mW      31.41 mW      238.6 mW      258.8 mW
SLVT share (at most 25%)                 0.6%          0.4%          11.2%         12.5%
Utilization, routed                      54.8%         55.1%         75.4%         75.3%
Results per 1,000 cycles, latency        992, 44       992, 44       992, 44       992, 44
Mutants caught, all and control          29/30, 19/20  29/30, 19/20  30/30, 19/20  30/30, 19/20
DRC markers judged, and not judged       0, 11,005     0, 11,303     0, 270,325    0, 270,834
=======================================  ============  ============  ============  ============

The paths that limit each level at 900 MHz are these. In the lane, divider
2's recurrence carry register into the final stage, +104.4 ps at SS, and
divider 1's final stage at FF for hold, +8.6 ps. At the top, the scan entry
latches, which borrow at SS, and the operand feed-through into lane 7 at FF
for hold, +6.4 ps (+1.6 ps flat). The grant ``wb_gnt`` has +58.2 ps flat.

4 Not Checked Here
==================

GRADE=800 was not run whole under the new sign-off names
(``vdiv_lane-800``, ``vdiv_top-800``). Its layouts rebuild to release 1.0's
DEF byte for byte (``grade900_layout_1``), and its recorded figures are
those of release 1.0.1, renamed.
