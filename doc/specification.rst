.. ===========================================================================
.. specification.rst -- VDIV design specification
.. ===========================================================================

=========================
VDIV Design Specification
=========================

1 Design
========

VDIV is the vector integer divide unit of one server core, built in ASAP7 for
800 MHz at the SS corner and laid out at 900 MHz, so that one layout serves
both speed bins of the chip (section 12). It
computes signed and unsigned quotients and remainders of 8- to 64-bit
elements. Its ports, transfers, registers, resets
and TAP instructions are specified in the VDIV Interface Description, which
this specification refers to by section and does not repeat.

This specification describes the design as the RTL in rtl/ implements it.
The RTL of releases 1.0 to 1.1 is frozen at commit ``09c6dd0``, the last
change that a run or a review called for. Revision 2.0 changes it only by
the writeback stall counter and the revision fields that release 1.2
shipped as an ECO (section 14.1). Release 2.1 changes the function in metal
only, and its RTL is rtl/ with the patch in eco/ (section 15). A later
change to rtl/ must name its reason, a report, a review finding or a
failing test. Figures that only a run can give are recorded in runs/.

The unit has two levels. The lane (``vdiv_lane``) is hardened once and placed
eight times as ``u_lane0`` to ``u_lane7``. Lane l carries bits
[64l+63:64l] of the dividend, the divisor and the result of each element
group. The top (``vdiv_top``) holds the blocks listed below.

=================  ===================  ======================================
Instance           Module               Function
=================  ===================  ======================================
``u_core_reset``   ``vdiv_reset_sync``  ``rst_n`` synchronizer
``u_issue``        ``vdiv_issue``       Issue port, micro-op table, slot
                                        allocation, ``issue_ready``
``u_drain``        ``vdiv_drain``       Group tracker and drain reads
``u_wb_buffer``    ``vdiv_wb_buffer``   Writeback buffer and wake-up
``u_regs_port``    ``vdiv_regs_port``   Register port, ``reg_clk`` side
``u_regs_core``    ``vdiv_regs_core``   Registers, register port ``clk`` side
``u_tap``          ``vdiv_tap``         TAP
``u_bist``         ``vdiv_bist``        BIST controller and broadcast
``u_lane0`` to 7   ``vdiv_lane``        Lanes
=================  ===================  ======================================

A micro-op accepted on the issue port reserves one slot for each of its
element groups and pushes a descriptor into all lanes. Each operand beat is
written at its slot's address into the dividend and divisor banks of all
lanes. A lane unpacks the words of a slot into elements and hands each element
to the first free divider. Results are written into the lane's result bank
under a byte mask, in the order in which the dividers finish. Once all lanes
have completed a slot, the top reads it from all eight result banks, presents
the group on the writeback port and, after the transfer, wakes the group's
consumers.

1.1 Sizes
---------

An instance is a standard cell of the layout. Taps, end caps, clock buffers
and the buffers and delay cells of setup and hold repair are instances, and
fill and decap cells are not. Macros are counted apart, three banks in each
lane and eight lanes in the top, and the top's own instances leave its lanes
out. Every size in this specification is counted this way, from the routed
DEF by master name.

``NUM_DIVIDERS`` (``vdiv_params.vh``) is 4. It may be 3 to 5 and was set
once, from the first synthesis, to the value whose lane comes nearest the
estimate of 25,000 logic cells (25,100 with 4, run ``synthesis_trial``). The
requirement's estimates counted logic alone, and the plan is corrected to the
layout as listed below.

=========  ========  ========  ========  ============================  ========
Level      Estimate  Plan      Measured  Source                        Macros
=========  ========  ========  ========  ============================  ========
vdiv_lane  25,000    30,000    29,982    ``lane_route_2``              3 banks
vdiv_top   12,000    25,000    24,865    ``top_route_3``               8 lanes
Unit       212,000   265,000   264,721   8 lanes and the top           24 banks
=========  ========  ========  ========  ============================  ========

The measured sizes are made up as listed below, from the same builds. Repair
also removes and merges cells of the synthesized netlist, so the last but
one row is a net figure.

===============================================  ========  ========
Instances                                        Lane      Top
===============================================  ========  ========
Logic cells after synthesis                      25,100    15,331
Taps and end caps                                1,556     2,395
Clock tree buffers and delay cells               333       198
Hold repair cells                                2,127     1,129
Port buffers, lockup latches and setup repair    866       5,812
Total                                            29,982    24,865
===============================================  ========  ========

The lane's logic meets its estimate. Layout adds the taps, the clock tree,
the hold cells at FF and some hundreds of repair buffers, 19% in all, so the
plan is 30,000.

The top's estimate of 12,000 did not allow for the depth of the writeback
buffer. Six entries of 529 bits are needed to cover the drain round trip
(section 2.4), so that a grant in every cycle moves a group in every cycle.
Their 3,174 flops are three quarters of the top's 4,292, and synthesis gives
15,331 cells. Layout then adds the taps of the north strip and the west
column, a buffer at nearly every one of the 1,751 port bits, and the hold
cells. Most hold cells (636 of 1,129 in run ``top_route_3``) lie on the
operand feed-through, where the lanes' input registers take their clock
through a branch of their own. The plan is 25,000, and the unit's is
8 x 30,000 + 25,000 = 265,000 instances with 24 banks.

Revision 3.0 gates the writeback buffer's entries (section 16). Shift hold
then pads the scan links between the entries' gated trees with about 1,900
more delay cells, while each lane loses about 1,500 instances to its gates,
so from revision 3.0 the top's plan is 27,500 and the unit's stays 265,000.

Revision 3.1 plans the top from its parts before its run, as listed below
(section 17). Logic is revision 3.0's as placed and routed: the synthesized
cells with a buffer at each port bit, and the buffers that placement and
repair add. The clock gates are 54 for the writeback entries and 28 others.
The stitch puts a lockup latch at every change of clock branch, some 40 a
chain, besides the 16 latches at the chains' entries and exits. Hold cells
are budgeted at the revision's target.

=====================================  ============  ===========
Part of the top                        At placement  Planned
=====================================  ============  ===========
Logic, port and repair buffers         18,880        20,800
Spare modules                          588           588
Clock gates                            82            82
Lockup latches                         350           350
Clock tree cells                       --            500
Hold cells                             --            1,200
Cells without taps                     19,900        23,520
Taps and end caps                      2,395         2,395
Total                                  22,295        25,915
=====================================  ============  ===========

The top's plan is therefore 26,000 from revision 3.1, and the part that
exists at placement is 19,900 cells without taps. The floorplan check holds
the placed top's cells without taps to within 5% of that part
(``top.cells``), and its cells with taps to within 25% of the plan
(``top.instances``).

The instance count holds each level to at most 5% over its plan, which is
31,500 for the lane, 28,875 for the top and 278,250 for the unit. Revision
3.0 also holds the unit to at most 269,792, 1% over revision 2.0's 267,121. Sign-off's
locked cell settings (50,000 for the lane and 24,000 for the top) bound the
synthesized netlist alone and allow for the spread caused by synthesis
settings.

2 Top
=====

2.1 Issue and micro-op table
----------------------------

A micro-op is accepted as the Interface Description, section 4.1, states. At
the edge of acceptance the descriptor register is loaded with the operation,
SEW, vl', tag, last group index G-1 and first slot (section 3.2 of that
document). It drives ``desc_valid`` to all lanes in the next cycle. At the
following edge the allocation pointer advances by G and the micro-op is
written into the 16-entry micro-op table, whose fields are listed below.

==========  =====  =======================================================
Field       Width  Use
==========  =====  =======================================================
``tag``     6      ``wb_tag``, ``wake_tag``
``sew``     2      Byte enables
``vl``      10     Effective length vl', for the byte enables
``last``    3      G-1, index of the last group
==========  =====  =======================================================

The table holds no slot, because the drain takes the slots in ring order and
moves to the next entry after each last group (section 2.3). The descriptor
of a micro-op accepted at edge t is in each lane's queue in time for a beat
presented at edge t+2, one edge ahead of the first beat that the Interface
Description allows.

``issue_ready`` is a register. It is loaded from the slot and micro-op counts
as they will stand after the current edge. A micro-op accepted at the current
edge is not in those counts yet, so it is charged 8 slots and one micro-op
until its own count replaces the charge a cycle later. Besides the conditions
of the Interface Description, section 4.1, ``issue_ready`` stays low for 2
cycles after the top leaves reset, until the lanes have left it (section 2.8),
and until the collars are back on the function after BIST (section 2.7).

2.2 Slot ring
-------------

The 128 slots are the 128 addresses of the banks. Slot pointers are 8 bits
wide, a 7-bit slot number with a wrap bit, so that a full ring is not read as
empty. The top keeps two such pointers and a count.

* The allocation pointer A advances by G in the cycle after each acceptance.
* The drain pointer R is the next slot to be read from the result banks.
* The count of slots in use, 0 to 128, rises by G with A and falls by one in
  the cycle after each writeback transfer.

A pointer P has passed a slot pointer S when (P - S) mod 256 lies in 1 to 128.
The tracker compares the lanes' completion pointers with R by this rule.

2.3 Group tracker and drain
---------------------------

The tracker registers the completion pointers (``cmpl_ptr``) of all lanes.
The slot at R is complete when every lane's pointer has passed it and R
differs from A. The tracker then drives ``drain_valid`` and ``drain_slot`` to
all lanes and advances R, provided that the writeback buffer has a free entry.
Free entries are counted as credits, which a read takes and the retire pulse
of a transfer (section 2.4) returns, so reads in flight are counted. A lane
returns ``drain_data`` 3 cycles after ``drain_valid`` reaches its pins.

The tracker reads the micro-op table at its own cursor, which moves to the
next entry after the read of a last group. Each read therefore carries the
tag, the group index, a last-group flag and the body byte count of its group
through a 4-stage pipeline that meets the read data at the buffer. Byte j of
group g is a body byte when 64g + j < vl' x SEW/8, so the count is that bound
less 64g, limited to 0 to 64.

The drain latency D of an idle unit (Interface Description, section 4.3) is
9 edges. It is made up as listed below, from the edge y that writes the last
element of the group into its result bank.

======  ========================================================
Edge    Event
======  ========================================================
y       Result bank write, completion bit set
y+1     Lane completion pointer advances
y+2     ``cmpl_ptr`` register
y+3     Tracker's copy of ``cmpl_ptr``
y+4     ``drain_valid`` register
y+5     Lane input register
y+6     Macro read
y+7     ``drain_data`` register
y+8     Buffer head written, ``wb_valid`` rises
y+9     First edge with ``wb_valid`` high
======  ========================================================

2.4 Writeback buffer and wake-up
--------------------------------

The writeback buffer has 6 entries. This is the drain round trip, counted in
edges from the transfer that frees an entry to the write of the group read for
it: the retire register, the ``drain_valid`` register, the lane input
register, the macro read, the lane output register and the buffer write. A
grant in every cycle therefore moves one group in every cycle.

Each entry holds 529 bits: the 512 data bits, the body byte count (7), the
tag (6), the group index (3) and the last-group flag. Entry 0 is the head and
drives the ``wb_`` outputs, and each transfer moves every entry one place
toward it. The byte count is expanded into byte enables only for the head,
into the ``wb_be`` register. The next state of every entry is formed from
registers and the fill alone, so ``wb_gnt`` only selects between holding and
shifting. The data of each entry is held in eight 64-bit slices in the north
strip, one above each lane. Tag, group, flag and byte count are held beside
the tracker. The ``wb_`` outputs follow the rules of the Interface
Description, section 4.3.

``wb_gnt`` reaches the slices through a balanced buffer tree from its pin at
the centre of the north edge. For each transfer at edge t, the wake-up
register pulses ``wake_valid`` in cycle t+1, as section 4.4 of the Interface
Description states. This register is not reset, so that a transfer at the
edge at which the core reset takes hold still gets its wake-up. A reset copy
of the pulse, the retire pulse, returns the credit, frees the slot, frees the
micro-op entry after its last group and counts ``GROUPS_DONE``.

2.5 Register port crossing
--------------------------

The ``reg_clk`` side turns ``reg_req`` into a request level, which passes a
two-stage synchronizer into ``clk``. The ``clk`` side performs the access,
holds the read data in a register and raises an acknowledge level, which
passes a two-stage synchronizer back into ``reg_clk``. The ``reg_clk`` side
then pulses ``reg_ack`` with the held data, drops the request level and waits
for the acknowledge level to fall.

The acknowledge level is not reset by the core reset, so a handshake that the
``clk`` side has answered completes, and a request that arrives during the
core reset is served after it. After its own reset the ``reg_clk`` side waits
3 cycles before it takes a request, so that an acknowledge still on its way
from the ``clk`` side can rise and fall first. The first request after
``reg_rst_n`` is therefore taken at the earliest at the fifth ``reg_clk``
edge after the one that first samples ``reg_rst_n`` high.

