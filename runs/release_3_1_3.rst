.. ===========================================================================
.. release_3_1_3.rst -- revision 3.1 run with the operand repeater chains
.. ===========================================================================

=================================================
Revision 3.1 Run with the Operand Repeater Chains
=================================================

1 Run
=====

Commit ``5227f9e`` was cloned afresh beside the locked limits, with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there. Both
levels gave SIGNOFF PASS, and every one of the project's 19 steps passed::

    SIGNOFF PASS vdiv_lane-900: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS vdiv_top-900: 30 passed; not applicable: frozen, antenna,
    rebuilt, record
    signoff: 19 passed, 0 failed

The final DEFs equal those of the working build (SHA-256 ``e0cd27cc...``
for the lane, unchanged since the candidate run, and ``e4d8cf16...`` for
the top). ``make top-measures`` ran afterwards in the same clone.

2 Cause
=======

The run of ``16f8075`` (``release_3_1_2``) lost 9.2 ps of flat setup and
gained 585 own instances against the candidate run. Each input of that run
was built again from the same lane, with flat timing in the functional mode
at SS on the flow's own extraction, which reads a few ps above sign-off's
(+20.4 against +15.7 ps for ``16f8075``). The builds are listed below.

==========================================  ============  ==========  =====  =====  =====
Build                                       Flat setup    Instances   Hold   Clock  SLVT
==========================================  ============  ==========  =====  =====  =====
Candidate, ``fea14e7``                      +34.7         25,793      427    744    1,676
Netlist before the mask, flow of b43313c    +45.3         25,928      817    744    1,257
Netlist before the mask, flow of 16f8075    +46.6         25,443      290    744    1,126
``16f8075``                                 +20.4         26,378      644    927    919
==========================================  ============  ==========  =====  =====  =====

Neither the entry latches' clocking (``d16f3b5``) nor the flow changes of
``58dacce`` cost setup or instances: with the netlist before the mask the
flow of ``16f8075`` gives the best figures of the four. The mask's one gate
changed the top's global placement. The register block's unnamed logic left
the west column for the west end of the strip (196 such cells in the column
against 681), and worst setup at placement fell from -181 to -405 ps on the
drain's credit registers. The tree then took 158 more buffers below the
clock gates, repair at global route 367 more slew buffers, and the routed
repair 354 more hold cells, 194 of them into lane inputs.

Flat setup failed on ``opnd_group[0]`` into ``u_lane7``. The port reference
and the lane's clock moved together, 11.7 and 13.7 ps later, but repair
had chosen seven repeaters for that field, 173 ps from the port to the lane
pin, where the netlist before the mask got four and 122 ps::

    ^ u_lane5/...prep_divisor[40]$_DFF_P_/CLK    502.7   (reference)
      opnd_group[0] (in)                        1139.2
      load_slew4711 ... load_slew4738 (7)       1312.4
      u_lane7/beat_group[0]$_DFF_P_/D           1479.8
      slack                                       20.4

3 Fix
=====

The shared operand fields (``opnd_valid``, ``opnd_tag``, ``opnd_group``)
now get a fixed structure at placement (``aecf579``): a port buffer and one
repeater above each lane pin along the strip each way, on nets of twice the
width and spacing that later repair keeps. The same field then takes
143.5 ps to ``u_lane7`` with the reference at 504.2 ps, and flat setup into
the lanes read +44.6 ps in the flow's extraction.

The routed threshold recovery had kept every SLVT cell of the grant's cone,
since flat timing once read the grant's paths 30 ps worse than the top. On
this layout flat timing reads the 392 worst of them 4.8 to 14.1 ps better,
so the cone now takes the rule of every other cell (40 ps of setup kept).

Three other changes were built and dropped, each judged on the routed top
with the mask:

* A region that guided the register block into the west column during
  global placement: 26,608 instances, 2,725 SLVT cells and +8.2 ps on the
  operand pins at the top.
* Repeaters between pairs of lanes in place of one above each lane:
  26,285 instances and +26.6 ps at the top.
* The grant's cone recovered with 30 ps more slack than the rest: 1,320 to
  1,443 SLVT cells, against 745 with one rule.

4 Figures
=========

The figures of this run against those of ``16f8075`` and against revision
3.1's targets and floors are listed below.

=====================================  ============  ============  ===========================
Figure                                 16f8075       This run      Target or floor
=====================================  ============  ============  ===========================
Flat setup at registers, SS (ps)       +15.7         +39.9         at least +30
Top setup at flip-flops, SS (ps)       +25.3         +32.4         at least +30
Top own instances as placed            26,378        25,999        at most 26,000 (25,500)
Top hold cells                         644           520           at most 1,200 (800)
Hold cells into lane inputs            194           0             --
Top SLVT cells                         919           745           at most 1,223
Top own logic power (mW)               2.176         2.160         at most 1.95
Entry latch borrowing, SS (ps)         73 to 77      29 to 39      none
Top setup slack at SS (ns)             0.000         0.000         at least +0.030
Hold at FF, top and flat (ps)          +8.6, +8.6    +8.4, +8.4    at least +5
Static drop, top and lane              0.91%, 0.19%  0.91%, 0.19%  at most 2.0%, 0.4%
Unit instances as placed               255,914       255,535       under 258,667
Chain spread, longest link at the top  0.2%, 26.4    0.2%, 26.4    at most 1%, 40 um
=====================================  ============  ============  ===========================

The worst flat setup is ``u_regs_core.issued_count[31]`` (+39.9 ps) and the
worst into a lane ``u_lane7`` (+39.9 ps). The top's setup floor reads
+32.4 ps on ``opnd_tag[1]`` into ``u_lane0`` and +33.4 ps from ``wb_gnt``.
The top's hold cells by class are 105 from lane outputs, none into lane
inputs, none on links between branches, 29 on links inside a branch and 386
on functional paths. The top's own logic draws 129.812 less 127.652 mW.

5 Still Open
============

The top's own instances meet their target by one cell, and that count
follows the placement, which moved with a single gate. The tree, slew and
hold cells that cost the 585 instances of ``16f8075`` were not bounded by
any change here. Hold at FF reads +8.4 ps at the top and in flat timing,
0.2 ps under ``16f8075``, on a scan link inside one branch of the writeback
buffer (``g_entry[4].g_slice[3].bits[63]`` to ``bits[60]``), which the
flow repairs to its guard of 9 ps. The entry latches still borrow, and the
top's own power stays over 1.95 mW.

.. image:: release_3_1_3_top.png
   :width: 600

The routed top of this run, with its 82 clock gates in red and its 337
lockup latches in blue.
