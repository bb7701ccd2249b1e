.. ===========================================================================
.. spares_layout_1.rst -- revision 2.0 layouts with spare cells
.. ===========================================================================

=================================
Spare Cells in Both Levels, Run 1
=================================

1 Runs
======

Revision 2.0 was laid out from commit ``5aca14a`` onwards, with the RTL of
release 1.2 folded in and the spare modules of flow/spares.tcl in both
levels (specification, section 14). The lane reached GDS at the first
attempt and passed a whole sign-off. The top took six layouts. The first
three stopped in checks of the flow's own (sections 2 and 3), the fourth
was signed off whole and failed the crossings check (section 5), and the
fifth broke the SLVT limit in the layout check (section 6). The sixth is
the top of release 2.0 (``release_2_0``), whose run rebuilt both levels
byte for byte equal to the working layouts.

.. image:: spares_layout_1_lane.png
   :width: 200

The routed lane with its 18 spare modules in blue. The picture of the top
with its 42 modules is ``spares_layout_1.png``.

2 Top Stitch
============

The first top stopped in the stitch stage::

    Error: top_stitch.tcl, 224 stitch: chain 1 descends through 3 items

Each spare flop then took the clock of its nearest register. The west
column's only scan flops are 47 ``reg_clk`` and 57 ``clk`` registers at
its north end (y from 118 to 143 um), so 11 of the column's 12 spare flops
took ``reg_clk`` and joined the register port's flops. Only 58 ``clk``
items were left in the column, which the stitch deals half to the climbs
and half to the descents, and a descent needs four. The stitch now gives
the descents two thirds of the column's ``clk`` items when there are fewer
than 64. The register port's flops join the climbs, so the climbs keep
enough.

The second top stopped at the same stage::

    Error: top_stitch.tcl, 394 stitch: no flop can bridge 30.5 um from spare_38_flop (register) to {u_regs_port.reg_rdata\[28\]$_DFFE_PP_} (register)

The ``reg_clk`` spare flops stood alone in the empty middle of the column,
up to 60 um from the register port's flops, and no flop of their clock
could be moved between them. A spare flop now takes the clock of its
nearest register only when that register lies within 15 um, and ``clk``
otherwise. One spare flop of the top takes ``reg_clk``, beside the register
port's flops, and the others take ``clk``. The stitch also leaves spare
flops in their modules when it fills gaps.

3 Scan Link After Repair
========================

The third top stitched with a longest link of 26.6 um and stopped in the
clock tree stage::

    scan: chain 6: 41.9 um from spare_28_flop to u_wb_buffer.entry\[2\]\[445\]$_DFFE_PP_
    Error: top_cts.tcl, 127 scan: 1 chain faults, see build/900/vdiv_top/reports/4_cts_scan_chains.rpt