The ``reg_clk`` side's registers clear only at the third ``reg_clk`` edge
after ``reg_rst_n`` falls, and until then hold their power-up or earlier
values. The request level therefore leaves the ``reg_clk`` side ANDed with the
raw ``reg_rst_n``, so that it reads 0 from the moment the reset falls, and
the address and data that it qualifies are never read while the port is in
reset. Once the core's request synchronizer has taken the 0, two ``clk`` edges
later, no request made before the reset is served. The acknowledge level
needs no mask: it falls in the ``clk`` cycle after the core sees the request
level low, which is before the ``reg_clk`` side can leave its reset. Nor does
``bist_mode`` (section 2.7), which ``trst_n`` clears asynchronously from
power-up.

Address, write data and read data are held stable while the level that
announces them crosses, so they cross without synchronizers. These paths are
bounded with ``set_max_delay -ignore_clock_latency`` at one core clock
period (1.25 ns, 1.111 ns in the 900 MHz grade) and have no hold check (``set_false_path -hold``). The bound is shorter than the two
destination cycles that the level takes to cross.

2.6 TAP
-------

The TAP is an IEEE 1149.1 controller on ``tck``, reset asynchronously by
``trst_n``. Its instructions and data registers are listed in the Interface
Description, section 7.1. The registers ``test_mode`` and ``bist_mode`` lie in
the ``tck`` domain and, like the rest of the TAP, are not scanned.

``test_mode`` goes to the collars of all lanes without a synchronizer. It is
held constant in all sign-off modes (section 7), so it must be written only
while the unit is in test and not in functional use. ``bist_mode`` passes a
two-stage synchronizer into ``clk``.

BIST_STATUS takes ``done`` and ``active`` through a two-stage synchronizer
into ``tck`` (``u_tap.u_status_sync``). The 24 fail bits are not synchronized
one by one. They are held in the ``clk`` domain from the edge that sets
``done``, so the TAP loads them into its own register (``u_tap.fail_held``)
in the ``tck`` cycle in which the synchronized ``done`` rises, and reports
``done`` one cycle later. A capture can therefore never show ``done`` with
fail bits of another run.

2.7 BIST controller and broadcast
---------------------------------

A rising edge of the synchronized ``bist_mode`` is a request. The request
detector is not cleared by the core reset, so a request that arrives during a
core reset is served after it, while a ``bist_mode`` left at 1 after a run
starts no new run. A pending request holds ``issue_ready`` low and waits until
no micro-op is in flight and no slot is in use.

The collars follow ``bist_active``, a ``clk``-domain flag of the controller.
It is set only when a request is pending and the unit is idle, and it is
cleared at done, at an abort and by the core reset. The controller then runs
the algorithm of the Interface Description, section 7.5, on all 24 macros in
parallel, at one operation per cycle, so no bank is read and written at one
address in one cycle.

Address, operation, background, inversion and byte mask are broadcast to the
lanes (``bist_we``, ``bist_re``, ``bist_addr``, ``bist_checker``,
``bist_invert``, ``bist_mask``) together with ``bist_active`` and
``bist_clear``, through a 4-stage pipeline with one stage above each pair of
lanes. Lanes 2p and 2p+1 take stage p, so they receive an operation p+1 edges
after the controller's operation register and register it once more at their
inputs. A run is 3,712 operations, one a cycle, of which each March C- pass
takes 1,280 and the mask pass 1,152. The last read reaches the controller's
copy of the fail bits 8 edges after it leaves the operation register. The
controller waits 16 cycles after the last operation, then sets ``done`` and
loads the fail bits into BIST_RESULT.

When ``bist_active`` is cleared at edge f, by done or an abort, the cleared
flag reaches the last lane input register at edge f+5, and ``issue_ready``
may rise again in cycle f+8. The collars are therefore back on the function
before a new micro-op can write a bank. Abort and the status it clears are as
the Interface Description, section 7.3, states.

2.8 Reset synchronizers
-----------------------

No flop has an asynchronous reset except in the TAP, because no ASAP7 scan flop
has one. ``rst_n`` is sampled by a two-flop synchronizer whose output resets
the top's ``clk`` logic synchronously. Each lane receives ``rst_n`` from a top
register and registers it once more at its input, so a lane enters and leaves
reset 2 cycles after the top. The wake-up register, the acknowledge level of
the register port and the BIST request detector are not cleared by the core
reset, as sections 2.4, 2.5 and 2.7 state. ``reg_rst_n`` is sampled by two
``reg_clk`` flops, whose output resets the register port's ``reg_clk`` side,
and masks the request level at once (section 2.5).
``trst_n`` resets the TAP asynchronously. What each reset does alone is
specified in the Interface Description, section 6.

3 Lane
======

3.1 Ports
---------

The lane's ports are listed below. All of them lie on its north edge. Every
data input and output is registered at the lane boundary. The exceptions are
``clk``, ``lane_id``, ``test_mode``, ``scan_en`` and the scan chain ends.

=================  ===  =====  ================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================
``clk``            in   1      Core clock
``rst_n``          in   1      Synchronous reset, active low, from a top register
``lane_id``        in   3      Lane number 0 to 7, tied at the top
``test_mode``      in   1      Collars return write data in place of read data
``scan_en``        in   1      Scan shift enable, also the clock gates' test
                               enable
``scan_in``        in   8      Scan chain inputs
``scan_out``       out  8      Scan chain outputs, each after a lockup latch
``opnd_valid``     in   1      Beat presented, fed through from the top port
``opnd_tag``       in   6      Tag of the beat, fed through
``opnd_group``     in   3      Group index of the beat, fed through
``opnd_dividend``  in   64     This lane's 64 bits of ``opnd_dividend``
``opnd_divisor``   in   64     This lane's 64 bits of ``opnd_divisor``
``desc_valid``     in   1      Push one descriptor
``desc_op``        in   2      Operation, coded as ``issue_op``
``desc_sew``       in   2      Element width, coded as ``issue_sew``
``desc_vl``        in   10     Effective length vl'
``desc_tag``       in   6      Tag
``desc_last``      in   3      G-1, index of the last group
``desc_slot``      in   7      Slot of group 0
``drain_valid``    in   1      Read the result bank
``drain_slot``     in   7      Slot to read
``drain_data``     out  64     Result word, 3 cycles after ``drain_valid``
``cmpl_ptr``       out  8      Completion pointer with wrap bit
``opnd_accept``    out  1      Pulse for each beat taken
``bist_active``    in   1      Collars select BIST
``bist_clear``     in   1      Clear the three fail bits
``bist_we``        in   1      BIST write of all three banks
``bist_re``        in   1      BIST read and compare of all three banks
``bist_addr``      in   7      BIST address
``bist_checker``   in   1      Background: 0 solid, 1 checkerboard
``bist_invert``    in   8      Per byte, invert the background byte
``bist_mask``      in   8      Per byte write mask of BIST writes
``bist_fail``      out  3      Sticky fail bits of the dividend, divisor and
                               result banks, in bit order
=================  ===  =====  ================================================

3.2 Input registers and beat check
----------------------------------

The operand inputs are captured by the lane input register at the edge at
which the beat is presented. The beat check compares the captured beat with
the oldest descriptor whose beats are not all in. A beat is taken when
``opnd_valid`` is 1, ``opnd_tag`` equals the descriptor's tag and
``opnd_group`` equals the group expected next. A beat taken is written into
the dividend and divisor banks at slot (``desc_slot`` + group) mod 128 at the
following edge, which also sets ``opnd_accept`` for one cycle. All lanes run
the same check on the same broadcast inputs, so they agree on each beat. The
top counts a dropped beat when a delayed copy of ``opnd_valid`` is 1 and the
registered ``opnd_accept`` of lane 0 is 0.

3.3 Descriptor queue
--------------------

The queue has 16 entries. A descriptor sampled at the lane pins at edge c is
written at edge c+1 and serves beats presented from edge c+1. At the push the
lane works out how many of the micro-op's groups hold only body elements in
this lane and how many body elements the next group holds, so that dispatch
needs only a compare. An entry is freed when the dispatcher has finished all
its groups.

The top holds at most 16 micro-ops in flight, so the queue cannot overflow. A
push into a full queue is ignored. The RTL carries no assertion for it, and
the testbenches check the bound (section 11).

3.4 Dispatcher and element unpack
---------------------------------

The dispatcher counts the groups whose beat has been written and works
through them in descriptor and group order. For a group with body elements in
this lane it reads both operand banks at the slot and registers the read data
after the collars in a word register. A word is read only when the word
register is empty or giving up its last element, and never in two consecutive
cycles. A group with no body element in this lane is not read.

The 64-bit words hold 64/SEW elements, element k at bit k x SEW. Element k of
group g in lane l has the index g x 512/SEW + l x 64/SEW + k. Elements with an
index of vl' or more are tail elements and are skipped. Body elements are
computed whether or not the register file masks them.

At most one element a cycle is handed to the lowest-numbered divider that can
take one, together with its slot and byte offset (k x SEW/8). No element is
handed over while the table of elements in flight (section 3.6) is full.

3.5 Writeback arbiter and result bank
-------------------------------------

The arbiter takes one result a cycle from the dividers, the oldest slot first,
where the age of slot s is (s - P) mod 128 and P is the lane's completion
pointer ahead of its output register. A tie goes to the lower-numbered
divider. A result not taken waits in its divider. The chosen result is
registered and written into the result bank at its slot at the next edge,
with a bit mask that covers the element's SEW/8 bytes at its byte offset. The
element's SEW comes from the table of elements in flight. Tail bytes of the
word keep older data, which ``wb_be`` excludes at the writeback port.

3.6 Elements in flight and completion
-------------------------------------

The lane keeps its own table of the elements in flight, with
6 x ``NUM_DIVIDERS`` + 1 entries. This covers the two setup registers, the
recurrence and the three final registers of each divider, and the arbiter
register. An entry holds the slot, byte offset and SEW of an element. It is
written when the element is handed to a divider and cleared at the element's
result bank write.

A slot is complete at the result bank write of one of its elements when no
other element of the slot is in the table and none is left in the word
register. A slot with no body element in this lane is complete as soon as the
dispatcher passes it. A complete slot sets its bit in a 128-bit bitmap. The
completion pointer advances over set bits in slot order, at most one a cycle,
and clears each bit that it passes. It leaves the lane through the
``cmpl_ptr`` register, and slots from ``cmpl_ptr`` - 128 to ``cmpl_ptr`` - 1
(mod 256) are complete.

3.7 Timing at the lane pins
---------------------------

The lane's timing with no contention is listed below, in ``clk`` edges.

=========================================  ==================================
Event at the lane pins                     Result
=========================================  ==================================
``desc_valid`` sampled at edge c           Beats taken from edge c+1
Beat presented at edge t                   Operand banks written and
                                           ``opnd_accept`` set at edge t+1
Same beat, 64-bit quotient                 Element taken by a divider at edge
                                           t+4, result bank written at t+43
Last result bank write of a slot at y      ``cmpl_ptr`` passes the slot at
                                           edge y+2
``drain_valid`` sampled at edge c          Macro read at c+1, ``drain_data``
                                           loaded at c+2
``bist_active`` sampled at edge c          Collars switch for the operations
                                           from edge c+1
``bist_re`` sampled at edge c              A mismatch sets ``bist_fail`` at
                                           edge c+2
=========================================  ==================================

4 Divider
=========

Each lane has ``NUM_DIVIDERS`` instances of ``vdiv_divider``, which takes one
element at a time into each stage. Its ports are listed below.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``clk``           in   1      Core clock
``rst``           in   1      Synchronous reset, active high
``scan_en``       in   1      Clock gate test enable
``in_valid``      in   1      An element is offered
``in_ready``      out  1      The setup stage can take an element
``in_op``         in   2      Operation, coded as ``issue_op``
``in_sew``        in   2      Element width, coded as ``issue_sew``
``in_dividend``   in   64     Dividend in the low SEW bits
``in_divisor``    in   64     Divisor in the low SEW bits
``in_info``       in   10     Slot and byte offset, returned with the result
``out_valid``     out  1      A result is waiting
``out_ready``     in   1      The arbiter takes the result
``out_result``    out  64     Result in the low SEW bits, upper bits 0
``out_info``      out  10     ``in_info`` of the element
================  ===  =====  ==============================================

An element is taken when ``in_valid`` and ``in_ready`` are both 1, and a
result is taken when ``out_valid`` and ``out_ready`` are both 1. The divider
has three stages, each with its own registers, as listed below.

==========  ======  ==========================================================
Stage       Cycles  Work
==========  ======  ==========================================================
Setup       2       Sign or zero extension, absolute values and leading-zero
                    counts of both magnitudes, then normalization, divide by
                    zero, step count and initial residual
Recurrence  1/step  One radix-4 SRT step a cycle, digit set {-2, -1, 0, 1, 2},
                    carry-save residual, on-the-fly conversion into Q and QM
Final       3       Residual addition, then correction of a negative
                    remainder (divisor added) or QM taken, and shift back,
                    then signs, all ones for divide by zero, SEW mask
==========  ======  ==========================================================

The setup stage holds two elements, one in each register. The recurrence
takes the next prepared element at the edge at which the finished one moves
to the final stage, with no bubble, unless all three final registers are
full. A full-width element taken at edge x raises ``out_valid`` at edge x+37,
and the recurrence holds it for 33 of those cycles.

