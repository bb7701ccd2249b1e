.. ===========================================================================
.. release_1_0_1.rst -- release 1.0.1, make signoff from a fresh clone
.. ===========================================================================

=================
Release 1.0.1 Run
=================

1 Run
=====

Release 1.0.1 is commit ``be4f82d``. It adds the final databases and DEF
files to the hand-off views, a lane testbench at the lane's pins to the
lane's sign-off, the drop split of 2.0% for the top and 0.4% for each lane,
and the release table of the README. It changes no layout. The repository
was cloned afresh at that commit into a folder beside the locked limits, so
that sign-off's lock check ran, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran there. It built
both levels from the RTL to GDS, ran the sign-off command whole on the lane
and then on the top, recording their figures, and then the project's own
steps. ``make handoff-views`` then built the views in the same clone.

The run took 117 minutes on 15 cores. The rebuilt layouts are those of
release 1.0: every figure that sign-off records came out equal to the rows
of runs/signoff.csv, so the file written by ``--record`` is unchanged.

2 Verdicts
==========

The verdicts of the two levels were::

    SIGNOFF PASS vdiv_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check ran and passed at both levels, with the locked bench and
limits and an empty tb/pending. The bench's twelve runs, the scan run
(``+test=scan``) among them, passed on the RTL and on both netlists of each
level in the bench and gate-level checks, the first whole runs to include
the scan run. ``record`` is not applicable when the run
writes the figures. The project's own steps ended as listed below, and the
run's last line was::

    signoff: 8 passed, 0 failed

======================  ==========================================================
Step                    Result
======================  ==========================================================
``signoff-layout``      Both levels to GDS, with views
``signoff-lane``        SIGNOFF PASS, figures recorded
``signoff-top``         SIGNOFF PASS, figures recorded
``sim-netlists``        5 passed, 0 failed: cell models, scan shift in the lane
                        and the top, TAP and BIST with injected faults (17),
                        four-state reset (32)
``flat-timing``         8 sessions, 0 failures: setup +10.1 ps at SS, hold
                        +3.0 ps at FF, worst of the four modes
``check-layout-lane``   5 passed, 0 failed
``check-layout-top``    5 passed, 0 failed
``check-handoff``       The regenerated tables equal those of ``handoff/``
======================  ==========================================================

``make handoff-views`` then collected 35 files in build/handoff/: for each
level the database, DEF, GDS, LEF, netlist, SPEF and Liberty at SS, TT and
FF, and the resolved SDC of the four modes, with the five hand-off tables.

3 Figures
=========

The main figures of the run are listed below. The layout checks' figures
are the project's own, from ``make check-layout-lane`` and ``make
check-layout-top`` in this run.

=======================================  ===============  ===============
Figure                                   Lane             Top
=======================================  ===============  ===============
Setup slack, SS, every mode              +0.127 ns        +0.015 ns
Hold slack, FF, every mode               +0.007 ns        +0.004 ns
Static drop (limit 0.4% and 2.0%)        0.29%            1.66%
Power at the workload                    28.99 mW         238.6 mW
Results per 1,000 cycles, latency        992, 44          992, 44
Mutants caught, all                      29 of 30         30 of 30
Mutants caught, control                  19 of 20         19 of 20
SLVT share (at most 25%)                 0.6%             11.2%
Chain lengths                            696 to 697       6,095 to 6,103
Chain spread (at most 1%)                0.1%             0.1%
Longest scan connection (at most 40 um)  34.1 um          26.1 um
Lane clock insertion (under 250 ps)      189.2 ps         --
Instances as placed                      29,982           24,865
=======================================  ===============  ===============

The lane's mutant figures count its testbench at the lane's pins
(tests/lane_pins_tb.sv), which catches the lockup latch input, the
descriptor queue's full flag twice and a collar's invert bit. By the top's
bench alone, which is what binds at a release, the lane catches 27 of 30
and 17 of 20. Two survivors remain in the lane: bit 57 of the arbiter's
retire register, which changes only in cycles with no bank write, and the
dividend collar's BIST read enable, whose extra reads no compare uses. No
test at the lane's pins reaches either within the specification. The top's
survivor is the BIST controller's ``restore_count`` reset value
(``signoff_top_2``).

4 DRC Markers Not Judged
========================

Sign-off runs the flow's KLayout deck on a sample of 10 um windows (36 of
the lane's 120 and 235 of the top's 1,173) and fails on any marker of a rule
that stock blocks do not break. The markers of the rules that stock blocks
break too are counted as ``drc_stock_markers`` and noted, not judged. This
run left 11,005 such markers in 11 rules in the lane and 270,325 in 16
rules at the top, the same as in release 1.0. These rules are not judged by sign-off, and the
project does not judge them either. They are listed below with their counts
in the sampled windows, the deck's own description, and where the markers
lie. Each marker was located against the final DEF and the GDS cells:
whether it lies wholly inside one kit cell, on the power grid's vias, on
the router's wires, or, at the top, inside a lane's own layout.

The lane's markers are listed below.

===============  ======  ==============================================  ==================================
Rule             Count   Deck's description                              Where
===============  ======  ==============================================  ==================================
V4.M5.AUX.2      4,074   V4 must be exactly as wide as M5 across the     Grid: every M2-to-M5 stack under
                         M5 wire                                         the 0.120 um M5 straps
V2.M3.AUX.2      1,926   V2 must be exactly as wide as M3 across the     Grid: middle cut of the same
                         M3 wire                                         stacks' three V2 cuts
M1.S.2           1,800   M1 spacing of 25 nm where one edge is over      Inside the kit's scan flop SDFHx1
                         36 nm long
LIG.S.4-5        1,800   LIG spacing of 31 nm between edges of at most   Inside SDFHx1
                         24 nm
