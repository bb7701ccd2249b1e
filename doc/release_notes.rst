.. ===========================================================================
.. release_notes.rst -- VDIV release notes, 1.0 onwards
.. ===========================================================================

==================
VDIV Release Notes
==================

VDIV is released as a pair of signed-off layouts, the lane ``vdiv_lane``
and the top ``vdiv_top``. A release is named by its commit, and its run of
``make signoff`` from a fresh clone, with an empty build folder, is
recorded in runs/. Every figure below names the run record it comes from.
The releases are described oldest first.

1 Release 1.0
=============

Release 1.0 is commit ``505cf2a``, at 800 MHz. It is the first release of
the unit, and its release run (``release_1``) signed off the lane and the
top to the sign-off command's release bars and ended with "signoff: 8
passed, 0 failed". The run took 109 minutes on 15 cores, and the top's
final DEF equals that of ``top_route_3`` byte for byte. Its figures equal
those of release 1.0.1 (section 2).

The release contains the following:

* The specification, the interface description, the review table and the
  integration datasheet (``doc/integration.rst``).
* The bit-true model of the divider and the exhaustive test of the digit
  selection table.
* The RTL of the lane and the top at full size, with ``NUM_DIVIDERS`` = 4
  set from the first synthesis (``synthesis_trial``), frozen at commit
  ``09c6dd0``. Revisions 2.0 and 3.0 later folded the stall counter into
  it.
* The testbench, whose twelve runs pass on the RTL and on both netlists
  with full line and branch coverage at both levels.
* The constraints of both levels in the ``func``, ``shift``, ``capture``
  and ``bist`` modes, and the flow from RTL to GDS with an ECO stage that
  repairs the routed top in each mode.
* Sign-off of the lane and of the top, with ``make signoff`` as the
  release run.
* The scan shift, TAP and BIST, and four-state reset simulations on the
  final netlists, flat timing across both levels, and the layout checks.
* The hand-off views (``make handoff-views``) and the hand-off tables.

2 Release 1.0.1
===============

Release 1.0.1 is commit ``be4f82d``. It adds the final databases and DEF
files to the hand-off views, the lane testbench at the lane's pins to the
lane's sign-off, the drop split of 2.0% for the top and 0.4% for each
lane, and the release table of the README. It changes no layout. Its
release run (``release_1_0_1``) gave SIGNOFF PASS for the lane (28 passed)
and the top (29 passed) with the lock check included, and 8 of the
project's own steps passed, 0 failed.

Release 1.0.1 stays the 800 MHz implementation and is built from its own
commit. A 900 MHz part also serves the 800 MHz bin (specification, section
12.4). The run record also lists the DRC markers that are counted and not
judged, by rule and cause.

The figures of the 800 MHz implementation are listed below, each with its
run record.

==============================================  ========================  =================================  =====================
Figure                                          Limit                     800 MHz                            Run record
==============================================  ========================  =================================  =====================
Results per 1,000 cycles (workload)             at least 800              992                                ``release_1_0_1``
Latency to the result bank (cycles)             at most 46                44                                 ``release_1_0_1``
Setup slack, every mode, SS (ns)                at least 0                +0.127 lane, +0.015 top            ``release_1_0_1``
Hold slack, every mode, FF (ns)                 at least 0                +0.007 lane, +0.004 top            ``release_1_0_1``
Flat setup at SS, hold at FF (ps)               at least 0                +10.1, +3.0                        ``flat_timing_1``
Static drop, lane and top                       at most 0.4%, 2.0%        0.29%, 1.66%                       ``release_1_0_1``
Power at the workload, lane and unit (mW)       --                        28.99, 238.6                       ``release_1_0_1``
SLVT share                                      at most 25%               0.6% lane, 11.2% top               ``release_1_0_1``
Lane utilization, routed                        52% at the floorplan      54.8%                              ``release_1_0_1``
Lane outline (um)                               2:1, at most 10,010 um2   70.74 x 141.48, 10,008 um2         ``release_1_0_1``
Free M6 over a lane for the top                 at least 1/3              36.2%                              ``lane_route_2``
Channels between lanes (um)                     at most 12                9.61                               ``top_route_3``
Scan chain spread                               at most 1%                0.1% lane, 0.1% top                ``release_1_0_1``
Longest scan connection (um)                    at most 40                34.1 lane, 26.1 top                ``release_1_0_1``
Lane clock insertion, flat (ns)                 under 0.25                0.189                              ``release_1_0_1``
Instances as placed, lane and top own           about 25,000, 12,000      29,982, 24,865                     ``release_1_0_1``
Unit instances as placed                        about 212,000             264,721                            ``release_1_0_1``
Line and branch coverage                        at least 90%              100%                               ``release_1_0_1``
Mutants caught, all and control                 85%, 70%                  100%, 95% top, 96.7%, 95% lane     ``release_1_0_1``
==============================================  ========================  =================================  =====================

