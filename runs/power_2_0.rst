.. ===========================================================================
.. power_2_0.rst -- workload power of revision 2.0, before revision 3.0
.. ===========================================================================

==========================
Power of Revision 2.0 Run
==========================

1 Run
=====

Revision 2.0 is commit ``3dda369``. The lock now holds the bench of
revision 3.0, so the commit was cloned beside a copy of the lock whose
tb/vdiv_tb.sv is that commit's, and the sign-off command ran whole on the
lane and then on the top, on the layouts of the release run of revision
2.0 (``release_2_0``), each into its own folder. The breakdowns below
come from ``flow/power_breakdown.py`` on each run's report, per-instance
table and final netlist, at the workload, at the typical corner and at
1.111 ns. The verdicts were::

    SIGNOFF PASS vdiv_lane-900: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

    SIGNOFF FAIL vdiv_top-900 (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check compares four figures with the rows of
runs/signoff.csv as committed in ``3dda369``, which are those of an earlier
top: the release run's rows were committed after it (``e492a17``). Every
other check of the top passed, power among them, and its power equals the
release run's (259.3 mW).

2 Figures
=========

The lane's figures are listed below. The logic share is ``power_mw`` less
``macro_power_mw``. The instances of the per-instance table add up to
22.45 mW, and sign-off adds 3 mW for each of the three banks.

::

    Figure                              mW
    power_mw                        31.453
    internal_power_mw               19.537
    switching_power_mw               2.490
    leakage_power_mw                 0.426
    clock_power_mw                   1.617
    sequential_power_mw              4.172
    combinational_power_mw           1.735
    macro_power_mw                  23.930
    logic share                      7.524   power_mw less macro_power_mw
    instances, summed               22.453
    added macro power                9.000   power_mw less the instances' sum

The top's figures are listed below. Its macros are the eight lanes, each
counted at its own run's 31.45 mW, so its logic share is that of its own
cells.

::

    Figure                              mW
    power_mw                       259.299
    internal_power_mw                5.658
    switching_power_mw               1.926
    leakage_power_mw                 0.089
    clock_power_mw                   2.248
    sequential_power_mw              4.877
    combinational_power_mw           0.548
    macro_power_mw                 251.627
    logic share                      7.673   power_mw less macro_power_mw
    instances, summed                7.673
    added macro power              251.627   power_mw less the instances' sum

The register file's Liberty view charges 1.345 pJ for every rising and
every falling edge at each of its two clock pins, with no regard to the
enables, which is 4.84 mW a macro at 900 MHz. The three banks' 14.93 mW of
Liberty power, 14.53 mW of it at the clock pins, therefore counts in
``macro_power_mw`` with the 9 mW that sign-off adds. The plan's lane logic
share of 22.45 mW took ``macro_power_mw`` to be the 9 mW alone; as read,
the lane's logic share is 7.524 mW and the top's 7.673 mW.

3 Targets
=========

The bounds follow from the figures as read, 10% and 15% below revision
2.0. The unit counts eight lanes and the top's own cells.

==================  ============  ============================  ============================
Logic share (mW)    Revision 2.0  Target                        Stretch
==================  ============  ============================  ============================
Lane                7.524         0.90 x 7.524 = 6.771          0.85 x 7.524 = 6.395
Top, own cells      7.673         0.90 x 7.673 = 6.905          0.85 x 7.673 = 6.522
Unit                67.86         8 x 6.771 + 6.905 = 61.07     8 x 6.395 + 6.522 = 57.68
==================  ============  ============================  ============================

The plan's figures (lane 22.45 to 20.2 mW, ``power_mw`` at most 29.2 mW,
unit 187.3 to 168.6 mW) rest on a lane logic share that includes the
banks' Liberty power. The lane's goal on ``power_mw`` keeps the plan's
29.2 mW, and the project's own step judges both logic shares.

4 Lane by Role and Unit
=======================

The lane's power by cell role is listed below. A combinational cell counts
with the nearest register, macro or port downstream of it.

::

    Group                                        Instances        mW   Share
    macros (Liberty view)                                3    14.930   66.5%
    flip-flops                                        5591     4.168   18.6%
    clock tree                                         339     1.528    6.8%
    logic gates                                      16111     1.173    5.2%
    repair and port buffers                           3691     0.514    2.3%
    clock gates                                         28     0.088    0.4%
    hold buffers                                      2747     0.048    0.2%
    latches                                              8     0.004    0.0%
    spare modules                                      234     0.000    0.0%
    physical cells                                   40838     0.000    0.0%

The lane's power by unit is listed below.

::

    Group                                        Instances        mW   Share
    banks and collars                                  858    15.167   67.6%
    divider recurrence                                4410     2.723   12.1%
    clock tree                                         339     1.528    6.8%
    completion and drain                              2451     0.638    2.8%
    descriptor queue                                  1451     0.538    2.4%
    repair and port buffers                           3691     0.514    2.3%
    divider final stage                               5743     0.381    1.7%
    dispatch                                           744     0.234    1.0%
    lane input registers                               170     0.197    0.9%
    divider setup                                     4986     0.191    0.9%
    writeback arbiter                                  365     0.098    0.4%
    divider control                                    216     0.095    0.4%
    hold buffers                                      2747     0.048    0.2%
    other logic                                        293     0.045    0.2%
    BIST inputs                                         28     0.032    0.1%
    spare modules                                      252     0.021    0.1%
    scan lockup latches                                  8     0.004    0.0%
    physical cells                                   40838     0.000    0.0%

