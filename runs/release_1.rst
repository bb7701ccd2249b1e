.. ===========================================================================
.. release_1.rst -- release 1.0, make signoff from a fresh clone
.. ===========================================================================

===============
Release 1.0 Run
===============

1 Run
=====

Release 1.0 is commit ``505cf2a``. The repository was cloned afresh at that
commit into a folder of its own, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran there. It built
both levels from the RTL to GDS, ran the sign-off command whole on the lane
and then on the top, each to its release bars (``signoff run ... --release``),
and then the project's own scripts: the netlist simulations, flat timing,
the layout checks of both levels and the check that the hand-off tables
match the final layouts. The run took 109 minutes on 15 cores, of which the top's sign-off took 37. ``make handoff-views``
then built the views for integration in the same clone.

The rebuilt layouts equal those of the working build: the top's final DEF
is the same file byte for byte, and both levels' final reports agree line
for line.

2 Verdicts
==========

The verdicts of the two levels were::

    SIGNOFF PASS vdiv_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

    SIGNOFF PASS vdiv_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
    faults

The own scripts ended as listed below, and the release run's last line
was::

    signoff: 8 passed, 0 failed

======================  ==========================================================
Step                    Result
======================  ==========================================================
``signoff-layout``      Both levels to GDS, with views. The top's final DEF is
                        that of ``top_route_3``, byte for byte
``signoff-lane``        SIGNOFF PASS, release bars
``signoff-top``         SIGNOFF PASS, release bars
``sim-netlists``        5 passed, 0 failed: cell models (643 checks), scan shift
                        in the lane (44) and the top (45, chains of 6,095 to
                        6,103 flops, 6,231 shift cycles), TAP and BIST with
                        injected faults (17), four-state reset (32)
``flat-timing``         8 sessions, 0 failures: setup +10.1 ps at SS, hold
                        +3.0 ps at FF, worst of the four modes
``check-layout-lane``   5 passed, 0 failed
``check-layout-top``    5 passed, 0 failed: 264,721 unit instances against
                        the corrected plan of 265,000
``check-handoff``       The regenerated tables equal those of ``handoff/``
======================  ==========================================================

3 Figures
=========

The main figures of the release run are listed below beside those of the
recorded runs that the README's table gives. The sign-off command's record
check held each to within 2% (a slack to within 2% of the period).

======================================  ==================  ==================
Figure                                  Recorded run        Release run
======================================  ==================  ==================
Lane setup slack, worst, SS             +0.127 ns           +0.127 ns
Lane hold slack, worst, FF              +0.0070 ns          +0.0070 ns
Lane static drop                        0.29%               0.29%
Top setup slack, worst, SS              +0.0149 ns          +0.0149 ns
Top hold slack, worst, FF               +0.0040 ns          +0.0040 ns
Top static drop                         1.66%               1.66%
Unit power at the workload              238.6 mW            238.6 mW
Results per 1,000 cycles                992                 992
Latency (cycles)                        44                  44
Top mutants caught, all and control     96.7%, 95%          96.7%, 95%
======================================  ==================  ==================

The recorded runs are ``signoff_lane_3`` and ``signoff_top_2``, and the
README's table gives the same figures, so it needed no correction. The
integration datasheet of the release commit still gave the clock arrivals
and the 2.0 ps flat miss of the earlier flat run, on the layout before
``top_route_3``. They were brought to ``flat_timing_1`` after the release commit
(commit ``73b485f``), with no change to what the build reads.

The hand-off views were then built in the clone by ``make handoff-views`` in
37 seconds: 31 files, the GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty
at SS, TT and FF and the constraints of the four modes for each level, with
the hand-off tables. The chain orders and the BIST map in ``handoff/`` are
those that ``check-handoff`` regenerated from the final layouts, and the
scan and BIST simulations ran on the netlists written from the same
databases.

4 Not Checked
=============

The lock check had nothing to compare in the clone, which stands apart from
the project's shared folder. It passed in the working tree's runs
(``signoff_lane_3``, ``signoff_top_2``). DRC ran on the command's sample of
235 of the top's 1,173 windows. Antennas are not applicable to the kit. The
drop, power and the paths through the register-file macro rest on its
typical-only view and are estimates. Eight mutants survive the bench
(``signoff_top_2``).
