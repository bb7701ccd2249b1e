.. ===========================================================================
.. power_work_3_0.rst -- working runs of revision 3.0's power changes
.. ===========================================================================

==========================
Revision 3.0 Working Runs
==========================

1 Runs
======

Each change of revision 3.0 was judged at the earliest run that shows it,
against the record of revision 2.0 (``power_2_0``). Power is the sign-off
command's figure at the workload, at the typical corner and 1.111 ns, split
by ``flow/power_breakdown.py``. A layout-only run gives timing and instance
counts from the flow's reports. The runs are listed below in the order in
which they were made.

====  ======================================  =======  ===========================================
Run   Change                                  Level    Judged by
====  ======================================  =======  ===========================================
1     Clock leaves at the 60 ps slew limit    lane     sign-off power, clocks, slack
2     Power recovery on the global routes     lane     sign-off power, slack
3     Hold select on the beat words           lane     layout
4     Bank clock gates and lane register      lane     whole sign-off
      gates
5     Quotient written in place, Q and QM     lane     whole sign-off
      gated by groups
6     Top register gates, one gate an entry   top      whole sign-off
7     Strip scan order by clock gate          top      layout
8     Three attempts on the top's hold cells  top      layout
9     Setup guard 40 ps                       top      whole sign-off, flat timing
10    Setup guard 50 ps, hold guard 12 ps,    top      sign-off slack, flat timing at FF
      lane-fed registers padded
====  ======================================  =======  ===========================================

2 Lane
======

Run 1 rebuilt revision 2.0's lane with the clock tree's leaves sized to
sign-off's clock-pin slew limit of 60 ps and up to 40 registers a leaf. The
builder had aimed at 36 ps and built 320 leaf buffers; it built 230. The
clock tree fell from 1.528 to 1.340 mW and ``power_mw`` from 31.453 to 31.304
mW. Setup fell from +91.7 to +80.6 ps and hold at FF from +8.6 to +7.3 ps, and
the clock-pin slew check passed. The change was kept.

Run 2 added ``repair_timing -recover_power`` with 45 ps kept after the
global route's setup repair. It rebuilt 84 cones for 0.1% of area and moved
``power_mw`` by 0.001 mW, so it was dropped.

Run 3 made the operand beat words hold while ``opnd_valid`` is low, by a
select, since that valid comes straight from a top port and no gate enable
may. Every operand port then needed a buffer (128 a lane), the inputs' hold
padding came onto the select's path, and setup fell to +41.7 ps at
``beat_dividend``. The locked bench holds the bus between beats, so the
select saves nothing at the workload. It was taken out again, and the beat
words still take the bus in every cycle.

Run 4 gated each bank's read and write clocks by its own enables, with
the gates in the bank buffers' place and sized to ICGx4, and put 67 more
register groups of the lane behind gates. Run 5 wrote each quotient digit
at its own pair of Q and QM, clocked Q and QM by eight groups, and gated the
final stage's fraction by the remainder. The figures are listed below.

==========================  ==========  ==========  ==========  ==========
Lane figure (mW)            power_2_0   Run 1       Run 4       Run 5
==========================  ==========  ==========  ==========  ==========
``power_mw``                31.453      31.304      16.650      15.775
``macro_power_mw``          23.930      23.930      11.221      11.220
Logic share                 7.524       7.375       5.429       4.555
Banks, Liberty view         14.930      14.930      2.221       2.220
Flip-flops                  4.168       4.212       2.605       1.831
Clock tree                  1.528       1.340       0.967       0.828
Q and QM registers          0.821       --          0.821       0.119
Clock gates (count)         28          28          101         137
==========================  ==========  ==========  ==========  ==========

Run 5's lane passed every check of its sign-off but ``record``, whose rows
are revision 2.0's: setup +96.1 ps, hold at FF +6.9 ps, drop 0.24%,
mutants 29 of 30 and 19 of 20, 28,766 instances as placed.

3 Top
=====

Run 6 laid out the top with a clock gate on each writeback entry and on
the other enable-loaded groups (34 gates). The top's own cells fell from
7.673 to 1.821 mW. Two faults came with it. The grant ``wb_gnt`` read +14.7
ps at SS, under the floor of +30 ps, and shift hold padded the scan links
between the entries' gated trees with 4,557 delay cells, against 633 in
revision 2.0, for 28,710 top instances. The top's tree builder hangs each
entry's gate near the root and grows a deep tree below it (path depth 7 to
14), so neighbouring flops of two entries are clocked tens of ps apart.

Run 7 crossed the strip in bins of 6 um with the flops of one gate together
in each bin. The hold cells fell to 2,532 and the top to 27,141 instances.

Run 8 made three attempts to bring the hold cells back further, none kept:

* A gate for each entry and lane slice in the RTL (54 gates), so that each
  gate drives a small tree. Its placement left one scan chain's climb up
  the west column with a gap of 55.1 um that no flop could bridge, and the
  stitch stopped.
* The same split made by the flow, copying each entry's gate once a lane
  slice before the tree is built: 2,027 hold cells at the routed repair,
  27,898 top instances.
* Copies of each gate for every 24 registers, each driving them as a leaf:
  still 1,311 hold cells at global routing.

Run 9 closed the top's setup to 40 ps. At sign-off the grant read +38.2 ps
and the top's own cells 1.778 mW, every check passed but ``levels`` and
``record`` (whose rows are revision 2.0's), and flat timing read +30.3 ps at
the grant. Hold at FF read +4.4 ps at sign-off and in flat timing on the
scan links between the gated entries, and flat timing read +4.5 ps from
lane 2's ``cmpl_ptr`` into ``u_drain.cmpl_q``, both under the floor of +5
ps.

Run 10 closed setup to 50 ps and hold to 12 ps, and gave the 1,231
registers that take a lane output 6 ps more hold uncertainty in the routed
repair. A hold guard of 16 ps had cost 6,140 hold cells (30,396 top
instances) and was not kept. The top then read hold +5.4 ps and the grant
+37.8 ps at sign-off, and flat timing read hold +5.4 ps in ``func`` at FF,
with 28,539 top instances. This is the layout of the release run
(``release_3_0``).
