.. ===========================================================================
.. lane_route_2.rst -- lane grid over the banks for static drop
.. ===========================================================================

========================
Lane Routing, Second Run
========================

1 Cause and Fix
===============

The first whole sign-off run of the routed lane passed every check but the
static drop (``ir``) and a bench run added after the layout (``gatesim``).
The drop was 0.81% against the lane's share of 0.6%, worst at the divisor
bank::

    fail drop/VDD: 0.80814 % (at most 0.6), 5.66 mV at u_divisor_collar.u_bank.u_macro (5.26, 66.624)
    fail drop/VSS: 0.80043 % (at most 0.6), 5.6 mV at u_divisor_collar.u_bank.u_macro (5.26, 66.24)

Each bank draws its current through its M4 rails, and the bank grid joined
those rails only where the lane's own M5 straps crossed the bank, one or two
straps at a pitch of 5.4 um. The bank grid now has its own M5 straps at a
pitch of 1.08 um over each bank, joined to the M4 rails below and to the M6
straps above. The change is in ``flow/lane_floorplan.tcl``, and the whole
lane was rebuilt from the floorplan.

2 Results
=========

The figures before and after are listed below. The drop comes from
sign-off's ``ir`` check, and the slacks from the flow's own timing of each
mode with the layout's parasitics.

=====================================  ===============  ===============
Figure                                 lane_route_1     lane_route_2
=====================================  ===============  ===============
Static drop, worst rail                0.81%            0.29%
Worst setup slack, SS, func (ns)       +0.109           +0.108
Worst hold slack, FF, all modes (ns)   +0.004           +0.0065
=====================================  ===============  ===============

3 Not Checked
=============

The rebuilt lane has not had a whole sign-off run yet. The ``gatesim``
failure of the first run lies in the bench's new BIST fault run, whose
macro path did not match the netlist's instance names, and is taken up in
the bench.
