.. ===========================================================================
.. release_3_0.rst -- revision 3.0, power recovery
.. ===========================================================================

================
Release 3.0 Run
================

1 Run
=====

Revision 3.0 is commit ``d046947``. It lays out both levels again at 900
MHz with release 2.1's function, IDCODE 0x4000_1001, and clock gates for
power (specification, section 16). The repository was cloned afresh at that
commit into a folder beside the locked limits, with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there. ``make
handoff-views`` then built the views in the same clone.

The run took 92 minutes on 15 cores, and its last line was "signoff: 15
passed, 0 failed". ``make handoff-views`` delivered 36 files. The final DEF
files of both levels equal those of the working runs (``power_work_3_0``,
runs 5 and 10) byte for byte.

2 Verdicts
==========

The verdicts of the two configurations and the last line of the run
were::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    SIGNOFF PASS vdiv_top-900: 30 passed; not applicable: frozen,
    antenna, rebuilt, record

    signoff: 15 passed, 0 failed

3 Power
=======

The figures at the workload, at the typical corner and 1.111 ns, are listed
below against revision 2.0 (``power_2_0``).

=========================  ============  ============  ============  ============
Figure (mW)                Lane 2.0      Lane 3.0      Top 2.0       Top 3.0
=========================  ============  ============  ============  ============
``power_mw``               31.453        15.775        259.299       127.978
internal                   19.537        4.449         5.658         0.992
switching                  2.490         1.900         1.926         0.725
leakage                    0.426         0.427         0.089         0.057
clock                      1.617         1.025         2.248         0.761
sequential                 4.172         1.838         4.877         0.476
combinational              1.735         1.692         0.548         0.538
``macro_power_mw``         23.930        11.220        251.627       126.203
Logic share                7.524         4.555         7.673         1.775
=========================  ============  ============  ============  ============

Against the targets computed from revision 2.0 as read (``power_2_0``,
section 3), the lane's logic share falls by 39.5% (bound 6.771 mW, stretch
6.395 mW) and the top's own cells by 76.9% (bound 6.905 mW, stretch 6.522
mW), and both meet the stretch. The unit's logic share is 8 x 4.555 + 1.775
= 38.22 mW against 67.86 mW, bound 61.07 mW. The lane meets its goal of
29.2 mW on ``power_mw``. ``make check-power`` printed::

    vdiv_lane-900: power_mw 15.775 less macro_power_mw 11.220 is 4.555 mW, bound 6.771 mW
    PASS vdiv_lane-900: logic power within its bound
    vdiv_top-900: power_mw 127.978 less macro_power_mw 126.203 is 1.775 mW, bound 6.905 mW
    PASS vdiv_top-900: logic power within its bound

The lane's power by cell role is listed below. The banks' clock gates take
the macros' Liberty power from 14.93 to 2.22 mW.

::

    ====================================  ============  ============
    Group                                 2.0 (mW)      3.0 (mW)    
    ====================================  ============  ============
    macros (Liberty view)                 14.930        2.220       
    flip-flops                            4.168         1.831       
    clock tree                            1.528         0.828       
    logic gates                           1.173         1.169       
    repair and port buffers               0.514         0.459       
    clock gates                           0.088         0.197       
    hold buffers                          0.048         0.064       
    latches                               0.004         0.006       
    ====================================  ============  ============

The lane's power by unit is listed below.

::

    ====================================  ============  ============
    Group                                 2.0 (mW)      3.0 (mW)    
    ====================================  ============  ============
    banks and collars                     15.167        2.248       
    divider recurrence                    2.723         2.039       
    clock tree                            1.528         0.828       
    completion and drain                  0.638         0.109       
    descriptor queue                      0.538         0.027       
    repair and port buffers               0.514         0.459       
    divider final stage                   0.381         0.355       
    dispatch                              0.234         0.103       
    lane input registers                  0.197         0.161       
    divider setup                         0.191         0.201       
    writeback arbiter                     0.098         0.026       
    divider control                       0.095         0.093       
    hold buffers                          0.048         0.064       
    other logic                           0.045         0.029       
    BIST inputs                           0.032         0.006       
    spare modules                         0.021         0.021       
    scan lockup latches                   0.004         0.008       
    ====================================  ============  ============

The top's own power by cell role and by unit is listed below.

::

    ====================================  ============  ============
    Group                                 2.0 (mW)      3.0 (mW)    
    ====================================  ============  ============
    flip-flops                            4.835         0.439       
    clock tree                            2.248         0.745       
    repair and port buffers               0.322         0.345       
    logic gates                           0.209         0.140       
    latches                               0.042         0.037       
    hold buffers                          0.017         0.052       
    clock gates                           --            0.015       
    ====================================  ============  ============

