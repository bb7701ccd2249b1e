.. ===========================================================================
.. power_idle_3_0.rst -- idle power of revision 3.0
.. ===========================================================================

======================
Idle Power, Run 3.0
======================

1 Run
=====

Revision 3.0's power was first read at the workload only, and idle power
was listed as unmeasured (``release_3_0``, section 9). This run reads it on
a window of an existing bench run that holds no element in flight, from a
sign-off configuration of its own for each level, and changes neither the
bench nor the design.

The layouts are those of the release commit ``d046947``: they were built
again with ``make lane top`` from a commit whose RTL, constraints, flow and
tool files equal that commit's (``git diff d046947`` shows only records,
documents and ``tb/pending``), and ``make check-handoff`` found their pin
orders, chain orders, BIST map and spare table equal to the committed
``handoff/900``. ``make power-idle`` then ran both levels' power checks;
its figures are those below. Its own call of the layout redid the top from
the clock tree on, since the stage's input list had missed the lane's views
when it was first read (mended in the Makefile since), and gave the same
final DEF byte for byte (SHA-256 ``a9b66036...``; the lane's is
``efd71372...``).

2 The Window
============

The bench's ``regport`` run checks the register port after reset with no
traffic, and only then starts traffic. An element enters the unit only by
an issue or an operand beat, and leaves it only by a writeback or a
wake-up, so a window after reset in which none of those four valids is
high on any clock edge holds no element in flight. ``make
check-idle-window`` runs the RTL with ``tests/idle_monitor.sv`` bound into
``vdiv_top`` beside the unchanged bench, at the grade's 1.111 ns, and
printed::

    idle_monitor: reset released at 34.472 ns
    idle_monitor: first valid at 1026.932 ns (issue 0, operand 1, writeback 0, wake-up 0)
    BENCH PASS
    idle_monitor: window 200.000 to 1000.000 ns, 719 clock edges, 0 with a valid
    idle_monitor: PASS, no element in flight in the window

The window is 200 to 1,000 ns, 720 cycles that start 150 ns after the
reset's release and end 27 ns before the first operand beat. Register
reads and writes on ``reg_clk`` go on inside it, with ``CTRL.enable``
cleared and set again, so the figure is that of an enabled unit that is
polled and has no work. ``make check-idle-window-rejects`` takes a window
to 1,100 ns, which reaches into the traffic, and is refused::

    idle_monitor: window 200.000 to 1100.000 ns, 809 clock edges, 58 with a valid
    PASS: a window to 1100 ns, into the traffic, is refused

3 Configurations
================

``flow/idle_config.py`` writes ``build/900/idle/vdiv_lane_idle.toml`` and
``vdiv_top_idle.toml`` from the levels' own configurations. Each differs
only in its name, in ``[power]`` (``workload = "test=regport"``,
``from_ns = 200``, ``to_ns = 1000``), and at the top in the hardened lane's
report and power. The command charges a hardened block at its own run's
power only where that run is whole: a first top run with the lane's idle
report alone charged the lanes nothing (``macro_power_mw`` 0.000, "the
power of vdiv_lane is only what Liberty and power.macro_mw state"), so the
top's configuration sets ``macro_mw.vdiv_lane`` to the lane's idle
``power_mw``. Each configuration runs with ``--only power``; no other check
is judged on it.

The lane's run printed::

    PASS  power        3 of 3 items passed, 770 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 200 to 1000 ns of the run's 4959.01
    figures: power_mw=10.266

and the top's::

    PASS  power        5 of 5 items passed, 234 s
            note: activity is counted from 200 to 1000 ns of the run's 4959.01
            note: the power of vdiv_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=83.16

Both runs annotated 100% of the pins (115,970 in the lane, 91,191 at the
top), at the typical corner, with ``clk`` at 1.112 ns against the 1.111 ns
that the mode signs off.

4 Figures
=========

Idle power beside the workload's (``release_3_0``, section 3), in mW:

=========================  ============  ============  ============  ============
Figure (mW)                Lane work     Lane idle     Top work      Top idle
=========================  ============  ============  ============  ============
``power_mw``               15.775        10.266        127.978       83.160
internal                   4.449         0.481         0.992         0.560
switching                  1.900         0.351         0.725         0.405
leakage                    0.427         0.434         0.057         0.067
clock                      1.025         0.565         0.761         0.697
sequential                 1.838         0.289         0.476         0.279
combinational              1.692         0.025         0.538         0.056
``macro_power_mw``         11.220        9.387         126.203       82.127
Logic share                4.555         0.879         1.775         1.033
=========================  ============  ============  ============  ============

The unit draws 83.160 mW when idle (the top's run, with eight lanes at
10.266 mW), against 127.978 mW at the workload. Its logic share when idle
is 8 x 0.879 + 1.033 = 8.065 mW, against 38.22 mW.

Of a lane's idle 10.266 mW, 9.000 mW are the 3.0 mW that the locked limits
add to each bank (``macro_mw.fakeregfile_128x64``), whatever its activity,
and 0.387 mW the banks' Liberty power, most of it leakage now that their
clocks are gated. The idle figure is therefore bounded from below by the
fixed 72 mW of the unit's 24 banks; a bank model with an activity-dependent
power would give a smaller figure, which this run cannot show.

5 Where the Idle Power Goes
===========================

``make power-idle`` splits each run by cell role and unit with
``flow/power_breakdown.py`` (``build/900/power/idle_vdiv_lane.rpt`` and
``idle_vdiv_top.rpt``). In the lane the 1.266 mW of its instances are:

======================================  =========  ========  ======
Group                                   Instances  mW        Share
======================================  =========  ========  ======
clock tree                              287        0.491     38.7%
banks and collars                       302        0.399     31.5%
lane input registers                    172        0.161     12.7%
divider control                         212        0.059     4.7%
completion and drain                    1,925      0.034     2.7%
all other units                         --         0.122     9.6%
======================================  =========  ========  ======

The lane's input registers are the operand beat words, which take the bus
in every cycle (README, open list), and the clock tree runs to them and to
the registers that load without an enable. At the top, the clock tree
takes 0.684 of 1.033 mW (66.3%), and the drain's completion bitmap
``u_drain.cmpl_q`` 0.072 mW, the largest register group.

6 Not Checked Here
==================

* The window is one of the bench's runs, with register traffic. An idle
  unit with its register port quiet, or with ``CTRL.enable`` cleared for
  the whole window, is not measured.
* Idle power of revision 2.0 is not measured, so this run gives no
  idle saving.
* Glitch power is left out, as in every power run of the project.
