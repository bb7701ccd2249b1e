.. ===========================================================================
.. measure_3_0.rst -- clock structure of revision 3.0
.. ===========================================================================

===============================
Clock Structure of Revision 3.0
===============================

1 Run
=====

Revision 3.0's layouts were measured before any change, to show how its
clock gates split the tree and what that does to the scan chains and to the
hold cells. Commit ``d046947`` was cloned into the build folder, and its
own Makefile ran ``make lane top`` there. No stage ran again, because the clone's build folder had been copied
from the working build, whose final DEFs equal release 3.0's byte for byte
(SHA-256 ``efd71372...`` for the lane and ``a9b66036...`` for the top). The
parasitics read are the sign-off parasitics of the ``make signoff`` run of
``checks_3_0`` on the same layouts.

The project's own scripts then read the final layouts, at the commits
listed below.

====================================  ========  ====================================================
Script                                Commit    Measure
====================================  ========  ====================================================
``tests/check_scan_branches.tcl``     bb52bc5   Scan links across clock branches at FF, both levels
``flow/report_clock_branches.tcl``    0610af0   Clock arrival by branch at FF and SS, both levels
``flow/report_hold_cells.tcl``        dc8385b   The top's hold cells by class
``flow/report_latch_timing.tcl``      0ef98ac   Latch borrowing at SS in each mode, top
``flow/report_top_cells.py``          1a66a97   The top's SLVT cells and instances by class
====================================  ========  ====================================================

The scan and clock scripts ran once on each level directly, and again
through the recipes of ``make check-scan-branches``, ``make
check-scan-branches-rejects`` and ``make clock-branches`` pointed at the
clone. The two sets of reports differ only in their run times. The top's
measures ran through the recipes of ``make top-measures`` and ``make
check-measure-rejects``. The scan and clock scripts read the shift
constraints, the latch script each mode's own, and the hold script the
top's flow constraints.

2 Hold Cells of the Top
=======================

The top holds 4,210 hold buffers from repair, with 5 ``reg_clk_delay`` and
41 ``crossing_delay`` cells that the script counts apart. A buffer that
serves paths of several classes is counted once, in the first class of the
table that it reaches. The classes were:

======================================  =======  =======
Class, in order of precedence           Cells    Mixed
======================================  =======  =======
Paths from a lane output                438      436
Paths into a lane input                 315      2
Scan links between clock branches       2,058    38
Scan links inside one clock branch      996      0
Functional paths inside the top         403      0
Without a start or an end               0        0
All hold buffers                        4,210    476
======================================  =======  =======

Scan links take 3,054 of the 4,210, and two thirds of those lie between
clock branches. The 476 mixed buffers are almost all on paths from lane
outputs, where a buffer also serves the ``wb_gnt`` port or a scan flop.
The functional class holds the 24 buffers between the ``scan_in`` ports
and the chains' entry latches (section 6).

The scan links between branches concentrate on the writeback buffer, whose
six entries each have a gate of their own. The largest pairs, by launching
and capturing branch (a buffer counts under each of its pairs), were:

======  ============================================  ============================================
Cells   Launching branch                              Capturing branch
======  ============================================  ============================================
213     ``u_wb_buffer.g_entry[4].u_gate.u_gate``      ``u_wb_buffer.g_entry[5].u_gate.u_gate``
201     ``u_wb_buffer.g_entry[1].u_gate.u_gate``      ``u_wb_buffer.g_entry[2].u_gate.u_gate``
193     ``u_wb_buffer.g_entry[3].u_gate.u_gate``      ``u_wb_buffer.g_entry[4].u_gate.u_gate``
173     ``u_wb_buffer.g_entry[2].u_gate.u_gate``      ``u_wb_buffer.g_entry[3].u_gate.u_gate``
148     ``u_wb_buffer.g_entry[0].u_gate.u_gate``      ``u_wb_buffer.g_entry[1].u_gate.u_gate``
63      ``clk``                                       ``u_bist.u_run_gate.u_gate``
61      ``u_wb_buffer.g_entry[1].u_gate.u_gate``      ``u_wb_buffer.g_entry[0].u_gate.u_gate``
61      ``u_wb_buffer.g_entry[5].u_gate.u_gate``      ``clk``
58      ``u_wb_buffer.g_entry[5].u_gate.u_gate``      ``u_bist.u_run_gate.u_gate``
56      ``u_wb_buffer.g_entry[2].u_gate.u_gate``      ``u_wb_buffer.g_entry[0].u_gate.u_gate``
======  ============================================  ============================================

