.. ===========================================================================
.. grade900_study.rst -- release 1.0 layouts timed at 1.111 ns
.. ===========================================================================

====================================
900 MHz Grade, Study of Release 1.0
====================================

1 Run
=====

The final layouts of release 1.0 were timed with ``clk`` at 1.111 ns, the
900 MHz grade's period, in every mode, each level alone and flat, before
any change was made for the grade. The constraints were those of release 1.0
with the two values that follow the core period changed: ``clk_period`` in
the func, capture and bist files of both levels, and the crossing and reset
bounds of one core cycle in ``constraints/vdiv_top.sdc``. These are the
values that ``constraints/grade.tcl`` now sets for GRADE=900. Shift stays at
10 ns, ``reg_clk`` at 5 ns and ``tck`` at 20 ns, and the port budgets keep
their absolute figures.

Each level alone was timed in the installed timer on the database that
sign-off writes from the final DEF, with sign-off's own SS and FF
extraction of the release runs (``signoff_lane_3``, ``signoff_top_2``), the
top reading the lane's Liberty views. Flat timing ran
``tests/flat_timing.tcl`` unchanged, on the netlists and parasitics that
``make flat-timing`` reads, with the changed constraints. Hold at FF and
setup in shift equal those of the release runs, which shows that the
sessions match sign-off's. The TT corner was not timed, and sign-off itself
was not run on these layouts.

2 Results
=========

Setup at SS misses in func, capture and bist, which time the same paths.
Setup at FF and every shift session pass, and hold is unchanged. The worst
slack of each session is listed below in ps.

=============  ===============  ===============  ===============  ===============
Level          Setup, SS        Failing ends     Hold, FF         Shift setup, SS
=============  ===============  ===============  ===============  ===============
Lane alone     -12.0            13               +7.0             +1884.0
Top alone      -26.1            1                +5.3             +941.7
Flat           -30.9            106              +3.0             +941.7
=============  ===============  ===============  ===============  ===============

The paths are grouped by class below, with the worst slack in ps and the
number of failing endpoints in func at SS. The flat counts are eight times
the lane's, since the lanes are identical.

=====================================  ============  ============  ============
Class                                  Lane alone    Top alone     Flat
=====================================  ============  ============  ============
Final stage (quotient and remainder)   -12.0 / 7     --            -12.0 / 56
Recurrence into the final stage        -1.1 / 6      --            -1.1 / 48
Recurrence loop                        over +150     --            over +150
Divider setup                          +11.7         --            +11.7
``wb_gnt`` into the writeback buffer   --            -26.1 / 1     -30.9 / 2
Scan entry latches (``scan_in``)       --            borrows       borrows
                                                     9 to 13       14 to 18
Scan exit latches to ``scan_out``      +106.8        +103.5        met
Operand feed-through and crossing      --            +27.7         +20.2
Other top-to-lane crossings            --            +72.6         +72.2
Writeback and wake-up outputs          --            +82.2         +87.0
Issue port                             --            +40.4         +35.6
``reg_clk`` and ``tck`` crossings      --            +368.9        +368.9
=====================================  ============  ============  ============

The worst path of each failing class:

* Final stage. ``u_final.second_result[3]`` to ``u_final.out_result[61]`` in
  divider 1, -12.0 ps: 1,039 ps of cells in 26 arcs, a ripple of wide AND
  gates, 3 ps of wire. The launch is clocked through the stage's clock gate,
  34 ps later than the capture in the lane alone.
* Recurrence into the final stage. ``u_recur.residual_carry[0]`` to
  ``u_final.first_operand[4]`` in divider 3, -1.1 ps: 1,037 ps of cells in
  32 arcs and 13 ps of wire, with a skew of -23 ps.
* Grant. ``wb_gnt`` to ``u_wb_buffer.entry[3][223]``, -26.1 ps alone and
  -30.9 ps flat: 436 ps of cells in 13 arcs after the 560 ps budget,
  including two hold cells (61 and 79 ps) and six buffers in a fan-out of
  12 to 20 each.
* Scan entry. The entry latches meet by borrowing: the 333 ps budget (30%
  of the period), an input buffer of 56 ps and a hold cell of 80 ps, into a
  latch that opens at the falling edge. The paths out of the latches have no
  failing endpoint.

The wake-up outputs, the TAP output and the register-port crossings keep
their margins (``tdo`` +1775.7 ps).

3 Drop at the 900 MHz Power
===========================

The power of the release runs was split into leakage, held fixed, and the
dynamic part, scaled by 1.25/1.111. The banks' assumed 3 mW each were
counted as dynamic. Since the static solution is linear in the currents and
99.8% of the power is dynamic, the drop scales with the total power.

==========  ============  ============  ===========  ===========  =======
Level       Power, 800    Power, 900    Drop, 800    Drop, 900    Limit
==========  ============  ============  ===========  ===========  =======
Lane        28.99 mW      32.57 mW      0.288%       0.324%       0.4%
Top         238.58 mW     268.00 mW     1.656%       1.861%       2.0%
==========  ============  ============  ===========  ===========  =======

Both estimates lie within the new limits. The power and the drop were not
solved again here.

4 Plan
======

Each class and its fix are given in the specification, section 12.3. The
layouts of release 1.0 miss by 12 ps in the lane and 31 ps flat, in three
classes, and every other class keeps a margin. The first step is therefore
the grade's own synthesis and layout at 1.111 ns, with the period in every
constraint, before any change to the clock trees, bounds or RTL. The runs
that follow are ``grade900_layout_1`` and the grade's sign-off runs.