A quotient of n bits takes floor(n/2) + 1 steps, with n as defined in the
Interface Description, section 4.5. The extra step is needed because k digits
of at most 2 reach only 2(4^k - 1)/3. For a 64-bit quotient, 32 steps reach
2(4^32 - 1)/3, about 1.23 x 10^19, which is below 2^64 - 1, about
1.84 x 10^19, so 33 steps are taken. No step is taken when the divisor is zero
or the dividend magnitude has fewer bits than the divisor magnitude. Such an
element still spends one cycle in the recurrence, with the digit forced to 0,
and the final stage returns the dividend as the remainder. A dividend below a
divisor of the same bit length takes its one step as usual, so no magnitude
compare is needed.

The digit is selected from 7 bits of the residual estimate and 3 bits of the
normalized divisor. The multiples of the divisor are shifts, chosen by a
multiplexer ahead of one carry-save row. A missing entry in a selection table
gives rare wrong quotients ("SRT division", encyclopedia article, opening
section), so the table is checked exhaustively against the reference model.
The registers of every stage sit behind clock gates (``vdiv_clock_gate``,
whose test enable is ``scan_en``), each enabled only when its register
loads.

The results of divide by zero and signed overflow are those of the Interface
Description, section 3.1. Signed overflow needs no special case, because the
magnitudes are formed in 64 bits and the result is cut to SEW bits. Dividers
finish out of order, and a result waits in the final stage until the arbiter
takes it.

5 Memories and Collars
======================

All 24 macros are ``fakeregfile_128x64``. Each is a 1R1W register file of 128
words of 64 bits with a bit write mask, separate read and write clocks (both
``clk``), pins on its left edge on M4, and an outline of 8.36 x 33.6 um. A
read samples its address at the ``rclk`` edge, and data follow 218 ps later
in the typical view. The macro has a typical-only timing view, which sign-off
derates by 10%. Timing figures through the macros are therefore estimates.

The project writes the simulation model of the macro
(tb/models/fakeregfile_128x64.v), because the kit's model has the wrong
ports. The model returns X on all bits of a read of the address written at
the same edge, and changes its read data at the edge without the 218 ps. The
design never reads and writes one address of one bank in one cycle, in
function or in BIST. For fault tests the model holds byte write enables on
(``+fakeregfile_stuck_byte``) or inverts read data bits
(``+fakeregfile_flip``) in every instance whose path matches
``+fakeregfile_fault_path`` (``u_lane5.u_result_collar.u_bank.u_macro``, for
example), where each name of the given path may be the end of the instance's
name, since netlists prefix the names of flattened instances.

Each macro sits in a collar (``vdiv_collar``) as ``u_bank/u_macro``. The
lane's collars are ``u_dividend_collar``, ``u_divisor_collar`` and
``u_result_collar``. The collar selects the function or BIST inputs by the
lane's registered ``bist_active``. In BIST it forms the data from the
background, the address and ``bist_invert``, applies ``bist_mask`` to writes,
delays the expected data by one cycle to meet the read data and compares
them, setting a sticky fail bit on a mismatch. The fail bit is cleared by
``bist_clear``, which the controller pulses at the start of a run, and by the
lane reset. With ``test_mode`` at 1 the collar returns the function's write
data in place of the macro's read data, so that scan capture never samples an
unknown value. The read data is registered right after the collar.

6 Clocks and Resets
===================

The clocks are listed below, with the 900 MHz grade's core period in
parentheses. They are asynchronous to one another in all
modes except shift, in which the tester drives ``clk`` and ``reg_clk`` in
phase.

=============  ======================  ========  ===========================
Clock          Period                  Shift     Domain
=============  ======================  ========  ===========================
``clk``        1.25 ns (1.111 ns)      10 ns     Lanes, sequencer, writeback,
                                                 register port ``clk`` side,
                                                 BIST controller
``reg_clk``    5.0 ns                  10 ns     Register port ``reg_clk``
                                                 side
``tck``        20 ns                   20 ns     TAP
=============  ======================  ========  ===========================

Each domain has a reset of its own, synchronized as section 2.8 describes. What
each reset does alone, in mid-traffic and in the first cycle after it ends is
specified in the Interface Description, section 6.

7 Modes
=======

Timing is signed off in four modes, selected by case analysis as listed
below. T is the core clock period of the grade, 1.25 ns at 800 MHz and
1.111 ns at 900 MHz.

===========  =======  ===========  ===========  =============  ==============
Mode         ``clk``  ``scan_en``  test_mode    bist_mode      Use
===========  =======  ===========  ===========  =============  ==============
func         T        0            0            0              Operation
shift        10 ns    1            1            0              Scan shift
capture      T        0            1            0              Scan capture
bist         T        0            0            1              Memory BIST
===========  =======  ===========  ===========  =============  ==============

Constants are set only on ``scan_en`` and on the TAP registers ``test_mode``
and ``bist_mode``, which are not scanned. The scanned ``clk``-domain copy of
``bist_mode`` and the ``bist_active`` flag get no constant. A constant there
would leave the flop's scan link untimed in shift, where hold at FF must be
checked, and its capture paths to the collar selects untimed at 800 MHz.
The BIST paths are therefore timed in all modes.

8 Test
======

8.1 Scan
--------

Every flop except the TAP's is a scan flop (``SDFHx1``), whose scan output is
its inverted output. Each lane has 8 chains from ``scan_in[7:0]`` at the west
end of its north edge to ``scan_out[7:0]`` at its east end. Each chain ends in
a lockup latch that is transparent while ``clk`` is low. Chains are ordered by
placement, and the chain order is delivered with the layout.

The top stitches 8 chains. Chain k enters at ``scan_in[k]`` on the south edge
and climbs the west column through top flops. It then passes lanes 0 to 7
eastward, returns westward through the top flops of the north strip, and
descends the west column through at least four top flops to ``scan_out[k]``.
A clock branch is the set of registers behind one clock gate, or the
registers of one clock that stand behind no gate. Chains keep each branch's
registers together in runs, and at both levels a low-transparent lockup
latch stands at every change of clock branch, clocked by the launching
register's clock net behind its gate, and at every lane boundary. The lane's
end latch serves its exit and takes the clock of the flop before it, as the
top's exit latch does. The RTL holds the lane's end latches
(``g_chain[k].u_lockup``) and a latch at each chain's entry to and exit from
the top (``g_chain[k].u_entry_latch`` and ``g_chain[k].u_exit_latch``). The
others are placed when the chains are stitched. After the clock tree is
built, each run is stitched again leaf by leaf from the leaf that the clock
reaches last, where its links stay short, and a link that the tree leaves
more than 8 ps apart at SS gets a latch as well.

No two clock branches are treated as balanced together for the chains, so
every link without a latch joins two registers of one branch. Such a link
may capture at most 7 ps later than it launches at FF (nominal arrivals
with the derates at 1.0, each midway between early and late), or 14 ps at
SS, which lies below the top's hold guard of 9 ps for scan links (section
17). The project's scan branch check reads every link's two
branches and its skew from the sign-off parasitics at FF, and fails on a
link without a latch over the bound and on a latch clocked from another
branch than the register that launches into it.

The following rules hold at both levels.

* Chain lengths agree within 1%.
* No scan connection is longer than 40 um.
* Shift runs at 100 MHz, and shift hold at FF is repaired in the shift mode.

8.2 TAP and BIST
----------------

The TAP instructions are listed in the Interface Description, section 7.1,
and the BIST algorithm and its timing in sections 7.3 and 7.5. The fail bit of
each macro, in the ``fail`` field of BIST_RESULT and BIST_STATUS, is listed
below with the macro's instance in ``vdiv_top``. Simulation writes the same
paths with dots in place of the slashes.

========  ====  ===========  ============================================
Fail bit  Lane  Bank         Instance
========  ====  ===========  ============================================
0         0     0 dividend   ``u_lane0/u_dividend_collar/u_bank/u_macro``
1         0     1 divisor    ``u_lane0/u_divisor_collar/u_bank/u_macro``
2         0     2 result     ``u_lane0/u_result_collar/u_bank/u_macro``
3         1     0 dividend   ``u_lane1/u_dividend_collar/u_bank/u_macro``
4         1     1 divisor    ``u_lane1/u_divisor_collar/u_bank/u_macro``
5         1     2 result     ``u_lane1/u_result_collar/u_bank/u_macro``
6         2     0 dividend   ``u_lane2/u_dividend_collar/u_bank/u_macro``
7         2     1 divisor    ``u_lane2/u_divisor_collar/u_bank/u_macro``
8         2     2 result     ``u_lane2/u_result_collar/u_bank/u_macro``
9         3     0 dividend   ``u_lane3/u_dividend_collar/u_bank/u_macro``
10        3     1 divisor    ``u_lane3/u_divisor_collar/u_bank/u_macro``
11        3     2 result     ``u_lane3/u_result_collar/u_bank/u_macro``
12        4     0 dividend   ``u_lane4/u_dividend_collar/u_bank/u_macro``
13        4     1 divisor    ``u_lane4/u_divisor_collar/u_bank/u_macro``
14        4     2 result     ``u_lane4/u_result_collar/u_bank/u_macro``
15        5     0 dividend   ``u_lane5/u_dividend_collar/u_bank/u_macro``
16        5     1 divisor    ``u_lane5/u_divisor_collar/u_bank/u_macro``
17        5     2 result     ``u_lane5/u_result_collar/u_bank/u_macro``
18        6     0 dividend   ``u_lane6/u_dividend_collar/u_bank/u_macro``
19        6     1 divisor    ``u_lane6/u_divisor_collar/u_bank/u_macro``
20        6     2 result     ``u_lane6/u_result_collar/u_bank/u_macro``
21        7     0 dividend   ``u_lane7/u_dividend_collar/u_bank/u_macro``
22        7     1 divisor    ``u_lane7/u_divisor_collar/u_bank/u_macro``
23        7     2 result     ``u_lane7/u_result_collar/u_bank/u_macro``
========  ====  ===========  ============================================

9 Floorplan and Power Grid
==========================

The floorplan scripts compute both outlines, the lane's from its synthesized
netlist and the top's from the lane's abstract. Figures in this section come
from the lane of ``lane_route_2`` and the top of ``top_route_3`` where no run
is named. The first outlines of the plan (62 x 124 um for the lane and about
621 x 150 um for the top) followed from the planned sizes and are superseded.

9.1 Lane outline
----------------

The lane is 70.74 x 141.48 um, twice as tall as wide. Its core is sized for
52% utilization by the synthesized cells, the three banks and an estimate of
the taps. Every flop is counted as the scan flop of its drive, because the
scan stage swaps them after the floorplan. The core lies 4 rows (1.08 um)
inside the outline on every side, so the width W solves
(W - 2.16)(2W - 2.16) = A for the core area A that is needed. W is rounded up
to a multiple of 0.27 um, the shortest length that holds whole sites
(0.054 um) and whole rows (0.27 um). The derivation is listed below
(``lane_route_2``, floorplan and final reports).

=====================================  ====================
Figure                                 Value
=====================================  ====================
Cell area, flops as scan flops         4,068.61 um2
Bank area, 3 x 8.36 x 33.6 um          842.69 um2
Tap and end cap estimate               50.73 um2
Core area needed at 52%                9,542.4 um2
Width from the area                    70.70 um
Outline                                70.74 x 141.48 um
Core                                   68.58 x 139.32 um
Utilization at the floorplan           51.9%
Utilization as routed, banks included  54.3%
=====================================  ====================

The planned outline of 62 x 124 um would have held 4,000 um2 at 52%, short
of the 4,962 um2 that the synthesized lane needs. Utilization rises after the
floorplan by the clock tree and the repair cells.

9.2 Lane banks and placement
----------------------------

The three banks stand in a column along the west edge of the core, mirrored
about the vertical axis (MY) so that their M4 pins face east into the logic.
The dividend bank is placed to the north and the result bank to the south.
The spare height of the core is shared equally above, between and below the
banks (9.63 um each). Each bank is then lowered by whole rows until its pins
lie on the M4 tracks, because the router cannot enter a pin between tracks.
The placed banks are listed below (``lane_route_2``, routed DEF).

========  ======================================  ============  ===========
Bank      Instance                                Origin (um)   Orientation
========  ======================================  ============  ===========
Dividend  ``u_dividend_collar/u_bank/u_macro``    1.08, 95.04   MY
Divisor   ``u_divisor_collar/u_bank/u_macro``     1.08, 49.68   MY
Result    ``u_result_collar/u_bank/u_macro``      1.08, 4.32    MY
========  ======================================  ============  ===========

Taps (``TAPCELL_ASAP7_75t_R``) stand in a checkerboard at 25 um, and the same
cell serves as the end cap of every row. A halo of 2 um keeps them and the
rows' ends clear of the banks. The lane holds 1,556 taps and end caps.

No region or fence is set. The placer puts the collars, the dispatcher and
the arbiter beside the banks, and the descriptor queue and the completion
tracker along the north edge, near the pins. Each divider's registers gather
in a band of their own east of the bank column, one above another, dividers
2, 3, 0 and 1 from north to south (``lane_route_2``, median register positions).
Signals and the clock route on M2 to M6, and M1 carries only the rails and
the cell pins.

