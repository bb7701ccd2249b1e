.. ===========================================================================
.. interface.rst -- VDIV ports, transfers and registers
.. ===========================================================================

==========================
VDIV Interface Description
==========================

1 Overview
==========

VDIV is the vector integer divide unit of one core. It accepts divide
micro-ops on the issue port, takes one 1,024-bit operand beat per cycle from
the vector register file, and returns one 512-bit result group per cycle on a
shared writeback port. Each accepted group is followed by a wake-up pulse. A
register port on its own clock configures and observes the unit, and an
IEEE 1149.1 TAP selects scan and runs memory BIST.

All signals are active high unless the name ends in ``_n``. Every transfer
named below takes place at a rising edge of the clock of its port. Cycle
numbers count rising edges of that clock, and "cycle t" is the clock period
that ends with edge t.

2 Ports
=======

2.1 Clocks and resets
---------------------

The unit has three clocks, asynchronous to one another in operation.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``clk``        in   1      Core clock, 800 MHz (1.25 ns)
``rst_n``      in   1      Core reset, asynchronous input, active low
``reg_clk``    in   1      Register port clock, 200 MHz (5.0 ns)
``reg_rst_n``  in   1      Register port reset, asynchronous input, active low
``tck``        in   1      Test clock, 50 MHz (20 ns)
``trst_n``     in   1      Test reset, asynchronous, active low
=============  ===  =====  ==================================================

2.2 Issue port (west edge)
--------------------------

The issue port takes one micro-op per cycle.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``issue_valid``    in   1      A micro-op is presented
``issue_ready``    out  1      The unit can accept a micro-op in this cycle
``issue_op``       in   2      Operation, see table 3.1
``issue_sew``      in   2      Element width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
``issue_vl``       in   10     Vector length in elements
``issue_tag``      in   6      Tag, returned with every result group and wake-up
=================  ===  =====  ==============================================

2.3 Operand port (north edge)
-----------------------------

One beat carries one group of both operand vectors.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``opnd_valid``     in   1      A beat is presented
``opnd_tag``       in   6      Tag of the micro-op the beat belongs to
``opnd_group``     in   3      Group index of the beat within its micro-op
``opnd_dividend``  in   512    Dividend elements of the group
``opnd_divisor``   in   512    Divisor elements of the group
=================  ===  =====  ==============================================

2.4 Writeback port (north edge)
-------------------------------

One transfer carries one result group.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``wb_valid``       out  1      A result group is presented
``wb_gnt``         in   1      The register file takes the group in this cycle
``wb_tag``         out  6      Tag of the micro-op
``wb_group``       out  3      Group index within the micro-op
``wb_data``        out  512    Result elements
``wb_be``          out  64     Byte enables, one per byte of ``wb_data``
=================  ===  =====  ==============================================

2.5 Wake-up (west edge)
-----------------------

==================  ===  =====  =============================================
Port                Dir  Width  Description
==================  ===  =====  =============================================
``wake_valid``      out  1      One-cycle pulse for a group written back
``wake_tag``        out  6      Tag of the micro-op
``wake_group``      out  3      Group index within the micro-op
==================  ===  =====  =============================================

2.6 Register port (south edge, ``reg_clk``)
-------------------------------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``reg_req``        in   1      Request, held until acknowledged
``reg_we``         in   1      1 = write, 0 = read
``reg_addr``       in   5      Word address, see section 5
``reg_wdata``      in   32     Write data
``reg_ack``        out  1      One-cycle acknowledge
``reg_rdata``      out  32     Read data, valid while ``reg_ack`` is high
=================  ===  =====  ==============================================

2.7 Test ports (south edge)
---------------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``tms``            in   1      TAP mode select, sampled at rising ``tck``
``tdi``            in   1      TAP data in, sampled at rising ``tck``
``tdo``            out  1      TAP data out, changes at falling ``tck``
``scan_en``        in   1      Scan shift enable
``scan_in``        in   8      Scan chain inputs
``scan_out``       out  8      Scan chain outputs
=================  ===  =====  ==============================================

``tdo`` is driven at all times. Outside the Shift-DR and Shift-IR states it
holds 0, so a chip-level TAP multiplexer may select it without an enable.
``trst_n`` forces it to 0 at once.