::

    ====================================  ============  ============
    Group                                 2.0 (mW)      3.0 (mW)    
    ====================================  ============  ============
    writeback buffer                      3.899         0.340       
    clock tree                            2.248         0.745       
    issue queue                           0.446         0.054       
    repair and port buffers               0.325         0.349       
    BIST controller                       0.251         0.008       
    register port                         0.204         0.025       
    completion and drain                  0.188         0.107       
    spare modules                         0.048         0.046       
    scan lockup latches                   0.042         0.037       
    hold buffers                          0.018         0.059       
    TAP                                   0.005         0.005       
    ====================================  ============  ============

4 Changes
=========

Each change was judged at the run named, and its gain is listed below.
The records of those runs are in ``power_work_3_0``.

=====================================  ======  ==============================================
Change                                 Run     Gain at that run
=====================================  ======  ==============================================
Clock leaves at the 60 ps slew limit   1       Lane clock tree 1.528 to 1.340 mW
Power recovery by sizing               2       0.001 mW; dropped
Hold select on the beat words          3       None at the workload, setup +41.7 ps; dropped
Bank clock gates                       4       Banks' Liberty power 14.930 to 2.221 mW
Lane register gates (67 groups)        4       Lane logic share 7.375 to 5.429 mW
Quotient in place, Q and QM by         5       Q and QM 0.821 to 0.119 mW; lane logic share
groups, final fraction gated                   5.429 to 4.555 mW
Top register gates (34)                6       Top own cells 7.673 to 1.821 mW
Strip scan order by gate               7       Top hold cells 4,557 to 2,532
Setup guard 50 ps, hold guard 12 ps,   9, 10   Grant +14.7 to +37.8 ps, hold +4.4 to +5.4 ps
lane-fed registers padded                      at the top and in flat timing
=====================================  ======  ==============================================

5 Floors
========

The floors of revision 3.0 are listed below. Setup is at SS and hold at
FF. ``make check-setup-floor`` read the sign-off timing tables of func,
capture and bist, which agree.

=========================================  ================  ================  ======
Floor                                      Revision 2.0      Revision 3.0      Bound
=========================================  ================  ================  ======
Lane setup, flip-flops                     +91.7 ps          +96.1 ps          +30
Lane setup, macros                         --                +169.0 ps         +30
Lane setup, outputs                        --                +103.0 ps         +30
Lane setup, worst clock-gate enable        --                +137.6 ps         +30
Top setup, flip-flops (``wb_gnt``)         +32.8 ps          +37.8 ps          +30
Top setup, outputs                         --                +101.1 ps         +30
Top setup, worst clock-gate enable         --                +120.4 ps         +30
Flat setup, flip-flops to gate enables     --                +30.4 ps          +30
Lane hold, top hold                        +8.6, +8.2 ps     +6.9, +5.4 ps     +5
Flat hold                                  +7.6 ps           +5.4 ps           +5
Flat hold, lane boundary                   +7.9 ps           +16.0 ps          --
Flat hold, issue-port registers            +7.6 ps           +6.9 ps or more   --
SLVT share, lane and top                   0.5%, 16.8%       0.3%, 4.7%        2.0
Drop, lane and top                         0.33%, 1.80%      0.24%, 0.90%      split
Chain spread, lane and top                 0.1%, 0.1%        0.1%, 0.1%        1%
Longest scan link, lane and top            33.5, 26.3 um     35.8, 26.5 um     40 um
Results per 1,000 cycles, latency          992, 44           992, 44           same
=========================================  ================  ================  ======

The bounds of SLVT and drop are revision 2.0's share and the split of 0.4%
and 2.0%. The worst path across a lane boundary at FF is the operand
feed-through into lane 6 (+16.0 ps), so the feed-through into ``u_lane7``
has at least that, and the issue-port registers are not among the ten worst
hold paths of the flat run, whose tenth has +6.9 ps.

The worst clock-gating check of each mode at SS is the drain's advance gate
at the top (+120.4 ps in func, capture and bist) and a divider's second
final gate in the lane (+137.6 ps). The grant ``wb_gnt`` went from +32.8
ps in revision 2.0 to +14.7 ps on the first gated top and +37.8 ps once the
top's repairs closed setup to 50 ps. ``make check-setup-floor`` printed
the lines below in func; capture and bist give the same, and the endpoint
names are shortened.

::

    PASS  vdiv_lane-900 func flip-flop        +96.1 ps  g_divider[2].u_divider.u_final.out_result[62]
    PASS  vdiv_lane-900 func macro           +169.0 ps  u_result_collar.u_bank.u_macro/wdata_in[41]
    PASS  vdiv_lane-900 func output          +103.0 ps  scan_out[3]
    PASS  vdiv_lane-900 func gate enable     +137.6 ps  g_divider[3].u_divider.u_final.u_second_gate.u_gate/ENA
    PASS  vdiv_top-900 func flip-flop        +37.8 ps  u_wb_buffer.g_entry[1].word[489]$_DFFE_PP_/D from wb_gnt
    PASS  vdiv_top-900 func output          +101.1 ps  wb_be[61]
    PASS  vdiv_top-900 func gate enable     +120.4 ps  u_drain.u_advance_gate.u_gate/ENA

