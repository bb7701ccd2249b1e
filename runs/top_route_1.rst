.. ===========================================================================
.. top_route_1.rst -- top stitched, clocked, routed and streamed
.. ===========================================================================

====================
Top Route, First Run
====================

1 Run
=====

The top was taken from global placement to GDS by ``make top`` (stages
``top-stitch``, ``top-place``, ``top-cts``, ``top-global-route``,
``top-route``, ``top-final``, ``top-gds`` and ``top-final-picture``) on the
views of ``lane_route_2``: the routed lane's abstract, its Liberty at SS, TT
and FF, each written in a session of its own, and its GDS. From the clock
tree on, every stage loads SS and FF together, each corner with the lane view
of that corner, and repairs on the flow constraints, in which ``scan_en`` and
the TAP registers are free. Hold is repaired on the global routes, and setup
and hold again on extracted wires after detailed routing. The sign-off
command then ran its ``slack``, ``electrical`` and ``clocks`` checks on the
routed DEF.

.. figure:: top_route_1.png
   :width: 90 %

   The routed top, with M1, M2 and M5 to M9 hidden.

2 Scan Chains
=============

Each chain runs from ``scan_in[k]`` up the west column, through a lockup
latch into ``u_lane0``, through the eight lanes, west along the north strip
and down the east half of the west column to ``scan_out[k]``. Flops are dealt
to the chains in groups of eight along each stretch, so that every chain
has a flop in every part of the column and strip. Where two neighbours on a
chain lie more than 26 um apart, the nearest flop of that chain whose own
neighbours stay close is moved onto the line between them. Lockup latches
stand at the entry to lane 0, where the chain leaves the strip for the
column, and wherever it changes between ``clk`` and ``reg_clk``. The
synchronizers' two stages stay together and in order, and no chain ends on a
first stage.

The trace of the final database reads as below.

::

   scan flops                4216 (all on chains)
   flops moved into gaps     120
   lockup latches added      34
   top flops per chain       527 527 527 527 527 528 527 526
   lane chain lengths        697 697 697 697 697 696 696 696
   chain lengths             6103 6103 6103 6103 6103 6096 6095 6094
   longest connection        26.1 um (limit 40 um)
   length spread             0.15 %

The order as routed is in ``build/vdiv_top/reports/scan_chains.rpt``. The
trace stopped the flow once during development, when legalization had
stretched two links to 42.4 and 45.1 um, and it failed on the unstitched
global placement with 43 faults. ``scan_en`` reaches its 4,216 flops and 8
lane pins through a tree of 280 buffers, which the repairs built.

3 Clock Tree
============

The lane's Liberty gives its clock pin a latency of 185 to 230 ps at SS (as
``max_clock_tree_path``), which the tree builder counts, so the top's
registers are balanced against the lanes' flops. The trunk runs on M5 and M6
along the north strip from the ``clk`` port at the north end of the west
edge. The arrivals at the lanes and at the top's registers are listed
below.

=====================================  ================  ================
Arrival of ``clk``                     Late at SS (ps)   Early at FF (ps)
=====================================  ================  ================
Lane clock pins                        265 to 285        148 to 164
Lane flops, with the lane's own tree   450 to 515        239 to 277
Top registers                          425 to 464        234 to 250
=====================================  ================  ================

In shift the tester drives ``clk`` and ``reg_clk`` in phase, and the
register port's crossings are timed as synchronous paths. The ``reg_clk``
tree alone reached its 60 registers and latches 420 ps before the ``clk``
registers. Five delay cells at its root bring it within 4 ps of the ``clk``
mean.

4 Causes and Fixes
==================

The first top tree was built on the views of the placed lane, whose clock
pin loaded the tree with 1 pF and no latency. The lane pins then spread over
514 ps, and hold repair ran into its limit at 3,915 buffers. That run served
only to bring up the stages, and the routed lane's views replaced it.

The first sign-off run on the routed views failed ``electrical`` on 313
ports that met logic without a buffer, and ``slack`` on hold in shift mode,
where ``u_regs_port.req_level`` to ``u_regs_core.u_req_sync.meta`` missed by
300 ps at SS (130 ends, all ``reg_clk`` to ``clk``). The placement stage now
buffers every port, and ``reg_clk`` is delayed as in section 3. The operand
feed-throughs into the lanes missed hold by up to 15 ps in capture and bist
at FF. Hold is now repaired with a 10 ps margin on the global routes.