3 Release 1.1
=============

Release 1.1 is commit ``f4e5f27``, the first at which the 900 MHz speed
grade is the default (specification, section 12). It adds the grade table,
the grade's design descriptions, sign-off names and build folder, the lane
floorplan with its outline given, two flow fixes found at 1.111 ns
(``grade900_layout_1``) and a fix of flat timing for output pins on no net
(``flat_timing_900_1``). The hand-off tables of the grade are in
``handoff/900``. The review of the grade's plan is in the review table.

Its release run (``release_1_1``) gave SIGNOFF PASS for the lane (28
passed) and the top (29 passed) with the lock check included, and 8 of
the project's own steps passed, 0 failed. The lane has +0.104 ns of setup
at SS and the top 0.000 ns, because the scan entry latches borrow. Hold at
FF is +0.009 ns in the lane and +0.006 ns at the top, and +1.6 ps in flat
timing. The drop is 0.34% in the lane and 1.80% at the top, and the power
at the workload is 31.41 mW for a lane and 258.8 mW for the unit.

4 Release 1.2
=============

Release 1.2 is commit ``e9c9ce9``. It adds the writeback stall counter
``WB_STALLS`` to the 900 MHz implementation as a functional ECO on the
routed top of release 1.1 (specification, section 13). The ECO adds 522
cells, removes 122 and reroutes 1,185 nets, and no cell of the start
layout is moved or resized. rtl/, tb/ and the flow scripts of release 1.1
are unchanged, and the patches in eco/ make the release's RTL and bench.
The review of the plan is in the review table.

Its release run (``release_1_2``) gave SIGNOFF PASS for the lane (28
passed), the top (29 passed) and the ECO top (31 passed) with the lock
check included, and 9 of the project's own steps passed, 0 failed. On the
ECO top the worst setup at a flip-flop, macro or output is +55.1 ps and
hold at FF is +7.0 ps. Flat timing's thinnest hold is the operand
feed-through into lane 7, at +0.9 ps in ``shift``.

5 Revision 2.0
==============

Revision 2.0 is commit ``3dda369``. It lays out both levels again at 900
MHz with spare modules designed in (specification, section 14), from RTL
that holds release 1.2's function, with IDCODE 0x2000_1001. Only the 900
MHz implementation is built. The lane has 18 spare modules and the top
42, each of two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an
AO22, an XOR2, a buffer, a scan flop and a tie cell of each value, within
25 um of every logic cell. The spares come with their layout check, its
reject case and the hand-off table of the spares. The review of the plan
is in the review table (rows 26 to 30).

The release run (``release_2_0``) gave SIGNOFF PASS for the lane (28
passed) and the top (29 passed) with the lock check included, and 9 of the
project's own steps passed, 0 failed. The figures are listed below, each
with its run record.

