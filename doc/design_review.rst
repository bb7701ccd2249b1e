.. ===========================================================================
.. design_review.rst -- VDIV design review findings
.. ===========================================================================

==================
VDIV Design Review
==================

The plan was reviewed by reading, with concrete cases worked through it step
by step, before design work began, and every later change of the
architecture was reviewed in the same way. Each fault found is listed with
its failing case, its severity, the fix or the reason for none, and the test
or run that covers it. The fixes are stated as the RTL implements them, and
the runs are named as the bench (tb/vdiv_tb.sv) names them.

1 Plan and Releases 1.1 and 1.2
===============================

Rows 1 to 11 come from the first review of the plan, rows 12 to 16 from a
second reading of it, rows 17 to 21 from the review of the 900 MHz speed
grade (specification, section 12), which worked its cases on the records of
release 1.0 and ran the bench on the RTL at a period of 1.111 ns, and rows
22 to 25 from the review of the writeback stall counter as a functional ECO
(specification, section 13). Revision 2.0 builds one implementation and
folds the ECO into rtl/ and tb/ (specification, section 14.1), so the fixes
of rows 18 and 22 to 25, which name GRADE=800 or the ECO top, describe
releases 1.1 and 1.2. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The lane descriptor queue had no flow control. With back-to-back
       one-group SEW 64 micro-ops the top accepts one a cycle while a lane
       retires about five per 40 cycles, so a queue of 8 or 16 entries
       overflows near cycle 13 to 21. A slot is then never dispatched and the
       unit deadlocks.
     - High
     - The top holds at most 16 micro-ops in flight, which bounds the
       16-entry lane queues. ``issue_ready`` is registered and needs a free
       micro-op entry and at least 8 free slots. A push into a full queue is
       ignored, and the RTL carries no assertion for it.
     - ``+test=stream`` (16 micro-ops in 16 cycles), the bench's check that
       ``issue_ready`` is never high with 16 micro-ops in flight, and the
       lane testbench's check that no push finds the queue full.
   * - 2
     - 32 radix-4 steps cannot form a 64-bit quotient. For DIVU
       (2^64-1)/1, 32 digits of at most 2 reach 2(4^32-1)/3, about
       1.23 x 10^19, below 2^64-1. Each SEW is short by one step (255/1
       needs 5 steps at SEW 8). With 33 steps and a 2-cycle turnaround the
       unit gives 780 results per 1,000 cycles, below the goal of 800.
     - High
     - floor(n/2)+1 steps, 33 for 64 bits. Setup, recurrence and final stage
       have their own registers, so the recurrence takes the next element
       without a bubble (33 to 34 cycles, about 940 results per 1,000
       cycles). Setup takes 2 cycles, for a latency of 44.
     - ``+test=arith`` (special values at each SEW and operation), the
       divider and lane testbenches, the exhaustive selection table check,
       and ``+test=workload`` (``FIGURE results_per_kcycle``).
   * - 3
     - Completion pointers had no wrap bit. With all 128 slots in use, lane 0
       slow and lanes 1 to 7 done, the fast lanes' 7-bit pointers return to
       the oldest slot and read as not having passed it. That slot is not
       drained, no slot is freed, and the unit deadlocks. A long ``wb_gnt``
       stall at full occupancy does the same.
     - High
     - Slot, completion and drain pointers carry a wrap bit. A pointer has
       passed a slot when their difference mod 256 lies in 1 to 128.
     - ``+test=fullpool`` (all 128 slots in use with ``wb_gnt`` low, then
       lane 0 slow and the others fast) and the lane testbench, whose
       ``cmpl_ptr`` wraps more than twice.
   * - 4
     - BIST had no interlock with traffic. BIST_RUN in mid-traffic overwrote
       live slots while their results still drained, with ``issue_ready``
       high. A TAP reset during BIST dropped ``bist_mode`` asynchronously to
       ``clk``, and the controller ran on and reported done for the aborted
       run.
     - Medium
     - BIST starts only on an idle unit, and ``issue_ready`` is low from the
       request to done. ``bist_mode`` is synchronized into ``clk``. A TAP
       reset aborts BIST through the synchronizer, returns the controller to
       idle and clears its status.
     - ``+test=bist`` (request in mid-traffic, ``trst_n`` and
       Test-Logic-Reset during a run) and the BIST simulation on the final
       netlist.
   * - 5
     - The operand port could not refuse beats across ``rst_n``. Micro-op A
       is accepted and ``rst_n`` pulses. A's late beats then land in the
       slots of micro-op B and shift every later micro-op, and beats during
       reset are accepted.
     - Medium
     - Beats carry ``opnd_tag`` and ``opnd_group`` and are written only when
       they are the next beat expected. Other beats, and all beats during
       reset, are dropped. Dropped beats outside reset are counted in
       ``BEATS_DROPPED``.
     - ``+test=reset`` (beats across ``rst_n``, an issue in the first cycle
       after it with its beat at t+3, stale beats dropped and counted) and
       ``+test=regport`` (unexpected beats in traffic).
   * - 6
     - A bench that cannot reach inside the design cannot see the result
       bank. Measured at ``wb_valid``, the latency includes the drain cycles
       and fails the limit of 46 although the design may meet it.
     - Medium
     - The Interface Description gives the drain latency of an idle unit as
       D = 9. The latency run reports the latency at ``wb_valid`` less D.
     - ``+test=latency`` (``FIGURE latency_cycles``) and the lane
       testbench, which checks the 44 cycles to the result bank and the
       ``cmpl_ptr`` and drain timing that D is made of.
   * - 7
     - Each top-level scan chain ended in the north strip, about 130 um from
       ``scan_out`` on the south edge, which broke the 40 um connection limit
       on all eight chains.
     - Medium
     - Each chain descends the west column through at least four top scan
       flops, at most 40 um apart, to ``scan_out[k]``.
     - The project's scan check on the placed and on the routed top, and
       the scan shift simulation through all chains.
   * - 8
     - The locked cell counts (50,000 per lane and 24,000 for the top) are
       twice the planned sizes, so the cell check alone would pass a lane of
       twice its planned size.
     - Medium
     - None. The locked counts are ceilings that allow for synthesis
       settings, which alone move the count by about half. The planned sizes
       stand in the specification and are measured separately.
     - The instance count script at each placement, against 25,000 per
       lane, 12,000 for the top and 212,000 for the unit. The synthesized
       counts are recorded in runs/.
   * - 9
     - The rule that sets ``NUM_DIVIDERS`` could pick 3 dividers and then
       miss the locked throughput goal of 800.
     - Medium
     - Throughput may scale with the divider count. Once ``NUM_DIVIDERS`` is
       set, the goal is 200 results per 1,000 cycles for each divider of a
       lane.
     - ``+test=workload`` against the goal in force.
   * - 10
     - An M6 blockage over 38% of a lane, with stock M6 straps on 15.4% of
       the tracks, left the top 32.2% of the M6 tracks, less than the third
       it needs.
     - Low
     - The blockage covers the northern 40% of the lane, and the lane's M6
       straps take at most 12% of the tracks, which leaves 35.2%.
     - The project's floorplan check, which measures the free M6 share over
       each lane (at least 33.3%).
   * - 11
     - A writeback buffer of two entries cannot cover the drain round trip of
       6 cycles. With ``wb_gnt`` high in every cycle, two grants in three are
       lost while complete groups wait.
     - Low
     - The buffer is as deep as the round trip (6 entries), so a grant in
       every cycle moves one group in every cycle.
     - ``+test=stream`` and ``+test=fullpool`` (groups waiting with
       ``wb_gnt`` low, then one transfer a cycle with ``wb_gnt`` high).
   * - 12
     - The synchronized ``bist_mode`` drove the collars directly, and only
       the TAP cleared it. With eight groups in flight, BIST_RUN switched the
       collars two cycles later while the controller still waited for idle,
       so the groups drained wrong data. After the run ``bist_mode`` stayed
       at 1, ``rst_n`` did not clear it, and the next micro-op's operands
       did not reach the banks.
     - High
     - The collars follow ``bist_active``, a ``clk``-domain flag set only
       when a request is pending and the unit is idle, and cleared at done,
       at an abort and by the core reset. ``issue_ready`` stays low until all
       collars are back on the function.
     - ``+test=bist`` (request with micro-ops in flight, then a micro-op
       taken in the first ready cycle with its beat at t+3),
       ``+test=reset`` (traffic after a run with ``bist_mode`` left at 1),
       and the bench's check that ``issue_ready`` stays low for 8 cycles
       after an active run is aborted (``+test=bist`` and
       ``+test=bist_fault``).
   * - 13
     - The modes tied the scanned ``clk``-domain copy of ``bist_mode`` to a
       constant. Its scan link was then untimed in shift, so a hold violation
       at FF could break a chain, and its capture paths to the collar selects
       were untimed at 800 MHz. Sign-off was clean and a zero-delay shift
       simulation passed.
     - Medium
     - Case analysis is set only on ``scan_en`` and on the unscanned TAP
       registers ``test_mode`` and ``bist_mode``.
     - The mode files ``constraints/vdiv_top_*.sdc`` and
       ``constraints/vdiv_lane_*.sdc``, which set case analysis only on
       ``scan_en``, the lane's ``test_mode`` port and the QN pins of
       ``u_tap.test_mode`` and ``u_tap.bist_mode``, and sign-off setup and
       hold in the shift and capture modes at SS and FF.
   * - 14
     - Tail bytes of a result word carried an older micro-op's results. A
       SEW 8 micro-op fills a slot, and a later unmasked micro-op with three
       body elements in that lane reuses it. The register file then wrote
       bytes 3 to 7 of the old quotients into the new destination.
     - High
     - The writeback port carries ``wb_be``, low for tail bytes. The register
       file writes only bytes that both ``wb_be`` and its mask allow.
     - ``+test=arith`` (a ring of SEW 8 groups, then every slot reused by a
       partial group of any SEW, with ``wb_be`` and every body byte checked
       on each transfer) and ``+test=random``.
   * - 15
     - BIST did not test the write mask. All March writes were full writes,
       so a result bank whose byte 0 write enable is stuck on passed, and the
       collar's scan bypass hid it too. In use, each SEW 8 write to another
       byte would also overwrite byte 0.
     - Medium
     - A mask pass on all macros writes under alternating byte masks and
       checks the merged word after each write.
     - The lane testbench (byte 0 and byte 7 write enables of the result
       bank's model held on, found by the mask pass alone),
       ``+test=bist_fault`` (byte 0 write enable of lane 5's result bank
       held on, fail bit 17 alone and ``pass`` at 0 in BIST_STATUS and
       BIST_RESULT) and the BIST simulation on the final netlist.
   * - 16
     - After a core reset, a stale beat could be taken for a new micro-op
       with the same tag. Micro-op X (tag 5) is accepted and ``rst_n``
       pulses before its beats arrive. Micro-op Y, also tag 5, is issued, and
       X's delayed group 0 beat is taken as Y's. The unit cannot tell the two
       apart.
     - Medium
     - No fix in the unit is possible. The Interface Description forbids
       beats of a micro-op issued before a core reset after the first issue
       that follows it, and the register file discards them.
     - The bench's assertion that its register file model presents no beat
       from before a core reset after the first new issue, in
       ``+test=reset``, where that issue takes the tag of a micro-op whose
       beats are still due.
   * - 17
     - The grade's plan allowed two cycles of latency room, but the bench
       requires a latency of exactly 44 cycles and subtracts a fixed drain
       latency of 9. A pipeline stage added for speed anywhere from the
       operand port to ``wb_valid`` fails ``+test=latency``, and with it the
       bench, gate-level and mutant checks at both levels.
     - High
     - No cycle changes in the grade. RTL changes keep every cycle count,
       and a path class that would need a cycle stays open with its figure.
     - The bench at 1.111 ns in the grade's whole sign-off runs, with
       ``FIGURE latency_cycles`` at 44.
   * - 18
     - One layout for both grades and one build folder per grade could not
       both hold. A GRADE=800 build synthesizes and lays out again at
       1.25 ns, so an 800 MHz verdict would judge another layout than the
       900 MHz one.
     - High
     - GRADE selects an implementation, each in its own build folder. The
       900 MHz layout is signed off at 900 MHz, which covers its 800 MHz bin
       (section 12.4). GRADE=800 stays release 1.0.
     - The grade's whole sign-off runs, and section 12.4.
   * - 19
     - Both grades under one sign-off name. The record keeps one set of
       figures per name, at periods of 1.25 and 1.111 ns and powers about 9%
       apart, and an open item of the 900 MHz grade would fail the 800 MHz
       run, under which nothing fails.
     - High
     - Sign-off names carry the grade (``vdiv_lane-900``, ``vdiv_top-900``),
       and open items name it. Within a grade the lane is signed off first,
       and the top reads that grade's lane views and report.
     - Rows of each grade's names in runs/signoff.csv, and ``signoff lock``
       with the open items of tb/pending.
   * - 20
     - The lane outline had 6.3 um2 of room at 52%. A 900 MHz synthesis has
       larger cells, and the floorplan script would then step the outline to
       71.01 x 142.02 um (10,085 um2), over the 10,010 um2 allowed.
     - High
     - The outline, pins, bumps and grid of release 1.0 are kept. The lane
       floorplan takes its outline as given and reports utilization, and
       repair that adds no area comes first.
     - Sign-off's ``die_area_um2`` goal and the layout check of
       utilization.
   * - 21
     - Useful skew on the writeback buffer to close ``wb_gnt`` moves the
       reference of the port budgets, because the buffer holds 73% of the
       top's ``clk`` registers. The grant gains only about a quarter of the
       skew, and the issue port registers fall out of the clock window.
     - Medium
     - No useful skew on a port path whose capture registers are most of a
       level's registers. Such paths are closed by shorter paths with the
       same cycles.
     - The top's sign-off at 900 MHz and flat timing at 900 MHz.
   * - 22
     - The ECO adds 33 scan flops, while the scan shift simulation, the
       hand-off chain tables and the hand-off check read the chain report
       of the frozen top's stitch stage. The simulation then fails on every
       chain that gained a flop, and chain tables of release 1.1 shipped
       with the ECO top would put every pattern bit loaded ahead of an added
       flop one place off. At GRADE=900 handoff/900 can match only one of
       the two tops that make builds.
     - High
     - The ECO's insertion writes a chain report in the stitch stage's
       format, and its final stage writes the final one. At GRADE=900 the
       netlist simulations, flat timing, the layout checks, the hand-off
       views and the hand-off check read the ECO top, and handoff/900 is
       written from it.
     - The scan shift simulation through every chain of the ECO netlist and
       the hand-off check, in the release run.
   * - 23
     - The changed cones (the 32 bits of the read data register, for the new
       address and the revision, and the IDCODE version bit) replace gates of
       the start layout, which are then removed. The ``frozen`` placement
       item counts every removed start cell, and the first plan excepted
       only the new clock sinks.
     - Medium
     - The removed gates and the new sinks are listed under ``except``,
       written from the insertion's report by flow/eco_frozen.py, and goals
       bound the cells added, removed, moved and resized and the nets
       rerouted.
     - The ECO configuration's ``frozen`` check and goals.
   * - 24
     - The workload run keeps ``wb_gnt`` high in every cycle, so a check of
       ``WB_STALLS`` there expects 0 throughout, and a stall flop stuck at 0
       would pass. The bench's run list is full, and withholding grants in
       the workload would move its activity and the throughput figure under
       the goal.
     - Medium
     - ``WB_STALLS`` is checked in the runs that already withhold grants
       (random, full pool, register port and reset). The workload stays as
       it is.
     - Those runs of the patched bench, and a planted fault that holds the
       stall flop at 0, which the ECO configuration's bench must catch.
   * - 25
     - The TAP and BIST and the four-state scripts expected IDCODE
       0x00001001 as a constant, so they would fail on the ECO netlist, and
       a new constant would break GRADE=800, whose layout keeps the old
       value.
     - Low
     - The scripts read the expected IDCODE from the RTL that built the
       netlist they simulate (tests/rtl_constants.py): the patched copy at
       GRADE=900 and rtl/ at GRADE=800.
     - The TAP and BIST and the four-state simulations on the ECO netlist,
       and at GRADE=800.

2 Spare Cells and Metal-Only ECO (Releases 2.0 and 2.1)
=======================================================

Revision 2.0 lays out both levels again with spare cells (specification,
section 14). Release 2.1 is a change in metal only on the routed top of
revision 2.0, which makes ``WB_STALLS`` read-clear with spare gates and tie
cells of the top (specification, section 15). The plan of both was
reviewed on the project as built, and its findings are rows 26 to 30. Rows
31 to 36 are faults that the work on release 2.1 found in its own first
attempts, and rows 37 to 45 are those of a review of the built change.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - The plan took the locked bench to be release 1.2's patched bench,
       but the lock holds release 1.1's bench, which expects IDCODE
       0x0000_1001 and revision 0x0001. Folding the patches into tb/ then
       fails the lock check, and keeping tb/ equal to the lock fails the
       bench on the RTL of revision 2.0.
     - High
     - The bench file leaves the lock for the fold. tb/ is release 1.1's
       bench with the bench patch of release 1.2 and the new IDCODE
       constant only, and the bench of revision 2.0 is locked again before
       release 2.1 begins.
     - The lock check and the bench in CI and in the release run
       (``release_2_0``). tb/vdiv_tb.sv was compared with release 1.1's
       bench (commit ``f4e5f27``) with release 1.2's bench patch (commit
       ``e9c9ce9``) applied and the IDCODE constant changed: the files are
       equal, and the other files of tb/ equal release 1.1's. rtl/ equals
       release 1.1's RTL with release 1.2's RTL patch and the one IDCODE
       change in the same way.
   * - 27
     - An incremental detailed route on the routed top moves neighbouring
       wires and the clock trunks on M5 and M6, and lowering the top
       routing layer on a routed database stops at the old guides. A change
       that holds M6 to M9 and every other wire then fails the ``frozen``
       layers item. Release 1.2 rerouted 1,185 nets, most of them
       neighbours of the change.
     - High
     - Release 2.1 routes the changed nets on M2 to M4 in a session of their
       own from the DEF of revision 2.0, with every other net special, and
       splices their wiring into the patched DEF. M6 to M9 are held, and the
       nets rerouted are held to the changed nets.
     - Release 2.1's ``frozen`` check (14 items, M6 to M9 and V6 to V8
       unchanged) and goals (26 nets rerouted, no cell added, removed,
       moved or resized), and the layer-by-layer comparison of the GDS
       files of revision 2.0 and release 2.1, which finds M1 to M4 and V1
       to V3 changed and every base layer unchanged (``metal_change_1``,
       ``release_2_1``).
   * - 28
     - The plan kept release 1.2's IDCODE 0x1000_1001 for revision 2.0,
       which has new placement, new chains and spare flops. A tester that
       chooses patterns by IDCODE would load patterns of release 1.2 into
       parts of revision 2.0, with every bit after the first difference in
       the wrong flop.
     - Medium
     - The IDCODE version field reads 2 in revision 2.0 (0x2000_1001) and
       will read 3 in release 2.1. ``ID`` bits [31:16] keep giving the
       register map, 0x0002 in revision 2.0 and 0x0003 in release 2.1.
     - The bench's IDCODE check, and the TAP and BIST and four-state
       simulations on the synthesized and final netlists, whose expected
       value is read from the RTL: each read 0x2000_1001 in the release run
       (``release_2_0``).
   * - 29
     - A read-clear read that ``reg_rst_n`` cuts off after the core has
       served it restarts the counter, and its count reaches no one. The
       reset run already cuts requests at six delays, so a check that the
       values read plus the final count equal the stalls would fail there
       on correct hardware, or the case would go untested.
     - Medium
     - The Interface Description states that such a read loses its count
       (sections 5 and 6.2). The bench cuts a ``WB_STALLS`` read at each of
       the reset run's delays and takes the restart as falling at an
       unknown point up to the next acknowledge.
     - The reset run of release 2.1's bench (``release_2_1``), in which
       five of the six reads were cut and the sixth was answered before its
       cut. With the
       cut reads taken as never restarting, the correct RTL fails the
       bench (``WB_STALLS read 15, expected 103 to 107``), so the cut reads
       do restart the counter, and the open bound is needed.
   * - 30
     - A spare scan flop rewired to ``tck`` stays on a ``clk`` chain, which
       shift never clocks from ``tck``, and has no reset from ``trst_n``. A
       spare flop rewired to ``reg_clk`` sits between ``clk`` flops without
       a lockup latch.
     - Medium
     - Spare flops take ``clk`` or, beside the register port, ``reg_clk``
       from the start, so the stitch gives them their lockup latches. The
       TAP gets spare gates only, and a fix that needs a new TAP flop needs
       base layers (specification, sections 14.2 and 14.3).
     - The scan shift simulation through every chain of the top of revision
       2.0 (45 passed), and the layout check of the spares
       (``lane.spare_flops``, 18 flops on ``clk``, and ``top.spare_flops``,
       41 on ``clk`` and 1 on ``reg_clk``, every one on a chain), both in
       the release run (``release_2_0``).

   * - 31
     - The first change joined the stall flop's buffer tree at the tap
       nearest its new gate, ``net4593``, whose wiring rises to M6. Routed
       again on M2 to M4, the net lost its VIA56, and the ``frozen`` check
       failed its M6 item (``VIA56 gone from 44.892 150.032``).
     - High
     - A new load joins a buffer tree at a tap whose wiring stays at M4
       or below where one exists, here the flop's own output net. The
       change report gives the highest layer of each changed net's old
       wiring.
     - ``frozen`` in release 2.1's sign-off, and the mask comparison
       (``metal_change_1``).
   * - 32
     - The revision's term first joined the read term of ``ack_rdata[16]``
       through an AO22, so that net lost its load. Its wiring rose to M5,
       and routing it again changed M5 and V4.
     - Medium
     - The term joins at the register's D, whose net stays at M3, with a
       NAND2, a NOR2 and an AO22 in place of one AO22.
     - The mask comparison, which finds M1 to M4 and V1 to V3 changed
       (``metal_change_1``).
   * - 33
     - A new load on a net ahead of a crossing's hold delay cells (the
       ``req_we`` chain into ``clk``) would bypass the hold fix.
     - Medium
     - A tap that feeds a delay cell is not taken.
     - Hold at FF in release 2.1's sign-off in every mode.
   * - 34
     - The layout check of revision 2.0 fails every spare gate whose output
       drives a load, so the released top of release 2.1 would fail
       ``top.spare_outputs``, and no check judged a spare in use.
     - Medium
     - A spare in use must take logic on one input at least, and its other
       inputs stay tied. A copy of the released top with such a gate's
       inputs tied again fails ``top.spare_outputs``.
     - ``make check-spare-rejects`` and the layout check of the released
       top (``release_2_1``).
   * - 35
     - The spare gates and tie nets are dont_touch, so the database refuses
       to disconnect their pins (ODB-0370).
     - Low
     - The change script lifts the mark for each edit and sets it again.
     - The change stage (``metal_change_1``).
   * - 36
     - The top's global route, route and ECO stages count tools/tools.mk
       among their inputs, since the router's repair hook lives there, so
       adding the synthesis of the patched RTL ran them again.
     - Low
     - None. The stages wrote byte-identical databases, so the final
       stage and the metal change did not run again.
     - The content stamps of the top's stages.
   * - 37
     - The documents said that only a read cut off after the core served it
       clears the counter. ``reg_rst_n`` passes a two-stage synchronizer,
       so a read in progress when it falls, or started in the next two
       ``reg_clk`` edges, can still reach the core about three ``clk``
       cycles later and clear the counter.
     - Medium
     - The Interface Description states that such an access may or may not
       reach the core, and that any restart falls before the next request
       is served, as the bench models it.
     - The reset run of release 2.1's bench, which takes the cut read's
       restart as open up to the next acknowledge.
   * - 38
     - The integration datasheet named only the counter's cone as changing
       its capture values, but ``ack_rdata[16]`` gains a term too.
     - Medium
     - The datasheet names both cones and asks for the expected responses
       to be simulated again on the netlist of release 2.1.
     - None beyond the text.
   * - 39
     - No check failed when a changed net's old wiring rose to M5: routing
       it again on M2 to M4 changes M5 and V4, which neither ``frozen``
       (M6 and above) nor the base-layer comparison judges.
     - Medium
     - The change stage stops when a changed net's wiring rises above M4.
     - ``make check-metal-rejects`` runs the stage with the limit lowered to
       M3 and sees it stop on ``_05198_``, ``_13405_`` and ``net1110``
       (M4).
   * - 40
     - The change, ``frozen`` and the mask comparison all start from the
       2.0 top as make rebuilds it, so a flow or tool change that moved
       that top would move the start with it and pass unseen.
     - Medium
     - eco/start_def.sha256 holds the SHA-256 of release 2.0's top DEF, and
       the change stage stops if the rebuilt start differs.
     - The change stage, which passed on the working and the release
       builds. A comparison with another file was seen to fail.
   * - 41
     - The mask comparison's reject case planted a box in the top cell's
       own shapes only, so the path that sees a moved or swapped cell, the
       likeliest fault of a metal change, was never seen to fail.
     - Low
     - A second case moves one inverter by a site, and the comparison
       fails it on every base layer of the cell.
     - ``make check-mask-rejects``.
   * - 42
     - Section 15.2 of the specification said a tree is joined after its
       last delay cell, while the change script leaves out only the nets
       that feed a delay cell themselves.
     - Low
     - The section now states the rule as the script applies it. Hold at
       FF is signed off in every mode.
     - Release 2.1's ``slack`` check.
   * - 43
     - Three files said the changed nets are routed on M1 to M4. They are
       routed on M2 to M4, and M1 changes only by the pads of V1.
     - Low
     - The text says M2 to M4.
     - None beyond the text.
   * - 44
     - make applies the patches in eco/ with the default fuzz, so a patch
       could land on an rtl/ or tb/ that has drifted from revision 2.0.
     - Low
     - The patches are applied with no fuzz and forward only.
     - ``make metal-sources``.
   * - 45
     - The Interface Description's table of concurrent requests had no row
       for a ``WB_STALLS`` access and a stall in one cycle.
     - Low
     - A row states that the stall is the first count of the new interval.
     - The bench's reads in stall cycles.