9.3 Lane pins
-------------

All 304 signal pins lie on the north edge, on M5. From west to east they run
in the order scan inputs, operand inputs, other inputs, outputs and scan
outputs, each bus in bit order. They are spread evenly over the 1,429 M5
tracks across the core's width, about 4.7 tracks (0.23 um) apart. The
floorplan stops with an error if fewer than two tracks would separate them.
The order and positions are delivered in the hand-off table
``vdiv_lane_pins.csv``. The supply pins are the lane's M6 straps
(section 9.8).

9.4 Top outline
---------------

The top is 687.20 x 166.05 um. The eight lanes stand in a row along the
south edge of the core, with the west column beside them and the north strip
above them. Every lane starts on a multiple of 0.432 um, the least common
multiple of the site width (0.054 um) and the M5 pitch (0.048 um), so that
the lane's north pins and the top's pins above them share their M5 tracks.
The lane pitch is the lane's width plus 10 um, rounded down to that step, and
the west column is widened from 40 um until the first lane, one channel east
of it, lands on the step. The derivation is listed below (``top_route_3``,
floorplan report).

============  ==========================================  ===================
Figure        Rule                                        Value
============  ==========================================  ===================
Lane          Abstract of ``lane_route_2``                70.74 x 141.48 um
Lane step     Site width and M5 pitch, common multiple    0.432 um
Lane pitch    Lane width + 10 um, down to the step        80.352 um
Channel       Lane pitch less the lane width              9.612 um
West column   40 um, up until lane 0 is on the step       40.068 um
North strip   20 um, up to whole rows of 0.27 um          20.25 um
Margin        8 rows on every side                        2.16 um
Core width    West column + 8 lane pitches                682.884 um
Core height   Lane height + north strip                   161.73 um
Outline       Core + 2 margins                            687.204 x 166.05 um
============  ==========================================  ===================

A channel of 9.612 um lies east of the west column and between every two
lanes, within the limit of 12 um. Lane k is placed unrotated (R0) at
x = 51.84 + 80.352k um and y = 2.16 um, so lane 7 ends at the east edge of
the core. The planned die of about 621 x 150 um assumed the planned lane of
62 x 124 um and channels of 10 um.

9.5 Top areas
-------------

Rows exist only in the top's own areas. Beside the lanes they keep to the
west column, so that no cell of the top lands in a channel, and above the
lanes they start again after a halo of 2 um, at y = 145.80 um. No region is
set for any block. Where the placer put the top's logic is listed below
(``top_route_3``, routed DEF).

============  ======================  ====================================
Area          Size                    Contents
============  ======================  ====================================
North strip   682.884 x 20.25 um      Writeback buffer, group tracker,
                                      issue logic at its west end, BIST
                                      controller and broadcast stages, the
                                      clock tree's branches to the lanes
West column   40.068 x 141.48 um      Register port on both clocks, TAP,
                                      scan entry and exit latches, the
                                      delay cells of the register port
                                      crossings
============  ======================  ====================================

The writeback buffer's data lies in 64-bit slices above the lanes that drain
into them. 2,922 of its 3,072 data flops stand above their own lane.

9.6 Top pins
------------

The top's pins are placed by edge as listed below. Each pin takes the free
track nearest to its target and keeps one track clear on either side. The
order and positions of every pin are delivered in the hand-off table
``vdiv_top_pins.csv``.

=====  =====  =====  ======================  ==============================
Edge   Layer  Pins   Ports                   Placement
=====  =====  =====  ======================  ==============================
North  M5     1,621  ``opnd_*``, ``wb_*``    A port that feeds one lane pin
                                             straight above that pin.
                                             ``wb_data`` above the
                                             ``drain_data`` pins of its
                                             lane, ``wb_be`` above the
                                             middle of its byte. Shared
                                             ports from the centre
                                             eastward, 4 tracks apart
West   M4     34     ``wake_*``,             In this order from south to
                     ``issue_*``,            north over the core's height,
                     ``rst_n``, ``clk``      ``clk`` at the north end
                                             beside the strip
South  M5     96     ``scan_in``,            In this order from west to
                     ``scan_en``, TAP,       east across the west column
                     ``reg_*``,
                     ``scan_out``
=====  =====  =====  ======================  ==============================

The shared ports, ``wb_gnt`` among them, sit at the centre of the north edge
so that the grant's buffer tree to the eight buffer slices is balanced.

The shared operand fields (``opnd_valid``, ``opnd_tag``, ``opnd_group``) reach
all eight lanes from the centre, up to 302 um away, and have the least setup
margin of the lanes' inputs. Each is driven by a ``BUFx16f`` beside its port
and by two repeater chains along the strip, one each way, with a
``BUFx12f`` above the pin of every lane from lanes 4 and 3 outward. The last
repeater of each chain drives the two outer lanes. The chains' nets are
routed at twice the width and spacing and are kept from later repair, which
may still size their cells. A load of such a field inside the top takes a
buffer of its own beside the port. The chain to the far lane takes 143.5 ps
at SS (``release_3_1_3``), more than the 125 ps that the lanes' operand
budget leaves the top (section 10.4), and flat timing, which governs, reads
+39.9 ps of setup on these paths.

9.7 Clock trees
---------------

The clock tree of each level is built by the clock tree tool within the
bounds listed below. Clock wires are estimated on M5, where the trees are
routed, because the platform's clock wire value is about three times as
resistive.

===============  ==========================  ==========================
Setting          Lane                        Top
===============  ==========================  ==========================
Root buffer      ``BUFx12_ASAP7_75t_L``      ``BUFx16f_ASAP7_75t_L``
Branch buffers   ``BUFx4``, ``BUFx6f``,      ``BUFx4``, ``BUFx6f``,
                 ``BUFx8``, ``BUFx12``       ``BUFx8``, ``BUFx12f``
Skew bound       30 ps                       30 ps
Slew bound       Not set                     60 ps
Wire estimate    M5                          M5
===============  ==========================  ==========================

In the lane the clock pins of the banks are taken off while the tree is
built, because the tool would give them a branch of their own, clocked well
ahead of the registers. Each bank then gets a buffer of the nearest leaf's
cell on the net that feeds that leaf's parent, so it takes its clock with the
earliest registers. The lane's tree has 330 buffers for 5,581 sinks,
besides the three bank buffers. Its insertion delay, which the lane's
Liberty model gives as ``max_clock_tree_path``, is 185 to 230 ps at SS over
the range of input slew (91 to 113 ps at FF for the early arrival).
Sign-off measured 0.186 ns of insertion delay and 0.021 ns of skew (run
``signoff_lane_2``), within the 250 ps of section 10.4.

In the top each lane's ``clk`` pin is a sink of the ``clk`` tree that
carries the lane's insertion delay. The tree therefore reaches the lane pins
early by that delay, and the top's registers are balanced against the lanes'
flops. The lanes' clock pins lie on their north edges, so the branches to
them stay in the north strip. ``reg_clk`` and ``tck`` get small trees of the
same cells in the west column. The trees are listed below (``top_route_3``),
the eight lanes among the sinks of ``clk``.

=============  ======  =======
Clock          Sinks   Buffers
=============  ======  =======
``clk``        4,218   163
``reg_clk``    64      13
``tck``        76      16
=============  ======  =======

In shift the tester drives ``clk`` and ``reg_clk`` in phase, and the register
port's crossings are then timed as synchronous paths. The ``reg_clk`` tree
would clock its flops about 470 ps ahead of the ``clk`` registers, so delay
cells (``HB4xp67_ASAP7_75t_L``) are put at its root until its mean late
arrival at SS lies within 20 ps of that of ``clk``. Six cells were needed.

The arrivals of ``clk`` in the routed top are listed below (``top_route_3``, final summary), late at SS and early at FF, without the
lanes' own trees. The lane's insertion delay, added to the arrival at its
pin, brings its flops to about the arrival of the top's registers.

=======================  ===================  ===================
Point                    Late, SS (ps)        Early, FF (ps)
=======================  ===================  ===================
Top registers            468.0 to 509.7       264.1 to 280.9
``u_lane0/clk``          324.0                188.6
``u_lane1/clk``          322.9                187.5
``u_lane2/clk``          299.2                170.5
``u_lane3/clk``          299.1                170.4
``u_lane4/clk``          304.8                175.7
``u_lane5/clk``          304.5                175.5
``u_lane6/clk``          309.3                178.9
``u_lane7/clk``          310.0                179.6
=======================  ===================  ===================

9.8 Power grid
--------------

The lane's grid has M1 and M2 rails, M5 straps that join them to its M6
straps, and the M6 straps, which are also its supply pins. Dense M5 straps
over each bank join the bank's M4 rails to the M6 straps above it. The top's
grid has the same rails in its rows, M5 and M6 straps in its own areas, M7
straps over the whole die that join each lane's M6 straps, and M8 and M9
meshes, which carry power only. The straps are listed below
(``lane_route_2``, ``top_route_3``).

=====  ======  ==========  ============  ==========  =======================
Level  Layer   Width (um)  Spacing (um)  Pitch (um)  Where
=====  ======  ==========  ============  ==========  =======================
Lane   M1, M2  0.018       --            0.27        Rails along the rows
Lane   M5      0.12        0.072         5.4         Whole lane
Lane   M5      0.12        0.072         1.08        Over each bank
Lane   M6      0.288       0.096         8.192       Whole lane, supply pins
Top    M1, M2  0.018       --            0.27        Rails along the rows
Top    M5      0.12        0.072         5.4         Top's own areas
Top    M6      0.288       0.096         5.4         Top's own areas
Top    M7      0.544       0.256         5.4         Whole die
Top    M8      1.6         1.525         6.25        Whole die
Top    M9      1.6         1.525         6.25        Whole die, supply pins
=====  ======  ==========  ============  ==========  =======================

Each pitch holds one VDD and one VSS strap. The top's M5 and M6 straps are
kept out of the lanes and their 2 um halos by blockages that are removed once
the grid is built, so the top's buses can use the lanes' free M6 tracks. M7
meets each lane's M6 straps with vias at a cut pitch of 0.34 x 0.08 um.

The lane's M6 pitch follows from the M6 share. A strap pair closes every M6
track (pitch 0.064 um) whose wire would come closer than the 0.072 um that a
strap this wide asks, 14 tracks in all, and 8.192 um keeps the pairs to 10.9%
of the lane's M6 tracks. A routing blockage keeps the lane's own signals off
M6 above y = 84.888 um, its northern 40%. The top therefore keeps 800 of the
lane's 2,211 M6 tracks (36.2%, counted on the routed lane's DEF), above the
third that its operand and writeback buses need.

M7 carries each lane's current from the lane's own straps to the mesh. It
stands at 5.4 um, half its first pitch, which doubles the vias into each
lane's straps (run ``top_route_2``). The kit's M7 pitch is 0.064 um, so each
5.4 um holds 84.4 tracks, of which the pair's 1.088 um of metal covers 17
(20.1%). With the 0.072 um that a signal wire keeps from a strap this wide,
the straps close 2,826 of the die's 10,738 M7 tracks (26.3%, counted on the
top's floorplan DEF), and the top's signals keep about three quarters of M7.

The M8 and M9 meshes repeat eight times within the 50 um bump pitch, so that
a pad of 20 um over any bump covers three straps of its own supply. The
bumps are listed below (run ``top_route_2``).

======================  ================================================
Figure                  Value
======================  ================================================
Pattern                 Checkerboard, VDD where row + column is even
Pitch                   50 um
First bump              25 um from the south-west corner of the die
Bumps                   14 columns x 3 rows, 21 VDD and 21 VSS
Pad                     20 um, as far as a whole pad fits on the die
Feed rows               5 across each pad, 4 um apart
Feed points             315 for VDD and 315 for VSS
======================  ================================================

Each bump feeds its net at the points where its rows cross the net's M9
straps under the pad.

9.9 Static IR drop
------------------

The limit of 3% at 1.25 times the peak load is 2.4% at the peak load. It is
shared as 2.0% for the top and 0.4% for each lane (section 10.5), since the
drops of the two levels add. The measured drops are listed below. They rest
on the assumed 3 mW for each bank and are estimates.

=======  =======  ===============  ==================
Level    Budget   Measured         Run
=======  =======  ===============  ==================
Lane     0.4%     0.29%            ``signoff_lane_3``
Top      2.0%     1.66% VDD        ``signoff_top_2``
Sum      2.4%     1.95%
=======  =======  ===============  ==================

Both figures are sign-off's, on the layouts of release 1.0. The top's grid
is that of ``top_route_2``.

10 Budgets
==========

10.1 Timing
-----------

The core clock period is 1.25 ns, or 1.111 ns in the 900 MHz grade
(section 12), with 35 ps of setup and 10 ps of hold uncertainty. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The radix-4 recurrence step was estimated at about 600 ps at SS
on LVT cells. The divider's placed timing is checked first, and the first
placement of the lane found its worst register path in the final stage's
residual addition (runs/lane_place_1.rst).