==============================================  ========================  =================================  =====================
Figure                                          Limit                     Revision 2.0                       Run record
==============================================  ========================  =================================  =====================
Results per 1,000 cycles (workload)             at least 800              992                                ``release_2_0``
Latency to the result bank (cycles)             at most 46                44                                 ``release_2_0``
Setup slack, every mode, SS (ns)                at least 0                +0.092 lane, 0.000 top             ``release_2_0``
Setup at flip-flops, macros, outputs, SS (ns)   at least 0                +0.033 top                         ``release_2_0``
Hold slack, every mode, FF (ns)                 at least 0                +0.009 lane, +0.008 top            ``release_2_0``
Flat setup at SS, hold at FF (ps)               at least 0                0.0, +7.6                          ``release_2_0``
Static drop, lane and top                       at most 0.4%, 2.0%        0.33%, 1.80%                       ``release_2_0``
Power at the workload, lane and unit (mW)       --                        31.45, 259.3                       ``release_2_0``
Logic share, lane and top own (mW)              --                        7.52, 7.67                         ``power_2_0``
SLVT share                                      at most 25%               0.5% lane, 16.8% top               ``release_2_0``
Lane utilization, routed                        52% at the floorplan      55.5%                              ``release_2_0``
Lane outline (um)                               2:1, at most 10,010 um2   70.74 x 141.48, 10,008 um2         ``release_2_0``
Free M6 over a lane for the top                 at least 1/3              36.3%                              ``lane_route_2``
Channels between lanes (um)                     at most 12                9.61                               ``top_route_3``
Scan chain spread                               at most 1%                0.1% lane, 0.1% top                ``release_2_0``
Longest scan connection (um)                    at most 40                33.5 lane, 26.3 top                ``release_2_0``
Spare modules, reach to each kind               within 25 um              18 lane, 42 top, 19.0 and 16.9 um  ``spares_layout_1``
Lane clock insertion, flat (ns)                 under 0.25                0.187                              ``release_2_0``
Instances as placed, lane and top own           about 25,000, 12,000      30,305, 24,681                     ``release_2_0``
Unit instances as placed                        about 212,000             267,121                            ``release_2_0``
Line and branch coverage                        at least 90%              100%                               ``release_2_0``
Mutants caught, all and control                 85%, 70%                  100%, 95% top, 96.7%, 95% lane     ``release_2_0``
==============================================  ========================  =================================  =====================

6 Release 2.1
=============

Release 2.1 is commit ``292f1e1``. It makes the writeback stall counter
``WB_STALLS`` read-clear on the routed top of revision 2.0, in metal only
(specification, section 15). Six spare gates of the top (two AO22, two
NOR2, two NAND2) are rewired by pins, 26 nets are routed again on M2 to
M4, and no cell is added, removed, moved or resized. The masks that change
are M1 to M4 and V1 to V3. ``ID`` reads revision 0x0003 and IDCODE
0x3000_1001. In that commit rtl/ and tb/ are those of revision 2.0, and
the patches in eco/ make the release's RTL and bench. The lane is not
touched.

The release also contains the mask comparison with its reject cases, the
layout check of spares in use with its reject case, the patched bench with
both planted faults caught, and the hand-off tables and views of the metal
top. Review rows 27 and 29 are closed, and rows 31 to 45 are the faults
that this work and a review of it found.

Release 2.1 is rebuilt from its own commit, whose ``make signoff`` builds
revision 2.0 and the metal change on it. Its release run
(``release_2_1``) gave SIGNOFF PASS for the lane (28 passed), the 2.0 top
(29 passed) and the metal top (31 passed) with the lock check included,
and 13 of the project's own steps passed, 0 failed. Its layouts equal the
working ones of ``metal_change_1`` byte for byte. The top is the metal top
and the lane is that of revision 2.0. The figures equal those of revision
2.0 (section 5), except that hold at FF at the top is +0.009 ns and six
spare gates of the top are in use. The commits after ``292f1e1`` change
only records and documents.

7 Revision 3.0
==============

Revision 3.0 is commit ``d046947``. It has release 2.1's function with
IDCODE 0x4000_1001, and lays out both levels again with clock gates to cut
the power at the workload to half (specification, section 16). Every
bank's read and write clocks, and every register group that loads on an
enable, stand behind clock gates with ``scan_en`` as test enable, 137 in a
lane and 34 in the top. The dividers write each quotient digit at its own
position, and the lane's clock leaves are sized to the clock-pin slew
limit. The review of the plan is in the review table (rows 46 to 56).