The setup repair of the tree stage also mends hold on placement estimates,
and put up to 11 buffers (210 ps at SS) on the root of ``wb_gnt``. The routed
paths from ``wb_gnt`` then had 92 ps of hold in hand at FF, while its paths
to ``u_wb_buffer.head_be`` missed setup by 72 ps. The port's net and its
input buffer's net are now kept from repair, so hold cells go nearer the
registers that need them, and the functional setup comes within 4 ps.

With ``reg_clk`` delayed, shift hold still missed by 21 ps at FF on 5
crossings from ``reg_clk`` to ``clk`` (``u_regs_port.req_level`` to
``u_regs_core.u_req_sync.meta``). The two trees share no cells, so the 5%
derates on some 450 ps of latency take about 45 ps from each crossing, and
the flow's constraints carry no hold check there. A stage that repaired
hold on the shift mode's constraints in a session of its own was tried. At
a 15 ps margin it padded 1,800 ends, and even at 2 ps it rebuilt the
``wb_gnt`` fan-out for the shift period, which left the functional setup
630 ps short, so it was taken out again. The global route stage now puts a
delay cell behind each of the 41 registers whose output crosses between the
two clocks, and shift hold passes.

5 Results
=========

The figures of the first and the final run on the routed lane's views are
listed below. Slack is sign-off's, setup at SS and hold at FF in each mode's
own constraints, and total negative slack is the flow's own extraction.

=====================================  ===============  ===============
Figure                                 First run        Final run
=====================================  ===============  ===============
Outline (um)                           687.20 x 166.05  687.20 x 166.05
Top cells (no fill, decap or taps)     --               24,225
Instances with fill, decap and taps    537,572          91,991
Hold cells                             --               3,097
Setup WNS, func (ns)                   0.000            -0.003
Setup TNS, func, flow's own (ns)       0                0
Setup WNS, shift (ns)                  +1.085           +1.087
Setup WNS, capture (ns)                0.000            -0.003
Setup WNS, bist (ns)                   0.000            -0.003
Hold WNS, func (ns)                    -0.004           +0.009
Hold WNS, shift, SS / FF (ns)          -0.300 / -0.213  +0.021 / +0.009
Hold WNS, capture (ns)                 -0.015           +0.009
Hold WNS, bist (ns)                    -0.015           +0.009
Clock latency, SS (ns)                 0.461            0.477
Clock skew (ns)                        0.025            0.081
Global route overflow                  0                0
Router rule violations                 240              120
=====================================  ===============  ===============

The flow's own extraction of the final layout reads as below. The flow
constraints leave ``scan_en`` free at 1.25 ns, and its paths to the far
lanes make up the flow's worst slack.

::

   worst setup slack, SS, flow           -17.1 ps
   total negative slack, SS, flow        -28.8 ps
   worst hold slack, FF, flow              8.9 ps
   worst setup slack, SS, func            -0.0 ps
   total negative slack, SS, func          0.0 ps
   worst hold slack, FF, func              8.9 ps

Sign-off's ``electrical`` and ``clocks`` checks pass, the latter with 18 ps
of port skew and a clock slew of 41 ps. The one check that it still fails is
setup at SS, by 3.3 ps on one end in func, capture and bist, where the
flow's own extraction read -0.0 ps::

   fail setup/func/SS: -0.003262 ns (at least 0), wb_gnt to u_wb_buffer.entry[1][296]$_DFFE_PP_/D;
        1 of 10269 endpoints miss, by 0.003262 ns in all

The path enters at 560 ps after the mean clock arrival and carries 108 ps of
hold delay cells on its branch, which hold at FF asks for with the port's
minimum delay of 0.

Global routing ended without overflow. Its tightest area lies in the north
strip above lane 1 at 86% of what the detailed router can fill.

6 Not Checked
=============

The detailed router leaves 120 violations, all shorts against ``u_lane*``
on the lanes' north edge at y = 143.5 um. The routed lane's abstract has an
M5 obstruction from 141.396 to 141.48 um over its whole width, which covers
its own M5 pins, so every top wire that lands on a lane pin touches it. The
lane's DEF has no such band, only its wires into the pins. The abstract must
leave the pins' row open before the top can route clean.

The flow's constraints time ``scan_en`` at 1.25 ns, while sign-off times it
only in shift at 10 ns. Its paths to the far lanes miss by up to 17 ps and
take repair effort in every stage.

The top holds 24,225 cells as routed, over the specification's synthesis
ceiling of 24,000, which sign-off's size check may hold against the layout.
Hold cells make up 3,097 of them.

DRC, LVS, placement, grid, routing, power and IR drop were not run in
sign-off, and the bump sources were not used yet. The GDS merge leaves the
register-file cells inside the lanes empty. The chains were checked by the
trace of the database alone.
