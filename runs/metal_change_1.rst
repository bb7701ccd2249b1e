.. ===========================================================================
.. metal_change_1.rst -- read-clear WB_STALLS in metal only, working runs
.. ===========================================================================

======================================
Metal-Only Change of the Top, Run 1
======================================

1 Runs
======

The change of release 2.1 was made on the routed top of revision 2.0, as
make rebuilds it from commit ``b2b52bb`` (its DEF equals that of
``release_2_0`` byte for byte), with flow/metal_change.tcl,
flow/metal_route.tcl and flow/metal_splice.py (specification, section 15).
The first change used four spares and failed the ``frozen`` check on M6
(section 3). The second, at commit ``b99541a``, is the change of release
2.1. It was signed off group by group in four runs of
``signoff/vdiv_top_metal.toml`` (``wip_metal_lt`` for logic and timing,
``wip_metal_fn`` for the bench, coverage, mutants and faults,
``wip_metal_ld`` for layout and decks), and flat timing ran on its
sign-off netlist and parasitics with the lane of ``release_2_0``.

.. image:: metal_change_1.png
   :width: 600

The top of release 2.1, with the six spare gates in use drawn in red. They
lie in modules ``spare_01``, ``spare_02`` and ``spare_41`` in the north-west
corner, beside the register port's core side and the TAP.

2 The Change
============