The writeback buffer's flop stood 22.4 um from the spare flop after the
stitch and 41.9 um after the tree stage, 20 um further west. Legalization
had moved no cell more than 0.6 um. Setup repair moved 109 cells off the
supply rails that sag most, and this flop was one of them. Releases 1.1 and
1.2 had the same moves (276 cells in release 1.2's tree stage), which
happened to stretch no link past the limit. The tree and global-route
stages now hold every scan flop and lockup latch in place while repair
runs, and release them for detailed placement. The fourth top then kept
its longest link at 26.2 um from the stitch to the final database.

4 Lane Operand Hold
===================

Flat timing gave +1.6 ps (release 1.1, ``flat_timing_900_1``) and +0.9 ps
(release 1.2, shift at FF, ``release_1_2``) into lane 7's input registers
on the operand feed-through, against +3.0 ps in release 1.0.1. The path
runs from a top port such as ``opnd_divisor[491]`` through one top buffer
and the lane's hold cells into ``u_lane7/beat_divisor[43]``. The top counts
the port budget from its registers' mean clock arrival, lane 7 at the east
end of the trunk is clocked after that mean, and the top's own sign-off,
which reads the lane's timing view, gave +6.4 ps where flat timing gave
+1.6 ps. The lane's flow constraints now pad the operand inputs for 10 ps
more hold than sign-off asks, which the lane's hold repair meets with its
own cells. The release run's flat timing gives +7.9 ps on this class in
func and shift at FF, and its thinnest hold is now the top's own issue port
register (+7.6 ps flat, +8.2 ps in the top's sign-off).

5 Lane Lockup Latch on reg_clk
==============================

The fourth top was signed off whole and failed one check::

    FAIL  crossings    12 of 13 items passed, 292 s
            fail qualified/u_regs_port.req_addr: scan_chain4_lane_lockup takes u_regs_port.req_addr with no select, enable or clock gate that follows from a listed synchroniser out of reg_clk

Chain 4's climb ended on a ``reg_clk`` flop of the register port, which
then fed lane 0's lockup latch on ``clk`` directly. A flop's scan input
passes its scan multiplexer, but a latch has none, so the path is an
unsynchronized crossing. The stitch had put a ``clk`` flop last, and its
gap filling then took that flop out as a donor, since the link from the
``reg_clk`` flop to the latch was short enough. The stitch now ends each
climb on its highest ``clk`` flop and takes no flop out of a link that ends
at a latch of another clock, and the chain check of every stage stops on a
latch that takes the chain from another clock. The check stopped the
stitch of the next top on exactly this link before the stitch was mended::

    scan: chain 4: latch scan_chain4_lane_lockup on clk takes u_regs_port.req_addr\[1\]$_DFFE_PP_ on reg_clk

All other 28 checks of that top passed, 44 of 44 clock items among them.

6 SLVT Share
============

The fifth top, stitched with that fix, came out with 28.2% SLVT cells
against the limit of 25%, where the fourth had 15.1%. The tree stage's
setup repair had swapped 4,836 cells to another threshold against 3,345,
from the same initial miss of -237 ps. Barring SLVT in the tree stage only
moved the swaps to the global-route stage (26.9%). A recovery step now
follows the global-route stage's setup repair: 1,828 of its 6,281 SLVT
cells kept 80 ps of setup slack or more, and went back to LVT. A second
setup repair with LVT cells alone ended the stage's repair at -4.8 ps
against its 20 ps guard, where the first had ended at -8.6 ps, and the
final share is 16.8%. The repair's power
recovery mode was tried first and changed nothing, since the stage still
had failing ends.

7 Figures
=========

The figures of the layouts that release 2.0 ships are listed below
against those of release 1.2, whose lane is release 1.1's and whose top is
the ECO top. Slack is sign-off's, in the functional mode unless another is
named, from the working runs of the lane (the same layout as the release)
and the release run (``release_2_0``); the layouts of the working runs and
of the release run are equal byte for byte. Utilization at the floorplan is
the placed cell area after global placement, with the spares, over the core.

=========================================  ================  ================
Figure                                     Release 1.2       Release 2.0
=========================================  ================  ================
Lane setup, SS                             +104.4 ps         +91.7 ps
Lane setup, FF                             +148.3 ps         +140.2 ps
Lane hold, SS                              +21.8 ps          +24.8 ps
Lane hold, FF, every mode                  +8.6 ps           +8.6 ps
Top setup, SS (scan entry latches borrow)  0.000 ns          0.000 ns
Top setup at flip-flops, macros, outputs   +55.1 ps          +32.8 ps
Top setup, FF                              +82.1 ps          +93.3 ps
Top hold, SS                               +22.3 ps          +20.8 ps
Top hold, FF, every mode                   +7.0 ps           +8.2 ps
Flat setup, SS                             0.0 ps            0.0 ps
Flat hold, FF, func and shift              +2.7, +0.9 ps     +7.6, +7.6 ps
Flat hold, FF, operand feed-through        +2.7, +0.9 ps     +7.9, +7.9 ps
Lane utilization, floorplan and routed     53.0%, 55.1%      53.3%, 55.5%
Top utilization, floorplan and routed      75.1%, 75.4%      75.1%, 75.6%
Lane instances (spares among them)         30,008            30,305 (252)
Top instances, own (spares among them)     24,425            24,681 (588)
Unit instances                             264,489           267,121
Lane chains, longest link                  696 to 697,       698 to 699,
                                           33.5 um           33.5 um
Top chains, spread, longest link           6,095 to 6,112,   6,120 to 6,129,
                                           0.3%, 26.7 um     0.1%, 26.3 um
Static drop, lane and top                  0.34%, 1.80%      0.33%, 1.80%
Power at the workload, lane and top        31.4, 258.8 mW    31.5, 259.3 mW
SLVT share, lane and top                   0.4%, 12.6%       0.5%, 16.8%
Spare modules, lane and top                --                18, 42
Largest distance to a spare of a kind      --                19.0 um (lane),
                                                             16.9 um (top)
=========================================  ================  ================

The lane's setup margin fell by 12.7 ps. Its limiting path is still the
recurrence's carry register into the final stage, and the utilization rose
by 0.3 points at the floorplan and 0.4 routed, for the 252 spare cells and
the operand inputs' hold cells. At the top the grant ``wb_gnt`` into the
writeback buffer keeps the least margin, +32.8 ps against +55.1 ps. Its
path now holds two LVT gates of high fanout (a NOR2x1 that drives 10 loads
in 41.5 ps and an AND2x4 that drives 16 in 49.0 ps, in the flow's final
report), which the LVT-only repair of the global-route stage leaves and the
routed repair, which stops at its guard of 20 ps, does not revisit. That
reading of the path was not tested by a further layout.