The release run (``release_3_0``) gave SIGNOFF PASS for the lane (28
passed) and the top (30 passed) with the lock check included, and 15 of
the project's own steps passed, 0 failed. Its layouts equal the working
ones byte for byte. The release adds the project's steps for the logic
power, the setup and hold floors and the unit's instance ceiling, each
with its reject case. Revision 2.0's power is recorded by role and unit in
``power_2_0``.

The power at the workload is listed below, from ``release_3_0`` and, for
revision 2.0, from ``power_2_0``. The logic share is ``power_mw`` less
``macro_power_mw``. Both levels pass the target of -10% and the stretch of
-15%.

=================================  ==============  ==============  ======
Figure (mW)                        Revision 2.0    Revision 3.0    Change
=================================  ==============  ==============  ======
Lane ``power_mw``                  31.453          15.775
Top ``power_mw`` (the unit)        259.299         127.978
Lane logic share                   7.524           4.555           -39%
Top own cells, logic share         7.673           1.775           -77%
=================================  ==============  ==============  ======

Idle power is read on a window of the bench's ``regport`` run that ``make
check-idle-window`` proves free of elements in flight, with its reject
case. On the layouts of ``d046947`` the unit draws 83.160 mW idle, a lane
10.266 mW and the top's own cells 1.033 mW (``power_idle_3_0``, from
``make power-idle``). On the same window revision 2.0 drew 223.243 mW, a
lane 26.998 mW (``power_idle_2_0``, from ``make power-idle-base`` at
``e2081ae``). Revision 3.0 therefore saves 62.7% when idle, and the unit's
idle logic share falls from 32.02 to 8.07 mW.

The commits from ``d046947`` to ``bcd6274`` change no RTL, constraint or
layout script. They add records, the idle window check and ``make
power-idle``, name the lane's views in the top's stage inputs, extend two
of the project's own checks (flat timing's named hold classes, and the
top's pins over the lanes through the ports' buffers), and read revision
2.0's idle power from a clone of its commit (``make power-idle-base``).
The layouts they build equal the release's, and ``make signoff`` of
``adf1fb2`` on them ended with both SIGNOFF PASS verdicts and "signoff: 15
passed, 0 failed" (``power_idle_3_0``, ``checks_3_0``).

Revision 3.1, not signed off
============================

Revision 3.1 lays out both levels again with a lockup latch at every change
of clock branch, the writeback entries' gates split by lane slice, and hold
guards set by class (specification, section 17). Its IDCODE reads
0x5000_1001. Revision 3.0's layouts were measured first
(``measure_3_0``). The candidate run of ``fea14e7`` (``release_3_1``) gave
SIGNOFF PASS for the lane and SIGNOFF FAIL for the top on its clock check.

The run of ``16f8075`` (``release_3_1_2``) adds the register port's reset
mask, which keeps a request left on the ``reg_clk`` side from power-up or
from a cut-off request from reaching the core (Interface Description,
section 6.2), and bench cases for it and for two mutants that had been
taken as invisible at the ports. Both levels gave SIGNOFF PASS. The top's
hold cells fell from 4,275 in revision 3.0 to 644, its SLVT cells from 1,223
to 919 and its own instances from 28,539 to 26,378. Flat timing and the
setup-floor step miss the floor of +30 ps on operand paths into the lanes
(+15.7 and +25.3 ps), so that run is not signed off as a whole.

Release 3.1 is the run of ``5227f9e`` (``release_3_1_3``). The shared
operand fields now reach the lanes over fixed repeater chains, and the
routed threshold recovery treats the grant's cone like every other cell
(specification, section 9.6). Both levels gave SIGNOFF PASS and all 19 of
the project's steps passed: flat setup +39.9 ps, the top's setup floor
+32.4 ps, 25,999 own instances, 520 hold cells and 745 SLVT cells at the
top. The entry latches' borrowing and the top's own power (2.160 mW
against 1.95 mW) stay open in tb/pending and the README.

