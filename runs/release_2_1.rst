.. ===========================================================================
.. release_2_1.rst -- release 2.1, read-clear counter in metal only
.. ===========================================================================

===============
Release 2.1 Run
===============

1 Run
=====

Release 2.1 is commit ``292f1e1``. It makes ``WB_STALLS`` read-clear on the
routed top of revision 2.0 in metal only, with six spare gates of the top,
and releases that top (specification, section 15). The repository was
cloned afresh at that commit into a folder beside the locked limits, with
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran
there. ``make handoff-views`` then built the views in the same clone.

The run took 130 minutes on 15 cores. The final DEF files of the lane,
the 2.0 top and the metal top equal those of the working runs byte for
byte, and the 2.0 top's DEF equals that of ``release_2_0``, as the change
stage's start check confirms, so the lane's layout and the start of the
change are release 2.0's. ``--record`` left runs/signoff.csv as committed:
its 19 rows of ``vdiv_top_metal-900`` come from a first run of commit
``4b1d904`` (section 4), whose figures this run repeated.

2 Verdicts
==========

The verdicts of the three configurations were::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top-900: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

    SIGNOFF PASS vdiv_top_metal-900: 31 passed; not applicable: antenna,
    rebuilt, record

The lock check ran and passed in all three, with tb/vdiv_tb.sv locked at
revision 2.0's content. The metal top's ``frozen`` check passed its 14
items, with 0 changes to ports, pins, pin order, outline, placement, base
layers, clock tree and each of M6, V6, M7, V7, M8, V8 and M9. Its goals
read 0 cells added, removed, moved and resized, and 26 nets rerouted
against a bound of 26. Both planted faults failed the patched bench in
``+test=random`` with seed 1::

    metal_read_keeps_count: WB_STALLS read 66 after reads in stall cycles, expected 15
    metal_clear_drops_stall: WB_STALLS read 24 after reads in stall cycles, expected 26

The project's own steps ended as listed below, and the run's last line
was::

    signoff: 13 passed, 0 failed

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
``signoff-layout``         Both levels to GDS at 1.111 ns, then the metal change, its
                           routing, GDS, picture and the patched RTL's netlist
``signoff-lane``           SIGNOFF PASS, figures unchanged
``signoff-top``            SIGNOFF PASS, figures unchanged
``signoff-top-metal``      SIGNOFF PASS, figures recorded
``sim-netlists``           5 passed, 0 failed on the metal top's final netlist: cell
                           models (643), scan shift in the lane (44) and through
                           every chain of the top (45), TAP and BIST (17), four-state
                           reset (32), with IDCODE 0x30001001 read from the patched
                           RTL on the synthesized and the final netlists
``flat-timing``            8 sessions, 0 failures: setup 0.0 ps at SS, hold +7.6 ps
                           at FF in every mode
``check-layout-lane``      10 passed, 0 failed, as in revision 2.0
``check-layout-top``       10 passed, 0 failed on the metal top: 995 of 1,008 spare
                           inputs tied, 13 driven by logic on 6 spares in use
``check-spare-rejects``    The lane without ``spare_15`` fails ``lane.spares`` and
                           ``lane.spare_reach``, and the metal top with
                           ``spare_02_nand2_1``'s inputs tied again fails
                           ``top.spare_outputs``
``check-masks``            Masks changed: M1, M2, V1, V2, M3, V3, M4. Base layers
                           changed: none. Cells that differ: the top cell alone
``check-mask-rejects``     The gate stripe planted in a copy is caught (GATE), and
                           so is an inverter moved by one site (every base layer
                           of the cell)
``check-metal-rejects``    The change stage, with its layer limit lowered to M3,
                           stops on ``_05198_``, ``_13405_`` and ``net1110`` (M4)
``check-handoff``          The tables regenerated from the metal top equal
                           handoff/900
=========================  ==========================================================

``make handoff-views`` then collected 36 files in build/900/handoff/, with
the metal top's database, DEF, GDS, netlist, parasitics, abstract, models
and constraints, and left handoff/900 unchanged.

3 Figures
=========

The metal top's figures are listed below beside those of revision 2.0's
top in ``release_2_0``. Slack is sign-off's, equal in func, capture and
bist.

=========================================  ================  ================
Figure                                     Revision 2.0      Release 2.1
=========================================  ================  ================
Spare gates used                           --                2 AO22, 2 NOR2,
                                                             2 NAND2
Nets changed, nets rerouted                --                26, 26
Cells added, removed, moved, resized       --                0, 0, 0, 0
Masks changed                              --                M1 to M4, V1 to
                                                             V3
Top setup, SS                              0.000 ns          0.000 ns
Top setup at flip-flops, macros, outputs   +32.8 ps          +32.8 ps
Top setup, FF                              +93.3 ps          +93.8 ps
Top hold, SS and FF, every mode            +20.8, +8.2 ps    +20.8, +8.6 ps
Top setup in shift, SS and FF              +874.8, +981.8    +874.9, +981.8
                                           ps                ps
Flat setup, SS, and hold, FF               0.0, +7.6 ps      0.0, +7.6 ps
Flat hold, operand feed-through, FF        +7.9 ps           +7.9 ps
Static drop, top                           1.80%             1.80%
Power at the workload, top                 259.3 mW          259.3 mW
Top utilization, routed                    75.6%             75.6%
Results per 1,000 cycles, latency          992, 44           992, 44
Mutants caught, all and control, top       30/30, 19/20      30/30, 19/20
Line and branch coverage                   100%, 100%        100%, 100%
DRC markers judged, and not judged, top    0, 274,444        0, 274,442
=========================================  ================  ================

Setup at SS is 0.000 ns because the scan entry latches borrow, as before,
and the worst path that ends at a flip-flop, macro or output is still the
grant into the writeback buffer. Hold at FF is thinnest on the issue port
register ``u_issue.desc_tag[1]`` in both, 0.4 ps better on the metal top,
whose extraction differs in the rerouted neighbourhood. Flat timing's
worst paths are those of revision 2.0 with the same slack, the issue port
register at +7.6 ps and the operand feed-through into lane 7 at +7.9 ps at
FF. Further down, the paths of its reports differ by 0.4 ps at most in
hold and by up to 5.1 ps in setup at FF, none of them near a limit. The top's mutant survivor is the BIST's ``restore_count``
constant, as before.

4 First Run
===========

A first run of commit ``4b1d904``, before the checks that a review of the
change asked for (review rows 37 to 45), took 121 minutes in a fresh clone
and ended with the same three verdicts and counts and
``signoff: 12 passed, 0 failed``. Its ``--record`` added the 19 rows of
``vdiv_top_metal-900`` to runs/signoff.csv, which were committed. Its
layouts and figures equal those of the release run. The review's checks
were then run in that clone at commit ``9a8c95e`` and passed, before the
whole run was repeated at the release commit.

5 Not Checked Here
==================

DRC is judged on the command's sample of the top's windows, as before, and
the markers of rules that stock blocks break too are counted and not
judged.
