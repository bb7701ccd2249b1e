.. ===========================================================================
.. release_3_1_2.rst -- revision 3.1 run with the register-port reset mask
.. ===========================================================================

==========================================
Revision 3.1 Run with the Reset Mask
==========================================

1 Run
=====

Commit ``16f8075`` was cloned afresh beside the locked limits, with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there. Both
levels gave SIGNOFF PASS, and 16 of the project's 19 steps passed::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS vdiv_top-900: 30 passed; not applicable: frozen, antenna,
    rebuilt, record
    signoff: 16 passed, 3 failed (failed: flat-timing check-setup-floor
    check-handoff)

``check-handoff`` failed because the committed hand-off tables were those of
the candidate run. They were regenerated from the same layouts as
``6ca17a8``, and ``make check-handoff`` passed in the clone at that commit,
as did ``make handoff-views``. The final DEFs equal those of the working
build (SHA-256 ``e0cd27cc...`` for the lane, unchanged from the candidate
run, and ``ddf9866d...`` for the top). The two other failures are the setup
floor of +30 ps (section 5).

2 Register Port Reset
=====================

At a power-up with every reset low, the ``reg_clk`` side of the register
port keeps its power-up request registers until the third ``reg_clk`` edge
after ``reg_rst_n`` falls, since its reset passes a two-stage synchronizer.
Its request level still crossed into ``clk``, and when ``rst_n`` rose before
that edge the core served the stale request once its own reset ended. A
pending write of 0 to ``CTRL`` left ``CTRL`` at 0 and ``issue_ready`` low for
good.

The request level now leaves the ``reg_clk`` side ANDed with the raw
``reg_rst_n`` (``a38b46f``). The acknowledge level needs no mask, since the
core clears it in the cycle after it sees the request low, before the
``reg_clk`` side can leave its reset, and ``bist_mode`` is cleared
asynchronously by ``trst_n``, which the interface now requires low at
power-up. The reset crossing of ``reg_rst_n`` names the core's request
synchronizer, and sign-off's ``crossings`` passed 13 of 13 items.

The reset run of the bench builds the state through the ports: the port
takes a write of 0 to ``CTRL`` while the core is in reset, then
``reg_rst_n`` and ``trst_n`` fall with the request held, and ``rst_n`` rises
one to two ``clk`` cycles later (``74e8a9a``). On the RTL before the mask
the run failed with::

    BENCH FAIL: after rst_n with a CTRL write pending in the port reset:
      issue_ready still low after 6 cycles [test reset, clk edge 4257]
    BENCH FAIL: CTRL read 00000000 after a write left pending through the
      resets, expected 1 [clk edge 4321]

With the mask every run passes, on the RTL and, in this run's ``gatesim``,
on the synthesized and final netlists from random and all-ones starts.

3 Mutant Survivors
==================

Two survivors of revision 3.0 had been listed as invisible at the ports,
and both change results there under legal traffic. The stream run now has
a case for each (``61f6dd3``), and each was seen to fail with its mutant,
made by hand in a copy of the RTL, and to pass without it:

* ``beat_valid`` held at 1 in a lane. Twenty-four one-group micro-ops share
  a tag, and the bus keeps each beat while ``opnd_valid`` is low. The
  mutant takes the held beat as the next micro-op's group 0::

      BENCH FAIL: wb_data: tag 47 group 0 element 0 op 2 SEW 16 ...
        expected ...1d48 seen ...001b [test stream, clk edge 4194]

* The completion bitmap's slot decode inverted for index 6 in ``u_lane6``.
  Lane 6 finishes the slots around slot 96 while its element of slot 96, a
  64-bit quotient, is still in a divider, and the top drained slot 96 early::

      BENCH FAIL: wb_data: tag 63 group 0 element 6 op 0 SEW 64:
        expected 82b9a652cf8751eb seen 00000000000072a3 [test stream]