Every repair of the top's layout closes to a guard band of 20 ps in setup
and 10 ps in hold, on the flow's own extraction, so that the differences
between that extraction and sign-off's never decide a verdict. They were
4.6 ps in setup (``top_route_2``) and 4.8 ps in hold (``top_route_3``). The
routed top is repaired once more in each mode's own constraints, because the
flow's constraints leave the case analysis out and treat ``reg_clk`` as
asynchronous, while in shift it runs in phase with ``clk``. Within a lane,
hold reads a few ps worse in flat timing than in the lane's own sign-off, so
the lane's own hold repair keeps a margin of 10 ps.

10.2 Latency
------------

The latency of an element with a 64-bit quotient, from the operand port to the
result bank with no contention, is budgeted below. The specification's limit
is 46 cycles.

===========================================  ======
Step                                         Cycles
===========================================  ======
Operand port to lane input register          1
Operand bank write                           1
Bank read and element unpack                 2
Divider setup                                2
Recurrence                                   33
Final stage                                  3
Arbiter and result bank write                2
Total                                        44
===========================================  ======

The bench cannot see the result bank. Its latency run measures from the edge
at which the beat is presented to the first edge with ``wb_valid`` high, adds
one for the beat's own cycle and subtracts D (Interface Description, section
4.3). On an idle unit it prints
``FIGURE latency_cycles 44``.

10.3 Throughput
---------------

A result is one body element written back. A full-width element holds a
divider's recurrence for 33 to 34 cycles. With 4 dividers in each of 8 lanes
the unit retires 32 x 1,000/34, about 940, results per 1,000 cycles, against
the goal of 800. Once ``NUM_DIVIDERS`` is set, the goal is 200 results
per 1,000 cycles for each divider of a lane, which is 800 for 4.

10.4 Port budgets
-----------------

The top's port budgets, counted from the mean clock arrival at the port
registers, are listed below.

=============================  ===========  ========  ========
Ports                          Clock        Input     Output
=============================  ===========  ========  ========
``opnd_*``                     ``clk``      625 ps
``issue_*`` inputs             ``clk``      560 ps
``issue_ready``                ``clk``                500 ps
``wb_gnt``                     ``clk``      560 ps
``wb_*`` outputs               ``clk``                625 ps
``wake_*``                     ``clk``                500 ps
``reg_*``                      ``reg_clk``  2.0 ns    2.0 ns
``tms``, ``tdi``, ``tdo``      ``tck``      8 ns      8 ns
``scan_*``                     ``clk``      30%       30%
=============================  ===========  ========  ========

The scan budgets are 30% of the ``clk`` period of the mode. The reset inputs
are asynchronous. ``rst_n`` and ``reg_rst_n`` are sampled by synchronizers,
and ``trst_n`` resets the TAP directly.

The lane's budgets follow from the top's and are listed below. The operand
inputs are fed through the top, which leaves 125 ps of their 750 ps for the
top's wires and buffers. The other ports connect to top registers, and 450 ps
leaves about 765 ps of each path inside the lane.

=================================  ========  ========
Lane ports                         Input     Output
=================================  ========  ========
``opnd_*``                         750 ps
All other inputs and outputs       450 ps    450 ps
=================================  ========  ========

The lane's clock insertion delay is kept under 250 ps.

10.5 Power and IR drop
----------------------

Static IR drop is limited to 3% of each rail at 1.25 times the peak load,
which is 2.4% at the peak load. The peak load is the activity of the
sustained workload run, with all 32 dividers iterating and the banks busy. The
drop is shared as 2.0% for the top and 0.4% for each lane, since the drops of
the two levels add. The shares were set from the measured drops of release
1.0 (1.66% and 0.29%), which leaves each level a margin in proportion to its
drop. Release 1.0 was built to an earlier split of 1.8% and 0.6%, which its
layouts also meet. Each macro is counted at 3 mW, an assumed figure, so the
IR-drop results are estimates.

10.6 Cells and utilization
--------------------------

LVT is the default threshold voltage. SLVT cells are used only in timing repair
and make up at most 25% of the instances of each level. The lane is placed at
52% utilization.

11 Sign-off
===========

Sign-off runs at both levels in the four modes. The configurations and the
designs are listed below.

===============================  ===============================  ====================
Configuration                    Design                           Bench
===============================  ===============================  ====================
``signoff/vdiv_lane.toml``       ``designs/vdiv_lane.json``       The top's bench,
                                                                  through
                                                                  ``dut.u_lane0``
``signoff/vdiv_top.toml``        ``designs/vdiv_top.json``        The top's bench
===============================  ===============================  ====================

The bench (tb/vdiv_tb.sv) selects its run with ``+test=`` and its stimulus
with ``+seed=``. Every run checks each transfer against the reference model
under ``wb_be``, the writeback order and the port rules of the Interface
Description, including that ``issue_ready`` is never high with 16 micro-ops in
flight or fewer than 8 free slots. The bench prints
``FIGURE results_per_kcycle`` in its workload run and
``FIGURE latency_cycles`` in its latency run, which sign-off reads as
``bench_results_per_kcycle`` (at least 800) and ``bench_latency_cycles`` (at
most 46). The runs are listed below.

====================  ========================================================
Run                   Content
====================  ========================================================
``+test=arith``       Special values at each SEW and operation, vector
                      lengths at the group and VLMAX edges (0, 1 and 1023
                      among them), then random operands
``+test=random``      Random operations, SEW, vl and operands, with all slots
                      reused, under changing grant patterns, gaps and issue
                      rates
``+test=workload``    Sustained full-length SEW 64 micro-ops on all 32
                      dividers. Prints the throughput and gives the activity
                      for power
``+test=latency``     One-group SEW 64 micro-ops on an idle unit, with 64-bit
                      and shorter quotients. Prints the latency of section
                      10.2
``+test=stream``      16 one-group SEW 64 micro-ops in 16 cycles, 16 waiting
                      groups drained one a cycle once ``wb_gnt`` rises, a
                      long stream of short micro-ops, a slow lane 6 element
                      in slot 96 while lane 6 finishes the slots around it,
                      and 24 micro-ops sharing one tag with the bus held
                      while ``opnd_valid`` is low
``+test=fullpool``    All 128 slots in use with ``wb_gnt`` low, drained one
                      group a cycle, then the full ring with lane 0 slow and
                      the other lanes fast
``+test=regport``     Register reads and writes, reset values, unlisted
                      addresses, counters and STATUS in traffic with
                      unexpected beats, ``CTRL.enable``
``+test=bist``        IDCODE, BYPASS, SCAN_CFG, BIST on an idle unit and with
                      micro-ops in flight, aborts by ``trst_n``, by
                      Test-Logic-Reset and by withdrawing a waiting request
``+test=bist_fault``  BIST with a byte write enable of lane 5's result bank
                      held on: exactly fail bit 17 through BIST_STATUS and
                      BIST_RESULT, kept after ``bist_mode`` falls, cleared by
                      an abort and by a core reset
``+test=reset``       Each reset alone in mid-traffic, beats across
                      ``rst_n``, an issue in the first cycle after it, stale
                      beats, tags reused, a register request and a BIST
                      request during a core reset, traffic after a run with
                      ``bist_mode`` left at 1, a CTRL write left pending in
                      the port as every reset falls
``+test=scan``        Shift with ``test_mode`` set and ``reg_clk`` in phase
                      with ``clk``: each ``scan_out`` repeats its
                      ``scan_in`` after the chain's flops, inverted when
                      their number is odd, and changes only while ``clk`` is
                      low. Then both resets, the registers and 24 micro-ops
====================  ========================================================

The lane testbench (tests/lane_tb.sv) drives one lane at its pins. It checks
the beat, divider, result bank, ``cmpl_ptr`` and drain timing of section 3.7,
that no push finds the descriptor queue full, that no bank is read and written at one
address in one cycle, the collars in test mode, and BIST with a flipped read
bit in each bank and a byte write enable held on in the result bank, which
only the mask pass finds. It looks inside the lane, so sign-off cannot run
it. The lane's sign-off configuration runs a second lane testbench instead
(tests/lane_pins_tb.sv), which drives the lane at its pins alone and counts
for coverage and mutants but not at a release. With two seeds it shifts
random bits through every chain in test mode and checks each ``scan_out``
against the polarity of its chain's length, fills the descriptor queue with
16 micro-ops and checks that a 17th push is ignored and all 16 drain right,
and reads function-written words by BIST with each byte named in
``bist_invert``. Scripts of the project cover the rest: the
exhaustive selection table check, the divider testbench, a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, the BIST simulation on the final netlist, flat
timing across the two levels, the instance count, and the floorplan and scan
check.

12 Speed Grade
==============

The unit is laid out at 900 MHz, and the same layouts serve the chip's
800 MHz bin (section 12.4). They drop into the floorplan of release 1.0,
whose lane and top outlines, pin orders, bumps and grid pitches they keep.
Release 1.1 was the first 900 MHz implementation, and revision 2.0 lays out
both levels again at the same period with spare cells (section 14).

12.1 Grade
----------

The core clock period is set once, in constraints/grade.tcl, which the
flow's and the modes' constraints read. The Makefile fixes GRADE at 900,
designs/for_grade.py writes the design descriptions with that period, and
the sign-off configurations take the grade as ``-D grade=900``. The grade is
listed below.

=======  ==========  =====================================  ==============
Grade    ``clk``     Sign-off names                         Build folder
=======  ==========  =====================================  ==============
900      1.111 ns    ``vdiv_lane-900``, ``vdiv_top-900``    build/900
=======  ==========  =====================================  ==============

The lane is signed off first, and the top reads the lane's views and
sign-off report. Open items name the grade in tb/pending. Release 1.0.1 is
the 800 MHz implementation (1.25 ns). It is built from its own commit,
``be4f82d``, and its run records and rows stay in runs/.

12.2 What the grade keeps
-------------------------

The grade changes only the core clock's period against release 1.0.1. The
items below are the same:

* Every cycle count: the latency of 44 cycles, the drain latency of 9, the
  BIST run and the register port's round trip. No pipeline stage is added,
  and an RTL change may only move logic across existing registers,
  duplicate drivers or cut fan-out.
* Shift at 100 MHz, ``reg_clk`` at 200 MHz and ``tck`` at 50 MHz. Every
  crossing and reset bound of one core cycle takes the grade's period.
* The port budgets' absolute figures (section 10.4) and the lane budgets
  derived from them, so a core-clock port path inside the unit has 139 ps
  less at 900 MHz. The scan budgets stay at 30% of the period.
* The corners, derates and uncertainties of section 10.1.
* The outlines, pins, bumps and grid (section 9). The lane floorplan takes
  its outline as given and reports the utilization that the netlist gives
  in it.
* The limits: SLVT at most 25% of each level's instances, channels of at
  most 12 um, a third of M6 over each lane free, the scan rules, at least
  800 results per 1,000 cycles, and the drop of section 10.5 at the grade's
  own power.

12.3 Path classes at 1.111 ns
-----------------------------

This section and section 12.5 give the figures of release 1.1. The layouts
of release 1.0, timed at 1.111 ns (``grade900_study``), miss in three
classes. Every other class keeps a margin. The classes are listed below
with the worst slack of that study in ps, flat, and the fix.

==================================  =========  =============================================
Class                               1.0 at     Fix
                                    1.111 ns
==================================  =========  =============================================
Final stage of the divider          -12.0      Synthesis and repair at 1.111 ns
Recurrence into the final stage     -1.1       Synthesis and repair at 1.111 ns
``wb_gnt`` into the writeback       -30.9      Layout at 1.111 ns, with the grant's cone kept
buffer                                         free of hold cells (section 10.1)
Scan entry latches                  borrows    None needed: the latches borrow, and the
                                               paths out of them meet
Operand feed-through and crossing   +20.2      None needed
Writeback and wake-up outputs       +87.0      None needed
Register port and TAP crossings     +368.9     None needed
==================================  =========  =============================================

No class needed a change to the clock trees, the bounds or the RTL, and no
useful skew is used on a port path. The writeback buffer holds 73% of the
top's ``clk`` registers, so skewing it would move the reference of the port
budgets with it.

12.4 The 800 MHz bin
--------------------

A part built from the 900 MHz layouts may be sold in the 800 MHz bin
without a sign-off of its own. At 1.25 ns every setup requirement, crossing
bound and scan budget is looser than at 1.111 ns, while the port budgets are
the same absolute figures, so every setup and bounded path that meets at
1.111 ns meets at 1.25 ns. Hold does not depend on the period. Dynamic
power, and with it the static drop, falls with the clock.

12.5 Results of release 1.1
---------------------------

The layouts of release 1.1 met every limit in its working sign-off runs
(``signoff_900_1``). The figures of each level are listed below beside
those of release 1.0.1 at 800 MHz (``release_1_0_1``).