The top twenty register groups and macros of the lane are listed below.

::

    Group                                        Instances        mW   Share
    u_result_collar.u_bank.u_macro                       1     4.982   22.2%
    u_divisor_collar.u_bank.u_macro                      1     4.975   22.2%
    u_dividend_collar.u_bank.u_macro                     1     4.973   22.1%
    g_divider[].u_divider.u_recur.residual_sum[]       272     0.600    2.7%
    g_divider[].u_divider.u_recur.residual_carry[]       272     0.557    2.5%
    g_divider[].u_divider.u_recur.quotient_minus[]       256     0.414    1.8%
    g_divider[].u_divider.u_recur.quotient[]           256     0.403    1.8%
    u_complete.track_info[][]                          250     0.277    1.2%
    u_complete.bitmap[]                                128     0.146    0.7%
    u_desc.entry_slot[][]                              112     0.127    0.6%
    u_desc.entry_tag[][]                                96     0.102    0.5%
    u_dispatch.word_dividend[]                          64     0.085    0.4%
    u_dispatch.word_divisor[]                           64     0.080    0.4%
    beat_dividend[]                                     64     0.076    0.3%
    beat_divisor[]                                      64     0.074    0.3%
    u_arbiter.retire_result[]                           64     0.073    0.3%
    u_desc.entry_partial[][]                            64     0.073    0.3%
    u_dividend_collar.expected_data[]                   64     0.073    0.3%
    u_divisor_collar.expected_data[]                    64     0.073    0.3%
    u_desc.entry_full[][]                               64     0.073    0.3%

5 Top by Role and Unit
======================

The top's own power by cell role is listed below. The lanes count as
hardened blocks, with no power in the table.

::

    Group                                        Instances        mW   Share
    flip-flops                                        4367     4.835   63.0%
    clock tree                                         230     2.248   29.3%
    repair and port buffers                           6719     0.322    4.2%
    logic gates                                       9682     0.209    2.7%
    latches                                             60     0.042    0.5%
    hold buffers                                       682     0.017    0.2%
    spare modules                                      546     0.000    0.0%
    physical cells                                   68024     0.000    0.0%
    hardened lanes                                       8     0.000    0.0%

The top's power by unit is listed below.

::

    Group                                        Instances        mW   Share
    writeback buffer                                 10670     3.899   50.8%
    clock tree                                         230     2.248   29.3%
    issue queue                                       1240     0.446    5.8%
    repair and port buffers                           6721     0.325    4.2%
    BIST controller                                    468     0.251    3.3%
    register port                                      794     0.204    2.7%
    completion and drain                               520     0.188    2.4%
    spare modules                                      588     0.048    0.6%
    scan lockup latches                                 68     0.042    0.5%
    hold buffers                                       683     0.018    0.2%
    TAP                                                272     0.005    0.1%
    lanes (hardened)                                    16     0.000    0.0%
    other logic                                         24     0.000    0.0%
    physical cells                                   68024     0.000    0.0%

The top twenty register groups of the top are listed below.

::

    Group                                        Instances        mW   Share
    u_wb_buffer.entry[][]                             3167     3.598   46.9%
    u_issue.entry_vl[][]                               160     0.183    2.4%
    u_issue.entry_tag[][]                               96     0.103    1.3%
    u_wb_buffer.head_be[]                               64     0.073    1.0%
    u_drain.cmpl_q[][]                                  64     0.070    0.9%
    u_issue.entry_last[][]                              48     0.055    0.7%
    u_bist.stage_mask[][]                               32     0.037    0.5%
    u_bist.stage_invert[][]                             32     0.037    0.5%
    u_regs_core.stall_count[]                           32     0.037    0.5%
    u_regs_core.dropped_count[]                         32     0.037    0.5%
    u_regs_core.ack_rdata[]                             32     0.036    0.5%
    u_issue.entry_sew[][]                               32     0.036    0.5%
    u_regs_core.groups_count[]                          32     0.036    0.5%
    u_regs_core.issued_count[]                          32     0.036    0.5%
    u_drain.meta_bytes[][]                              28     0.032    0.4%
    u_bist.stage_addr[][]                               28     0.032    0.4%
    u_bist.fail_q[]                                     24     0.027    0.4%
    u_bist.fail[]                                       24     0.027    0.4%
    u_drain.meta_tag[][]                                24     0.025    0.3%
    u_drain.meta_group[][]                              12     0.014    0.2%

6 Ranking
=========

The levers of revision 3.0 are ranked by these figures. In the lane the
banks' clock pins (14.53 mW) come first by far, then the flip-flops (4.17
mW, of which about 1,700 ungated ones draw 1.1 to 1.3 uW each against 0.58
uW for the dividers' gated ones), the clock tree (1.53 mW) and the
quotient registers Q and QM (0.82 mW). In the top the writeback buffer's
entries (3.60 mW) and the clock tree's leaves (2.25 mW, most of them on
the buffer) come first. Hold buffers draw 0.05 mW in the lane and
0.02 mW in the top, so trimming them saves instances, not power.
