.. ===========================================================================
.. integration.rst -- VDIV datasheet for chip integration
.. ===========================================================================

==========================
VDIV Integration Datasheet
==========================

1 Unit and Outline
==================

VDIV is the vector integer divide unit of one core, in ASAP7. It is laid
out at 900 MHz, and the same layout serves the chip's 800 MHz bin (section
12). The chip places it 64 times, once per core, as the hard block
``vdiv_top``. The top holds eight placements of the hardened lane
``vdiv_lane`` (``u_lane0`` to ``u_lane7``) in a row along its south edge.
Release 1.0 signed off both levels (``signoff_lane_3``, ``signoff_top_2``)
and repeated both runs from a fresh clone (``release_1``).

This datasheet describes revision 3.1, IDCODE 0x5000_1001 (section 13).
It keeps the outlines, pins, bumps and grid of releases 1.0 and 1.1, the
spare cells of revision 2.0 (section 9) and the registers of release 2.1.
Each figure names the run that made it, and most are of release 1.0. The
figures of revisions 2.0 to 3.1 are recorded in their run records and in the
release notes (``doc/release_notes.rst``), and the README says which
revision is signed off.

The outlines are listed below.

==============  ================  ================
Block           Outline (um)      Source
==============  ================  ================
``vdiv_top``    687.20 x 166.05   ``top_route_3``
``vdiv_lane``   70.74 x 141.48    ``lane_route_2``
==============  ================  ================

The lanes stand unrotated at y = 2.16 um, 80.352 um apart from x = 51.84 um
(``top_route_3``), with channels of 9.61 um between them.

The pin orders are given in handoff/900/vdiv_top_pins.csv and
handoff/900/vdiv_lane_pins.csv, one row per pin with its edge, its position
along the edge, direction, layer and centre. Every release places the pins
alike. Both are generated from the
routed layouts (``make handoff``). The pins of the top are placed by edge
and layer as listed below.

=====  =====  =====  ==============================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ==============================================================
North  M5     1,621  ``opnd_*``, ``wb_*``
West   M4     34     ``issue_*``, ``wake_*``, ``clk``, ``rst_n``
South  M5     96     ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``tck``, ``tms``,
                     ``tdi``, ``tdo``, ``trst_n``, ``scan_*``
=====  =====  =====  ==============================================================

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the power mesh
(section 3). The south pins lie between x = 2.36 and 42.01 um, under the west
column that holds the register port and the TAP. Every one of the lane's 304
pins lies on its north edge on M5, and its supply pins are its M6 straps.

The vector register file abuts the north edge. The operand and writeback
data of lane l lie above that lane in bit order. The top's
``opnd_dividend[64l+b]`` and ``opnd_divisor[64l+b]`` stand at the same x as
the lane's ``opnd_dividend[b]`` and ``opnd_divisor[b]``, and the top's
``wb_data[64l+b]`` at the same x as the lane's ``drain_data[b]``, so the buses
run straight down. ``wb_be[8l+j]`` lies above lane l as well. The control pins
(``opnd_valid``, ``opnd_tag``, ``opnd_group``, ``wb_valid``, ``wb_tag``,
``wb_group``) and ``wb_gnt`` stand at the centre of the edge, between
x = 343.6 and 348.0 um.

2 Hand-off Views
================

``make handoff-views`` collects the views of both levels in
build/900/handoff/, each file named after its level (``vdiv_lane.odb``,
``vdiv_top_ss.lib``), together with the hand-off tables in handoff/900. The
tables are the pin orders, the chain orders, the BIST map and the spare
table (section 9). The views are those of the 900 MHz implementation, taken
from the flow's own final databases of both levels. Release 1.0.1, the
800 MHz implementation, is built from its own commit (``be4f82d``), and
handoff/800 is not part of the head.

Both levels carry the same set of views, listed below with the run that
judged each view. In release 1.0 the lane's views were judged by
``signoff_lane_3`` and the top's by ``signoff_top_2``. The release run of
each release, listed in the README, judges them again from a fresh clone.

