.. ===========================================================================
.. signoff_top_2.rst -- whole sign-off runs of the rebuilt top
.. ===========================================================================

================================
Top Sign-off, Second Whole Run
================================

1 Runs
======

The top of ``top_route_3`` (flow of commit ``401e0cd``) was given two whole
runs, ``make signoff-top SIGNOFF_FLAGS=--record``, that is ``signoff run
signoff/vdiv_top.toml -j 6 --record``.

The first, at commit ``a6c93e1``, ended::

    SIGNOFF FAIL vdiv_top (not signed off): 27 passed; failed: drc, levels, record

DRC and record failed only because their pending rows had nothing left to
hold (``nothing fails under the pending row vdiv_top:drc: remove the row``):
the deck found no marker in its 235 windows. ``levels`` failed because the
lane's GDS had been merged again since its own run (``signoff_lane_3``). The
same cause left the lanes' power out, so that run read 6.6 mW and a drop of
0.31%, and its figures were not kept.

The rows were removed, the lane was run again (``signoff_lane_3``), and the
second run, at commit ``1c21f24``, took 60 minutes, most of it in DRC, and
ended::

    SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Its figures are in ``runs/signoff.csv``.

2 Figures
=========

The main figures are listed below beside those of the first whole run.

=====================================  ===============  ===============
Figure                                 signoff_top_1    signoff_top_2
=====================================  ===============  ===============
Verdict                                FAIL             PASS
Setup slack, worst mode, SS            0.000 ns         +0.0149 ns
Hold slack, worst mode, FF             +0.009 ns        +0.0040 ns
Static drop, worst rail                4.17%            1.66%
DRC markers judged                     1                0
Unit power at the workload             238.6 mW         238.6 mW
Clock skew at the top's registers      --               0.093 ns
Port registers' skew                   --               0.025 ns
Mutants caught, all and control        --               96.7%, 95%
=====================================  ===============  ===============

The worst setup lies on the paths from ``scan_in`` into the entry lockup
latches in the functional, capture and BIST modes, and the worst hold on
the register port's request crossing from ``reg_clk`` to ``clk`` in shift at
FF. The drop's worst point is in ``u_lane7``, whose own drop adds at most
0.29% (``signoff_lane_3``).

3 Weaknesses and Items Not Checked
==================================

The mutant check passes, but two mutants survive at the top and six in the
lane's run (``signoff_lane_3``). A bench run added after this run
(``+test=scan``, commit ``e97ad14``) catches the first. The others were
worked through against the specification, and none changes what the unit's
ports show, as listed below.

======  ===========================================  ==============================
Level   Surviving mutant                             Why no port shows it
======  ===========================================  ==============================
Top     Exit latch of chain 0 with its D inverted    Caught by ``+test=scan``
Top     ``restore_count <= 3'd0`` with bit 1         The lanes' release count
        inverted (``vdiv_bist.v``)                   holds ``issue_ready`` low for
                                                     the same 2 cycles after a
                                                     core reset
Lane    ``g_chain[0].u_lockup.d`` inverted           The mutant replaces all eight
                                                     lanes, so chain 0 inverts
                                                     eight times and shows none
Lane    ``bist_invert_q[5]`` stuck at 1 in the       Write and expected data take
        divisor collar                               the same background, and BIST
                                                     data never reaches ``wb_data``
Lane    ``retire_result[57]`` stuck at 1 on the      The held value is never
        arbiter's hold path                          written to the result bank
Lane    The descriptor queue's full flag stuck at    No push meets a full queue,
        0 (two mutants)                              since the top holds at most
                                                     16 micro-ops in flight
Lane    ``bist_read`` stuck at 1 at the dividend     It adds macro reads during
        collar's read enable                         BIST, whose data the compare
                                                     does not use
======  ===========================================  ==============================

The lane's mutants of the lockup latch and the queue's full flag could be
caught by a bench that drives one lane at its pins, which sign-off's mutant
check does not run. They stay listed as survivors. With the scan run, the
top's mutant check catches 30 of 30 mutants and 19 of 20 of the control
mutants (``signoff run signoff/vdiv_top.toml --only coverage,mutants`` at
commit ``e97ad14``), and coverage stays at 100%.

DRC ran on a sample of 235 of the die's 1,173 windows, as the command does.
Antennas are not applicable to the kit. The drop and power rest on the
macro's typical-only view and are estimates.