=====================================  ==========  ==========  ==========  ==========
Figure                                 Lane 1.0.1  Lane 1.1    Top 1.0.1   Top 1.1
=====================================  ==========  ==========  ==========  ==========
Setup slack, SS (ns)                   +0.127      +0.104      +0.015      0.000
Hold slack, FF (ns)                    +0.007      +0.009      +0.004      +0.006
SLVT share                             0.6%        0.4%        11.2%       12.5%
Utilization, routed                    54.8%       55.1%       75.4%       75.3%
Static drop                            0.29%       0.34%       1.66%       1.80%
Power at the workload (mW)             28.99       31.41       238.6       258.8
=====================================  ==========  ==========  ==========  ==========

The lane's limiting path ran from the recurrence's carry register into the
final stage, the class that missed by 1.1 ps on the layouts of release
1.0. At the top the scan entry latches borrowed, as they did in the study,
and the paths out of them met. Synthesis and layout at 1.111 ns closed
every class within the lane outline, whose utilization rose by 0.3 points.
The lane's SLVT share fell to 0.4%, and the top's rose from 11.2% to 12.5%,
far inside the 25% allowed. Flat timing across both levels met every mode,
with hold at FF at +1.6 ps on the operand feed-through into lane 7
(``flat_timing_900_1``). The figures of revision 2.0 are given in section
14.6.

13 Functional ECO (Release 1.2)
===============================

Release 1.2 added the ``WB_STALLS`` counter to the 900 MHz implementation.
The writeback port is shared with other pipes, and the counter lets software
see how long finished groups wait for ``wb_gnt``. Release 1.2 shipped the
change as a functional ECO on the routed top of release 1.1, with the lanes
untouched. Revision 2.0 folds the change into rtl/ and tb/ and lays the top
out again with the flow (section 14.1), so the ECO's own stages no longer
run. This section is the record of release 1.2.

13.1 The change
---------------

``WB_STALLS`` (address 0x07) counts the ``clk`` cycles in which
``wb_valid`` is 1 and ``wb_gnt`` is 0, as the other counters do: 32 bits,
wrapping, cleared by the core reset and by a write, and at most three
cycles behind its event. ``ID`` bits [31:16] read 0x0002, and the IDCODE
version field read 1 in release 1.2 (VDIV Interface Description, sections 5
and 7.1). No port, cycle count, other register or reset behaviour changes.

The grant has the least margin of the top's inputs, so the stall condition
is registered in one flop (``u_wb_buffer.wb_stall``) next to the head
register that drives ``wb_valid``, and the counter in ``u_regs_core``
counts from that flop. The grant gains one gate load, and the flop's path
to the counter crosses the top within the cycle.

13.2 Method
-----------

rtl/ and tb/ stayed as in release 1.1, so that make rebuilt release 1.1's
top database as the ECO's start. The RTL and bench changes were patches in
eco/, applied by make to copies. The patched RTL was synthesized, and the
fan-in cones of the new registers and of the changed ones (``ack_rdata[31:0]``
and ``u_tap.dr_shift[28]``) were copied into the routed top, where they
replaced the old cones. The new cells were placed and repaired with every
start cell locked, the new flops joined the clock tree and the scan chains
beside their neighbours, and the changed nets were routed incrementally.
Its final stage became flow/metal_final.tcl of release 2.1 (section 15.3).

13.3 Sign-off and views
-----------------------

The ECO had its own sign-off configuration (``vdiv_top_eco-900``), with the
top's limits unchanged, a ``[frozen]`` table that kept the start cells,
pins, clock tree and M8 and M9 grid of release 1.1, and goals that bounded
the cells added, removed and moved and the nets rerouted. In release 1.2
the ECO top was the released top, and handoff/900 was written from it.

13.4 Tests
----------

In release 1.2 the bench of release 1.1 stayed locked, and eco/tb.patch
made the ECO's bench from a copy. Revision 2.0's tb/ holds the same checks
with the IDCODE of section 14.1. It checks ``WB_STALLS`` in the runs that
already withhold grants (``+test=random``, ``+test=fullpool``,
``+test=regport`` and ``+test=reset``) against a count of the port cycles
with ``wb_valid`` at 1 and ``wb_gnt`` at 0. A read must lie between the
count three cycles before its request and the count at its acknowledge,
each less the count at the latest or the earliest point at which a write or
a core reset may have cleared it. The register-port run also clears the
counter on a quiet unit and checks the exact count that follows. The
counter is read in the first cycles after each core reset and after each
register-port reset, which does not clear it. Every check of ``ID`` and
IDCODE expects the values of the revision. The workload run keeps its grant
high in every cycle, so its throughput and its activity for power are those
of release 1.1.

The checks accept every value that the interface allows, so a few faults
stay unseen. A counter that lags its event by four cycles passes, since a
read may return the register from any cycle between request and
acknowledge, and the loss of the count in a cycle in which a write clears
the counter cannot be told apart at the ports. The counter never wraps in
the bench's runs. The stimulus of the random runs differs from release
1.1's, since the new reads draw on the same generator.

13.5 Results
------------

The ECO's layouts are recorded in ``eco_layout_1``, whose figures are
listed below against the start layout, the top of release 1.1. Slack is
sign-off's in the functional mode.

=========================================  ==============  ==============
Figure                                     Start           ECO
=========================================  ==============  ==============
Setup, SS (scan entry latches borrow)      0.000 ns        0.000 ns
Setup at flip-flops, macros, outputs, SS   +53.8 ps        +55.1 ps
Hold, FF                                   +6.4 ps         +7.0 ps
Cells added, removed                       --              522, 122
Start cells moved or resized               --              0
Nets rerouted                              --              1,185
Top SLVT share                             12.5%           12.6%
Chain spread, longest connection           0.1%, 26.7 um   0.3%, 26.7 um
=========================================  ==============  ==============

The layouts that shaped the method are recorded in ``eco_layout_1`` as
well. Release 1.2 signed off the lane, the top and the ECO top from a fresh
clone, with the same figures (``release_1_2``).

14 Spare Cells and Revision 2.0
===============================

Revision 2.0 lays out both levels again at 900 MHz with spare cells, from
RTL that holds the function of release 1.2. The layouts of releases 1.0 to
1.2 have no spare cells, so any fix to them needs new base layers. With the
spares of revision 2.0, a small fix can be made in metal only, by rewiring
spare cells that stand near the logic it changes.

14.1 Revision 2.0
-----------------

The RTL and bench patches of release 1.2 are folded into rtl/ and tb/.
``WB_STALLS`` stands at address 0x07 in ``u_regs_core`` and counts from the
registered stall flop ``u_wb_buffer.wb_stall`` (section 13.1). ``ID`` bits
[31:16] read 0x0002 as in release 1.2, since they give the register map,
which is unchanged. The IDCODE version field, bits [31:28], reads 2 (VDIV
Interface Description, sections 5 and 7.1). A tester chooses its patterns by
IDCODE, and revision 2.0 has new placement, new chains and spare flops, so
it cannot share the IDCODE of release 1.2. No other RTL or bench change is
made. tb/ is release 1.1's bench with the bench patch of release 1.2 and
the new IDCODE constant.

eco/ holds no patch. The ECO's cone, insertion and routing scripts and its
sign-off configuration are removed. The scripts that drew the ECO's new
cells became flow/marked_picture.tcl and flow/picture_marks.py, which now
draw the spare cells.

Make builds one implementation, at 900 MHz, signed off as ``vdiv_lane-900``
and ``vdiv_top-900`` (section 12.1). It also serves the 800 MHz bin
(section 12.4). Release 1.0.1 stays the 800 MHz implementation, built from
its own commit. handoff/800 has left the head, and runs/ keeps the records
and rows of every release.

The lane and top outlines, pins, pin orders, bumps, power grid and the
lane's M6 reservation are those of release 1.1, so revision 2.0 drops into
the same chip floorplan.

14.2 Spare modules
------------------

Each module ``spare_NN`` holds the 14 LVT cells listed below. An instance is
named after its module and the suffix given (``spare_07_nand2_1``).

==========  ==========================  =======================  =====  ==========
Kind        Suffixes                    Cell                     Count  Input tie
==========  ==========================  =======================  =====  ==========
Inverter    ``inv_0``, ``inv_1``        ``INVx1_ASAP7_75t_L``    2      Low
NAND2       ``nand2_0``, ``nand2_1``    ``NAND2x1_ASAP7_75t_L``  2      High
NOR2        ``nor2_0``, ``nor2_1``      ``NOR2x1_ASAP7_75t_L``   2      Low
AOI21       ``aoi21``                   ``AOI21x1_ASAP7_75t_L``  1      High
OAI21       ``oai21``                   ``OAI21x1_ASAP7_75t_L``  1      Low
AO22        ``ao22``                    ``AO22x1_ASAP7_75t_L``   1      High
XOR2        ``xor2``                    ``XOR2x1_ASAP7_75t_L``   1      Low
Buffer      ``buf``                     ``BUFx4_ASAP7_75t_L``    1      Low
Scan flop   ``flop``                    ``SDFHx1_ASAP7_75t_L``   1      D low
Tie high    ``tiehi``                   ``TIEHIx1_ASAP7_75t_L``  1      --
Tie low     ``tielo``                   ``TIELOx1_ASAP7_75t_L``  1      --
==========  ==========================  =======================  =====  ==========

The kit has no multiplexer cell, so the AO22 stands in for one. The tie
cells drive the module's tie nets ``spare_NN_high`` and ``spare_NN_low``,
which hold every gate input and give a fix its constants. Gate outputs
drive nothing. The gates, the tie cells and the two tie nets are
dont_touch, so repair neither sizes nor uses them.

The spare flop has D tied low and takes the scan enable of its nearest
register. It takes a functional clock from the start (section 14.3) and is
stitched into the scan chains like any flop, so the stitch gives it its
lockup latches and a fix that uses it keeps its chain. The flop is not
dont_touch. The TAP (``tck``) is not scanned, so the modules near it give it
gates only, and a fix that needs a new TAP flop needs base layers.

The 18 modules of the lane hold 252 cells and the 42 of the top hold 588,
0.8% and 2.4% of each level's instances in revision 2.0 (30,305 and 24,681,
``release_2_0``). The top's share is the larger because its north strip is
long and thin, so its row needs 30 modules at the pitch. A regular grid at
a pitch of 20 to 25 um fits no more than 3 x 6 modules over the lane's
core.

14.3 Placement
--------------

flow/spares.tcl creates the modules at the end of each level's global
placement stage (flow/lane_global_place.tcl, flow/top_global_place.tcl).
They stand on an even grid over the level's standard-cell area, with the
count on each axis that brings the pitch nearest the target, 22.5 um in the
lane and 23 um in the top. The grids are listed below, columns by rows.

=====  ===========================  =======  ============  =======
Level  Region                       Grid     Pitch (um)    Modules
=====  ===========================  =======  ============  =======
Lane   Whole core                   3 x 6    22.9 x 23.2   18
Top    North strip                  30 x 1   22.8          30
Top    West column                  2 x 6    20.0 x 23.9   12
=====  ===========================  =======  ============  =======

The lane's grid covers the whole core, because logic also fills the gaps
between the banks. For each grid point the script searches the rows within
3 um, then within 6 and 12 um, for the free two-row footprint that covers
the least placed cell area. A footprint must avoid macros, the lane blocks
with a halo of 1 um and hard placement blockages. The stage stops with an
error if no footprint is free within 12 um.

A spare flop takes the clock of the ungated register nearest its grid point
when that register lies within 15 um, measured along the axes. That clock is
``clk`` or, beside the register port in the top, ``reg_clk``. A flop with no
register that near takes ``clk``. The flop is on its clock net before the
tree is built, so the tree drives it as a sink.

Detailed placement, the clock tree, scan stitching, repair and routing then
run as in release 1.1. The top's stitch leaves spare flops in their modules
when it fills gaps, so it does not move a spare flop to bridge a long link.

14.4 Checks
-----------

tests/check_layout.py checks the spares of each level on the routed layout
(``make check-layout-lane``, ``make check-layout-top``). The checks are
listed below. Each runs at both levels, as ``lane.`` and ``top.``.

=================  ========================================================
Check              Requirement
=================  ========================================================
``spares``         Modules numbered from ``spare_00`` without a gap, each
                   with its 14 cells, counted by kind. The flop may be any
                   scan flop, since repair may size it
``spare_ties``     Every input of a free gate on a TIEHI or TIELO output,
                   and the flop's D on a TIELO. A gate in use (release
                   2.1) has each input tied or driven by one cell
``spare_outputs``  Every free gate output without load. A gate in use
                   takes logic on one input at least
``spare_flops``    Every spare flop on a scan chain, clocked from ``clk`` or
                   ``reg_clk`` through the clock tree
``spare_reach``    Every logic cell within 25 um of a spare of each kind
=================  ========================================================

The reach is measured in a straight line from centre to centre, over every
standard cell of the level except well taps, fill and the spares. The
pitches of section 14.3 are chosen to meet it.

``make check-spare-rejects`` removes one module from a copy of the routed
lane DEF (tests/make_bad_layouts.py) and expects ``lane.spares`` and
``lane.spare_reach`` to fail. It removes the module nearest the die's
north-west corner, because the neighbours of an interior module still reach
every cell. From release 2.1 it also ties the inputs of the first spare in
use in a copy of the released top's DEF again, and expects
``top.spare_outputs`` to fail.