============  =========================  ===============================================  =============================================
View          Corner or mode             Content                                          Judged by
============  =========================  ===============================================  =============================================
Database      --                         Final OpenROAD database with placement,          Sign-off reads the DEF written from it
                                         routing, power grid and scan chains
DEF           --                         Final DEF written from the database              Placement, routing, grid, IR drop, antenna
                                                                                          and timing checks
GDS           --                         Final layout merged with the kit's cells. The    DRC and LVS, and the GDS against the DEF
                                         top's includes the lane's layout
LEF           --                         Abstract of the outline, pins and obstructions   The top's run, which places the lane from it
Netlist       --                         Final Verilog netlist, with the scan chains as   Equivalence, netlist simulation, and the
                                         routed                                           project's scan and BIST simulations
SPEF          SS, TT and FF, one each    Parasitics of the final layout                   Not judged itself. Sign-off and flat timing
                                                                                          use sign-off's own extraction
Liberty       SS, TT and FF, one each    Timing model of the block at its pins            The lane's, by the top's timing checks. The
                                                                                          top's are read by no run
SDC           func, shift, capture,      Constraints of each mode as the timer read       Written from the constraints that sign-off's
              bist                       them on the final database at SS                 timing checks read
============  =========================  ===============================================  =============================================

The database is written by the router named in tools/README.rst, in its own
version of the OpenROAD database format, which a stock OpenROAD of an older
schema does not read. The DEF holds the same placement and routing for any
other tool. The kit has one set of extraction rules, so the three SPEF files
of a level hold one and the same extraction.

Each Liberty model is written in a session of its own, with only its own
corner loaded, at the functional clock period. The constraints' driving cell
is left off the clock port. No model therefore carries another corner's
clock-to-output delay or the delay of the driver. The top's models are
written from its functional-mode constraints, each with the lane's model of
the same corner, so they hold the functional mode only. The other modes are
timed on the netlists and SPEF of both levels with the SDC of the mode, as
flat timing does. The lane's models are written from its layout constraints, which
carry no case analysis, so they keep the arcs of the scan and test inputs.

The lane's abstract closes M1 to M4 over its whole outline, because the top
never routes on them over a lane and reaches the lane's pins on M5 from
outside the edge. It leaves the row of M5 pins open, and the northern 40% of
M6 open apart from the lane's own M6 straps, for the top's operand and
writeback buses. The top routes signals up to M7. M8 and M9 carry only its
power mesh.

The kit has no layout for the register-file macro, so the macro cells are
empty in both GDS files (``lane_route_1``, ``top_route_1``). The SDC file of
each mode is written from the mode's constraints of sign-off, read on the
final database with its SS parasitics. The budgets' reference, which the
constraints find as the register whose clock arrives at the mean, is written
out as that register's clock pin, so the files need no procedure of the
sign-off installation. At FF the mean may fall on another register a few ps
away. The flow's own constraints (``*_flow.sdc``) serve synthesis and layout
only and are not handed off.

3 Supplies
==========

The unit has one supply, ``VDD``, and its ground ``VSS``. Power comes from
bumps in a 50 um checkerboard of ``VDD`` and ``VSS``, the first 25 um from
the south-west corner of the die. The die holds 42 bumps in 3 rows of 14, 21
of each net (``make top-bumps``). Each bump is modelled as the points of its
net's M9 straps under a 20 um pad, in five rows 4 um apart, which gives 315
feed points for each net (``top_route_2``). The feed points are listed in the
top's sign-off configuration.

