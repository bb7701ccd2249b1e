.. ===========================================================================
.. release_3_1.rst -- revision 3.1 candidate run, not signed off
.. ===========================================================================

===========================
Revision 3.1 Candidate Run
===========================

1 Run
=====

Commit ``fea14e7`` was cloned afresh into a build area with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there. The clone
did not stand beside the locked limits, so sign-off reported its ``lock``
item as not applicable; ``signoff run --only lock`` from a clone of the
same commit beside them passed 3 of 3 items at both levels. The final DEFs
equal those of the trial build that preceded the run (SHA-256 ``e0cd27cc...``
for the lane and ``70386269...`` for the top).

The run is not a release. Its verdicts and last line were::

    SIGNOFF PASS vdiv_lane-900: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vdiv_top-900 (not signed off): 28 passed; failed: clocks;
    not applicable: lock, frozen, antenna, rebuilt, record
    signoff: 16 passed, 3 failed (failed: signoff-top flat-timing
    check-setup-floor)

2 Failures
==========

The top's ``clocks`` item failed on the entry latches. Each took its clock
from a tree net chosen near the registers' mean arrival at FF, and that net
reached the latch over a long wire::

    fail port_skew/func/SS/clk: 0.080339 ns (at most 0.05555),
      g_chain[1].u_entry_latch.u_latch/CLK at 0.5496, mean 0.4693
    fail slew/func/TT: 131.48 ps (at most 60),
      g_chain[1].u_entry_latch.u_latch/CLK; 25 of 4742 pins over

Commit ``d16f3b5`` takes the re-clocking out, so
the entry latches stay on their own leaves as in revision 3.0. The top was
built again with it and its sign-off started, but had not ended when this
record was written.

Flat timing read +24.9 ps at a register at SS, under the floor of +30 ps,
on ``u_lane7/push_vl[6]``, and the setup-floor step read +19.9 ps on the
operand group into ``u_lane0``. Both are operand paths into the lanes. The
lane laid out again with its latches asks 16 ps more setup at its operand
pins (42.7 to 58.6 ps mean in its slow view), which the top's repair did
not win back. Hold at FF was +5.1 ps flat and at the top.

3 Figures
=========

The top's figures against revision 3.0 (``measure_3_0``) are listed below,
from this run and from ``flow/report_hold_cells.tcl`` and
``flow/report_top_cells.py`` on its final top.

=====================================  ============  ============  ====================
Figure                                 Revision 3.0  This run      Target or floor
=====================================  ============  ============  ====================
Hold buffers from repair               4,210         370           --
Hold class (with delay cells)          4,275         427           at most 1,200 (800)
Own instances as placed                28,539        25,793        at most 26,000 (25,500)
Clock tree cells                       409           744           --
Clock gates                            34            82            --
Lockup latches                         55            375           --
SLVT cells                             1,223         1,676         at most 1,223
Own logic power (mW)                   1.775         2.280         at most 1.95
Top setup at SS, all endpoints (ns)    0.000         0.000         at least +0.030
Hold at FF, top (ps)                   +5.4          +5.1          at least +5
=====================================  ============  ============  ====================

The hold cells by class were 52 on scan links inside one branch, none
between branches, 57 from lane outputs, none into lane inputs and 261 on
functional paths. The scan branch check passed at both levels with a bound
of 7 ps at FF, and every change of branch passed a latch (805 in each lane,
375 at the top). The lane signed off with ``power_mw`` 15.956 mW
(15.775 in revision 3.0), a logic share of 4.736 mW, setup +70.5 ps and
hold +8.9 ps.

4 Trial Builds
==============

Each change was judged on the routed top of a trial build, in the flow's
own reading, as listed below.

=========================================================  =========  ==========  ======
Trial                                                      Hold       Instances   SLVT
=========================================================  =========  ==========  ======
Latches at branch changes, gates by lane slice, guard 12   2,436      27,635      2,239
Routed threshold recovery added                            2,436      27,635      1,041
Guard 6 for every class                                    854        26,211      999
Leaves of 40 registers at the top                          691        26,141      666
Guards by class, lane-fed extra in every mode              3,479      29,019      1,125
Scan inputs left to shift outside it                       625        26,140      1,139
Latches between ungated leaves (this run)                  427        25,793      1,676
=========================================================  =========  ==========  ======

The leaves of 40 registers raised the clock cells from 768 to 854 and were
dropped. The SLVT count moved from 1,041 to 1,676 between trials whose
threshold recovery was the same, with the grant's cone kept SLVT; three
settings of that recovery (55, 51 and 41 ps, and a guard of 70 ps on the
grant's paths) did not bring it under 1,223.
