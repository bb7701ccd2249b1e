.. ===========================================================================
.. synthesis_trial.rst -- lane size against the number of dividers
.. ===========================================================================

===========================
Trial Synthesis of the Lane
===========================

1 Result
========

``NUM_DIVIDERS`` is set to 4, the planned value. The planned sizes count logic
cells: the unit's 212,000 are eight lanes of 25,000 and a top of 12,000, and
the top's figure holds no taps. Counted like for like, the synthesized lane
has 25,100 cells with 4 dividers (+0.4% against 25,000), 20,290 with 3
(-18.8%) and 29,418 with 5 (+17.7%), so 4 comes nearest.

Counted as placed, with the taps, end caps and placement repair buffers that
the plan's figure leaves out, 3 dividers come slightly nearer: 22,528
(-9.9%) against 27,614 (+10.5%) for 4. The clock tree and hold repair will
add to both. This reading is recorded here because it would choose 3, with
the throughput goal lowered to 600 results per 1,000 cycles (200 for each
divider of a lane). With 4 dividers the unit retires about 940 full-width
results per 1,000 cycles, and the goal of 800 stands.

2 Setup
=======

The lane RTL was taken as committed with its own bench passing. For each
value, ``rtl/`` was copied to ``build/sdc/trial/ndN/rtl/`` and only the copy
of ``vdiv_params.vh`` was edited. A header folder ahead of ``rtl/`` on the
include path alone does not override the header, because synthesis reads an
included file from the folder of the including source first.

Each copy went through these steps:

* Synthesis with the project's settings (``tools/synth.tcl``, see
  ``tools/README.rst``): top ``vdiv_lane``, constraints
  ``constraints/vdiv_lane_flow.sdc``, slow-corner LVT cells, registers kept
  by name, flat, 4 threads. Keeping every register costs about 5% of the
  cells, which all counts below include.
* A second synthesis with the divider, descriptor queue, dispatcher,
  arbiter, completion and collar modules kept whole, for counts by module.
* The flow through placement on the flat netlist (``make lane-place`` with
  ``BUILD`` and ``SYNTH_LANE_NETLIST`` set to the trial's folder and
  netlist): outline at 52% utilization, taps and end caps, scan swap, global
  placement and placement repair.

The top was synthesized from the same copies with the lane as a black box.

3 Lane Counts
=============

The table below gives the counts of the flat lane and of its placement for
each value. Cell area includes the three macros (826 um2).

=============================  ===============  ===============  ===============
Figure                         3 dividers       4 dividers       5 dividers
=============================  ===============  ===============  ===============
Cells after synthesis          20,290           25,100           29,418
Registers                      4,523            5,581            6,639
Cell area (um2)                3,769            4,488            5,153
Taps and end caps              1,430            1,556            1,670
Buffers and inverters added    808              958              1,424
by placement repair
Instances as placed            **22,528**       27,614           32,512
Against 25,000                 -9.9%            +10.5%           +30.0%
Outline (um)                   65.07 x 130.14   70.74 x 141.48   75.87 x 151.74
Setup slack after placement    +113 ps          +97 ps           +60 ps
=============================  ===============  ===============  ===============

The last synthesis line of each value reads as follows (4 dividers):

.. code-block:: text

   25100 cells, 5581 of them registers, area 4487.9; the clock of 1250 ps is
   missed by 10 ps, by an estimate of the layout
   the latest path runs from g_chain[4].u_lockup.u_latch/Q to scan_out[4]

The path named is the lockup latch's half-cycle path to a scan output, which
the estimate of synthesis charges with the whole clock tree. After placement
the functional mode meets timing at every value.

4 Cells by Module
=================

The cells of each module, with the modules kept whole, are listed below.
Keeping them costs 9 to 13% of the cells against the flat lane, so these
counts serve to compare the modules and do not add up to section 3.

=====================================  ==========  ==========  ==========
Module                                 3           4           5
=====================================  ==========  ==========  ==========
``vdiv_divider``, mean of one          5,069       5,084       5,110
``vdiv_divider``, all                  15,206      20,336      25,550
``vdiv_lane_desc``                     1,998       1,977       2,013
``vdiv_lane_complete``                 1,682       2,047       2,358
``vdiv_collar``, three                 1,540       1,536       1,538
``vdiv_lane_dispatch``                 641         627         638
``vdiv_lane_arbiter``                  469         594         650
``vdiv_lane``, its own logic           637         640         640
Total with modules kept                22,173      27,757      33,387
=====================================  ==========  ==========  ==========

One divider costs about 4,600 cells and 1,060 registers in the flat lane,
and the completion tracker and arbiter grow with the divider count.

5 Top
=====

The top's own logic comes to 15,331 cells with 4 dividers (15,339 with the
eight lane instances), of which 4,292 are flops (72 of them the TAP's
unscanned flops) and 16 are lockup latches. The count moves by less than 60
cells with the divider count. It lies 28% over the planned 12,000 and under
the ceiling of 24,000.

6 Not Checked
=============

* The clock tree, hold repair and routing were not run on the trial
  netlists, so their buffers are not counted.
* The scan chains were not yet stitched by the flow at the time, only the
  flops swapped.
* Only the layout of 4 dividers was proved equal to its RTL. The trial
  netlists of 3 and 5 were not checked for equivalence.
