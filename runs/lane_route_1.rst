.. ===========================================================================
.. lane_route_1.rst -- lane stitched, clocked, routed and streamed
.. ===========================================================================

=====================
Lane Route, First Run
=====================

1 Run
=====

The lane was taken from global placement to GDS and views by ``make lane``
(stages ``lane-stitch``, ``lane-place``, ``lane-cts``, ``lane-route``,
``lane-final``, ``lane-timing``, ``lane-gds`` and ``lane-views``). Timing
repair loads SS and FF together and works on the flow constraints, in which
``scan_en`` and ``test_mode`` are free, so the shift links get hold repair at
the functional period. The sign-off command then ran its ``slack``,
``electrical`` and ``clocks`` checks on the routed DEF.

.. figure:: lane_route_1.png
   :width: 40 %

   The routed lane, with M1, M2, M5 and M6 hidden.

2 Scan Chains
=============

The 5,573 scan flops form 8 chains of 696 and 697 flops. Each chain takes a
U-shaped ring of the core, down the west side, across the south and up the
east side, so that it starts below its ``scan_in`` port and ends at its
lockup latch below ``scan_out``. The west side of the rings is taken at the
banks' east edge, since links across a bank measured up to 42 um in the
first ordering. The longest link is now the one from ``scan_in[7]`` to the
first flop of the innermost ring. The summary of the final trace reads as
below.

::

   scan flops               5573
   flops on chains          5573
   chain lengths            697 697 697 697 697 696 696 696
   longest link             34.2 um
   link limit               40.0 um
   scan wire, Manhattan     8541 um

The order as routed is in ``build/vdiv_lane/reports/scan_chains.rpt``. The
trace stopped the flow on a copy with one flop's SI moved to a distant flop
(21 faults) and on the good layout with the limit set to 30 um.

3 Causes and Fixes
==================

The router found no access to any of the 630 bank pins. The floorplan had
snapped the banks to the row grid alone, which left their M4 pins between
M4 tracks. Each bank is now moved down row by row until its pins lie on the
tracks, which put the banks 1.9 to 5.7 um lower.

Hanging the bank clock pins straight on the nearest register leaf loaded
that leaf with 50 fF, which slowed its 35 registers by about 35 ps and
raised its slew to 63 ps at FF. Each bank now has a buffer of its own on
the net that feeds the leaf's parent. It takes the clock with the earliest
registers, which leaves less of the banks' 50 ps input hold to pad.

Hold repair at FF with a 20 ps margin inserted one buffer on nearly every
scan link (about 4,900). With the delay cells freed for hold repair and a
margin of 10 ps at the tree and again on the global routes, 2,271 hold
cells were inserted, and the extracted hold slack at FF is 4 ps.

The first sign-off run failed ``electrical`` on 11 ports without a buffer:
``lane_id[2:0]``, which reach logic, and ``scan_out[7:0]``, which come
straight from the lockup latches. The clock tree stage now buffers each
port whose net meets a cell other than a buffer, an inverter or a flop.
The M6 straps under the band's routing blockage gave the router's check 12
shorts. The blockage is taken out of the final database once the check has
found no other marker, and the abstract still leaves the band free.

4 Results
=========

The figures of the placed and the routed lane are listed below. Timing is
from the flow's own extraction. Setup is at SS and hold at FF, each in the
mode's own constraints.

=====================================  ===============  ===============
Figure                                 lane_place_2     lane_route_1
=====================================  ===============  ===============
Outline (um)                           70.74 x 141.48   70.74 x 141.48
Utilization                            52.8%            54.4%
Cells and macros (no fill or taps)     26,058           28,552
Instances with fill and taps           27,614           69,469
SLVT cells                             0                114 (0.4%)
Setup WNS / TNS, func (ns)             +0.096 / 0       +0.109 / 0
Setup WNS / TNS, shift (ns)            --               +1.862 / 0
Setup WNS / TNS, capture (ns)          --               +0.109 / 0
Setup WNS / TNS, bist (ns)             --               +0.109 / 0
Hold WNS / TNS, each mode (ns)         --               +0.004 / 0
Clock insertion, SS (ps)               --               205 to 226
Clock skew, tree (ps)                  --               21
Global route overflow                  --               0
Router rule violations                 --               0
Hold cells                             --               2,271
=====================================  ===============  ===============

The first global routes overflowed on 1,032 gcell edges, and the overflow
was gone after four extra iterations. The tightest area, at the
south-east corner of the dividend bank, is at 94% of what the detailed router can fill. The busiest
layers are M3 and M4, at 33% and 34%.

Sign-off read the figures below on the final layout. Its ``slack``,
``electrical`` and ``clocks`` checks passed in all four modes at SS, TT and
FF. The run before the port buffers differed by at most 1.5 ps.

=====================================  ===============
Sign-off figure                        Final layout
=====================================  ===============
Setup slack, SS (ns)                   +0.115
Hold slack, FF (ns)                    +0.004
Clock latency, SS (ns)                 0.190
Clock skew (ns)                        0.023
Port skew (ns)                         0.011
Clock slew (ps)                        30.5
=====================================  ===============

The worst setup path is still the 68-bit residual addition of the final
stage (``g_divider[1].u_divider.u_final.first_fraction[46]``), and the worst
hold ends are the operand inputs, which feed their beat registers with no
logic between (``opnd_divisor[41]`` to ``beat_divisor[41]``).

5 Not Checked
=============

The GDS was not run through DRC or LVS, and the bank cells in it are empty,
since the platform has no layout for the register file. Placement, grid,
routing, power and IR drop were not run in sign-off. The shift mode's own
hold report leaves out the registers behind clock gates, whose test enable
is held at 1 there, but sign-off timed them. The typical and fast timing
models were written but not read back by the top. The chain order was not
checked by a shift simulation.
