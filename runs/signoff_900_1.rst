.. ===========================================================================
.. signoff_900_1.rst -- whole sign-off of the 900 MHz grade
.. ===========================================================================

==================================
900 MHz Grade, Sign-off, First Run
==================================

1 Run
=====

The layouts of ``grade900_layout_1`` were signed off whole at 900 MHz,
first the lane and then the top, with ``make signoff-lane GRADE=900`` and
``make signoff-top GRADE=900``, both with ``SIGNOFF_FLAGS=--record``. The
top read the grade's lane views and the lane's report of this run. The
layouts were built by the flow of commit ``9f0961d``, and the runs were made
in a working copy at commits ``f698c0e`` (lane) and ``75e7f82`` (top), which
change nothing that the build reads, without the locked limits beside it, so
the lock check was not applicable there. The grade's
release run repeats both from a fresh clone, with the lock check.

The verdicts were::

    SIGNOFF PASS vdiv_lane-900: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top-900: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

2 Results
=========

The main figures are listed below beside those of the 800 MHz grade
(``release_1_0_1``).

=======================================  ============  ============  ============  ============
Figure                                   Lane 800      Lane 900      Top 800       Top 900
=======================================  ============  ============  ============  ============
Period of ``clk`` (ns)                   1.25          1.111         1.25          1.111
Setup slack, SS, func/capture/bist       +0.127        +0.104        +0.015        0.000
Setup slack, SS, shift                   +1.885        +1.894        +1.081        +0.938
Hold slack, FF, every mode               +0.007        +0.009        +0.004        +0.006
Static drop (limit 0.4% and 2.0%)        0.29%         0.34%         1.66%         1.80%
Power at the workload (mW)               28.99         31.41         238.6         258.8
Utilization                              54.8%         55.1%         75.4%         75.3%
Clock insertion, mean (ns)               0.186         0.188         0.572         0.553
Cells after synthesis                    25,097        25,209        15,331        15,884
Mutants caught, all and control          29/30, 19/20  29/30, 19/20  30/30, 19/20  30/30, 19/20
Results per 1,000 cycles, latency        992, 44       992, 44       992, 44       992, 44
DRC markers judged                       0             0             0             0
=======================================  ============  ============  ============  ============

The limiting paths at SS are these:

* Lane, setup +104.4 ps. Divider 2's recurrence register
  ``u_recur.residual_carry[0]`` into the final stage's
  ``u_final.first_fraction[21]``, the class that missed by 1.1 ps on the
  layout of release 1.0.
* Top, setup 0.000. The entry lockup latches of the scan chains, which
  borrow: ``scan_in[k]`` arrives after the latch opens at the falling edge,
  and the time is taken from the path out of the latch, which meets. In
  func, capture and bist this path carries no function, since ``scan_en``
  is low, and in shift it has +0.938 ns. The next group in the top's own
  timing is the register port's address into the status counters
  (+0.427 ns, bounded at one core cycle).
* Hold. Lane +8.6 ps inside divider 1's final stage, top +6.4 ps on the
  operand feed-through into lane 7.

The static drop at the 900 MHz power is 1.80% at the top (VDD, at lane 7)
and 0.34% in the lane, against the study's estimates of 1.86% and 0.32%.
The lane's worst point is a leaf clock buffer near the north edge. The
workload's power rose by 8.4% in the lane and 8.5% at the top, less than
the 12.5% of the clock that the study scaled by, so the estimates were
pessimistic.

The DRC deck's sample left 11,303 markers in the lane and 270,834 at the
top in rules that stock blocks break too, which sign-off counts and does
not judge, against 11,005 and 270,325 in release 1.0. The classes are those
of ``release_1_0_1``, section 4.

3 Not Checked Here
==================

The lock check, which needs the locked limits beside the checkout, and flat
timing, which is the project's own (``flat_timing_900_1``).
