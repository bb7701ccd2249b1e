.. ===========================================================================
.. top_place_1.rst -- first placement of the top with lane abstracts
.. ===========================================================================

========================
Top Placement, First Run
========================

1 Run
=====

The top was synthesized with the lane as a black box and taken through
``make top-place`` on the views of the placed lane of ``lane_place_2``
(abstract LEF and a slow-corner timing model). The netlist holds 15,339
cells of the top's own, of which 4,216 flops became scan flops and 76 TAP
flops stay plain. Scan chains are not stitched yet. The run is at commit
``269ac3b``.

.. figure:: top_place_1.png
   :width: 90 %

   The placed top. The eight lanes stand in a row along the south edge, the
   north strip and the west column hold the top's own cells.

2 Results
=========

The figures of the floorplan and placement are listed below.

=====================================  ===============  ===============
Figure                                 Plan             This run
=====================================  ===============  ===============
Die (um)                               about 621 x 150  687.20 x 166.05
Lane (um)                              62 x 124         70.74 x 141.48
Channel between lanes (um)             10, at most 12   9.61
West column (um)                       40               40.07
North strip (um)                       20               20.25
Top instances as placed                12,000           20,206
Worst setup slack, SS func (ns)        --               -0.822
Worst setup slack without scan (ns)    --               -0.036
=====================================  ===============  ===============

The die is larger than planned because the lane is 14% wider and taller
than the first guess, which follows from its synthesized area at 52%.

3 Worst Paths
=============

The worst endpoints all lie on the scan path, which runs from ``scan_in``
through the lockup latches of all eight lanes to ``scan_out`` while no flop
is yet stitched into the chains. The paths borrow time through every
transparent latch and disappear once the chains are stitched::

    625.000  clock clk (fall edge)
   1239.545  g_chain[7].u_exit_latch.u_latch/Q (DLLx1_ASAP7_75t_L)
   1662.440  scan_out[7] (out)
   -822.440  slack (VIOLATED)

The worst functional paths end in the drain pointer and its credit counter
(``u_drain.drain_ptr``, ``u_drain.credits``) at -0.036 ns. They start at
the registered completion pointers of all eight lanes, which lie along the
north strip, and compare each with the drain pointer before the drain read
is issued. No timing repair has been run on the top, so these are the first
paths for repair or for a pipeline stage in the completion check.

4 Not Checked
=============

Clock tree, timing repair, hold, routing and IR drop were not run. The lane
views come from a placed, not a routed, lane. Slack rests on placement
estimates with ideal clocks and on the macro's typical-only view, and is an
estimate.
