.. ===========================================================================
.. release_1_2.rst -- release 1.2, the writeback stall counter ECO
.. ===========================================================================

===============
Release 1.2 Run
===============

1 Run
=====

Release 1.2 is commit ``e9c9ce9``. It adds the ``WB_STALLS`` counter to the
900 MHz implementation as a functional ECO on the routed top of release 1.1
(specification, section 13): the patches in eco/, the ECO's synthesis,
stages and sign-off configuration, the own steps and hand-off views on the
ECO top, and handoff/900 written from it. rtl/, tb/ and the flow scripts of
release 1.1 are unchanged. The repository was cloned afresh at that commit
into a folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran there, at GRADE=900.
``make handoff-views`` then built the views in the same clone.

A first release run, at commit ``02101cb``, was stopped while it wrote the
ECO top's GDS, after the grant was found to have lost half its margin on the
ECO layout of that commit (``eco_layout_1``, section 3). Commit ``e9c9ce9``
holds the stall cone at the buffer head and keeps the start layout's cells
and nets out of the ECO's repairs.

The run took 168 minutes on 15 cores. The rebuilt top of release
1.1 and the ECO top equal those of the working runs byte for byte (both
final DEF files), and the top's figures equal its rows of release 1.1.
``--record`` added the 19 rows of ``vdiv_top_eco-900`` to
runs/signoff.csv and left the other rows unchanged. Those rows were
committed after the release, in ``262e7b0``, so a run without
``--record`` from that commit on compares the ECO top with them. The
commits after ``e9c9ce9`` change only documents and records.

2 Verdicts
==========

The verdicts of the three configurations were::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top-900: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

    SIGNOFF PASS vdiv_top_eco-900: 31 passed; not applicable: antenna,
    rebuilt, record

The lock check ran and passed in all three, with the locked bench and
limits and an empty tb/pending. The ECO's ``frozen`` check passed with the
122 removed gates and the 33 new clock sinks excepted, its goals held, its
planted fault (the stall flop held at 0) was caught by the patched bench,
and its ``levels`` check read the lane's report of the same run. The
project's own steps ended as listed below, on the ECO top, and the run's
last line was::

    signoff: 9 passed, 0 failed

======================  ==========================================================
Step                    Result
======================  ==========================================================
``signoff-layout``      Both levels to GDS at 1.111 ns, with views, then the ECO's
                        synthesis, insertion, route and final stage and its GDS
``signoff-lane``        SIGNOFF PASS, figures recorded
``signoff-top``         SIGNOFF PASS, figures recorded
``signoff-top-eco``     SIGNOFF PASS, 19 figures recorded as new rows
``sim-netlists``        5 passed, 0 failed: cell models (643), scan shift in the
                        lane (44) and through every chain of the ECO top (45),
                        TAP and BIST with injected faults (17), four-state reset
                        (32), with IDCODE 0x10001001 read from the patched RTL
``flat-timing``         8 sessions, 0 failures: setup 0.0 ps at SS, where the scan
                        entry latches borrow, hold +2.7 ps at FF in func and
                        +0.9 ps in shift
``check-layout-lane``   5 passed, 0 failed: SLVT 0.4%, chains 696 to 697, longest
                        link 33.5 um, lane insertion 179.7 ps flat
``check-layout-top``    5 passed, 0 failed: SLVT 12.6%, chains 6,095 to 6,112
                        (0.3%), longest link 26.7 um, 264,489 unit instances
``check-handoff``       The tables regenerated from the ECO top equal those of
                        ``handoff/900``
======================  ==========================================================

``make handoff-views`` then collected 35 files in build/900/handoff/, the
top's taken from the ECO top (its DEF equals the ECO's final DEF), and left
handoff/900 unchanged.

3 Figures
=========

The main figures of the run are listed below for the top of release 1.1,
which the ECO started from, and the ECO top, which release 1.2 ships. The
lane's are those of release 1.1.

=========================================  ================  ================
Figure                                     Top 900 (start)   ECO top 900
=========================================  ================  ================
Setup, SS, every mode but shift            0.000 ns          0.000 ns
Setup at flip-flops, macros, outputs, SS   +53.8 ps          +55.1 ps
Setup, FF                                  +82.0 ps          +82.1 ps
Hold, SS                                   +22.4 ps          +22.3 ps
Hold, FF, every mode                       +6.4 ps           +7.0 ps
Static drop (limit 2.0%)                   1.80%             1.80%
Power at the workload                      258.8 mW          258.8 mW
Cells added, removed                       --                522, 122
Start cells resized, moved                 --                0, 0
Nets rerouted                              --                1,185
Results per 1,000 cycles, latency          992, 44           992, 44
Mutants caught, all and control            30/30, 19/20      30/30, 19/20
Line and branch coverage                   100%, 100%        100%, 100%
DRC markers judged, and not judged         0, 270,834        0, 271,199
=========================================  ================  ================

Setup at SS is 0.000 ns at the top because the scan entry latches borrow,
as in release 1.1. The worst path that ends at a flip-flop, macro or output
is the grant into ``u_wb_buffer.full[3]`` in func, capture and bist, read
from the ``slack`` rows of the run's timing tables. The mutant survivor of
both tops is the BIST's ``restore_count`` constant, as in release 1.1.

Flat timing's thinnest hold is the operand feed-through into lane 7, the
class that limited release 1.1 (+1.6 ps): +0.9 ps in shift and +2.7 ps in
func at FF. The port budgets count from the mean clock arrival of all
registers, which the 33 new flops move by a fraction of a ps, and the path
itself is unchanged.

4 Not Checked Here
==================

GRADE=800 was not run whole. Its layouts were built in the working
folder with the flow of this release, which changes nothing that GRADE=800
builds, and at commit ``3ef929f`` its netlist simulations passed (5 passed,
0 failed, with IDCODE 0x00001001 read from rtl/), as did the hand-off check
against handoff/800. DRC is judged on the command's sample of 235 of the
top's 1,173 windows, as before.
