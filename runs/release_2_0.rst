.. ===========================================================================
.. release_2_0.rst -- revision 2.0, spare cells in both levels
.. ===========================================================================

===============
Release 2.0 Run
===============

1 Run
=====

Release 2.0 is commit ``3dda369``. It folds release 1.2's stall counter
into rtl/ and tb/ with IDCODE 0x2000_1001, builds the 900 MHz
implementation only, and lays out both levels again with spare modules
(specification, section 14). The repository was cloned afresh at that
commit into a folder beside the locked limits, with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there. ``make
handoff-views`` then built the views in the same clone.

The run took 118 minutes on 15 cores. Both levels rebuilt byte for byte
equal to the working layouts (both final DEF files), and ``--record``
replaced the 13 rows of ``vdiv_lane-900`` and ``vdiv_top-900`` in
runs/signoff.csv that changed, with the other rows unchanged. Those rows
were committed after the release, so a run without ``--record`` from that
commit on compares both levels with them. The commits after ``3dda369``
change only documents and records.

2 Verdicts
==========

The verdicts of the two configurations were::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top-900: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

The lock check ran and passed in both, with the locked limits, reference
package, models and pending list. The bench file is out of the lock for
this revision. tb/vdiv_tb.sv equals release 1.1's bench (``f4e5f27``) with
release 1.2's bench patch (``e9c9ce9``) applied and the IDCODE constant
changed to 0x2000_1001, and rtl/ equals release 1.1's RTL with release
1.2's RTL patch and the same IDCODE change. Both comparisons were made on
the files of this commit. The project's own steps ended as listed below,
and the run's last line was::

    signoff: 9 passed, 0 failed

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
``signoff-layout``         Both levels to GDS at 1.111 ns, with views and spares
``signoff-lane``           SIGNOFF PASS, figures recorded
``signoff-top``            SIGNOFF PASS, figures recorded
``sim-netlists``           5 passed, 0 failed: cell models (643), scan shift in the
                           lane (44) and through every chain of the top (45), TAP
                           and BIST with injected faults (17), four-state reset
                           (32), with IDCODE 0x20001001 read from rtl/ on the
                           synthesized and the final netlists
``flat-timing``            8 sessions, 0 failures: setup 0.0 ps at SS, where the scan
                           entry latches borrow, hold +7.6 ps at FF in every mode
``check-layout-lane``      10 passed, 0 failed: SLVT 0.5%, chains 698 to 699,
                           longest link 33.5 um, lane insertion 186.8 ps flat, 18
                           spare modules, reach 19.0 um
``check-layout-top``       10 passed, 0 failed: SLVT 16.8%, chains 6,120 to 6,129
                           (0.1%), longest link 26.3 um, 267,121 unit instances,
                           42 spare modules, reach 16.9 um
``check-spare-rejects``    The lane without ``spare_15`` is rejected by
                           ``lane.spares`` and ``lane.spare_reach`` (37.96 um)
``check-handoff``          The tables regenerated from the final layouts, the spare
                           table among them, equal those of ``handoff/900``
=========================  ==========================================================

``make handoff-views`` then collected 36 files in build/900/handoff/, the
spare table among them, and left handoff/900 unchanged.

3 Figures
=========

The main figures of the run are listed below beside those of release 1.2,
whose lane is release 1.1's and whose top is the ECO top. Slack is
sign-off's in the functional mode, and equal in capture and bist.

=========================================  ================  ================
Figure                                     Release 1.2       Release 2.0
=========================================  ================  ================
Lane setup, SS and FF                      +104.4, +148.3    +91.7, +140.2
                                           ps                ps
Lane hold, SS and FF, every mode           +21.8, +8.6 ps    +24.8, +8.6 ps
Top setup, SS                              0.000 ns          0.000 ns
Top setup at flip-flops, macros, outputs   +55.1 ps          +32.8 ps
Top setup, FF                              +82.1 ps          +93.3 ps
Top hold, SS and FF, every mode            +22.3, +7.0 ps    +20.8, +8.2 ps
Flat setup, SS, and hold, FF               0.0, +0.9 ps      0.0, +7.6 ps
Flat hold, operand feed-through, FF        +0.9 ps (shift)   +7.9 ps
Lane utilization, routed                   55.1%             55.5%
Top utilization, routed                    75.4%             75.6%
Static drop, lane and top                  0.34%, 1.80%      0.33%, 1.80%
Power at the workload, lane and top        31.4, 258.8 mW    31.5, 259.3 mW
SLVT share, lane and top                   0.4%, 12.6%       0.5%, 16.8%
Results per 1,000 cycles, latency          992, 44           992, 44
Mutants caught, all and control, top       30/30, 19/20      30/30, 19/20
Mutants caught, all and control, lane      29/30, 19/20      29/30, 19/20
Line and branch coverage                   100%, 100%        100%, 100%
DRC markers judged, and not judged, top    0, 271,199        0, 274,444
=========================================  ================  ================

Setup at SS is 0.000 ns at the top because the scan entry latches borrow,
as in releases 1.1 and 1.2. The worst path that ends at a flip-flop, macro
or output is the grant ``wb_gnt`` into ``u_wb_buffer.entry[3][65]`` in
func, capture and bist, read from the ``slack`` rows of the run's timing
tables, with 22 ps less than on the ECO top (``spares_layout_1``, section
7). The top's mutant survivor is the BIST's ``restore_count`` constant, and
the lane's are the arbiter's ``retire_result`` bit and the collar's read
enable, as before.

Flat timing's thinnest hold is now the top's issue port register
``u_issue.desc_tag[1]`` (+7.6 ps), which the top's own sign-off gives at
+8.2 ps. The operand feed-through into lane 7, which limited releases 1.1
and 1.2, has +7.9 ps in func and shift after the lane's operand padding.

4 Not Checked Here
==================

DRC is judged on the command's sample of the top's windows, as before,
and the markers of rules that stock blocks break too are counted and not
judged. The metal-only change of release 2.1, which is to use the spares,
is not begun, so no spare has been used in a fix yet.