Flat timing gave the table below.

::

    Flat timing, slack and clock figures in ps
    mode     corner     setup reg-setup      hold   x-setup    x-hold      skew  lane-ins  verdict
    ----------------------------------------------------------------------------------------------
    func     SS           0.0      30.4      17.1      56.6      48.2      40.0     184.4  PASS
    func     FF          66.5     140.0       5.4     213.7      16.0      29.7     110.0  PASS
    shift    SS         941.6     941.6      17.1    4660.7      48.2      40.0     184.4  PASS
    shift    FF        1025.1    1025.1       5.4    4798.8      16.0      29.7     110.0  PASS
    capture  SS           0.0      30.4      17.1      56.6      48.2      40.0     184.4  PASS
    capture  FF          66.5     140.0       5.4     213.7      16.0      29.7     110.0  PASS
    bist     SS           0.0      30.4      17.1      56.6      48.2      40.0     184.4  PASS
    bist     FF          66.5     140.0       5.4     213.7      16.0      29.7     110.0  PASS
    8 sessions, 0 failures

6 Instances
===========

The unit's instances as placed are listed below by class, from the layout
check (``unit.instance_ceiling``).

=============  ==============  ==============
Class          Revision 2.0    Revision 3.0
=============  ==============  ==============
Logic          227,225         212,222
Hold           19,289          25,163
Clock          2,936           2,705
Clock gates    224             1,130
Spares         2,604           2,604
Taps           14,843          14,843
Unit           267,121         258,667
=============  ==============  ==============

The ceiling is 269,792. A lane has 28,766 instances and the top 28,539.

7 Sign-off Excerpts
===================

Lines of the top's run are listed below.

::

    PASS  slack        84 of 84 items passed, 211 s
    PASS  power        5 of 5 items passed, 384 s
            note: each vdiv_lane counts with the 15.78 mW of its own run
    PASS  ir           2 of 2 items passed, 558 s
    PASS  clocks       44 of 44 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 1988 s
            note: survivor 12 (all): rtl/vdiv_lane.v:147: u_lane1.bist_address_q[4] inverted
            note: survivor 103 (control): rtl/vdiv_bist.v:251: bit 1 of a constant inverted
            in 'restore_count <= 3'd0;'
            note: survivor 106 (control): rtl/vdiv_lane_complete.v:138:
            'retire_info[9:7] == index' inverted, in the logic of
            u_lane6.u_complete.g_bitmap[6].retire_here
    PASS  drc          3 of 3 items passed, 2363 s
            note: the deck ran on 235 of the die's 1173 windows; --seed draws others
            note: 272429 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  faults       2 of 2 items passed, 67 s

Lines of the lane's run are listed below.

::

    PASS  mutants      2 of 2 items passed, 751 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/vdiv_lane.v:84: beat_valid stuck at 1
            note: survivor 97 (control): rtl/vdiv_collar.v:64: u_dividend_collar.bist_read
            stuck at 1
            note: 11129 markers lie in 11 rules that stock blocks break too, and are not judged

The top's mutants are 29 of 30 and 18 of 20, and the lane's 29 of 30 and 19
of 20 with the lane testbench, 27 and 17 by the top's bench alone. Survivor
106 came with the completion bitmap's gates: a slot decode inverted in one
lane lets that lane report a group complete early, which the top cannot
see, since it drains a group only when every lane has passed it. The lane
bench catches the same fault in the lane alone. Survivors 12 and 10 change
no port value that the specification defines (a BIST address bit inverted
on every write and read alike, and a beat valid that the tag and group
compare makes redundant), and 97 and 103 stand as in revision 2.0's runs.

8 Layout
========

The top with its 34 clock gates in red is ``release_3_0_top.png``, and the
lane with its 137 gates ``release_3_0_lane.png``.

.. image:: release_3_0_top.png
   :width: 600

.. image:: release_3_0_lane.png
   :width: 200

9 Not Checked Here
==================

* Idle power, with no element in flight, was not measured in this run. It
  was read afterwards on the same layouts, from configurations of its own
  (``power_idle_3_0``).
* DRC is judged on the command's sample of 235 of the top's 1,173 windows,
  and 272,429 markers of rules that stock blocks break too are not judged
  (11,129 in the lane).
* No simulation starts from a random power-up state, so that a gate enable
  without its reset would show. Every enable of a group that resets holds
  its reset by reading of the RTL (design review, row 52).
* ``make check-floorplan-top`` is not part of this run. On these layouts it
  misses ``top.cells`` (19,547 cells without taps at placement, under the
  raised plan's 25% band) and ``top.pins_over_lanes``, which it misses on
  revision 2.0's layouts too.
* The final top's first whole sign-off is this run. The working runs of its
  layout covered slack, power and drop, and flat timing at FF in func
  (``power_work_3_0``, run 10).