The change stage reads the routed top and writes its report in 0.6 s. The
spare gates it took are listed below, with the largest distance from each
to the pins it connects (a load, or the nearest pin of an input's net).

====================  =====  ========  ===============  ============  =========================
Instance              Kind   Module    Centre (um)      Farthest pin  Function
====================  =====  ========  ===============  ============  =========================
``spare_01_ao22``     AO22   spare_01  (37.50, 157.28)  13.54 um      Counter bit 0's D
``spare_01_nor2_1``   NOR2   spare_01  (36.23, 157.28)  59.79 um      stall & ~keep
``spare_41_ao22``     AO22   spare_41  (32.43, 134.32)  9.78 um       ``ack_rdata[16]``'s D
``spare_41_nor2_1``   NOR2   spare_41  (31.16, 134.32)  4.80 um       serve & ~we & address 0
``spare_41_nand2_1``  NAND2  spare_41  (30.51, 134.32)  36.82 um      ~(~we & address 0)
``spare_02_nand2_1``  NAND2  spare_02  (58.37, 156.19)  7.68 um       dr29 | ~shift, for bit 28
====================  =====  ========  ===============  ============  =========================

By kind: two AO22, two NOR2 and two NAND2, from three modules. 24 pins were
rewired, among them five pins of start cells: the counter's keep gate A1
(``_24382_``, from ~write to ~serve), the D pins of
``u_regs_core.stall_count[0]`` and ``u_regs_core.ack_rdata[16]``, and A2
and A3 of ``dr_shift[28]``'s gate (``_26229_``). No gate was left without
loads. 26 nets changed: 6 new nets on spare outputs, 5 tie nets of the
three modules, and 15 logic nets that gained or lost a pin. Each one's old
wiring stayed at M4 or below, which section 3 explains.

The farthest pin of ``spare_01_nor2_1`` is the stall flop's output, 60 um
to the east. The nearer tap of that flop's buffer tree rises to M6, so the
change takes the flop's own output net, whose wiring stays at M3.

3 First Change
==============

The first change took the nearest tap of each buffer tree and joined the
revision's term to the read term of ``ack_rdata[16]``. It used four spares
(two AO22, a NOR2, a NAND2) and changed 22 nets, four of which had wiring
above M4: ``net4593`` (M6), ``net4447``, ``net5755`` and ``_13074_`` (M5).
Routed again on M2 to M4, they lost their upper wires. The mask
comparison listed M1 to M6 and V1 to V5 as changed, and sign-off failed
the held layer::

    FAIL  frozen       13 of 14 items passed, 36 s
            fail layer/M6: 1 changes: net4593 (VIA56 gone from 44.892 150.032)

The change now joins a tree at a tap whose wiring stays at M4 or below,
and the revision's term joins at the register's D, which takes a NAND2 and
a NOR2 more (review rows 31 and 32). Equivalence passed on both changes.

4 Routing
=========

The route stage held 23,615 nets as special wires and routed the 26
changed nets alone. Global routing gave 401 um on M2 to M4, and detailed
routing ended with 0 violations after its second pass, in 3 s::

    metal_route: 23615 nets held as special wires, 26 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 318 um.

Every changed net uses M2, M3 and M4 with V1 to V3, and reaches the cells'
M1 pins by V1. The longest are the stall flop's output (60.3 um), ``net5538``
(~serve, 38.9 um) and the ``req_we`` tap (37.0 um). The splice replaced
the 26 empty entries of the changed DEF and left every other line, and the
final stage found no routing violation, no placement fault and the chains
of revision 2.0 (its chain report equals revision 2.0's).

5 Masks
=======

``make check-masks`` compared the GDS of revision 2.0's top with the new
one::

    Cells whose own shapes or instances differ: vdiv_top
    Masks changed: M1, M2, V1, V2, M3, V3, M4
    Base layers changed: none
    PASS base_layers

M1 changes only by the V1 vias' landing pads. M5 to M9, V4 to V8 and
every base layer are unchanged, as is every cell below the top, the lane
among them. ``make check-mask-rejects`` planted a gate stripe in a copy and
was failed on GATE, as it must be.

6 Sign-off and Timing
=====================

Every group of ``vdiv_top_metal-900`` passed in the four runs (section 1):
equivalence with the patched RTL's netlist, ``frozen`` (14 of 14), the
bench (17 of 17), coverage, mutants (30 of 30, control 19 of 20 with the
BIST's ``restore_count`` constant surviving as before), both planted
faults, placement, grid, routing, LVS, power, drop and DRC (0 markers
judged, 274,442 stock markers not judged). The gate simulation, goals and
record checks ran only in the release run. Slack by mode and corner is
listed below against revision 2.0's release run.

================  ===============  ===============  ===============  ===============
Mode              Setup SS (ps)    Setup FF (ps)    Hold SS (ps)     Hold FF (ps)
================  ===============  ===============  ===============  ===============
func              0.0 (0.0)        +93.8 (+93.3)    +20.8 (+20.8)    +8.6 (+8.2)
shift             +874.9 (+874.8)  +981.8 (+981.8)  +20.8 (+20.8)    +8.6 (+8.2)
capture           0.0 (0.0)        +93.8 (+93.3)    +20.8 (+20.8)    +8.6 (+8.2)
bist              0.0 (0.0)        +93.8 (+93.3)    +20.8 (+20.8)    +8.6 (+8.2)
================  ===============  ===============  ===============  ===============

Revision 2.0's figures are in parentheses. Setup at SS is 0.000 ns where
the scan entry latches borrow, as before, and the worst path that ends at a
flip-flop, macro or output still has +32.8 ps, on the grant. The worst hold
path at FF is the same issue port register as in revision 2.0, 0.4 ps
better, since extraction of the rerouted neighbourhood differs. Flat
timing gave setup 0.0 ps at SS and hold +7.6 ps at FF in every mode, with
the operand feed-through at +7.9 ps, as in revision 2.0. Drop is 1.80% and
power 259.3 mW at the workload.

The netlist simulations ran on the final netlist of the metal top
(``make sim-netlists``, 5 passed): scan shift through every chain (45
passed), TAP and BIST (17 passed, IDCODE 0x30001001 read from the patched
RTL) and the four-state runs (32 passed).

7 Checks Added After Review
===========================

A review of the built change by reading (review rows 37 to 45) led to
three more checks, run on the same layout at the head. The change stage now
checks its start against the SHA-256 of release 2.0's top DEF and stops if
a changed net's old wiring rises above M4. Run again, it wrote the same
report, and its final DEF kept the same checksum. With its limit lowered to
M3 it stops as it must (``make check-metal-rejects``)::

    Error: metal_change.tcl, 583 metal_change: changed nets whose wiring rises above M3: _05198_ (M4), _13405_ (M4), net1110 (M4)

The start check fails on another file. The mask comparison's reject cases
now also move one inverter by a site (``make check-mask-rejects``)::

    Base layers changed: NW, FIN, GATE, GCUT, ACTIVE, NSELECT, PSELECT, LIG, LISD, V0, SDT, LVT
    FAIL base_layers
    compare_masks: the planted change was caught

8 Not Checked Here
==================

The gate simulation, goals and record checks, and a whole run of the three
sign-offs from a fresh clone, are left to the release run. DRC is judged on
the command's sample of windows, as before.
