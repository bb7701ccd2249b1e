.. ===========================================================================
.. signoff_top_1.rst -- first whole sign-off run of the top
.. ===========================================================================

==============================
Top Sign-off, First Whole Run
==============================

1 Run
=====

The routed top of ``top_route_1``, rebuilt on the lane abstract with its pin
row open (commit ``56e3727`` with ``fd0b741``), was given the whole sign-off
run, ``signoff run signoff/vdiv_top.toml -j 4``, after the lane had passed
its own (``signoff_lane_2``). The run took 91 minutes, most of it in DRC,
and its verdict was::

    SIGNOFF FAIL vdiv_top (not signed off): 24 passed; failed: equiv, rtl,
    structure, ir, drc, record; not applicable: frozen, antenna, rebuilt, faults

The failing items read::

    FAIL  structure    fail unread_input: 31 unread inputs not listed ...: reg_wdata[10], ...
    FAIL  equiv        fail macros: 8 of 1760 macro inputs differ from the synthesised
                       netlist: u_lane0/scan_in[0], ...
    FAIL  rtl          fail macros: 8 of 1760 macro inputs differ from the RTL: u_lane0/scan_in[0], ...
    FAIL  ir           fail drop/VDD: 4.1666 % (at most 1.8), 29.2 mV at u_lane7 (649.674, 69.66)
                       fail drop/VSS: 2.8373 % (at most 1.8), 19.9 mV at u_lane4 (408.618, 69.276)
    FAIL  drc          fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (121.50, 143.60)
                       in vdiv_top; stock blocks have none
    ERROR record       runs/signoff.csv has no row for vdiv_top

The other 24 checks passed, among them slack (84 of 84, every mode at SS,
TT and FF), clocks, electrical, routing, LVS, crossings, gatesim (22 of 22),
coverage, mutants, levels (the lane's own run passes) and the goals: 992
results per 1,000 cycles against at least 800, and a latency of 44 cycles
against at most 46. The unit drew 238.6 mW at the workload.

2 Causes and Fixes
==================

The failures and what followed are listed below.

==========  =============================================================  ===================
Check       Cause                                                          Fix and its run
==========  =============================================================  ===================
structure   Only bit 0 of a register write is stored; a counter write      ``[[allow]]`` with
            clears whatever its data                                       the reason; passes
                                                                           (``top_logic``)
equiv, rtl  Stitching puts the top's flops between the entry latch and     Lane scan inputs
            ``u_lane0``'s scan inputs, which only shift selects            held at 0 in the
                                                                           functional compare
drc         One V4 spacing marker on the lanes' north edge, where a top    Open; the deck ran
            via meets the lane's pin row; the deck ran on 235 of 1,173     on a sample only
            windows                                                                           
ir          A 20 um pad covered one VDD strap of the 12.5 um M8 and M9     Mesh at 6.25 um,
            mesh and two VSS straps; M7 at 10.8 um joined the lanes'       five feed rows a
            M6 straps through few vias                                     pad, M7 at 5.4 um;
                                                                           ``top_route_2``
==========  =============================================================  ===================

3 Not Checked
=============

The deck ran on a sample of the windows, so further markers of the same
kind may lie elsewhere on the lanes' north edges. The rebuilt top of
``top_route_2`` has had no DRC run. The drop and the lanes' power rest on
the macros' typical-only view and are estimates.