3 Micro-ops and Element Layout
==============================

3.1 Operations
--------------

The operations follow the RISC-V vector integer divide instructions. The
results of the two special cases are listed in the second table.

============  ======  ===========================================
``issue_op``  Name    Result of each element
============  ======  ===========================================
0             DIVU    Unsigned quotient, rounded toward zero
1             DIV     Signed quotient, rounded toward zero
2             REMU    Unsigned remainder
3             REM     Signed remainder, with the sign of the dividend
============  ======  ===========================================

The special cases give these results.

=========================================  ===========  ===========
Case                                       Quotient     Remainder
=========================================  ===========  ===========
Divisor 0 (all operations)                 all ones     dividend
Signed, dividend -2^(SEW-1), divisor -1    dividend     0
=========================================  ===========  ===========

3.2 Groups and elements
-----------------------

A group holds 512 bits of each operand vector, which is 512/SEW elements
(64, 32, 16 or 8). Element i of a micro-op lies in group i div (512/SEW), at
bit (i mod (512/SEW)) x SEW of ``opnd_dividend``, ``opnd_divisor`` and
``wb_data``, least significant bit first. VLMAX is 4096/SEW, so a micro-op
covers at most eight groups.

The effective length is vl' = min(``issue_vl``, VLMAX). The micro-op covers
G = max(1, ceil(vl' x SEW / 512)) groups, numbered 0 to G-1. Elements with
index i < vl' are body elements. All other elements of the G groups are tail
elements. A micro-op with ``issue_vl`` = 0 covers one group of tail elements
only.

Body elements are computed whether or not the register file masks them, and
the register file applies its own mask. ``wb_be[j]`` is 1 exactly when byte j
of ``wb_data`` belongs to a body element. The register file writes a byte only
where both ``wb_be`` and its own mask allow it, so a tail byte keeps the old
value of the destination. The content of ``wb_data`` in a tail byte is
undefined.

4 Transfers
===========

4.1 Issue
---------

A micro-op is accepted at a rising ``clk`` edge where ``issue_valid`` and
``issue_ready`` are both high. ``issue_valid`` may be high while
``issue_ready`` is low, and the issue stage may change or withdraw the
micro-op while it is not accepted. ``issue_ready`` comes from a register. It
is high only when all of the following hold:

* the core is out of reset (section 6),
* ``CTRL.enable`` is 1,
* no BIST run is requested, waiting or active (section 7.3),
* fewer than 16 micro-ops are in flight, and
* at least 8 of the 128 result slots are free.

A micro-op is in flight from its acceptance until its last group has been
written back. Every group of an accepted micro-op takes one slot. The slot is
freed in the cycle after the group's writeback transfer. The unit does not
require the tags of micro-ops in flight to differ, since it matches beats in
issue order.

4.2 Operand beats
-----------------

A beat is presented when ``opnd_valid`` is high at a rising ``clk`` edge.
There is no ready signal: the unit either takes the beat or drops it.

The unit expects the beats of the micro-ops in flight in issue order, and
within a micro-op in group order 0 to G-1. A beat is taken when ``opnd_tag``
and ``opnd_group`` equal the tag and the group index of the next expected
beat. Every other beat is dropped and counts once in ``BEATS_DROPPED``.

The register file must keep to these rules. The bench checks them with
assertions.

* The first beat of a micro-op accepted at edge t may be presented at edge
  t+3 or later.
* Beats may come back to back, one per cycle, with any gaps.
* No beat whose micro-op was issued before a core reset may be presented
  after the first micro-op accepted once that reset has ended. The register
  file discards such beats. Tags are reused after a reset, so the unit cannot
  tell such a beat from a beat of the new micro-op.

A beat presented while the core is in reset, up to the edge after the one
that first samples ``rst_n`` high, is dropped and not counted.

4.3 Writeback
-------------

The unit presents result groups in the order of their slots, which is issue
order and, within a micro-op, group order. ``wb_valid``, ``wb_tag``,
``wb_group``, ``wb_data`` and ``wb_be`` come from registers. A transfer takes
place at a rising ``clk`` edge where ``wb_valid`` and ``wb_gnt`` are both
high. Once ``wb_valid`` is high, it and the other ``wb_`` outputs stay
unchanged until the transfer. ``wb_gnt`` may be high in any cycle, and is
ignored while ``wb_valid`` is low. With ``wb_gnt`` high in every cycle and
complete groups waiting, one group is transferred in every cycle. While
``wb_valid`` is low the other ``wb_`` outputs are undefined, and from
revision 3.0 they may be unknown in simulation from power-up until the first
group is presented.

A group is complete when every element of it has been written to the result
banks of all eight lanes. For an idle unit, the drain latency D is the number
of edges from the edge at which the last element of a group is written to its
result bank to the first edge at which ``wb_valid`` is high for that group.
D = 9.

4.4 Wake-up
-----------

For each writeback transfer at edge t, ``wake_valid`` is high for exactly the
cycle that follows edge t, with ``wake_tag`` and ``wake_group`` of the group
transferred. ``wake_valid`` pulses once per group, also for a group that holds
only tail elements. ``wake_tag`` and ``wake_group`` are undefined while
``wake_valid`` is low.

4.5 Latency and throughput
--------------------------

An element with a 64-bit quotient whose beat is presented at edge t is written
to its result bank at edge t+43, which is 44 cycles counting the beat's own
cycle, with no contention. For a one-group micro-op on an idle unit,
``wb_valid`` is therefore first high at edge t+43+D = t+52. Narrower quotients need
fewer recurrence steps: a quotient of n significant bits takes floor(n/2) + 1
steps, where n is the bit length of the dividend magnitude less the bit length
of the divisor magnitude, plus one. No step is taken when the divisor is zero
or the dividend magnitude has fewer bits than the divisor magnitude, and every
element spends at least one cycle in the recurrence. A full-width element holds a divider for 33
steps, so each lane retires NUM_DIVIDERS such elements per 33 to 34 cycles.

4.6 Register port
-----------------

A request is started by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable. These must stay unchanged until ``reg_ack`` has been
high. ``reg_ack`` is high for one ``reg_clk`` cycle per request, and
``reg_rdata`` is valid in that cycle (0 for a write). The requester lowers
``reg_req`` in the cycle after ``reg_ack`` and keeps it low for at least one
cycle before the next request. ``reg_ack`` rises at most eight ``reg_clk``
cycles after the port first samples ``reg_req`` high, also for a request that
follows the previous one as closely as this section allows, with ``clk`` at
1.25 ns.

A write takes effect in the core before ``reg_ack`` rises. A read returns the
register as it was in one ``clk`` cycle between the request and
``reg_ack``. Reads and writes are served in the order of their requests, and
each is atomic with respect to the core's own updates: a write to a counter
in a cycle in which the core also counts clears it, and the count of that
cycle is lost. ``WB_STALLS`` from revision 0x0003 is the exception (section
5).

5 Registers
===========

The registers lie in the ``clk`` domain and are reached through the register
port. Addresses are word addresses. Reads of an unlisted address return 0, and
writes to it are ignored.

======  =================  ======  =========================================
Addr    Name               Access  Description
======  =================  ======  =========================================
0x00    ``ID``             RO      Unit identification
0x01    ``CTRL``           RW      Control
0x02    ``STATUS``         RO      Occupancy and BIST state
0x03    ``ISSUED``         RW      Micro-ops accepted; a write clears it
0x04    ``BEATS_DROPPED``  RW      Operand beats dropped; a write clears it
0x05    ``GROUPS_DONE``    RW      Groups written back; a write clears it
0x06    ``BIST_RESULT``    RO      Result of the last BIST run
0x07    ``WB_STALLS``      RC      Writeback stall cycles; any access clears it
======  =================  ======  =========================================

``WB_STALLS`` counts the ``clk`` cycles in which ``wb_valid`` is 1 and
``wb_gnt`` is 0, that is the cycles in which a finished group waits for the
writeback port. It follows its event by up to three cycles. From revision
0x0003 (``ID`` bits [31:16]) any access clears it. A read returns the count
and restarts it in the cycle in which the core serves the read. A stall
registered in that cycle is the first count of the new interval, so that
successive reads return every stall once. A write clears the counter in the
same way, and the count before it is lost.

A ``WB_STALLS`` access that is in progress when ``reg_rst_n`` falls, or
that starts in the two ``reg_clk`` cycles after, may or may not reach the
core, since the reset passes a two-stage synchronizer (section 6.2). If the
core serves it, the counter restarts, and the count of a read is lost,
since its data never reaches the port. Any such restart falls before the
next request is served. Software that resets the register port during a
read of ``WB_STALLS`` must allow for the lost interval.

In revision 0x0002 a read leaves ``WB_STALLS`` as it is, and only a write
clears it, with the count of the clearing cycle lost. In revision 0x0001
address 0x07 is unlisted and reads 0.

The revision and the IDCODE of each release are listed below. The revision
gives the register map. A tester chooses its scan patterns by IDCODE, so
releases 1.2 and 2.0, whose placement and scan chains differ, share a
revision and differ in the IDCODE version field (section 7.1). Release 2.1
changes the function, so both fields change. Revision 3.0 keeps the function
and register map of release 2.1 on new placement and chains, so only the
IDCODE changes. Revision 3.1 lays out the top again with a new clock tree,
lockup latches and chain order, and again only the IDCODE changes.

===============  ================  ============  ===========================
Releases         ``ID`` [31:16]    IDCODE        ``WB_STALLS`` (0x07)
===============  ================  ============  ===========================
1.0, 1.0.1, 1.1  0x0001            0x0000_1001   Unlisted, reads 0
1.2              0x0002            0x1000_1001   Writeback stall cycles
2.0              0x0002            0x2000_1001   Writeback stall cycles
2.1              0x0003            0x3000_1001   Same, cleared by any access
3.0              0x0003            0x4000_1001   Same, cleared by any access
3.1              0x0003            0x5000_1001   Same, cleared by any access
===============  ================  ============  ===========================

The fields are listed below. Counters are 32 bits and wrap. Bits not listed
read 0.

=================  =======  ======  ==========================================
Register           Bits     Reset   Field
=================  =======  ======  ==========================================
``ID``             [3:0]    --      NUM_DIVIDERS, dividers per lane
``ID``             [7:4]    8       Number of lanes
``ID``             [31:16]  0x0003  Revision, see the table above
``CTRL``           [0]      1       ``enable``: 0 holds ``issue_ready`` low
``STATUS``         [0]      0       ``busy``: a micro-op is in flight
``STATUS``         [1]      0       ``bist_active``: the banks serve BIST
``STATUS``         [2]      0       ``bist_pending``: BIST waits for idle
``STATUS``         [15:8]   0       Slots in use, 0 to 128
``STATUS``         [20:16]  0       Micro-ops in flight, 0 to 16
``BIST_RESULT``    [0]      0       ``done``: the last run finished
``BIST_RESULT``    [1]      0       ``pass``: done and no macro failed
``BIST_RESULT``    [31:8]   0       ``fail``: one bit per macro, see 7.4
=================  =======  ======  ==========================================

``STATUS`` and the counters follow the events that they count by up to three
``clk`` cycles. Clearing ``CTRL.enable`` stops acceptance only. Micro-ops in flight finish
and drain as usual.

6 Resets
========

6.1 Core reset (``rst_n``)
--------------------------

``rst_n`` may change at any time. It passes a two-stage synchronizer, and the
synchronized reset clears the sequencer, the lanes, the writeback buffer, the
registers of section 5 and the BIST controller, synchronously. All work in
flight is lost: no further result group, wake-up or beat acceptance follows
for micro-ops accepted before the reset. The macros keep their contents,
whose old data can reach ``wb_data`` only in bytes with ``wb_be`` at 0.

If ``rst_n`` is first sampled low at edge r, the unit keeps working as
before up to edge r+2. ``issue_ready`` and ``wb_valid`` are 0 from cycle r+3
and ``wake_valid`` from cycle r+4 until the reset has ended, so a transfer at
edge r+2 still gets its wake-up. While the synchronized reset is active, beats
are dropped and register requests wait. A request that the ``clk`` side
answered before the reset completes normally.

After ``rst_n`` rises, ``issue_ready`` rises within 6 cycles. A micro-op may be
issued in the first cycle with ``issue_ready`` high, and its beats may follow
as section 4.2 says. A register request that waited during the reset is
served after it. The register port's ``reg_clk`` side and the TAP are not
affected, except that a BIST run in progress is aborted (section 7.3).

6.2 Register port reset (``reg_rst_n``)
---------------------------------------

``reg_rst_n`` passes a two-stage synchronizer into ``reg_clk`` and clears the
register port's ``reg_clk`` side only. It must be held low for at least three
``reg_clk`` cycles. If ``reg_rst_n`` is first sampled low at edge r,
``reg_ack`` can still pulse up to cycle r+2, and it is 0 from cycle r+3 until
the port has left reset. Requests are not taken during the reset. A request
that was in progress when the reset began is lost on the ``reg_clk`` side, and
the core stops seeing it as soon as ``reg_rst_n`` falls. If the core serves it
within three ``clk`` cycles of the fall, a write takes effect, and so does a
``WB_STALLS`` read, which clears the counter (section 5). Otherwise it is
never served, also when the core is in reset itself and leaves it before the
``reg_clk`` side has cleared. After ``reg_rst_n`` rises, the port needs five
``reg_clk`` cycles to leave reset and to let any late acknowledge pass its
synchronizer. A request presented earlier waits and is then served as usual.
The core and the TAP keep working.

6.3 Test reset (``trst_n``)
---------------------------

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset, as does five
cycles of ``tms`` high. ``trst_n`` must be low at power-up, because the TAP
has no power-on reset and a ``bist_mode`` left at its power-up value would
request a BIST run. The reset clears ``test_mode`` and ``bist_mode`` and
loads IDCODE into the instruction register. Clearing ``bist_mode`` aborts a
BIST run in progress or waiting (section 7.3). The core and the register port
keep working. The TAP is out of reset at the first rising ``tck`` edge after
``trst_n`` rises.

7 Test
======

7.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 in its state machine, instruction register and
the timing of ``tms``, ``tdi`` and ``tdo``. It has no boundary register, since
the unit has no pads, so EXTEST and SAMPLE/PRELOAD are not provided. The
instruction register is 4 bits long and captures 0b0001. The data registers
are listed below. Codes not listed select BYPASS.

=======  ===============  ======  ==========================================
Code     Instruction      Length  Data register
=======  ===============  ======  ==========================================
0b0001   IDCODE           32      0x5000_1001 (reset instruction)
0b0010   SCAN_CFG         1       ``test_mode``
0b0011   BIST_RUN         1       ``bist_mode``
0b0100   BIST_STATUS      26      ``{fail[23:0], active, done}``, read only
0b1111   BYPASS           1       Bypass register, captures 0
=======  ===============  ======  ==========================================

IDCODE bit 0 is 1, bits [11:1] hold the manufacturer code, which is 0 until it
is set for the chip, bits [27:12] hold the part number 0x0001, and bits
[31:28] the version. The IDCODE of every release is listed in section 5.
SCAN_CFG and BIST_RUN capture the present value of their register and load the
shifted value at Update-DR. BIST_STATUS captures the values synchronized into
``tck``, with ``done`` in bit 0. ``active`` and ``done`` cross separately, so
one capture at the start of a run can read both with the previous result, and
one at its end neither. A run's result is the first capture with ``done`` = 1
after one with ``done`` = 0.

7.2 Scan
--------

``test_mode`` = 1 selects the scan configuration: the collars return their
write data in place of the macros' read data, so that scan capture never
samples an unknown output. ``scan_en`` = 1 shifts every chain by one bit at
each rising ``clk`` edge. In shift, ``clk`` and ``reg_clk`` are driven in
phase at 100 MHz. Every flip-flop except the TAP's is on one of the eight
chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and inverts at
every scan flip-flop, since the flip-flop's scan output is its inverted
output. The chain order is delivered with the layout.

7.3 BIST
--------

Updating ``bist_mode`` from 0 to 1 requests a BIST run. The request passes a
two-stage synchronizer into ``clk`` and sets ``STATUS.bist_pending``, and
``issue_ready`` falls. Micro-ops in flight finish and drain as usual. Once no
micro-op is in flight and no slot is in use, the controller sets
``bist_active``, which switches all 24 collars to BIST, clears every fail bit
and ``done``, and runs the algorithm of section 7.5 on all macros in parallel.
At its end the controller sets ``done`` and clears ``bist_active``, which
returns the collars to the function. If ``done`` is set at edge f,
``issue_ready`` may rise again in cycle f+8, once the collars are back. A run
takes about 3,800 cycles.

``bist_mode`` may stay at 1 after a run. A new run needs ``bist_mode`` to be
written to 0 and then to 1. Clearing ``bist_mode``, by BIST_RUN or by a TAP
reset, while a run is waiting or active aborts it: the controller returns to
idle, clears ``bist_active``, ``done`` and every fail bit, and the unit
accepts micro-ops again. Clearing ``bist_mode`` after a run has finished
keeps its result. A core reset aborts a run in the same way, and a run so
aborted is not started again while ``bist_mode`` stays 1. A request that
arrives during a core reset is served once the reset has ended, if
``bist_mode`` is still 1. If the aborted run was still waiting,
``issue_ready`` may rise within 8 ``clk`` cycles of the clearing of
``bist_mode``.

7.4 BIST map
------------

Each lane has three macros. The fail bit of a macro is bit 3 x lane + bank of
``fail``, with bank 0 for the dividend bank, 1 for the divisor bank and 2 for
the result bank. The instance names are given in the specification.

7.5 BIST algorithm
------------------

The controller runs March C- with a solid background (data 0x00 in every
byte) and then with a checkerboard background (0x55 in every byte at even
addresses and 0xAA at odd addresses), with full writes. A third pass tests the
byte write enables. Every address is written with 0, and then each address in
turn gets the four masked writes below, each followed by a read of the word.
Every masked write carries data that differs from the bytes it leaves out in
one of the two byte groups, so a byte enable stuck at 1 changes the word read,
as does one stuck at 0.

=====  =========  ==================  ======================
Write  Byte mask  Data in every byte  Word read
=====  =========  ==================  ======================
1      0x55       0xFF                0x00FF00FF00FF00FF
2      0xAA       0x00                0x00FF00FF00FF00FF
3      0x55       0x00                0x0000000000000000
4      0xAA       0xFF                0xFF00FF00FF00FF00
=====  =========  ==================  ======================

Each read is compared with the merged word expected. A mismatch on any read
sets the fail bit of that macro, which stays set until the next run starts or
is aborted.

8 Concurrent Requests
=====================

Where two requests can meet on one resource in one cycle, the outcome is as
follows.

================================================  ===========================================
Case                                              Outcome
================================================  ===========================================
A slot is freed and allocated in one cycle        The freed slot becomes free in that cycle
                                                  and counts toward ``issue_ready`` in the
                                                  next; allocation takes slots in ring order,
                                                  so the freed slot is reused only after the
                                                  127 others.
Two dividers finish in one cycle                  The writeback arbiter takes the result of
                                                  the older slot first; the other waits one
                                                  cycle in its divider. The order is not
                                                  visible at the ports.
A bank read and write on one address              Never happens: a slot is read only after all
                                                  its writes, and rewritten only after it is
                                                  freed. The macro model returns unknown data
                                                  if it did.
Register access during traffic                    Served within the stated latency; counters
                                                  read are exact for one ``clk`` cycle.
Register access during core reset                 Waits until the reset ends, then served
                                                  with the reset values.
BIST request during traffic                       Waits until the unit is idle (7.3); no
                                                  result is lost or changed.
``wb_gnt`` in the cycle a group becomes complete  No transfer of that group: ``wb_valid``
                                                  rises at least D cycles after its last
                                                  bank write.
Issue and writeback in one cycle                  Both take place; the slot freed by the
                                                  writeback counts from the next cycle.
A beat for a micro-op issued in the same cycle    Dropped (section 4.2 forbids it).
A ``WB_STALLS`` access and a writeback stall      From revision 0x0003 the access returns
registered in one cycle                           (or discards) the count before that cycle,
                                                  and the stall is the first count of the
                                                  new interval.
================================================  ===========================================
