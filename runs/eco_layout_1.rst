.. ===========================================================================
.. eco_layout_1.rst -- writeback stall counter ECO on the 900 MHz top
.. ===========================================================================

==========================================
Writeback Stall Counter ECO, First Layouts
==========================================

1 Runs
======

The ECO stages (specification, section 13.2) were run on the top of the
900 MHz grade as ``make eco`` rebuilds it from release 1.1, three times
before the layout that release 1.2 builds. Each run below changed the
stages for a cause found in the one before. The insertion is judged on the
global routes' estimates (``7_1_insert``), and the result on sign-off's
timing of the final layout at SS and FF. The last run's layout is the one
shown, with its 522 new cells in red.

.. image:: eco_layout_1.png
   :width: 600

The copied cones hold 429 gates and the 33 new flops (the stall flop and
the 32-bit counter), for 33 new and 33 changed registers. 122 gates of the
old cones of the read data register and the IDCODE version bit were
removed. The cones' leaves are 224 register outputs and the grant port.

2 Counter Carry Chain
=====================

In the first run the new cells were put at the mean of their connections
and legalized at once. A whole cone then stood at one spot, and
legalization scattered it over up to 66 um (32 um on average). The
counter's carry chain, 26 gates deep as synthesized, missed by 753 ps at
global route, and every one of the five worst paths ran from
``stall_count[0]`` to the counter's top bits:

.. code-block:: text

   u_regs_core.stall_count[0]$_DFFE_PP_/QN  7   32.1  299.7  202.9  833.1 v
   ...  (26 gates, LVT x1, slews of 80 to 300 ps)
   u_regs_core.stall_count[31]$_DFFE_PP_/D                         2423.3
   slack (VIOLATED)                                               -753.0

The counters of the frozen top have the same depth and meet, since the
flow's repair sized them. The second run let the placer spread the new
cells over the free sites round their points, with every start cell
locked, before legalization (-451 ps), and the third repaired the new
cells alone, sizing only them and buffering only their nets, with start
cells kept (-3.5 ps on the new ends at global route). The routed repair
then closed them.

3 Grant Margin
==============

The whole sign-off of the third layout (``vdiv_top_eco-900``) passed
every check but ``record``, which had no row yet, with setup 0.000 ns (the
scan entry latches borrow, as in release 1.1) and hold +7.4 ps at FF. Its
worst slack at a flip-flop, macro or output in the functional mode was
+27.0 ps at ``u_wb_buffer.full[3]``, against +53.8 ps on the start layout:
the grant had lost half its margin. Two causes were found on the paths.

* The placer had moved the stall flop and its gates 30 um from the
  buffer head, so the stall gate hung a long branch on a net of the
  grant's input buffers.
* The hold passes of both repairs padded start paths that came out a few
  ps under the 10 ps guard band on the new extraction. Two delay cells
  stood on a shared branch of the grant, and two more on the data pin of
  ``head_be[42]``, each pair costing those paths about 50 ps:

.. code-block:: text

   _16739_/Y (OR2x6_ASAP7_75t_SL)        26.1  1120.5 v
   hold7360/Y (HB1xp67_ASAP7_75t_L)      25.6  1146.1 v
   hold7361/Y (BUFx2_ASAP7_75t_L)        30.5  1176.6 v
   ...
   u_wb_buffer.entry[0][483]$_DFFE_PP_/D        1467.7   slack 21.4

The stall flop and the gates of its data cone are now held at the buffer
head while the placer spreads the rest, and both repairs keep every start
cell and every net that joins no new cell (flow/eco_keep.tcl). The start
paths then keep the hold slack that the new extraction gives them, +7.0 ps
at FF by sign-off, above the +6.4 ps of release 1.1.

4 Results
=========

The figures of the start layout (release 1.1's top, ``wip_top_slack``) and
of the final ECO layout are listed below. Slack is sign-off's, in the
functional mode. The shift mode's hold at FF is the same as the functional
one.

=========================================  ==============  ==============
Figure                                     Start           ECO
=========================================  ==============  ==============
Setup, SS (latch borrow)                   0.000 ns        0.000 ns
Setup at flip-flops, macros, outputs, SS   +53.8 ps        +55.1 ps
Setup, FF                                  +82.0 ps        +82.1 ps
Hold, SS                                   +22.4 ps        +22.3 ps
Hold, FF                                   +6.4 ps         +7.0 ps
Cells added                                --              522
Cells removed                              --              122
Cells resized, start cells                 --              0
Cells moved, start cells                   --              0
Nets rerouted                              --              1,185
Top SLVT share                             12.5%           12.6%
Top instances as placed                    24,025          24,425
Chain spread, longest connection           0.1%, 26.7 um   0.3%, 26.7 um
=========================================  ==============  ==============

The frozen check passed with the 122 removed gates and the 33 new clock
sinks excepted. The fill of the start layout was taken out while the new
cells were placed and laid again before detailed routing, and the frozen
check does not count fill. The router moved 1,185 nets' wires, most of them
neighbours of the new wires. The insertion's timing at global route was
+4.9 ps on the new ends and -9.7 ps of hold at FF, which the routed stage
left to the start paths' own slack.

Not checked in these runs: the whole sign-off of the final layout, flat
timing and the netlist simulations, which the release run makes.