The hand-off gains handoff/900/vdiv_spares.csv, one row per spare cell with
its level, module, kind, instance, master and place, and for a flop the
clock port that reaches it through the tree. flow/handoff.py writes it from
the final layouts, and ``make check-handoff`` regenerates it and compares it
with the committed file.

14.5 Flow changes
-----------------

Five changes to the flow go with the spares.

The lane's flow constraints pad its operand inputs for 10 ps more hold than
sign-off asks (``set_input_delay -min -10`` in
constraints/vdiv_lane_flow.sdc). The top feeds the operands through from its
ports with a budget counted from its own mean clock arrival, and the lanes
at the east end of the trunk are clocked after that mean. Flat timing
therefore reads hold into their input registers some 5 ps worse than the
lane's own view gives. It found +1.6 ps at FF into lane 7 in release 1.1
(``flat_timing_900_1``) and +0.9 ps in shift at FF in release 1.2
(``release_1_2``), where the top's sign-off read +6 to +7 ps. The sign-off
constraints are unchanged.

The top holds its scan flops and latches in place (FIRM) while repair runs
in the clock tree and global route stages, and releases them for detailed
placement. Repair moves cells off sagging supply rails, and such moves took
one flop 20 um and stretched a scan link to 41.9 um, over the limit of
40 um.

The top's stitch deals the west column's ``clk`` flops between the climbs
and the descents of the chains (section 8.1). The register port's flops
join the climbs. Where the column holds fewer than 64 ``clk`` flops, four
for each climb and descent of the eight chains, the descents take two
thirds of them, so that each descent keeps its four top flops.

Each climb ends on a ``clk`` flop, because the lane's lockup latch at its
end is on ``clk`` and has no scan multiplexer in front of it, so a
``reg_clk`` flop there would be an unsynchronized crossing into the latch.
The stitch moves the climb's highest ``clk`` flop to its end and takes no
flop out of a link that ends at a latch of another clock. The chain check
of every stage stops the flow on a latch that takes the chain from an
element of another clock.

Setup repair on the clock tree stage's estimates swaps far more cells to
SLVT than the global routes need, and the share varied between 15% and 28%
of the top's cells for the same netlist. In the global route stage, after
setup repair, every SLVT cell whose outputs keep 80 ps of setup slack or
more goes back to LVT, and a second setup repair with LVT cells alone mends
what that costs. The top's share is then about 17%.

14.6 Results
------------

Revision 2.0 was signed off from a fresh clone of its commit
(``release_2_0``), with the figures listed below against release 1.2,
whose lane is release 1.1's and whose top is the ECO top. Slack is
sign-off's in the functional mode, and flat timing's where named. The runs
that shaped the flow changes of section 14.5 are recorded in
``spares_layout_1``.

=========================================  ================  ================
Figure                                     Release 1.2       Revision 2.0
=========================================  ================  ================
Lane setup, SS; hold, FF                   +104.4, +8.6 ps   +91.7, +8.6 ps
Top setup at flip-flops, macros, outputs   +55.1 ps          +32.8 ps
Top hold, FF                               +7.0 ps           +8.2 ps
Flat hold, FF, operand feed-through        +2.7 ps (func),   +7.9 ps (func
                                           +0.9 ps (shift)   and shift)
Lane utilization, floorplan and routed     53.0%, 55.1%      53.3%, 55.5%
SLVT share, lane and top                   0.4%, 12.6%       0.5%, 16.8%
Unit instances                             264,489           267,121
Static drop, lane and top                  0.34%, 1.80%      0.33%, 1.80%
Largest distance to a spare of a kind      --                19.0 um (lane),
                                                             16.9 um (top)
=========================================  ================  ================

The operand padding of section 14.5 moved the feed-through's flat hold
clear of the thinnest margins, which now lie on the top's own input
registers. The top's grant keeps the least setup margin, as before, with
22 ps less than in release 1.2 (``spares_layout_1``, section 7).

15 Read-Clear Stall Counter, Release 2.1
========================================

Release 2.1 makes ``WB_STALLS`` read-clear on the routed top of revision
2.0, in metal only, with the top's spare gates. Software that samples the
counter by a read and a clearing write loses the stalls counted between
the two, so a read now restarts the counter. The lane is not touched.

15.1 The change
---------------

From revision 0x0003 any access to ``WB_STALLS`` clears it in the cycle in
which the core serves the access. A read returns the count of that cycle,
and a stall registered in the same cycle becomes the first count of the new
interval. ``ID`` bits [31:16] read 0x0003, and the IDCODE version field
reads 3 (0x3000_1001). A read that ``reg_rst_n`` cuts off may still reach
the core, and then restarts the counter and loses its count (VDIV
Interface Description, sections 5 and 6.2). No port, cycle count or other register changes. In the RTL, bit 0 of
the counter takes ``wb_stall`` in a clearing cycle, the clear is qualified
by ``serve`` in place of ``write``, and the two constants change.

rtl/ and tb/ stay those of revision 2.0, so that make rebuilds the start of
the change. eco/rtl.patch and eco/tb.patch make the release's RTL and
bench as copies under build/900/metal. The patched RTL is synthesized for
the equivalence proof alone.

15.2 Gates
----------

flow/metal_change.tcl edits the routed top of revision 2.0 in one stage,
after make has checked the rebuilt top's DEF against the SHA-256 of release
2.0's in eco/start_def.sha256. It finds each gate to change by query from the registers that hold the
function, checks the cells and signals around it, and stops where the
netlist has another form. The address decode of register 0 is found by
its function over the five address flops. For each new gate it takes the
free spare of the kind with the least summed distance to the pins it
connects. Only pins are rewired. The changes are listed below.

==========================  =============================================  ===========================
Function                    Change                                         Spare gates
==========================  =============================================  ===========================
Clear on any access         The counter's keep term (OA21) takes ~serve     --
                            in place of ~write
First stall of an interval  Bit 0's D gains stall & ~keep & ~rst            NOR2, AO22 (``spare_01``)
``ID`` revision 0x0003      ``ack_rdata[16]``'s D gains serve & ~we &       NAND2, NOR2, AO22
                            (address 0)                                     (``spare_41``)
IDCODE version 3            ``dr_shift[28]`` takes the form of bit 29,       NAND2 (``spare_02``)
                            which captures 1 under IDCODE
==========================  =============================================  ===========================

A net that joins a buffer tree is never one that feeds a delay cell, so
that no new load bypasses a hold fix next to it, and is the tap whose
wiring stays at M4 or below where one exists. The stage stops if a changed
net's old wiring rises above M4, since routing it again on M2 to M4 would
change M5 or a held layer. The ``ID`` term joins at the
register's D and not at its read term, whose wiring rises to M5. Six spare
gates are used and 26 nets change, 6 of them new. The stage's report
(``reports/7_1_change.rpt``) lists the spares, the pins rewired and the
changed nets. No gate is left without loads, so none had to be tied.

15.3 Routing and masks
----------------------

The router moves neighbouring wires and clock trunks when it works on a
routed database, and cannot lower its top layer there. flow/metal_route.tcl
therefore reads the changed DEF in a session of its own, turns every other
net into a special net whose wires stand as fixed special wires, and
routes the 26 changed nets alone on M2 to M4. flow/metal_splice.py puts
their wiring into the changed DEF in place of their empty entries, and
every other line stays as it is. flow/metal_final.tcl reads the result,
checks placement, supplies, chains and routing, and writes the final
database.

tests/compare_masks.py compares the GDS of revision 2.0's top with the new
one cell by cell and layer by layer and lists the masks whose shapes
differ. It fails if a base layer changed. A gate stripe planted in a copy
of the new GDS, and an inverter moved there by one site, are each caught
(``make check-mask-rejects``). The lane's cell is compared as part of the
top's and is unchanged. ``make check-metal-rejects`` runs the change stage
with its layer limit lowered to M3 and sees it stop on the changed nets
whose wiring reaches M4.

15.4 Sign-off and views
-----------------------

``signoff/vdiv_top_metal.toml`` (``vdiv_top_metal-900``) includes the top's
locked limits unchanged and the settings shared with ``vdiv_top-900``
(``signoff/vdiv_top_common.toml``), and reads the lane's sign-off report.
Its design and bench are the patched copies, and equivalence compares the
final netlist with the patched RTL's. Its ``[frozen]`` table starts from
revision 2.0's top and keeps the ports, pins, pin order, outline,
placement, base layers and clock tree, with M6 to M9 and the vias between
them held. Its goals hold the cells added, removed, moved and resized at 0
and the nets rerouted at 26. Two planted faults must fail the patched
bench: a read that does not clear, and a clearing cycle that drops its
stall.

The metal top is the released top. The netlist simulations, flat timing,
the layout checks, ``make handoff-views`` and ``make check-handoff`` read
it, and handoff/900 is written from it. The spare table marks each spare in
use and the net it drives. The chain order is revision 2.0's.

15.5 Tests
----------

The patched bench checks the counter in the runs that withhold grants
(``+test=random`` with two seeds, ``+test=fullpool``, ``+test=regport`` and
``+test=reset``). Every access restarts the count at a point between the
stalls up to three edges before its request and those up to ``reg_ack``,
and the bench keeps that point as a lower and an upper bound. A read must
lie in its own window less those bounds, and it then moves both bounds by
the value read. A write sets them to its window, since its count is lost.

Conservation is checked exactly where the bench can make the restart
exact. It holds the grant high from before a read or a clear, so that no
stall falls in its window, and then checks that the values read since the
last exact restart, the counts lost to clears and cut reads and the new
value add up to the stalls seen at the port. Each of these runs must hold
reads in consecutive accesses, reads served in stall cycles (the grant held
low while a group waits) and a clearing write, and ends with an exact read
on a quiet unit. In the reset run a ``WB_STALLS`` read is cut by
``reg_rst_n`` at each of the run's six delays. A cut read may or may not
have been served, so its restart is taken to fall anywhere up to the next
request's acknowledge. ``ID`` and IDCODE are read as 0x0003 and 0x3000_1001.
The workload run is unchanged, with its throughput of revision 2.0.

Both planted faults fail the bench in all five of these runs. Some faults
stay unseen. A write's clearing-cycle stall cannot be told apart at the
ports, so a fault that dropped it for writes alone would pass. Across a
clear with stalls in its window, or a cut read, conservation is bounded to
a window, not exact. A cut read is accepted whether it restarted the
counter or not. The lag of at most three cycles, the counter's wrap and a
core reset during a ``WB_STALLS`` access are not tested, as in revision
2.0. The random runs draw other traffic than revision 2.0's, since the new
register cases take from the same generator.

15.6 Results
------------

Release 2.1 was signed off from a fresh clone of its commit
(``release_2_1``), with the figures listed below against revision 2.0's
release run. The working runs that shaped the change are recorded in
``metal_change_1``. Slack is sign-off's in the functional mode.

=========================================  ================  ================
Figure                                     Revision 2.0      Release 2.1
=========================================  ================  ================
Spare gates used                           --                6 (2 AO22,
                                                             2 NOR2, 2 NAND2)
Nets changed and routed again              --                26
Cells added, removed, moved, resized       --                0
Masks changed                              --                M1 to M4, V1 to
                                                             V3
Top setup, SS                              0.000 ns          0.000 ns
Top setup at flip-flops, macros, outputs   +32.8 ps          +32.8 ps
Top hold, SS and FF, every mode            +20.8, +8.2 ps    +20.8, +8.6 ps
Flat setup, SS, and hold, FF               0.0, +7.6 ps      0.0, +7.6 ps
Static drop, top                           1.80%             1.80%
Power at the workload, top                 259.3 mW          259.3 mW
=========================================  ================  ================

The first change, which took the nearest tap of each tree, lost a via on
M6 and failed the ``frozen`` check (``metal_change_1``, section 3), which
gave the tap rule of section 15.2.

16 Power Recovery, Revision 3.0
===============================

Revision 3.0 lays out both levels again at 900 MHz with the function of
release 2.1, and spends part of revision 2.0's timing margin on power at
the workload. The outlines, pins, pin orders, bumps, grid, the lane's M6
reservation and the spare grids are those of revision 2.0.

16.1 Function
-------------

rtl/ takes the read-clear ``WB_STALLS`` of release 2.1 as its patch gave
it. ``ID`` bits [31:16] stay 0x0003, since the register map is unchanged,
and the IDCODE version field reads 4 (0x4000_1001), since the placement and
the scan chains are new. The bench is release 2.0's with the patch of
release 2.1 and the new IDCODE, and it is locked for the revision, so a
power change may change no test, workload or window. Every cycle count
stays, with 992 results per 1,000 cycles and a latency of 44.

The spare modules stay on the grids of revision 2.0, with their layout
check and hand-off table, none in use. Release 2.1 is rebuilt from its own
commit.

16.2 Power of revision 2.0
--------------------------

The power at the workload is taken from each level's sign-off run at the
typical corner, and split by unit and cell role by ``flow/power_breakdown.py``
(``runs/power_2_0.rst``). A combinational cell has no hierarchy in the final
netlist, so it is counted with the nearest register, macro or port that its
output reaches. The logic share of a level is ``power_mw`` less
``macro_power_mw``. At the top the macros are the eight lanes, counted at
their own run's power, so its logic share is that of the top's own cells.

