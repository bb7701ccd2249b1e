.. ===========================================================================
.. lane_place_1.rst -- first placement of the lane from its RTL
.. ===========================================================================

=========================
Lane Placement, First Run
=========================

1 Run
=====

The lane was synthesized from its RTL and taken through the layout flow up
to legal placement (``make lane-place lane-views lane-picture``). The netlist
held 25,719 cells, of which 5,573 were flops, 28 clock gates, 8 lockup
latches and the three ``fakeregfile_128x64`` banks. Every flop was a
``DFFHQNx1`` and became an ``SDFHx1`` in the scan stage. The chains are not
stitched yet, so each scan flop feeds its own ``QN`` back to ``SI``.

The flow was optimized against ``constraints/vdiv_lane_flow.sdc`` and timed
against ``constraints/vdiv_lane_func.sdc``, at SS (0.63 V, 100 C) with the
LVT and SLVT libraries, 5 % OCV, 35 ps of setup uncertainty, the macro's
10 % derate and the platform's wire values. Clocks are ideal, since no clock
tree has been built.

.. figure:: lane_place_1.png
   :width: 40 %

   The placed lane. The dividend, divisor and result banks stand in a
   column on the west edge, mirrored so that their pins face east.

2 Results
=========

The figures of the run are listed below, beside the plan's first guess.

======================================  ===============  ===============
Figure                                  Plan             This run
======================================  ===============  ===============
Outline (um)                            62 x 124         71.01 x 142.02
Core (um)                               not planned      68.85 x 139.86
Cell area as scanned (um2)              not planned      4,107
Utilization, cells, taps and macros     52 %             52.8 %
Instances as placed                     25,000           28,265
Taps and end caps                       not planned      1,562
SLVT instances                          at most 25 %     0
M6 tracks in the lane's straps          at most 12 %     10.9 %
Worst setup slack, SS func (ns)         at least -0.062  +0.074
Total negative slack (ns)               0                0
Slew, capacitance, fanout violations    0                0
======================================  ===============  ===============

The outline follows from the synthesized area at 52 %, and is 15 % wider
and taller than the plan's guess because the netlist holds more cell area
than the plan assumed. Timing-driven global placement added 2.4 % of cell
area in buffers and sizing, which raised utilization from the 52 % aimed at
to 52.8 %.

3 Worst Paths
=============

The worst endpoints at SS in the functional mode are listed below.

=============================================================  ==========
Endpoint                                                        Slack (ns)
=============================================================  ==========
``scan_out[1]`` (and the other seven scan outputs)              +0.074
``g_divider[1].u_divider.u_final.first_fraction[46]``           +0.078
``g_divider[1].u_divider.u_final.first_fraction[45]``           +0.085
``g_chain[7].u_lockup.u_latch/D``                               +0.105
=============================================================  ==========

The scan outputs come from the lockup latches ``g_chain[k].u_lockup`` in
``vdiv_lane``. Each latch opens at the falling edge (625 ps) and reaches its
pin 66 ps later, against the 450 ps output budget::

    625.000  clock clk (fall edge)
    690.878  g_chain[1].u_lockup.u_latch/Q (DLLx2_ASAP7_75t_L)
    765.000  data required time
     73.569  slack (MET)

The worst register path runs in the divider's final stage. In
``vdiv_div_final``, ``residual = residual_sum + residual_carry`` is a
68-bit addition of the recurrence's carry-save residual, registered in
``first_fraction``. Synthesis built it as a ripple of ``FAx1`` cells, 17 of
which stand in series on this path at about 40 ps each::

       0.0  u_recur.residual_carry[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     399.6  _35945_/CON (FAx1_ASAP7_75t_L)
    1074.4  _35983_/CON (FAx1_ASAP7_75t_L)
    1105.9  u_final.first_fraction[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      78.3  slack (MET)

The path meets the target with 78 ps to spare before the clock tree. The
tree's skew, hold repair on the scan links and routing will take part of
that, so a parallel-prefix form of this adder in ``vdiv_div_final`` is the
first change to make if the margin runs out. The radix-4 recurrence itself
is not among the worst 500 endpoints.

An earlier run of the same flow on a previous RTL (outline 71.28 x 142.56 um,
utilization 52.8 %) had its worst path at +0.051 ns from ``lane_id[0]``, an
input that enters the lane without a register and carries a 450 ps budget,
through a carry chain in ``vdiv_lane_desc`` into
``u_desc.written_groups[7]``. The RTL used here computes part of that sum
ahead into ``u_desc.entry_partial``, whose worst endpoint has +0.122 ns.

4 Checks
========

Every stage of the run passed its own checks: the queries of the SDC all
matched, ``check_setup`` found no unconstrained endpoint, missing port delay
or unclocked register, the banks were fixed inside the core and apart, every
supply pin was on its net, and ``check_power_grid`` found VDD and VSS in
one piece. ``check_placement`` was clean after legalization.

The sign-off command's early run on the globally placed DEF of the earlier
run passed the lock, the taps, ``constrained`` and ``exceptions``. Its
``sdc`` check failed on the scan ports in the shift mode, whose delays are
written as 0.45 ns against 30 % of the 10 ns shift period::

    fail input_delay/shift: scan_in[0], scan_in[1], scan_in[2] and 5 more:
         [0, 0.45] ns as written at SS (min at most 0, max at least 3)

5 Not Checked
=============

The following were not run: clock tree synthesis, hold at FF, routing and
extraction, the shift, capture and BIST modes, and static IR drop. The
slack above rests on placement wire estimates, ideal clocks and the macro's
typical-only view, and is an estimate.
