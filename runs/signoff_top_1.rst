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
its own (``signoff_lane_2``). Every check but DRC had reported after 64
minutes, and these failed::

    FAIL  structure    fail unread_input: 31 unread inputs not listed ...: reg_wdata[10], ...
    FAIL  equiv        fail macros: 8 of 1760 macro inputs differ from the synthesised
                       netlist: u_lane0/scan_in[0], ...
    FAIL  rtl          fail macros: 8 of 1760 macro inputs differ from the RTL: u_lane0/scan_in[0], ...
    FAIL  ir           fail drop/VDD: 4.1666 % (at most 1.8), 29.2 mV at u_lane7 (649.674, 69.66)
                       fail drop/VSS: 2.8373 % (at most 1.8), 19.9 mV at u_lane4 (408.618, 69.276)

The other 22 checks passed, among them slack (84 of 84, every mode at SS,
TT and FF), clocks, electrical, routing, LVS, crossings, gatesim (22 of 22),
coverage and mutants. DRC had not reported when this record was written.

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
ir          A 20 um pad covered one VDD strap of the 12.5 um M8 and M9     Mesh at 6.25 um,
            mesh and two VSS straps; M7 at 10.8 um joined the lanes'       five feed rows a
            M6 straps through few vias                                     pad, M7 at 5.4 um;
                                                                           ``top_route_2``
==========  =============================================================  ===================

3 Not Checked
=============

DRC of the top is the longest check and had not ended. The drop and the
lane's power rest on the macros' typical-only view and are estimates.
