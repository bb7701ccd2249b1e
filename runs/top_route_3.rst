.. ===========================================================================
.. top_route_3.rst -- top pin rows, grant paths and hold cells
.. ===========================================================================

====================
Top Route, Third Run
====================

1 Causes and Fixes
==================

Three faults of the top in ``top_route_2`` and ``signoff_top_1`` were
traced to their causes and mended in the flow. The top was then rebuilt
with ``make top``, on the lane of ``signoff_lane_2`` with a new abstract.

**DRC at the lanes' pin rows.** The merged obstructions of the lane's
abstract stopped at the lane's last wire, one M4 track (48 nm) short of its
north edge. The router ran top wires on that track and dropped a V4 onto a
lane pin 24 nm above the lane's own V4 on the same pin, against the 33 nm of
rule V4.S.1-2-3. A probe of the eight pin rows in the GDS of
``top_route_2`` found three such places, on lanes 0, 1 and 2, where
sign-off's sampled deck had shown one. The lane's abstract now closes M1 to
M4 over its whole outline (``flow/lane_views.tcl``), so the top reaches the
pins on M5 from outside the edge. The same probe finds none in the rebuilt
top. The pictures show the pin at x = 121.50 um of lane 0 before and after,
with M4 red, M5 green and V4 solid. The lane's edge lies at y = 143.64 um.

.. figure:: top_route_3_pinrow_before.png
   :width: 45 %

   Before: two V4 stacked on one pin, 24 nm apart.

.. figure:: top_route_3_pinrow_after.png
   :width: 45 %

   After: the lane's own V4 alone at the pin's foot.

**Setup on the grant.** The worst functional path ran from ``wb_gnt`` into
the writeback buffer's entries. Of its 580 ps, 160 ps were four hold cells.
Two sat on a branch of the grant's tree that also fed the far registers, and
two at the entry's D pin. Hold repair had put them there to mend the grant's
short paths to the nearest registers and a few entry-to-entry shifts. The
nets of the grant's fan-out cone are now kept while hold is repaired, so
hold cells go next to the registers that need them (``keep_grant_cone`` in
``flow/top_corners.tcl``).

**Hold cells.** Of 2,972 hold cells, 2,464 came from the repair on routed
wires, which padded every end that met the hold margin narrowly as well as
the 196 that missed it. The repair now pads only the ends that miss. Hold on
global routes mends only ends that miss at a margin of 0, since the
estimates put the clock some 25% later than extraction does (about 590 ps
against 470 ps at the top's registers at SS) and so overstate hold. The
flow's guard bands are stated once (20 ps setup, 10 ps hold) and used by
every repair.

**Mode constraints.** A timing check of the rebuilt top (``--only timing``)
then failed hold by 0.8 ps on ``issue_vl[2]`` in the functional mode at FF,
and by 9.2 ps on the crossing ``u_regs_core.ack_level`` to
``u_regs_port.u_ack_sync.meta`` in shift at SS. The flow's own constraints
leave the modes' case analysis out, which moves the budgets' reference pin
by about 5 ps, and treat reg_clk as asynchronous. The reg_clk delay cells,
sized on placement estimates, leave reg_clk 140 ps later than that crossing's
clk register at SS. A new ECO stage (``flow/top_eco.tcl``, ``make top-eco``)
extracts the routed top, reads each mode's own constraints and runs the
routed repair to the same guard bands, shift first. It added 110 hold cells
in shift and none in the other modes.

2 Results
=========

The figures before and after are listed below. Sign-off's figures come from
runs of the ``timing`` checks alone, on their own output folders.

=======================================  ==============  ==============
Figure                                   top_route_2     top_route_3
=======================================  ==============  ==============
V4 pin-row markers, probe of 8 rows      3               0
Functional setup, flow (ps)              -4.6            +13.8
Functional hold, flow (ps)               +10.2           +10.1
Sign-off slack checks passed             84 of 84        84 of 84
Sign-off setup, worst mode, SS (ps)      0.0             +14.9
Sign-off hold, worst mode, FF (ps)       +9              +4.0
Hold buffers                             2,972           1,129
Instances                                92,457          90,464
=======================================  ==============  ==============

Sign-off's figures come from the ``timing`` checks of ``top_timing4``. Its
worst setup lies on the paths from ``scan_in`` into the entry lockup latches
in the functional, capture and BIST modes, and its worst hold on the
register port's request crossing from reg_clk to clk in shift at FF. Sign-off reads hold 4.8 ps below the flow's extraction
in the functional mode (+5.3 against +10.1 ps), which the 10 ps guard band
covers.

The hold buffers of the rebuilt top are listed below by start and end group
(``make top-hold-report``). Before, the same groups held 1,458 operand cells,
560 on the grant and fill paths, 360 on scan links in the writeback buffer
and 253 on the ``wb_data`` outputs.

======  ========================================  ================================
Cells   Start                                     End
======  ========================================  ================================
636     operand ports ``opnd_*``                  lane operand pins
237     writeback buffer registers                writeback buffer scan inputs
46      writeback buffer registers                ``wb_data`` outputs
51      ``wb_gnt``, lanes, buffer registers       writeback buffer registers
28      lane outputs, core reset                  drain registers
131     others, each under 21                     --
======  ========================================  ================================

The operand cells are inherent to the operand budget. Its minimum input
delay of 0 counts from the registers' mean clock arrival, while the lanes'
input registers take their clock through an unshared branch of some 300 ps
at FF, on which the 5% derates apply early and late. One or two delay cells
a bit remain. The scan-link cells join registers on different leaves of the
top's tree.

3 Not Checked
=============

The probe of the pin rows is a diagnosis, not a check of the project. The
rebuilt top's DRC rests on the next whole sign-off run. The functional
setup of the paths from ``scan_in`` into the entry lockup latches stays
below the 20 ps guard band (+13.8 ps by the flow), where it is timed only
because scan_in is not held in the functional mode.
