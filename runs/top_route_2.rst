.. ===========================================================================
.. top_route_2.rst -- top grid rebuilt for the static drop
.. ===========================================================================

=====================
Top Route, Second Run
=====================

1 Cause and Fix
===============

The first whole sign-off run of the top (``signoff_top_1``) read a static
drop of 4.17% on VDD and 2.84% on VSS, against the top's share of 1.8%. Two
changes followed, each with a check of the drop alone
(``signoff run signoff/vdiv_top.toml --only ir``):

1. The M8 and M9 mesh repeats eight times within the 50 um bump pitch, not
   four, so that every 20 um pad covers at least two straps of its own
   supply, and each bump feeds its net in five rows across its pad. VDD then
   had as many feed points as VSS (315 each), and the drop fell to 2.18% on
   both.
2. The lanes draw their current at their M6 straps, which M7 joins to the
   mesh. M7 now stands at a pitch of 5.4 um, half of before, which doubles
   the vias into each lane's straps.

The changes are in ``flow/top_floorplan.tcl`` and ``flow/top_bumps.py``,
and the top was rebuilt from the floorplan with ``make top``.

.. figure:: top_route_2.png
   :width: 90 %

   The routed top.

2 Results
=========

The figures of each step are listed below. The drop and slack are
sign-off's, from runs of the ``ir`` and ``slack`` checks alone.

=====================================  ============  ============  ============
Figure                                 top_route_1   Mesh 6.25 um  M7 at 5.4 um
=====================================  ============  ============  ============
Static drop, VDD                       4.17%         2.18%         1.66%
Static drop, VSS                       2.84%         2.18%         1.66%
Setup slack, worst mode, SS (ns)       0.000         --            0.000
Hold slack, worst mode, FF (ns)        +0.009        --            +0.009
Router violations                      0             0             0
=====================================  ============  ============  ============

The worst setup slack of 0.000 ns lies on the paths from ``scan_in`` into
the entry lockup latches, whose D pins take the time they borrow. The flow's
own extraction reads the functional setup 4.6 ps short, where sign-off's
slack check passes on its own extraction.

3 Not Checked
=============

The rebuilt top has had the ``ir``, ``slack``, ``structure``, ``equiv`` and
``rtl`` checks, not a whole sign-off run. DRC was not run on it.
