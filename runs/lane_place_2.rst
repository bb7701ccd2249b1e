.. ===========================================================================
.. lane_place_2.rst -- lane placement with the wider M6 strap pitch
.. ===========================================================================

==========================
Lane Placement, Second Run
==========================

1 Cause and Fix
===============

The floorplan check found the lane's M6 straps on 12.3% of the M6 tracks,
over the 12% that leaves the top a third of M6. The strap pitch had been set
from the plain M6 spacing of 0.032 um, while the technology's spacing table
asks 0.072 um beside a strap of 0.288 um, so each pair of straps blocks 14
tracks, not 12. The floorplan now reads the spacing for the strap's width
from the layer, which gives a pitch of 8.192 um. The run's inputs are
those of commit ``e0b915d``.

.. figure:: lane_place_2.png
   :width: 40 %

   The placed lane.

2 Results
=========

The figures before and after are listed below. The M6 shares are those that
the floorplan check (``tests/check_floorplan.py``) measured on the globally
placed DEF of each run.

=====================================  ===============  ===============
Figure                                 lane_place_1     lane_place_2
=====================================  ===============  ===============
Outline (um)                           71.01 x 142.02   70.74 x 141.48
Utilization                            52.8%            52.8%
M6 tracks in straps                    12.3%            10.5%
Free M6 over the lane                  35.1%            36.3%
Instances as placed                    28,265           27,614
Worst setup slack, SS func (ns)        +0.074           +0.096
=====================================  ===============  ===============

The worst register path is still the 68-bit residual addition in the
divider's final stage (``u_final.first_fraction``), and the worst ports are
the scan outputs, which leave the lockup latches half a cycle after the
rising edge.

3 Not Checked
=============

Clock tree, hold, routing and IR drop were not run, and the slack is an
estimate on placement wires, ideal clocks and the macro's typical-only view.