The writeback buffer alone accounts for 2,235 buffers, on paths from its
registers to the scan inputs of its own registers.

3 Clock Arrival at the Top
==========================

Arrivals are the rising edges at the registers' clock pins in ps, midway
between early and late with every derate at 1.0. Depth counts the buffers
and inverters between a register and its gate, or its clock port where it
has no gate. The 34 gates at SS were::

    Made by flow/report_clock_branches.tcl from 6_final.odb, SS.spef and vdiv_top_shift.sdc

    branch                               clock    registers      min     mean      max   depth
    u_bist.u_run_gate.u_gate             clk            211    456.0    460.2    467.9     5-5
    u_drain.g_meta_gate[1].u_gate.u_gate clk             17    474.1    474.4    474.7     1-1
    u_drain.g_meta_gate[2].u_gate.u_gate clk             17    474.4    474.9    475.1     1-1
    u_drain.g_meta_gate[3].u_gate.u_gate clk             17    473.6    474.2    474.6     1-1
    u_drain.u_advance_gate.u_gate        clk             39    461.9    465.7    466.6     2-2
    u_issue.g_entry[0].u_gate.u_gate     clk             21    463.5    463.9    464.5     1-1
    u_issue.g_entry[10].u_gate.u_gate    clk             21    467.2    467.8    468.1     1-1
    u_issue.g_entry[11].u_gate.u_gate    clk             21    468.4    468.9    469.2     1-1
    u_issue.g_entry[12].u_gate.u_gate    clk             21    468.2    468.7    469.3     1-1
    u_issue.g_entry[13].u_gate.u_gate    clk             21    465.3    465.7    465.9     1-1
    u_issue.g_entry[14].u_gate.u_gate    clk             21    467.6    468.5    468.9     1-1
    u_issue.g_entry[15].u_gate.u_gate    clk             21    468.4    468.7    469.0     1-1
    u_issue.g_entry[1].u_gate.u_gate     clk             21    463.3    463.9    464.4     1-1
    u_issue.g_entry[2].u_gate.u_gate     clk             21    464.7    465.0    465.3     1-1
    u_issue.g_entry[3].u_gate.u_gate     clk             21    464.5    464.9    465.1     1-1
    u_issue.g_entry[4].u_gate.u_gate     clk             21    468.1    468.5    469.0     1-1
    u_issue.g_entry[5].u_gate.u_gate     clk             21    468.8    469.3    469.6     1-1
    u_issue.g_entry[6].u_gate.u_gate     clk             21    468.7    469.2    469.7     1-1
    u_issue.g_entry[7].u_gate.u_gate     clk             21    464.5    464.8    465.3     1-1
    u_issue.g_entry[8].u_gate.u_gate     clk             21    468.0    468.5    468.8     1-1
    u_issue.g_entry[9].u_gate.u_gate     clk             21    468.1    468.3    468.5     1-1
    u_issue.u_count_gate.u_gate          clk             25    468.5    470.7    471.8     2-2
    u_regs_core.u_dropped_gate.u_gate    clk             32    462.5    464.2    470.3     2-2
    u_regs_core.u_groups_gate.u_gate     clk             32    473.5    474.7    475.0     1-1
    u_regs_core.u_issued_gate.u_gate     clk             32    466.7    472.6    474.0     2-2
    u_regs_core.u_serve_gate.u_gate      clk             32    463.7    466.2    469.4     2-2
    u_regs_core.u_stall_gate.u_gate      clk             32    472.6    473.5    473.9     1-1
    u_regs_port.u_rdata_gate.u_gate      reg_clk         32    512.5    513.0    513.7     3-3
    u_wb_buffer.g_entry[0].u_gate.u_gate clk            586    451.4    455.9    461.8     5-5
    u_wb_buffer.g_entry[1].u_gate.u_gate clk            529    449.1    454.3    459.4     5-5
    u_wb_buffer.g_entry[2].u_gate.u_gate clk            529    447.8    455.0    460.4     5-5
    u_wb_buffer.g_entry[3].u_gate.u_gate clk            529    444.5    452.1    459.9     5-5
    u_wb_buffer.g_entry[4].u_gate.u_gate clk            529    444.6    451.9    458.3     5-5
    u_wb_buffer.g_entry[5].u_gate.u_gate clk            529    445.5    450.6    454.5     5-5

