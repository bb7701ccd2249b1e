.. ===========================================================================
.. grade900_layout_1.rst -- first layout of the 900 MHz grade
.. ===========================================================================

==================================
900 MHz Grade, First Layout
==================================

1 Run
=====

Both levels were synthesized and laid out at 1.111 ns with
``make layout GRADE=900``, from the RTL and flow of release 1.0 with two
changes of the grade's own: the period from constraints/grade.tcl in every
constraint, and a lane floorplan that takes the outline of release 1.0 as
given. The study of release 1.0 (``grade900_study``) had found the three
failing classes within 31 ps and every other class with a margin, so no
change to the clock trees, the bounds or the RTL was made first.

Two faults of the flow showed in this run and were mended before the final
layout below. The runs since are on the mended flow.

* The lane's final chain check found chain 7 broken after 131 flops and 20
  flops on no chain. Setup repair had put an inverter pair on a scan flop's
  output and moved the next flop's scan input behind it, and the check
  followed only buffers. It now follows inverters and fails on an odd
  count on any link, which make check-scan-rejects shows on a damaged
  database.
* Sign-off's electrical check failed on ``lane_id[2:0]``, whose port
  buffers setup repair had removed. The clock-tree stage now buffers any
  bare port again after repair. At 800 MHz no buffer is removed, and the
  lane of GRADE=800 rebuilds to the DEF of release 1.0 byte for byte, as
  does the top.

2 Results
=========

The grade's layouts are compared below with those of release 1.0. Slack is
the flow's own, at SS for setup and FF for hold in the functional mode.

=================================  ==============  ==============
Figure                             800 MHz         900 MHz
=================================  ==============  ==============
Lane cells after synthesis         25,097          25,209
Lane utilization, routed           54.3%           54.7%
Lane SLVT share                    0.6%            0.4%
Lane setup, flow                   +0.127 ns       +0.088 ns
Lane hold, flow                    +0.007 ns       +0.008 ns
Lane instances as placed           29,982          30,008
Top SLVT share                     11.2%           12.5%
Top setup, flow, functional        +0.014 ns       0.000 ns
Top hold, flow                     +0.010 ns       +0.010 ns
Top instances as placed            24,865          24,025
Free M6 over a lane, placed        36.3%           36.3%
Channels between lanes             9.612 um        9.612 um
Lane scan chains, longest link     34.1 um         33.5 um
Top scan chains, longest link      26.1 um         26.7 um
Chain spread, lane and top         0.1%, 0.1%      0.1%, 0.1%
=================================  ==============  ==============

The top's figures are those of its final layout, built on the lane's views
after the lane's port buffers were restored. The free M6 share is that of
the lane's floorplan check after global
placement (``make check-floorplan-lane``), the chain figures those of the
layout check (``make check-layout-top``, and ``tests/check_layout.py`` on
the lane's DEF), and the channel that of the top's floorplan report.

The top's zero is the scan entry latches, which borrow as in the study.
After them come the scan exit latches into ``scan_out`` (+47.4 ps), and
``wb_gnt`` no longer appears among the fifty worst groups of the top's
final report. On the top built before the lane's port buffers were
restored, the worst flop endpoints were ``issue_vl`` into the issue stage
(+26.9 ps) and an operand bit into lane 7 (+39.6 ps). The lane closes with the grade's
own synthesis: the final stage and the recurrence exit, which missed by
12 and 1 ps on the layout of release 1.0, are now mapped for 1.111 ns.

The outline, pins and bumps are those of release 1.0, and the pin orders
and BIST map generated from the two grades' layouts are equal. The chain
orders differ and are kept per grade in handoff/900.

3 Not Checked Here
==================

This record gives the flow's timing. Sign-off's figures of the same layouts
are in the grade's sign-off records, and flat timing at 1.111 ns in
``flat_timing_900_1``.