Rows 37 to 45 come from a review of release 2.1's RTL patch, scripts,
checks and documents by reading, after its working runs. It found no fault
in the logic of the patch or of the gates the script builds.

Two low findings of the plan were fixed as well. The kit has no multiplexer cell, so a
module holds an AO22, and the top's north strip and west column need more
modules than a lane at the same pitch (42 in revision 2.0).

3 Power Recovery (Revision 3.0)
===============================

Revision 3.0 lays out both levels again with release 2.1's function and
spends part of revision 2.0's timing margin on power (specification,
section 16). Rows 46 to 49 come from the review of the plan, before any
change. Rows 50 to 56 come from a second review, of the plan as changed
once revision 2.0's power had been read: the targets computed from the
figures as read, and the banks' clocks behind gates.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 46
     - The top's target took the banks off the top's 259.3 mW, but at the
       top the eight lanes are hardened blocks counted as macros at their
       own run's power, so ``macro_power_mw`` is 251.6 mW and the top's own
       cells draw 7.7 mW. A goal on ``power_mw`` less ``macro_power_mw`` at
       168.6 mW passes whatever the top does, and a goal on ``power_mw``
       lets the lanes' saving hide growth in the top.
     - High
     - Targets per level from revision 2.0's figures as read. The top's
       own cells are judged by the project's own step from the top's
       report.
     - ``make check-power`` and its reject case ``make
       check-power-rejects`` (``release_3_0``).
   * - 47
     - Hold trimmed to +5 ps at each level breaks +5 ps in flat timing. The
       operand feed-through into ``u_lane7`` has +7.9 ps flat only because
       the lane pads its operand inputs by 10 ps, and the issue-port
       register reads +8.2 ps at the top and +7.6 ps flat.
     - Medium
     - Flat timing's +5 ps governs. Paths across the lane boundary keep the
       operand padding and the 10 ps repair margin, hold cells are trimmed
       only inside a level, and flat timing runs before a hold change lands.
     - ``make flat-timing`` at FF in every mode, which judges hold at
       +5 ps (``release_3_0``). The first gated top read +4.5 ps into
       ``u_drain.cmpl_q`` from lane 2 and was padded (``power_work_3_0``,
       runs 9 and 10). Flat timing reports both named classes in every
       session since ``adf1fb2``: +17.7 ps into ``u_lane7`` and +11.4 ps
       into the issue queue at FF, with a reject case (``checks_3_0``).
   * - 48
     - "Instances within 1% of revision 2.0" fails both ways. Trimming one
       hold cell in seven crosses -1%, and a write select on each of the
       4,096 Q and QM bits crosses +1%.
     - Medium
     - A ceiling: the unit at most 1% over revision 2.0 (269,792), counted
       by class.
     - The layout check's ``unit.instance_ceiling`` and its reject case
       (``make check-size-rejects``, ``release_3_0``).
   * - 49
     - The setup floor named flip-flops, macros and outputs only. A clock
       gate on the writeback buffer enabled by ``wb_gnt`` would check the
       grant before the clock reaches the gate, and the top's least-margin
       path would move into a check that no floor reads.
     - Medium
     - The floor covers clock-gate enables too, and gate enables are formed
       from registers, so that ``wb_gnt`` stays the last select at the
       buffer's flip-flop inputs.
     - ``make check-setup-floor`` with its reject case, which reads the
       clock-gate enables and the ``wb_gnt`` paths per mode at SS
       (``release_3_0``).
   * - 50
     - Each bank gate is the wrapper's ICGx1 and would drive the macro's
       25 fF clock pin alone, since the flow takes the gate's clock pin off
       the tree. Its slew at SS, about 290 ps, breaks the macro's limit of
       227 ps on six pins of every lane.
     - High
     - The flow sizes each bank gate to ICGx4.
     - The lane's ``electrical`` check at SS (``release_3_0``).
   * - 51
     - A bank gate hung where the bank's clock buffer hung would add the
       gate's delay to the macro's clock, about 57 ps later at FF, and
       every macro input would need that much more hold padding, up to
       some 2,000 cells in the unit.
     - Medium
     - The gate takes the bank buffer's place on the same net, so the
       macro keeps its early clock.
     - The lane's ``slack`` check at FF and the instance count by class
       (``release_3_0``).
   * - 52
     - A gate whose enable leaves out the synchronous reset keeps a group
       that resets unclocked through reset when its power-up state holds
       the enable low, and four-state simulation hides it, since an
       unknown enable clocks the group.
     - Medium
     - Every gate enable holds every load condition of its group, reset
       among them.
     - Reading of every gate enable in rtl/. No simulation with random
       power-up state was run.
   * - 53
     - The lane's goal of 29.2 mW on ``power_mw`` was called the stricter
       reading, but once the banks are gated it allows the logic to grow
       far past its bound.
     - Medium
     - The lane's logic share is judged by the project's own step, as the
       top's is. The goal stays as a bound on the whole lane.
     - ``make check-power`` (``release_3_0``).
   * - 54
     - The banks' Liberty power of 14.93 mW was quoted as the gated
       lever, but 0.39 mW of it is leakage and data-pin energy.
     - Low
     - 14.53 mW of clock-pin power is the lever, and about 12.7 mW the
       saving expected at the workload.
     - ``runs/power_work_3_0.rst``, section 2.
   * - 55
     - The plan cited a record of revision 2.0's power that was not yet
       in the project, and dropped idle power without listing it.
     - Low
     - The record is ``runs/power_2_0.rst``. Idle power was first listed
       as unmeasured, and is now read on a proved idle window of the
       bench's ``regport`` run.
     - ``make check-idle-window`` and its reject case, ``make power-idle``
       (``power_idle_3_0``).
   * - 56
     - In capture mode ``compare_valid`` is a scan flop, so a pattern that
       loads it with 1 makes ``bist_fail`` capture the macro's read data,
       which section 3 says scan capture never samples.
     - Low
     - None in this revision, which keeps the function. Test patterns must
       mask the collars' fail bits in capture.
     - Open.
   * - 57
     - A latch only where arrivals are not balanced lets a tree that puts
       every gate inside a wide window add none, so the chain check passes
       on any layout. Revision 3.0's chains changed branch about 1,360
       times with 55 latches, and the stitch runs before the tree.
     - High
     - No two clock branches count as balanced together for the chains.
       The stitch, before the tree, puts a latch on the launching
       branch's clock at every change of branch at both levels. After the
       tree the scan branch check reads every link's branches and skew at
       FF and fails on a link without a latch over 7 ps, or on a latch
       off its launching branch.
     - ``make check-scan-branches`` and its reject copies at both levels
       (``measure_3_0``, ``release_3_1``).
   * - 58
     - A balancing window that takes in the lanes' clock pins is met while
       the skew stays, since the pins arrive some 90 ps before the top's
       registers at FF and the lanes add their own insertion.
     - High
     - A lane counts as its pin's arrival plus its own registers'
       insertion, measured in its own layout at the same corner, in the
       arrival table by branch.
     - ``make clock-branches`` (``measure_3_0``, ``release_3_1``) and flat
       timing's hold at FF.
   * - 59
     - The SLVT floor was a share of an instance count that the revision
       shrinks, so meeting the instance target alone would break it.
     - Medium
     - The floor is revision 3.0's count, 1,223 SLVT cells at the top.
     - ``flow/report_top_cells.py`` in ``make top-measures``
       (``release_3_1``).
   * - 60
     - The lane's identity was a SHA-256 of its DEF and GDS in the record
       only, which a new GDS merge breaks, and it left out the LEF and
       Liberty views that the top reads.
     - Medium
     - A step comparing the views by SHA-256 and the GDS by layer was
       planned while the lane stayed. Revision 3.0's lane fails the scan
       branch check (15 links over 10 ps, 6 latches off their branch), so
       the lane takes the same rule, is laid out again and is signed off
       again, and the step does not apply.
     - ``measure_3_0`` and the lane's sign-off in ``release_3_1``.
   * - 61
     - Taking the plan's sizes from what the design measures lets the
       floorplan check pass without any change.
     - Medium
     - The specification derives the top's plan of 26,000 from its parts
       before the run (section 1.1), 19,900 cells of it at placement, and
       ``top.cells`` holds the placed count to that part within 5%.
     - ``make check-floorplan-top`` and its reject copy with 1,500 more
       cells, both in ``make signoff`` (``release_3_1``).

Row 56 is older than revision 3.0. Rows 57 to 61 come from a review of the
plan for revision 3.1 by a reviewer who had no part in it and worked its
cases by reading. The second review worked its cases by
reading and ran no flow. It did not read the Interface Description, the
bench or most of the top's RTL.
