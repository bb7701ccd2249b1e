.. ===========================================================================
.. power_idle_2_0.rst -- idle power of revision 2.0, the base of 3.0's saving
.. ===========================================================================

=====================
Idle Power, Run 2.0
=====================

1 Run
=====

Revision 3.0's idle power was read on one window of the bench's ``regport``
run (``power_idle_3_0``), and revision 2.0's was not measured, so the idle
saving was unknown. ``make power-idle-base``, added in commit ``e2081ae``
and run from it, reads revision 2.0's idle power on the same window with
the same configurations:

* It clones revision 2.0's commit ``3dda369`` into the build folder and
  builds that commit's layouts with that commit's own Makefile. The
  rebuilt top DEF has the SHA-256 ``c8fc9830...``, which release 2.1's
  change stage checks as release 2.0's top (``eco/start_def.sha256`` of
  ``292f1e1``). No hash of release 2.0's lane DEF was recorded; the top,
  which is built on the lane's abstract and timing views, equals its
  release.
* It runs that commit's RTL and bench with ``tests/idle_monitor.sv`` bound
  beside them, at 1.111 ns, and the window holds no element in flight::

      idle_monitor: reset released at 34.472 ns
      idle_monitor: first valid at 1026.932 ns (issue 0, operand 1, writeback 0, wake-up 0)
      idle_monitor: window 200.000 to 1000.000 ns, 719 clock edges, 0 with a valid
      idle_monitor: PASS, no element in flight in the window

  Up to the start of its traffic, the ``regport`` run of revision 2.0's
  bench makes the same register accesses as revision 3.0's (the two
  ``test_regport`` tasks differ only after ``start_traffic``), and the
  reset's release and the first operand beat fall at the same times.
* It writes each level's idle configuration with ``flow/idle_config.py``
  from that commit's ``signoff/vdiv_lane.toml`` and ``vdiv_top.toml``, runs
  the sign-off command with ``--only power`` on each, and splits the
  results with ``flow/power_breakdown.py``, as ``make power-idle`` does for
  revision 3.0.

The lane's run printed::

    PASS  power        3 of 3 items passed, 450 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 200 to 1000 ns of the run's 4274.02
    figures: power_mw=26.998

and the top's, which charged each lane at 26.998 mW::

    PASS  power        5 of 5 items passed, 102 s
            note: activity is counted from 200 to 1000 ns of the run's 4274.02
            note: the power of vdiv_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=223.24

The recipe's power steps were then shared with ``make power-idle`` in one
canned recipe, in the commit that adds this paragraph, and both targets
ran again from it with the same figures: 26.998 and 223.24 mW here, and
10.266 and 83.16 mW for revision 3.0.

The run of revision 2.0's bench is shorter (4,274 ns against 4,959 ns),
since release 2.1's bench patch added tests after the traffic; the window
lies before them.

2 Figures
=========

Idle power of revision 2.0 beside revision 3.0's (``power_idle_3_0``), in
mW, at the typical corner, on 200 to 1,000 ns:

=========================  ============  ============  ============  ============
Figure (mW)                Lane 2.0      Lane 3.0      Top 2.0       Top 3.0
=========================  ============  ============  ============  ============
``power_mw``               26.998        10.266        223.243       83.160
internal                   16.821        0.481         5.551         0.560
switching                  0.744         0.351         1.609         0.405
leakage                    0.433         0.434         0.103         0.067
clock                      1.089         0.565         2.248         0.697
sequential                 1.979         0.289         4.920         0.279
combinational              0.027         0.025         0.096         0.056
``macro_power_mw``         23.903        9.387         215.980       82.127
Logic share                3.095         0.879         7.263         1.033
=========================  ============  ============  ============  ============

When idle the unit draws 83.160 mW in revision 3.0 against 223.243 mW in
revision 2.0 (-62.7%), and a lane 10.266 against 26.998 mW (-62.0%). The
unit's idle logic share is 8 x 0.879 + 1.033 = 8.065 mW against 8 x 3.095
+ 7.263 = 32.023 mW (-74.8%): the lane's falls by 71.6% and the top's own
cells by 85.8%.

Most of the saving is in the banks. Of the lane's 2.0 idle power, 9.000 mW
are the fixed power that the limits add to its three banks and 14.903 mW
the banks' Liberty power, most of it clock-pin power, since their clocks
ran in every cycle. Revision 3.0 gates those clocks, and the banks'
Liberty power when idle is 0.387 mW.

3 Where the Idle Power Went in Revision 2.0
===========================================

``make power-idle-base`` writes ``build/900/power/base_idle_vdiv_lane.rpt``
and ``base_idle_vdiv_top.rpt``. The lane's 17.998 mW of instances were:

======================================  =========  ========  ======
Group                                   Instances  mW        Share
======================================  =========  ========  ======
banks and collars                       858        15.129    84.1%
clock tree                              339        1.062     5.9%
completion and drain                    2,451      0.620     3.4%
descriptor queue                        1,451      0.544     3.0%
lane input registers                    170        0.194     1.1%
dispatch                                744        0.185     1.0%
all other units                         --         0.264     1.5%
======================================  =========  ========  ======

The top's 7.263 mW of own cells were the writeback buffer's flip-flops
(3.761 mW, 51.8%), the clock tree (2.248 mW, 30.9%), the issue queue
(0.454 mW), the BIST controller (0.251 mW), the register port (0.205 mW)
and the completion and drain (0.186 mW). Revision 3.0 puts the register
groups of each of these units behind clock gates.

4 Not Checked Here
==================

* The window is one of the bench's runs, with register traffic, as in
  ``power_idle_3_0``. A unit with a quiet register port, or with
  ``CTRL.enable`` cleared for the whole window, is not measured at either
  revision.
* The 9 mW that the limits add to a lane's banks are counted at both
  revisions, whatever the banks do.
* Glitch power is left out, as in every power run of the project.
* Only the power check ran on these configurations; revision 2.0's
  layouts were not signed off again here (``release_2_0`` holds their
  sign-off).