V5.M6.AUX.2      1,010   V5 must be exactly as wide as M6 across the     Router's vias 71.5%, grid's bars
                         M6 wire                                         28.5%
M4.S.5           346     Parallel run of two M4 wires on adjacent        Router's wires 97.4%, grid stack
                         tracks at least 44 nm                           pads 2.6%
M5.S.5           16      The same on M5                                  Router's wires
M4.S.3           15      M4 tip-to-tip spacing of 40 nm on adjacent      Grid stack pads 60%, router 40%
                         tracks
LIG.LISD.S.7     8       LISD to LIG corner spacing of 15 nm             Inside TIELOx1
V0.S.1           7       V0 spacing of 18 nm (27 nm unaligned)           Inside ICGx8DC and TIELOx1
M4.S.4           3       M4 tip-to-tip spacing, notch form               Grid stack pads
===============  ======  ==============================================  ==================================

The top's markers are listed below. Its counts include the lanes' own
layout where a window covers a lane.

===============  =======  ==============================================  ==================================
Rule             Count    Deck's description                              Where
===============  =======  ==============================================  ==================================
V7.M8.AUX.2      193,104  V7 must be exactly as wide as M8 across the     Grid: every cut of the M7-to-M8
                          M8 wire                                         arrays under the 1.6 um M8 straps
V4.M5.AUX.2      27,733   As in the lane                                  Grid: top 53%, lanes 47%
V2.M3.AUX.2      12,595   As in the lane                                  Grid: top 58%, lanes 42%
M1.S.2           9,192    As in the lane                                  Inside SDFHx1
LIG.S.4-5        9,184    As in the lane                                  Inside SDFHx1 and DFFHQNx1
V5.M6.AUX.2      8,495    As in the lane                                  Router's vias 73.9%, grid 26.2%
V6.M7.AUX.2      6,114    V6 must be exactly as wide as M7 across the     Grid: M6-to-M7 arrays under the
                          M7 wire                                         0.544 um M7 straps, 70% on the
                                                                          top's M6 straps, 30% on the lanes'
M4.S.5           2,000    As in the lane                                  Router's wires 98.5%, grid 1.5%
GATE.S.1         1,276    Gate pitch of exactly 54 nm                     Where BUFx2 or HB1xp67 abut the
                                                                          filler FILLERxp5, in one row
M5.S.5           130      As in the lane                                  Router's wires
V1.S.4           128      V1 corner spacing of 27 nm, with and without    Inside DFFASRHQNx1 and DFFHQNx1
                          an M2 end cap
LIG.LISD.S.7     126      As in the lane                                  Inside TIEHIx1 and TIELOx1
V0.S.1           119      As in the lane                                  Inside flops, clock gates and tie
                                                                          cells
LIG.SDT.S.8      63       LIG to SDT spacing of 14 nm                     Inside DFFASRHQNx1
M4.S.3           48       As in the lane                                  Grid stack pads 58%, router 42%
M4.S.4           18       As in the lane                                  Grid stack pads 72%, router 28%
===============  =======  ==============================================  ==================================

No marker lies on a register-file macro's pins, on a lane's abstract pins
or at a lane's edge. The classes that the project's own drawing causes are
taken in turn below, with what avoiding them would cost. None was tried.

* V7.M8 and V5.M6. The deck checks the cut's vertical edges, which for a
  horizontal wire line up with the metal only where the wire ends at the
  cut. Every V5 and V7 cut drawn breaks the rule: in the sampled windows,
  1,280 of the lane's 1,280 V5 cuts, and 4,886 of 4,886 V5 and 29,368 of
  29,368 V7 cuts at the top. The grid's V5 is already the kit's bar cut,
  as wide as the 0.288 um M6 strap. These markers cannot be avoided by any
  drawing, only reduced in number. A cut pitch of 0.156 um in place of
  0.078 um between M7 and M8 would draw 44 cuts where there are now 147, at
  3.3 times the V7 resistance at each crossing, against a drop already near
  its limit.
* V4.M5 and V2.M3. The grid's M2-to-M5 stacks put two 24 nm V4 cuts under
  each 0.120 um M5 strap. The kit's stock grid draws the same straps and
  stacks, so a stock block shows the same markers. Straps exactly 24 nm
  wide would need five times as many straps for the same resistance, about
  twice the M5 tracks. Straps of 0.216 um would take the kit's wide V4 bar
  of the same width, for 1.8 times the metal in each strap or a coarser
  pitch. The V2 marker is the middle cut of three under a 90 nm M3 pad, and
  a stack with fewer cuts might avoid it at 1.5 to 3 times the V2
  resistance.
* V6.M7. The top's M6-to-M7 arrays put 32 nm cuts under 0.544 um M7
  straps. M7 straps of 0.288 um would take the kit's wide V6 bar of the
  same width, at about twice the straps for the same resistance, in the
  top's own grid and over the lanes' M6 pins. This class is the project's
  own, since a stock block has no grid above M6. Sign-off counts it with the
  other AUX.2 rules, which stock blocks break.
* M4 and M5 spacing. The router's wires break the parallel-run and
  tip-to-tip rules, which the technology LEF does not give it. Only rules
  added to the router could avoid them. The grid's share is its 104 nm M4
  pad beside the router's wires.
* Cell rules (M1, LIG, V0, V1, LIG to SDT, GATE). Every marker lies inside
  one kit cell, or, for GATE.S.1, where a kit cell abuts the kit's filler.
  The project cannot change the kit's cells, only avoid the masters, and
  SDFHx1 is the scan flop.

The classification is a reading of this run's marker files, not a check:
it was not repeated on the other windows of the dies, and the drawings
proposed above were not laid out.