The grid layers are listed below (``top_route_2``, ``lane_route_2``, and
the lane's abstract from ``make lane-views``).

=======  ===========================================  ==========================================
Layer    Top                                          Lane
=======  ===========================================  ==========================================
M1, M2   Rails                                        Rails
M5       Straps at 5.4 um in the top's own areas      Straps at 5.4 um, and at 1.08 um over
                                                      each bank
M6       Straps at 5.4 um in the top's own areas      A ``VDD`` and ``VSS`` pair every
                                                      8.192 um, which are the supply pins
M7       Straps at 5.4 um over the whole die,         --
         joined to each lane's M6 straps
M8, M9   Mesh at 6.25 um, eight straps to the bump    --
         pitch. M9 holds the supply pins
=======  ===========================================  ==========================================

The specification limits the static drop to 3% of each rail at 1.25 times
the peak load, which is 2.4% at the peak load of the power workload. Since
the drops of the two levels add, the limit is divided between them as listed
below.

=========  =========  ========================  ==================
Level      Share      Measured, worst rail      Source
=========  =========  ========================  ==================
Top        2.0%       1.66% (VDD)               ``signoff_top_2``
Lane       0.4%       0.29%                     ``signoff_lane_3``
Unit       2.4%       1.95%                     Sum of the two
=========  =========  ========================  ==================

The drops are counted from the bump feed points, so the drop in the bumps,
the package and the chip's grid above them is not included and must come
out of the chip's own budget. The figures are estimates (section 10).

4 Clocks
========

The clocks are listed below. They are asynchronous to one another except in
shift, where the tester drives ``clk`` and ``reg_clk`` in phase.

===========  ======  ========  ============  ==========================================
Clock        Edge    Period    Shift period  Domain
===========  ======  ========  ============  ==========================================
``clk``      West    1.25 ns   10 ns         Lanes, sequencer, writeback, BIST
``reg_clk``  South   5.0 ns    10 ns         Register port, ``reg_clk`` side
``tck``      South   20 ns     20 ns         TAP
===========  ======  ========  ============  ==========================================

The clock arrivals measured by flat timing across both levels and by the
top's own final timing are listed below, in ps. Flat timing gives the mean
and range at SS and FF. The top's final timing gives the late arrival at SS
and the early arrival at FF, with the lanes' own trees left out. The lane's
insertion delay runs from its ``clk`` pin to its registers.

===========  ======================  ==============================  ==============================  =====================
Clock        Sinks                   SS                              FF                              Source
===========  ======================  ==============================  ==============================  =====================
``clk``      Lane insertion          189.2 (worst lane)              116.5 (worst lane)              ``flat_timing_1``
``clk``      Top registers           479.9 mean, 460.6 to 493.9      308.5 mean, 297.7 to 317.3      ``flat_timing_1``
``clk``      Lane registers          469.4 to 502.1 mean by lane     297.8 to 324.0 mean by lane     ``flat_timing_1``
``reg_clk``  Registers               547.2 mean, 546.3 to 548.1      295.5 mean, 294.1 to 296.3      ``flat_timing_1``
``tck``      Registers               169.6 mean, 168.9 to 170.2      97.9 mean, 97.1 to 98.4         ``flat_timing_1``
``clk``      Top registers           468.0 to 509.7                  264.1 to 280.9                  ``top_route_3``
``clk``      Lane ``clk`` pins       299.1 to 324.0                  170.4 to 188.6                  ``top_route_3``
===========  ======================  ==============================  ==============================  =====================

Every port budget (section 5) counts from the mean clock arrival at the
registers of its clock, not from the clock port. The chip's clock tree should
therefore take that mean arrival as the unit's insertion delay when it
balances the unit against the register file and the issue stage. In the top's
own timing the mean of ``clk`` is taken over the top's registers. Flat timing
takes in the lanes' registers as well, which puts its reference about 4 ps
later (``flat_timing_1``).

5 Port Budgets
==============

The budgets of the top's ports are listed below. They are the maximum input
and output delays outside the unit, counted from the mean clock arrival of
section 4. Every minimum delay is 0.

==============================================  ===========  ==========  ==========
Ports                                           Clock        Input       Output
==============================================  ===========  ==========  ==========
``issue_valid``, ``issue_op``, ``issue_sew``,   ``clk``      560 ps
``issue_vl``, ``issue_tag``
``issue_ready``                                 ``clk``                  500 ps
``opnd_*``                                      ``clk``      625 ps
``wb_gnt``                                      ``clk``      560 ps
``wb_valid``, ``wb_tag``, ``wb_group``,         ``clk``                  625 ps
``wb_data``, ``wb_be``
``wake_*``                                      ``clk``                  500 ps
``scan_en``, ``scan_in``                        ``clk``      30%
``scan_out``                                    ``clk``                  30%
``reg_req``, ``reg_we``, ``reg_addr``,          ``reg_clk``  2.0 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                      ``reg_clk``              2.0 ns
``tms``, ``tdi``                                ``tck``      8 ns
``tdo``                                         ``tck``                  8 ns
==============================================  ===========  ==========  ==========

The scan budgets are 30% of the ``clk`` period of the mode, which is 3.0 ns
in shift and 375 ps at 1.25 ns. ``tdo`` is launched at the falling edge of
``tck``, and its budget counts against the next rising edge. The reset inputs
are asynchronous. Each is bounded to 1.25 ns into its synchronizer or the
TAP's clear, with no hold requirement.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. Uncertainty is 35 ps for setup and 10 ps for hold, with 5% on-chip
variation and 10% on the macro arcs. The handed-off SDC files give the
budget reference as a register's clock pin (section 2).

Flat timing meets every budget in every mode, with +10.1 ps of setup at SS
and +3.0 ps of hold at FF at worst (``flat_timing_1``). The grant
``wb_gnt`` has +108.1 ps of setup flat.

6 Resets
========

Each clock domain has a reset of its own, as listed below. No flop outside
the TAP has an asynchronous reset, because no ASAP7 scan flop has one.

=============  ===========  ===================================================
Reset          Domain       Synchronizer
=============  ===========  ===================================================
``rst_n``      ``clk``      Two ``clk`` flops (``u_core_reset``). Each lane
                            takes a registered copy and so enters and leaves
                            reset 2 cycles after the top
``reg_rst_n``  ``reg_clk``  Two ``reg_clk`` flops in the register port
``trst_n``     ``tck``      None. The TAP is cleared asynchronously
=============  ===========  ===================================================

A reset of one domain alone leaves the other domains working, with the
following rules.

* ``rst_n`` loses all work in flight. No beat of a micro-op issued before
  the reset may be presented after the first micro-op accepted once the
  reset has ended, so the register file must discard such beats. After
  ``rst_n`` rises, ``issue_ready`` rises within 6 cycles, and a micro-op may
  be issued in the first cycle in which it is high. A register request waits during the reset
  and is served after it, and a BIST run in progress is aborted.
* ``reg_rst_n`` must be held low for at least three ``reg_clk`` cycles. A
  request in progress is lost on the ``reg_clk`` side, and the core serves it
  only within three ``clk`` cycles of the fall. The port needs five
  ``reg_clk`` cycles after the reset rises before it takes a request, and a
  request presented earlier waits and is then served.
* ``trst_n`` clears ``test_mode`` and ``bist_mode``, which aborts a BIST run
  in progress or waiting. It must be low at power-up. The TAP leaves reset at the first rising ``tck``
  edge after ``trst_n`` rises.

The cycle-exact rules are given in the VDIV Interface Description, section 6
(Resets), and the rule on beats before a core reset in section 4.2 (Operand
beats).

7 Writeback Byte Enables
========================

A transfer on the writeback port takes place in a cycle in which
``wb_valid`` and ``wb_gnt`` are both high. ``wb_be[j]`` is high exactly when
byte j of ``wb_data`` belongs to a body element. The register file writes a
byte only where ``wb_be`` and its own mask both allow it, so tail bytes keep
their old value. The content of ``wb_data`` in a tail byte is undefined. The
rules are given in the VDIV Interface Description, sections 3.2 (Groups and
elements) and 4.3 (Writeback).

8 Test
======

8.1 Scan Chains
---------------

Every flop except the TAP's is a scan flop whose scan output inverts. The
chains are listed below. The order of every chain is given in
handoff/900/vdiv_top_chains.csv, where a lane element stands for that
lane's chain of the same number, and in handoff/900/vdiv_lane_chains.csv.
The chains follow each layout's placement, so every layout has its own
chain orders. The counts below are those of release 1.0. The chains of
revision 2.0 also hold the spare flops (section 9), so its counts differ.

=====  ======  ============================  =====================  ==================
Level  Chains  Scan flops per chain          Latches per chain      Source
=====  ======  ============================  =====================  ==================
Lane   8       696 to 697                    1                      ``make handoff``
Top    8       6,095 to 6,103, of which      7 to 9 of the top's,   ``make handoff``
               527 in the top                and one in each lane
=====  ======  ============================  =====================  ==================

The chain lengths of the top agree within 0.13% (``make check-layout-top``).
The longest scan connection is 26.1 um in the top (``make check-layout-top``)
and 34.1 um in the lane (``make check-layout-lane``), against the limit of
40 um.

Lockup latches stand at every lane edge and at every change of clock domain
or clock branch. Each lane chain ends in a latch that is transparent while
``clk`` is low (``g_chain[k].u_lockup``). In the top, each chain has an
entry and an exit latch (``g_chain[k].u_entry_latch``,
``g_chain[k].u_exit_latch``), a latch ahead of ``u_lane0``
(``scan_chainK_lane_lockup``), one at each change between ``clk`` and
``reg_clk`` (``scan_chainK_clock_lockupN``) and one where the chain changes
top-level clock branch (``scan_chainK_branch_lockup``). The top holds 50 of
them (``make handoff``).

8.2 Scan Timing
---------------

The four timing modes are listed below. They are selected by case analysis
on ``scan_en`` and on the TAP's ``test_mode`` and ``bist_mode`` registers.

=======  ========  ===========  ===========  =========  =========  ============
Mode     ``clk``   ``reg_clk``  ``scan_en``  test_mode  bist_mode  Scan budgets
=======  ========  ===========  ===========  =========  =========  ============
func     1.25 ns   5.0 ns       0            0          0          375 ps
shift    10 ns     10 ns        1            1          0          3.0 ns
capture  1.25 ns   5.0 ns       0            1          0          375 ps
bist     1.25 ns   5.0 ns       0            0          1          375 ps
=======  ========  ===========  ===========  =========  =========  ============

Shift runs at 100 MHz. ``scan_en`` is a constant in capture, so it is timed
in shift only, against its 3.0 ns budget at the 10 ns period. The tester must
therefore change ``scan_en`` only while the clocks run at the shift period.
``test_mode`` reaches the collars without a synchronizer, so it must be
written by SCAN_CFG only while the unit is not in functional use.

In capture the collars return the write data in place of the macros' read
data, but a collar's ``compare_valid`` is a scan flop, so a pattern that
loads it with 1 lets its sticky fail bit capture a comparison with the
macro's output. Patterns must mask the 24 collar fail bits in capture
(design review, row 56).

8.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary register. Its instructions are listed below. Codes not listed
select BYPASS.

======  ============  ======  ==============================================
Code    Instruction   Length  Data register
======  ============  ======  ==============================================
0b0001  IDCODE        32      The release's IDCODE (section 13), the
                              instruction after reset
0b0010  SCAN_CFG      1       ``test_mode``
0b0011  BIST_RUN      1       ``bist_mode``
0b0100  BIST_STATUS   26      ``{fail[23:0], active, done}``, read only
0b1111  BYPASS        1       Bypass register
======  ============  ======  ==============================================

The instructions are specified in the VDIV Interface Description, section
7.1 (TAP instructions).

8.4 BIST
--------

Writing ``bist_mode`` from 0 to 1 with BIST_RUN requests a run. The request
passes a two-stage synchronizer into ``clk``, holds ``issue_ready`` low and
waits until no micro-op is in flight and no slot is in use. The controller
then runs March C- on all 24 macros in parallel at one operation per ``clk``
cycle, first on a solid and then on a checkerboard background, followed by a
pass over the byte write enables. The operations of a run are listed below,
for 128 addresses.

===============================  ======================  ==========
Pass                             Operations per address  Operations
===============================  ======================  ==========
March C-, solid background       10                      1,280
March C-, checkerboard           10                      1,280
Byte write enables               9                       1,152
Run                                                      3,712
===============================  ======================  ==========

March C- makes 10 operations at each address: a write, four elements of a
read and a write, and a final read. The byte enable pass writes every
address once and then makes four masked writes, each followed by a read, at
each address. After the last operation the controller waits 16 cycles for the
reads in flight (rtl/vdiv_bist.v) and then sets ``done``. A run therefore
takes 3,712 + 16 = 3,728 ``clk`` cycles from its start to ``done``, or
4.66 us at 1.25 ns, and ``issue_ready`` may rise 8 cycles after ``done``.
These figures follow from the VDIV Design Specification, section 2.7 (BIST
controller and broadcast), and the controller's RTL.

8.5 Fail Map
------------

Each macro has a sticky fail bit, bit 3 x lane + bank of ``fail``, with bank
0 for the dividend bank, 1 for the divisor bank and 2 for the result bank.
``fail`` is read through BIST_STATUS at bits [25:2] and in the
``BIST_RESULT`` register at bits [31:8]. handoff/900/bist_map.csv gives the
lane, bank and instance of each fail bit.

9 Spare Cells
=============

Both levels of revision 2.0 hold spare modules for changes made in metal
only. Each module ``spare_NN`` holds two inverters, two NAND2, two NOR2, an
AOI21, an OAI21, an AO22, an XOR2, a ``BUFx4`` buffer, an ``SDFHx1`` scan
flop and a tie cell of each value, all LVT. Every gate input is tied to one
of the module's tie nets (``spare_NN_high``, ``spare_NN_low``), and no gate
output drives a load. The gates, the tie cells and the tie nets are
dont_touch. The cells and their input ties are listed in the VDIV Design
Specification, section 14.2.

The modules are placed as listed below. Every logic cell has a spare of
each kind within the reach limit of the specification, section 14.4.

=====  ==========================================  =======
Level  Place                                       Modules
=====  ==========================================  =======
Lane   Grid of 3 x 6 over the whole core           18
Top    Row of 30 along the north strip             30
Top    Grid of 2 x 6 over the west column          12
=====  ==========================================  =======

Each lane holds its own 18 modules, so the unit has 8 x 18 + 42 = 186.

The spare flop has D tied low, takes the scan enable of a neighbouring
register and lies on a scan chain like any flop, with the lockup latches
that the stitch gave it. It is clocked by ``clk`` or, beside the register
port in the top, by ``reg_clk``. The TAP is not scanned, so no spare flop
is clocked by ``tck``.

The spare cells are listed in handoff/900/vdiv_spares.csv, one row per
cell, with the columns listed below. flow/handoff.py writes it from the
final layouts (``make handoff``), and ``make check-handoff`` regenerates it
and compares it with the committed file.

==============  ==========================================================
Column          Content
==============  ==========================================================
``level``       ``lane`` or ``top``. A lane row stands for the same cell in
                each of ``u_lane0`` to ``u_lane7``
``module``      Module (``spare_07``)
``kind``        ``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
                ``ao22``, ``xor2``, ``buf``, ``flop``, ``tiehi`` or
                ``tielo``
``instance``    Instance in its level (``spare_07_nand2_1``)
``master``      Cell of the kit
``x_um``,       Placement origin of the cell in its level's DEF, in um
``y_um``
``clock``       For a flop, the clock port that reaches it through the
                clock tree (``clk`` or ``reg_clk``). Empty for other cells
``used``        ``yes`` for a spare that a metal change has put to use,
                ``no`` for a free one. Empty for tie cells
``drives``      For a spare in use, the net on its output and that net's
                loads (``instance/pin``)
==============  ==========================================================

Release 2.1 uses six spare gates of the top, listed with ``used`` = ``yes``
(VDIV Design Specification, section 15). The lanes' spares are all free.

A change in metal only uses the spares by the following rules.

* For each gate that the change needs, the nearest spare of the kind is
  taken from the table. Its input pins are moved from the tie nets to the
  new nets, and its output is connected to its loads. No cell is added,
  removed, moved or resized.
* A gate that the change disconnects stays in place, with its inputs tied
  to the tie net of the nearest module.
* A constant is taken from a tie cell, through its module's tie net.
* The base layers stay as they are. Only wiring and vias change.
* A spare flop is used only in the clock domain that the table gives for
  it (``clk`` or ``reg_clk``), and it stays on its chain, so the chain
  order and the lockup latches of the hand-off still hold.
* A fix that needs a new flop in the TAP (``tck``) needs new base layers,
  since the modules near the TAP give it gates only.

10 Estimates
============

The register-file macro has a typical-only timing view, which every corner
reads with a derate of 10%, and its power is assumed at 3 mW. The figures
that rest on it are estimates, as listed below.

==================================  ======================  =====================================
Figure                              Value                   Source
==================================  ======================  =====================================
Slack of paths through a macro      Every mode and corner   ``signoff_lane_3``, ``signoff_top_2``
Liberty arcs through the macros     Every corner            ``make handoff-views``
Lane power at the workload          28.99 mW                ``signoff_lane_3``
Unit power at the workload          238.6 mW                ``signoff_top_1``
Static drop, lane                   0.29%                   ``signoff_lane_3``
Static drop, top                    1.66%                   ``signoff_top_2``
==================================  ======================  =====================================

11 Hand-off Tables and Netlist Simulations
==========================================

The pin orders, chain orders, BIST map and spare table are generated by
flow/handoff.py from the final layouts. The scan shift and BIST simulations
(``make sim-netlists``) run on the netlists written from the same
databases, and ``make check-handoff`` regenerates the tables from those
layouts and compares them with the committed ones. Both ran in the release
run of release 1.0, recorded in ``release_1``, and both are part of the
release run of revision 2.0.

12 Speed Grades
===============

Make builds one implementation, at 900 MHz, and its parts serve both the
900 MHz and the 800 MHz bins of the chip. At 1.25 ns every setup
requirement and bound is looser, hold does not depend on the period, and
the power and drop are lower (specification, section 12.4). Release 1.0.1
is the 800 MHz implementation, built from its own commit (``be4f82d``). The
outlines, pin orders, bumps, grid, port budgets and cycle counts of the two
are equal, so either drops into the same floorplan and needs no change in
the register file or the issue stage. Only the core clock's period differs.
The rest of this datasheet gives the figures of release 1.0.1 where a
figure differs, and the 900 MHz figures of release 1.1 are listed below.

================================  ======================  ======================  ======================
Figure                            800 MHz, release 1.0.1  900 MHz, release 1.1    Source of release 1.1
================================  ======================  ======================  ======================
``clk`` period                    1.25 ns                 1.111 ns                --
Crossing and reset bounds         1.25 ns                 1.111 ns                --
Scan budgets in func, capture     375 ps                  333 ps                  --
and bist
``clk`` at top registers, SS      468.0 to 509.7 ps       467.9 to 492.1 ps       ``grade900_layout_1``
late, top's own timing
``clk`` at lane ``clk`` pins,     299.1 to 324.0 ps       288.5 to 296.2 ps       ``grade900_layout_1``
SS late
Lane insertion, mean, SS          0.186 ns                0.188 ns                ``signoff_900_1``
Unit power at the workload        238.6 mW                258.8 mW                ``signoff_900_1``
Lane power at the workload        28.99 mW                31.41 mW                ``signoff_900_1``
Static drop, top and lane         1.66%, 0.29%            1.80%, 0.34%            ``signoff_900_1``
Flat setup at SS, hold at FF      +10.1 ps, +3.0 ps       0.0 ps, +1.6 ps         ``flat_timing_900_1``
``clk`` mean at top registers,    479.9 ps                458.1 ps                ``flat_timing_900_1``
flat, SS
================================  ======================  ======================  ======================

The chains follow each layout's placement, so every layout has its own
chain orders. handoff/900 holds those of the layout that its files name, and
release 1.0.1's are in handoff/ at its own commit. The pin orders and BIST maps are the
same in every release.

13 Revisions
============

Software and test tell the revisions apart by ``ID`` bits [31:16] and by
the IDCODE version field, bits [31:28] (VDIV Interface Description,
sections 5 and 7.1). The releases are listed below.

========  ===========  ==========  ===================================  ====================
``ID``    IDCODE       Releases    Layout                               ``WB_STALLS``
[31:16]                                                                 (0x07)
========  ===========  ==========  ===================================  ====================
0x0001    0x0000_1001  1.0, 1.0.1  800 MHz                              Unlisted, reads 0
0x0001    0x0000_1001  1.1         900 MHz                              Unlisted, reads 0
0x0002    0x1000_1001  1.2         900 MHz, ECO on the routed top of    Stall cycles of the
                                   release 1.1                          writeback port
0x0002    0x2000_1001  2.0         900 MHz, both levels laid out        Stall cycles of the
                                   again with spare cells               writeback port
0x0003    0x3000_1001  2.1         900 MHz, revision 2.0 changed in     Same, cleared by any
                                   metal only with six spare gates      access
0x0003    0x4000_1001  3.0         900 MHz, both levels laid out        Same, cleared by any
                                   again with clock gates for power     access
0x0003    0x5000_1001  3.1         900 MHz, both levels laid out        Same, cleared by any
                                   again with lockup latches between    access
                                   clock branches
========  ===========  ==========  ===================================  ====================

Release 1.2 added ``WB_STALLS`` by a functional ECO on the routed top of
release 1.1, with 33 new flops in the chains. Revision 2.0 has the same
function and registers, from RTL with the ECO folded in, and its released
top is the flow's own top, laid out again with the spare cells. No port,
pin, cycle count, other register or reset behaviour changes from release
1.1, and the outline, pin order and bumps of the top are those of release
1.1, so revision 2.0 drops into the same floorplan. Its placement and chain
order are new, so a pattern set written for release 1.1 or 1.2 does not fit
it, and its IDCODE differs from theirs for that reason.

Release 2.1 makes ``WB_STALLS`` read-clear on the routed top of revision
2.0, in metal only. Six spare gates of the top are rewired and 26 nets are
routed again on M2 to M4. No cell is added, removed, moved or resized, so
the base layers, the placement, the clock tree, the chain order and the
lockup latches are those of revision 2.0, and a pattern set of revision 2.0
loads the same bits. The expected responses must be simulated again on
the netlist of release 2.1, since the capture values of the counter
(``stall_count[31:0]``) and of ``ack_rdata[16]`` change, as does the
IDCODE. The lanes are not touched.

Revision 3.0 keeps the function, registers, ports, outlines, pin orders,
bumps and spare grids of release 2.1 and lays out both levels again, with
clock gates on the banks' clocks and on the register groups that load on an
enable (VDIV Design Specification, section 16). Its placement and chains
are new, so it has its own IDCODE and pattern set. The lane's power at the
workload falls from 31.5 to 15.8 mW, which the top's floorplan and grid
carry with room to spare, and the drop split between the levels stays.

Revision 3.1 lays out both levels again with a lockup latch at every change
of clock branch in the chains and with the top's clock gates split by lane
slice (VDIV Design Specification, section 17). The register port's request
level is masked by ``reg_rst_n`` before it crosses into ``clk``, so a request
left on the ``reg_clk`` side from power-up or from a cut-off request is not
served (VDIV Interface Description, section 6.2). No port, register or cycle
count changes. Its placement and chains are new, so it has its own IDCODE
and pattern set.