The same gates at FF were::

    Made by flow/report_clock_branches.tcl from 6_final.odb, FF.spef and vdiv_top_shift.sdc

    branch                               clock    registers      min     mean      max   depth
    u_bist.u_run_gate.u_gate             clk            211    288.3    291.5    299.0     5-5
    u_drain.g_meta_gate[1].u_gate.u_gate clk             17    297.3    297.7    298.0     1-1
    u_drain.g_meta_gate[2].u_gate.u_gate clk             17    297.2    297.7    298.0     1-1
    u_drain.g_meta_gate[3].u_gate.u_gate clk             17    296.4    297.2    297.6     1-1
    u_drain.u_advance_gate.u_gate        clk             39    283.9    287.5    288.6     2-2
    u_issue.g_entry[0].u_gate.u_gate     clk             21    286.7    287.1    287.8     1-1
    u_issue.g_entry[10].u_gate.u_gate    clk             21    288.7    289.4    289.7     1-1
    u_issue.g_entry[11].u_gate.u_gate    clk             21    290.1    290.6    291.0     1-1
    u_issue.g_entry[12].u_gate.u_gate    clk             21    289.8    290.4    291.0     1-1
    u_issue.g_entry[13].u_gate.u_gate    clk             21    287.8    288.2    288.4     1-1
    u_issue.g_entry[14].u_gate.u_gate    clk             21    289.3    290.3    290.7     1-1
    u_issue.g_entry[15].u_gate.u_gate    clk             21    289.8    290.2    290.5     1-1
    u_issue.g_entry[1].u_gate.u_gate     clk             21    286.6    287.2    287.7     1-1
    u_issue.g_entry[2].u_gate.u_gate     clk             21    287.7    288.1    288.4     1-1
    u_issue.g_entry[3].u_gate.u_gate     clk             21    287.6    288.0    288.3     1-1
    u_issue.g_entry[4].u_gate.u_gate     clk             21    289.6    290.1    290.6     1-1
    u_issue.g_entry[5].u_gate.u_gate     clk             21    290.1    290.6    290.9     1-1
    u_issue.g_entry[6].u_gate.u_gate     clk             21    290.3    290.8    291.2     1-1
    u_issue.g_entry[7].u_gate.u_gate     clk             21    287.3    287.6    288.1     1-1
    u_issue.g_entry[8].u_gate.u_gate     clk             21    288.9    289.4    289.8     1-1
    u_issue.g_entry[9].u_gate.u_gate     clk             21    289.1    289.4    289.6     1-1
    u_issue.u_count_gate.u_gate          clk             25    290.1    292.2    293.3     2-2
    u_regs_core.u_dropped_gate.u_gate    clk             32    286.5    287.6    290.9     2-2
    u_regs_core.u_groups_gate.u_gate     clk             32    294.1    295.5    295.8     1-1
    u_regs_core.u_issued_gate.u_gate     clk             32    290.7    293.3    294.0     2-2
    u_regs_core.u_serve_gate.u_gate      clk             32    287.6    289.6    292.0     2-2
    u_regs_core.u_stall_gate.u_gate      clk             32    294.0    295.1    295.5     1-1
    u_regs_port.u_rdata_gate.u_gate      reg_clk         32    281.8    282.8    283.6     3-3
    u_wb_buffer.g_entry[0].u_gate.u_gate clk            586    283.7    289.3    293.5     5-5
    u_wb_buffer.g_entry[1].u_gate.u_gate clk            529    282.7    287.3    291.6     5-5
    u_wb_buffer.g_entry[2].u_gate.u_gate clk            529    281.1    286.8    289.9     5-5
    u_wb_buffer.g_entry[3].u_gate.u_gate clk            529    281.9    284.4    288.4     5-5
    u_wb_buffer.g_entry[4].u_gate.u_gate clk            529    284.5    288.9    293.7     5-5
    u_wb_buffer.g_entry[5].u_gate.u_gate clk            529    284.1    288.4    292.3     5-5