The macro model's Liberty view charges 1.345 pJ for every rising and every
falling edge at each of the two clock pins, whether or not the port is
enabled, so each bank draws 4.84 mW of clock-pin power in every cycle. The
three banks' 14.9 mW, with the 9 mW that sign-off adds for them (3 mW a
macro), make up ``macro_power_mw`` of the lane, 23.93 mW of its 31.45 mW.
The lane's logic share is therefore 7.52 mW, not the 22.45 mW first
estimated, which took ``macro_power_mw`` as the added 9 mW alone.

16.3 Targets
------------

The targets are computed from revision 2.0's figures as read, at the
workload, at the typical corner and at 1.111 ns. Each level's logic share
must fall by at least 10%, with 15% as the stretch, and the unit's logic
share is derived from them as eight lanes and the top's own cells. The
bounds are listed below.

=====================  ============  ==============  ==============
Logic share (mW)       Revision 2.0  Target (-10%)   Stretch (-15%)
=====================  ============  ==============  ==============
Lane                   7.524         6.771           6.395
Top, own cells         7.673         6.905           6.522
Unit (8 lanes, top)    67.86         61.07           57.68
=====================  ============  ==============  ==============

Both bounds are judged by ``tests/check_power.py`` from each level's
report (``make check-power``). A goal on the top's ``power_mw`` would let
the lanes' saving hide growth in the top's own cells, and a goal on the
lane's ``power_mw`` would let the banks' saving hide growth in the lane's
logic. The lane's configuration keeps the goal of the first estimate,
``power_mw`` at most 29.2 mW, as a bound on the whole lane, and it binds only
while the banks' clocks run free.

Idle power, with no element in flight, has no target. It is read on a
window of the bench's ``regport`` run, 200 to 1,000 ns, after reset and
before its traffic, which ``make check-idle-window`` proves free of
elements in flight with a monitor bound beside the unchanged bench (no
issue, operand beat, writeback or wake-up on any clock edge). ``make
power-idle`` runs each level's power check on that window from a
configuration generated from the level's own, and the top charges each
lane at the lane's idle figure.

16.4 Changes
------------

Each change targets a figure of the record of revision 2.0, in the order
that the record ranks them.

* Bank clocks (lane, 14.53 mW of the banks' 14.93 mW of Liberty power is
  clock-pin power, first by far). Each bank's read and write clocks are
  gated by its read and write enables, with ``scan_en`` as test enable. The
  macro samples its enables at the clock edge, so the reads and writes are
  the same. BIST drives the enables through the collar's select, so BIST
  runs as before. At the workload each port is enabled in about one cycle in
  eight, so about 12.7 mW of a lane's power can go. The gates take the place
  of the banks' own clock buffers in the tree and are sized to drive the
  macro's 25 fF clock pin, so the macro keeps its early clock and its input
  hold.
* Registers that load on an enable (lane flip-flops 4.17 mW, top
  flip-flops 4.84 mW, with the writeback buffer's entries at 3.60 mW). Each
  group is gated, with ``scan_en`` as test enable and the enable formed from
  registers. The enable holds every load condition of its group, the
  synchronous reset among them, so that a group that resets is clocked in
  reset whatever its power-up state. ``wb_gnt`` feeds no gate enable and stays the last select at
  the writeback buffer's flip-flop inputs. A register that takes a bus in
  every cycle takes it only when its beat is valid.
* Quotient conversion (lane, Q and QM 0.82 mW). Each digit is written at
  its own position, taken from the step count that setup knows, so that the
  quotient ends right-aligned after the last step and the rest of Q and QM
  stays still.
* Clock tree (lane 1.53 mW, top 2.25 mW). The leaves are sized from the
  clock-pin slew limit of 60 ps and drive up to 40 registers, in place of
  the builder's own aim of 36 ps.
* Cells. Repair recovers power on paths with more than 45 ps of setup
  slack. Hold cells are trimmed only on paths inside a level, and paths
  across the lane boundary keep the operand inputs' padding and the 10 ps
  repair margin.

16.5 Floors
-----------

All locked limits hold. Setup at SS is at least +30 ps at flip-flops,
macros, outputs and clock-gate enables in ``func``, ``capture`` and
``bist``, at both levels and in flat timing. Hold at FF is at least +5 ps
in every mode, in flat timing, which governs, and at both levels. Neither
level's SLVT share rises over revision 2.0's (lane 0.5%, top 16.8%). The
drop stays within 0.4% and 2.0%, chain spread within 1% and scan links
within 40 um. The unit's instances as placed are at most 269,792, 1% over
revision 2.0's 267,121, and are counted by class. Throughput and latency
stay 992 and 44.

16.6 Results
------------

The figures of revision 3.0 come from its release run (``release_3_0``),
those of revision 2.0 from ``power_2_0`` and ``release_2_0``. The changes
and what each gained at the run that judged it are in ``power_work_3_0``.
Power is listed below.

=====================================  ==============  ==============
Figure at the workload                 Revision 2.0    Revision 3.0
=====================================  ==============  ==============
Lane ``power_mw``                      31.453 mW       15.775 mW
Lane ``macro_power_mw``                23.930 mW       11.220 mW
Lane logic share (target 6.771)        7.524 mW        4.555 mW
Top ``power_mw``                       259.299 mW      127.978 mW
Top own cells (target 6.905)           7.673 mW        1.775 mW
Unit logic share (target 61.07)        67.86 mW        38.22 mW
=====================================  ==============  ==============

Both levels meet their targets and the stretch. The banks' clock gates
give most of the lane's saving, but they count in ``macro_power_mw``, so the
logic share falls by the register gates, the quotient written in place and
the clock tree alone. The top's own cells lose three quarters of their
power, most of it the writeback buffer's entries and the clock leaves
behind them.

The floors are listed below. Setup is at SS in ``func``, ``capture`` and
``bist``, which agree, and hold at FF in every mode.

=======================================  ==============  ==============
Floor                                    Revision 2.0    Revision 3.0
=======================================  ==============  ==============
Lane setup, flip-flops and macros        +91.7 ps        +96.1 ps
Lane setup, worst clock-gate enable      --              +137.6 ps
Top setup, flip-flops (``wb_gnt``)       +32.8 ps        +37.8 ps
Top setup, worst clock-gate enable       --              +120.4 ps
Flat setup, flip-flops to gate enables   --              +30.4 ps
Lane and top hold                        +8.6, +8.2 ps   +6.9, +5.4 ps
Flat hold                                +7.6 ps         +5.4 ps
SLVT share, lane and top                 0.5%, 16.8%     0.3%, 4.7%
Drop, lane and top                       0.33%, 1.80%    0.24%, 0.90%
=======================================  ==============  ==============

The unit's instances as placed are listed below by class.

=============  ==============  ==============
Class          Revision 2.0    Revision 3.0
=============  ==============  ==============
Logic          227,225         212,222
Hold           19,289          25,163
Clock          2,936           2,705
Clock gates    224             1,130
Spares         2,604           2,604
Taps           14,843          14,843
Unit           267,121         258,667
=============  ==============  ==============

Idle power, on the window of section 16.3, is listed below against the
workload (``power_idle_3_0``, on the layouts of the release run), and
against revision 2.0's idle power on the same window (``power_idle_2_0``,
from ``make power-idle-base``).

=====================================  ==============  ==============  ==============
Figure                                 Workload        Idle            Idle, 2.0
=====================================  ==============  ==============  ==============
Lane ``power_mw``                      15.775 mW       10.266 mW       26.998 mW
Lane logic share                       4.555 mW        0.879 mW        3.095 mW
Top ``power_mw`` (the unit)            127.978 mW      83.160 mW       223.243 mW
Top own cells                          1.775 mW        1.033 mW        7.263 mW
Unit logic share                       38.22 mW        8.07 mW         32.02 mW
=====================================  ==============  ==============  ==============

Of a lane's idle power, 9 mW is the fixed power that the limits add to its
three banks, whatever their activity. The clock tree is the largest part of
the logic when idle: 0.491 of the lane's 1.266 mW of instances, and 0.684
of the top's 1.033 mW.

Each lane has 28,766 instances (30,305 in revision 2.0) and the top 28,539
(24,681). The top's hold cells rise from 633 to 4,275, on the scan links
between the writeback entries' gated trees, since the tree builder hangs
each entry's gate near the root with a deep tree below it (section 1.1).

17 Clock Structure and Hold Cells, Revision 3.1
===============================================

Revision 3.1 lays out both levels again to take out the causes of revision
3.0's hold cells at the top: clock gates whose deep trees clocked the
registers of neighbouring writeback entries far apart, and scan chains that
changed clock branch about 1,360 times without a lockup latch. It is an
area recovery. The function, the cycle counts and the power stay.

17.1 Function
-------------

The one change to the function is the IDCODE version field, which reads 5
(0x5000_1001), since both levels have new placement and chains. ``ID``
stays 0x0003. The bench is revision 3.0's with that constant, and it is
locked for the revision. Each writeback entry has one clock gate for each
lane's 64 data bits, which lie above that lane, and one for its control
fields, 54 gates in place of 6, on the same enables. Throughput stays 992
results per 1,000 cycles and latency 44 cycles.

17.2 Revision 3.0 measured
--------------------------

Revision 3.0's layouts were measured with the project's own scripts before
any change (``runs/measure_3_0.rst``). The top's 4,210 hold buffers were
2,058 on scan links between clock branches, 996 on links inside one branch,
438 from lane outputs, 315 into lane inputs and 403 on functional paths.
The scan branch check failed at both levels: the lane's chains changed
branch 1,953 times and the top's 1,567 times without a latch, with up to
14.2 and 15.7 ps of skew at FF. The entry latches borrowed 43 to 46 ps at SS
behind three hold buffers on each ``scan_in``. The top had 1,223 SLVT cells.

17.3 Changes
------------

The clock structure, the chains and the repair margins changed as listed
below.

=====================================  ===============================================
Change                                 As built
=====================================  ===============================================
Gates by lane slice                    54 writeback gates, each among its registers
Gates placed by their registers        Every clock gate moves to its registers' centre
                                       before the tree
Latch rule                             A latch at every change of clock branch, at both
                                       levels (section 8.1)
Runs by clock leaf                     After the tree, each run of one branch from the
                                       latest leaf to the earliest
Latches on wide links                  Links over 8 ps apart at SS, and at the top
                                       every link between ungated leaves
Hold guards by class                   9 ps for scan links and in shift, 13 ps on
                                       functional paths outside shift, 15 ps from a
                                       lane output
Entry latches                          On the ungated net near each latch whose
                                       arrival at FF is nearest the registers' mean
Threshold recovery                     SLVT cells back to LVT on the routed top where
                                       40 ps of setup stays
=====================================  ===============================================

No two clock branches count as balanced together for the chains. The tree
still balances every branch against the others for the functional paths,
and ``make clock-branches`` gives each branch's arrival at SS and FF, with a
lane counted as its clock pin's arrival plus its own registers' insertion.
The bound on a link without a latch is 7 ps at FF and 14 ps at SS, below the
scan links' hold guard of 9 ps.

The hold guards come from the difference between the hold that the ECO
reads and flat timing's at FF on revision 3.0's layout, above the floor of
5 ps, as listed below (``flow/compare_hold.py``).

=====================  ==================  ============  ===========
Class                  Largest difference  Guard needed  Guard set
=====================  ==================  ============  ===========
Scan link in a branch  +3.1 ps             8.1 ps        9 ps
Into a lane input      +5.8 ps             10.8 ps       13 ps
Functional             +7.3 ps             12.3 ps       13 ps
From a lane output     +9.3 ps             14.3 ps       15 ps
=====================  ==================  ============  ===========

The functional difference is that of the endpoints whose flat slack lies
below 40 ps at the floor's end. One endpoint far from the floor
(``u_regs_core.enable``) read 10.3 ps more, and is not repaired to it.

17.4 Results
------------

Release 3.1 is the run of ``5227f9e`` (``runs/release_3_1_3.rst``), which
carries the register port's reset mask (section 2.5) and the shared operand
fields' repeater chains (section 9.6). Both levels pass sign-off and every
one of the project's steps passes, flat timing at +39.9 ps of setup and the
top's setup floor at +32.4 ps among them. The top has 520 hold cells against
4,275 in revision 3.0, 745 SLVT cells against 1,223, and 25,999 own
instances against 28,539, and the scan branch check passes at both levels.
The entry latches still borrow 29 to 39 ps, so the top's setup slack is
0.000 ns, and the top's own logic draws 2.160 mW against 1.95 mW. These two
targets stand open in tb/pending.

18 References
==============

* "SRT division", encyclopedia article. The sections "Saved-carry addition"
  and "Both together" describe the carry-save residual and the correction of a
  negative remainder.
* "Improve High Performance Factor for Floating Point SRT Division", abstract.
  It relates the radix and the redundancy factor, and notes that a digit that
  is a power of two makes its multiple a shift.