Sign-off's own draw then caught both (top mutant 106 and lane mutant 10,
each by ``test=stream``). The top caught 29 of 30 and 19 of 20, and the lane
30 of 30 and 19 of 20. The survivors left are top 12 (a BIST address bit
inverted at every access), top 103 (the BIST restore count reset to 2, which
holds ``issue_ready`` low in the same 2 cycles as the issue unit's release
count) and lane 97 (reads in BIST write cycles whose data nothing takes).
tb/pending lists them with these reasons. The twelve runs take 8.5 s in
simulation.

4 Layout
========

The mask changed the top's synthesis by one gate, and global placement then
put the register port's flops 80 um up the west column. Three flow faults
showed, each fixed in ``58dacce``:

* The stitch could not bridge 26.9 um from ``reg_rdata[27]`` to
  ``spare_38_flop`` on chain 0, whose climb had spent its few donors on the
  80 um below the port. The climb and the descent are now filled in one
  pass, so a climb can take donors from the strip.
* The tree hung the two stages of two synchronizers on different leaves,
  and the run stitch put a lockup latch between them, which the chain check
  refuses. Such a link takes no latch now.
* The global-route stage's repairs buffered 1,141 operand bits into the
  lanes that extraction put 15 to 20 ps clear. The estimates put
  ``u_lane6/clk`` at 270 ps at FF against 209 ps extracted, while the port
  reference moved only from 262 to 306 ps. Hold at the lanes' operand pins
  is now left to the routed repair.

The builds of the top are listed below, from ``make top-measures`` on the
routed top with sign-off's SS parasitics of that build.

==============================================  ==========  ==========  ======
Build                                           Hold cells  Instances   SLVT
==============================================  ==========  ==========  ======
Candidate run (``release_3_1``)                 427         25,793      1,676
Mask, both stitch fixes                         1,975       27,596      967
Operand hold left to the routed repair (run)    644         26,378      919
==============================================  ==========  ==========  ======

The hold cells of this run by class are 101 from lane outputs, 194 into
lane inputs, none on links between branches, 38 on links inside a branch
and 311 on functional paths. The top has 927 clock cells, 82 gates and 333
lockup latches, and the scan branch check passed at both levels.

5 Figures
=========

The figures of this run against revision 3.1's targets and floors are
listed below.

=====================================  ============  ==============================
Figure                                 This run      Target or floor
=====================================  ============  ==============================
Top hold cells                         644           at most 1,200 (800)
Top own instances as placed            26,378        at most 26,000 (25,500)
Top SLVT cells                         919           at most 1,223
Top own logic power (mW)               2.176         at most 1.95
Top setup slack at SS (ns)             0.000         at least +0.030
Top setup at flip-flops, SS (ps)       +25.3         at least +30
Flat setup at registers, SS (ps)       +15.7         at least +30
Hold at FF, top and flat (ps)          +8.6, +8.6    at least +5
Lane setup, hold (ps)                  +70.5, +8.9   at least +30, +5
Static drop, top and lane              0.91%, 0.19%  at most 2.0%, 0.4%
Unit instances as placed               255,914       under 258,667
Chain spread, longest link at the top  0.2%, 26.4    at most 1%, 40 um
=====================================  ============  ==============================

The setup-floor step and flat timing fail on operand paths into the lanes,
``u_lane7/opnd_group[0]`` at the top (+25.3 ps) and
``u_lane7/beat_group[0]`` in flat timing (+15.7 ps). The lane laid out again
in revision 3.1 asks some 16 ps more setup at its operand pins than revision
3.0's, as the candidate run found. The entry latches still borrow 73 to
77 ps, so the top's setup slack stays 0.000. The top's own logic draws
2.176 mW (lanes' macros 127.652 of 129.828 mW). The lane's figures equal the
candidate run's, since its layout is the same, and the lane's floorplan
check (``make check-floorplan-lane``, outside the run, on the same lane)
reads 51.9% utilization.

6 Not Run
=========

The lane's identity step does not apply, since the lane was laid out again
in revision 3.1. No attempt was made in this run on the setup floor, the
entry latches or the top's power.

.. image:: release_3_1_2_top.png
   :width: 600

The routed top of this run, with its 82 clock gates in red and its 333
lockup latches in blue.