Below each gate the tree is 1 to 5 cells deep. The issue queue's 16 entry
gates, the drain's three metadata gates and two of the register core's
gates reach their registers through one cell, and five more gates through
two. The writeback buffer's six entry gates and the BIST gate sit 5 cells
above their registers, and the register read data gate 3.

The ungated registers of the top are split at the lanes' top edge (y =
143.64 um) into the north strip and the west column. Their arrivals, in ps,
were:

================  =========  =====  =====  =====  =====  =====  =====  =====
Branch            Registers  Depth  SS     SS     SS     FF     FF     FF
                                    min    mean   max    min    mean   max
================  =========  =====  =====  =====  =====  =====  =====  =====
``clk`` north     172        11-14  445.6  457.7  475.1  278.4  287.0  297.5
``clk`` west      58         11-12  438.4  449.0  471.7  276.4  281.3  293.7
``reg_clk`` west  31         9-9    509.8  512.6  515.5  278.3  279.9  282.8
``tck`` west      76         5-6    150.3  151.0  153.1  87.7   88.5   89.9
================  =========  =====  =====  =====  =====  =====  =====  =====

A lane's row is the arrival at its ``clk`` pin plus its own registers'
insertion from that pin, as measured in the lane's layout at the same
corner (SS 163.8, 177.4 and 188.2 ps as minimum, mean and maximum, FF 97.0,
104.3 and 113.9 ps). Every lane holds 5,603 registers. The lanes' arrivals,
in ps, were:

===========  =====  =====  =====  =====  =====  =====  =====  =====
Lane         SS     SS     SS     SS     FF     FF     FF     FF
             pin    min    mean   max    pin    min    mean   max
===========  =====  =====  =====  =====  =====  =====  =====  =====
``u_lane0``  294.9  458.7  472.3  483.1  186.6  283.6  290.9  300.5
``u_lane1``  295.1  458.8  472.5  483.2  188.2  285.2  292.6  302.1
``u_lane2``  291.0  454.7  468.4  479.1  187.4  284.4  291.7  301.3
``u_lane3``  278.4  442.2  455.8  466.6  180.6  277.6  285.0  294.5
``u_lane4``  289.5  453.3  466.9  477.7  184.8  281.7  289.1  298.7
``u_lane5``  283.8  447.6  461.3  472.0  184.3  281.3  288.6  298.2
``u_lane6``  285.3  449.1  462.7  473.5  186.1  283.1  290.5  300.0
``u_lane7``  290.5  454.3  468.0  478.7  193.4  290.4  297.7  307.3
===========  =====  =====  =====  =====  =====  =====  =====  =====

The spread is that of the branches' mean arrivals within one clock. The
offset is the largest difference between one register's arrival and the
mean of its clock's ungated registers. The reports gave, in ps:

===========  ======  ========  ======  =======  ======  ==========================================
Clock        Corner  Branches  Spread  Ungated  Offset  Register
                                       mean
===========  ======  ========  ======  =======  ======  ==========================================
``clk``      SS      43        25.8    455.5    27.7    latest register of ``u_lane1``
``clk``      FF      43        16.4    285.6    21.7    latest register of ``u_lane7``
``reg_clk``  SS      2         0.5     512.6    2.9     ``u_regs_port.req_level$_DFFE_PP_/CLK``
``reg_clk``  FF      2         3.0     279.9    3.7     ``u_regs_port.reg_rdata[11]$_DFF_P_/CLK``
``tck``      SS      1         0.0     151.0    2.0     ``u_tap.bist_mode$_DFFE_NN0P_/CLK``
``tck``      FF      1         0.0     88.5     1.4     ``u_tap.bist_mode$_DFFE_NN0P_/CLK``
===========  ======  ========  ======  =======  ======  ==========================================

The 43 branches of ``clk`` are its 33 gates, the two ungated regions and
the eight lanes. At FF the earliest mean is the west column's (281.3 ps)
and the latest ``u_lane7``'s (297.7 ps).

4 Clock Arrival in the Lane
===========================

The lane's report lists 137 gates. The six read and write gates of the
three collars' banks clock only the macros and have no registers, so the
lane has 131 gated branches and one ungated one, 132 in all. Of the 131
gates, 95 drive their registers with no cell between, 34 through one cell
and 2 through two. The summary at each corner, in ps, is given below.

=========================  ==============================  ==============================
Figure                     SS                              FF
=========================  ==============================  ==============================
Branches                   132                             132
Spread of the means        19.8                            12.9
Lowest gate mean           179.2                           103.0
Highest gate mean          199.0                           115.9
Ungated registers          241, depth 4-4                  241, depth 4-4
Ungated min, mean, max     184.5, 194.4, 200.5             102.6, 110.0, 114.6
Largest offset             -17.4                           8.9
=========================  ==============================  ==============================

At SS the lowest mean is that of ``g_divider[3].u_divider.u_recur.u_step_gate``
and the highest that of ``u_drain_gate``. At FF they are
``g_divider[0].u_divider.u_final.u_second_gate`` and
``g_divider[0].u_divider.u_recur.g_quotient[3].u_group_gate``. The largest
offset lies at ``g_divider[3].u_divider.u_recur.residual_carry[6]`` at SS
and at ``g_divider[1].u_divider.u_final.first_info_reg[3]`` at FF.

5 Scan Links across Clock Branches
==================================

A branch is the nearest clock gate above an element's clock pin, or the
clock port where there is none, and a lane instance is a branch of its own.
A link joins two consecutive elements of a chain. Skew is the capture's
arrival less the launch's at FF on the sign-off parasitics. A link without
a lockup latch fails above +10 ps, and a latch fails when its clock branch
is not that of the element that launches into it. At the top each lane
adds its own insertion, traced chain by chain in the lane's layout. The two
levels gave:

================================  ========  ========
Figure                            Lane      Top
================================  ========  ========
Chains traced                     8 of 8    8 of 8
Links                             5,587     4,347
Links inside one branch           3,634     2,680
Largest skew inside, ps           9.8       8.7
Links between branches            1,953     1,667
With a lockup latch               0         100
Without a latch                   1,953     1,567
Largest skew without a latch, ps  14.2      15.7
Largest derated skew, ps          29.0      53.1
Latches                           8         55
Latch faults                      6         24
Links over +10 ps                 15        22
Unannotated clock drivers         0         0
================================  ========  ========

The branch changes by chain were as follows (skew in ps, without a latch).

=====  =====  =======  ======  =====  =======  ==========  =======  ======
Chain  Lane   Lane     Lane    Top    Top      Top         Top      Top
       links  changes  skew    links  changes  with latch  without  skew
=====  =====  =======  ======  =====  =======  ==========  =======  ======
0      699    178      9.9     543    179      14          165      11.8
1      699    240      9.7     544    218      11          207      11.8
2      699    227      8.5     543    234      11          223      10.8
3      698    239      14.2    544    244      13          231      12.7
4      698    288      14.0    543    223      12          211      12.8
5      698    263      9.8     544    216      13          203      15.7
6      698    279      12.3    543    211      13          198      12.5
7      698    239      11.5    543    142      13          129      10.3
=====  =====  =======  ======  =====  =======  ==========  =======  ======

Both levels fail the check. The verdicts were::

    vdiv_lane-900: scan branches: FAIL (15 links without a latch over 10 ps, 6 latches off their launching branch)
    vdiv_top-900: scan branches: FAIL (22 links without a latch over 10 ps, 24 latches off their launching branch)

The lane's chains change branch 1,953 times without a single latch, since
its only latches are the eight end latches. The worst of its links runs
between two gates of one divider's final stage::

    chain 3  g_divider[1].u_divider.u_final.out_info[0]$_DFF_P_ -> g_divider[1].u_divider.u_final.second_info_reg[2]$_DFF_P_  (g_divider[1].u_divider.u_final.u_third_gate.u_gate -> g_divider[1].u_divider.u_final.u_second_gate.u_gate)  skew 14.2 ps  derated 28.8 ps  latch none

Six of the eight end latches are clocked from ``clk`` while the flop before
them hangs on a gate (four completion gates and ``u_push_gate``), for
example::

    latch fault: chain 6  g_chain[6].u_lockup.u_latch on clk takes push_vl[2]$_DFF_P_ on u_push_gate.u_gate

At the top, 1,567 of the 1,667 changes of branch carry no latch. Of the
22 links over the bound, 14 leave a writeback buffer entry's gate for the
drain, ``u_bist`` or a spare flop, 6 run from ungated issue and writeback
registers into ``u_bist``, and 2 from ungated issue registers into the
register core's ``u_groups_gate``. The worst was::

    chain 5  u_wb_buffer.g_entry[3].word[72]$_DFFE_PP_ -> u_bist.stage_addr[1][5]$_DFF_P_  (u_wb_buffer.g_entry[3].u_gate.u_gate -> u_bist.u_run_gate.u_gate)  skew 15.7 ps  derated 42.5 ps  latch none

The 24 latch faults are seven exit latches, which follow a register core
counter on its own gate, five lane lockups and two branch lockups, which
follow a BIST or register core register on its gate, and ten clock
lockups, which follow a register on ``u_regs_port.u_rdata_gate`` or
``u_regs_core.u_serve_gate``. An example is::

    latch fault: chain 4  scan_chain4_clock_lockup1 on reg_clk takes u_regs_port.reg_rdata[21]$_DFF_P_ on u_regs_port.u_rdata_gate.u_gate

The eight entry latches are fed by ``scan_in`` and are listed with the
verdict ``port``.

The lane fails the check, so in revision 3.1 the lane takes the same rule
and is laid out and signed off again. The step that would have shown the
lane unchanged from revision 3.0 does not apply.

``make check-scan-branches-rejects`` moved the clock pin of one scan flop
of each level onto its clock port's net, in a copy of the final layout. Each
copy failed, with the moved link over the bound::

    over: chain 7  g_divider[0].u_divider.u_final.first_fraction[0]$_DFF_P_ -> g_divider[0].u_divider.u_final.first_fraction[62]$_DFF_P_  (clk -> g_divider[0].u_divider.u_final.u_fraction_gate.u_gate)  skew 104.7 ps  derated 113.8 ps  latch none
    over: chain 1  u_drain.cmpl_q[2][0]$_DFF_P_ -> u_wb_buffer.g_entry[4].word[148]$_DFFE_PP_  (clk -> u_wb_buffer.g_entry[4].u_gate.u_gate)  skew 288.5 ps  derated 309.5 ps  latch none

6 Entry Latches
===============

The top's 55 latches were timed for setup at SS on the sign-off parasitics
in each mode. The worst setup slack of each mode, with and without the
latches, in ps, was:

=========  ======  ===============  =========  =======  =======  =======
Mode       All     Without latches  Borrowing  Largest  Latches  Untimed
=========  ======  ===============  =========  =======  =======  =======
func       0.0     37.5             8          46.1     55       0
capture    0.0     37.5             8          46.1     55       0
bist       0.0     37.5             8          46.1     55       0
shift      938.5   938.5            0          --       55       0
=========  ======  ===============  =========  =======  =======  =======

Without the latches the worst path in func ends at
``u_wb_buffer.g_entry[1].word[489]$_DFFE_PP_/D``. The 0.0 ps with the
latches comes from the eight entry latches, which borrow in func, capture
and bist alike. Each one's worst path starts at its ``scan_in`` port, with
the limit of borrowing at 539.8 ps, as listed below for func.

=========================================  ============  =========  ==========  ========
Latch                                      Arrival (ps)  Borrowed   Limit (ps)  Slack
=========================================  ============  =========  ==========  ========
``g_chain[0].u_entry_latch.u_latch``       989.9         44.6       539.8       0.0
``g_chain[1].u_entry_latch.u_latch``       991.3         46.0       539.8       0.0
``g_chain[2].u_entry_latch.u_latch``       989.4         44.1       539.8       0.0
``g_chain[3].u_entry_latch.u_latch``       991.2         45.9       539.8       0.0
``g_chain[4].u_entry_latch.u_latch``       989.3         44.1       539.8       0.0
``g_chain[5].u_entry_latch.u_latch``       991.4         46.1       539.8       0.0
``g_chain[6].u_entry_latch.u_latch``       988.8         43.5       539.8       0.0
``g_chain[7].u_entry_latch.u_latch``       988.4         43.1       539.8       0.0
=========================================  ============  =========  ==========  ========

The cause is the hold repair on the ``scan_in`` ports. The hold report
counts 24 buffers from ``port scan_in`` to a chain latch, and the final
netlist shows three on each port, two ``HB3xp67`` and one ``HB1xp67``,
ahead of the port's input buffer (``scan_in[0]``: ``hold9010``,
``hold10554``, ``hold10555``, ``input3499``, then the latch's D). With
them the data reaches the latch 43.1 to 46.1 ps after it opens, so every
entry latch borrows and its path ends at 0.0 ps. The other 47 latches
borrow nothing and keep 325.6 ps or more. In shift the same paths arrive
at 3,655.1 to 3,658.1 ps and keep 1,731.7 ps or more, and no latch
borrows.

``make check-measure-rejects`` refused the lane's parasitics on the top's
layout ("loaded drivers bare"), a results file without ``worst_registers``
and a top layout without lanes, as it expects.

7 Instances of the Top
======================

The top holds 1,223 SLVT cells of 26,144 (4.7 %), counted without lanes,
taps, fillers and decaps. The layout check's ``top.slvt_share`` gives the
same figure. The top's instances as placed were:

===============  =========  ======
Class            Instances  SLVT
===============  =========  ======
Logic            20,783     1,222
Hold             4,275      1
Clock            409        0
Clock gates      34         0
Latches          55         0
Spares           588        0
Taps             2,395      0
All              28,539     1,223
===============  =========  ======

The hold class counts every cell named for hold repair or built on a hold
buffer master. Besides the 4,210 buffers of section 2 it takes in the 46
delay cells and 19 more on ``HB`` masters (17 port input buffers and 2
buffers from setup repair), as the final netlist shows.

8 Not Checked Here
==================

* The lane's hold cells were not classed, because the hold cell script
  reads only the top. The layout check counts 2,611 in each lane.
* Latch borrowing was measured at the top and at SS only. The lane's eight
  end latches were not timed.
* Scan links were checked at FF only, and clock arrival was read at FF and
  SS. The typical corner was not read.
* Hold slack was not measured, no layout was changed and sign-off did not
  run again. The figures of ``release_3_0`` and ``checks_3_0`` stand.

The changes that answer these findings are given in the specification's
section 17 (Revision 3.1).
