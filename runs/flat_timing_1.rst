.. ===========================================================================
.. flat_timing_1.rst -- flat timing of the signed-off layouts
.. ===========================================================================

======================
Flat Timing, First Run
======================

1 Run
=====

Sign-off times the top with the lane's Liberty model in place of its
netlist, so the paths inside the lanes and across their edges are timed
flat by the project's own script. ``make flat-timing`` read the final
netlists and the SS and FF parasitics of both levels from the whole runs
``signoff_lane_3`` and ``signoff_top_2``, linked the eight lanes into the
top, and timed each of the four modes at SS for setup and at FF for hold,
one corner in each session of the timer. The port budgets count from the
mean clock arrival over every register of the flat design, the lanes'
registers included, which puts the reference some 4 ps later than in the
top's own sign-off.

The earlier flat run, on the layout of ``signoff_top_1``, missed setup by
2.0 ps on ``wb_gnt`` into the writeback buffer in the func, capture and bist
modes. That path was mended in the top's flow (``top_route_3``) and now has
+108.1 ps flat.

2 Results
=========

The figures of each session are listed below in ps. Setup and hold are the
worst slacks over all paths. The crossing columns are the worst paths
between the top and a lane or between two lanes, skew is that of the
registers' clock arrivals, and lane insertion is the worst lane's, from its
clock pin to its registers.

=======  ======  ========  ======  ===========  ===========  ======  ==============
Mode     Corner  Setup     Hold    Crossing     Crossing     Skew    Lane
                                   setup        hold                 insertion
=======  ======  ========  ======  ===========  ===========  ======  ==============
func     SS      +10.1     +22.1   +159.2       +39.1        53.8    189.2
func     FF      +117.8    +3.0    +337.2       +12.5        46.9    116.5
shift    SS      +1080.7   +22.1   +4681.6      +39.1        53.8    189.2
shift    FF      +1163.0   +3.0    +4795.2      +12.5        46.9    116.5
capture  SS      +10.1     +22.1   +159.2       +39.1        53.8    189.2
capture  FF      +117.8    +3.0    +337.2       +12.5        46.9    116.5
bist     SS      +10.1     +22.1   +159.2       +39.1        53.8    189.2
bist     FF      +117.8    +3.0    +337.2       +12.5        46.9    116.5
=======  ======  ========  ======  ===========  ===========  ======  ==============

The verdict line was::

    8 sessions, 0 failures

The worst setup path runs from ``scan_in[1]`` into the entry lockup latch
``g_chain[1].u_entry_latch``, as in the top's own sign-off. Its input takes a
hold cell of 80 ps, which the chain's hold in shift needs. The worst hold
path at FF runs from ``opnd_divisor[66]`` into ``u_lane1``'s input register
``beat_divisor[2]``, at +3.0 ps. Hold inside the lanes reads a few ps worse
flat than in the lane's own sign-off (+7.0 ps), as expected from the later
flat reference and the derates on the lanes' clock branches.

The clock arrivals in the functional mode are listed below in ps, as mean
values over each group's registers, late at SS and early at FF.

========================  ======  ======
Registers                 SS      FF
========================  ======  ======
Top, ``clk``              479.9   308.5
Lanes, ``clk``, range     469.4   297.8
                          to      to
                          502.1   324.0
Lane clock pins, range    293.7   195.0
                          to      to
                          325.0   220.3
``reg_clk``               547.2   295.5
``tck``                   169.6   97.9
========================  ======  ======

3 Not Checked
=============

Paths through the register-file macro rest on its typical-only view with a
10% derate, and are estimates. The flat run times the same modes and
corners as sign-off but does not check slew, capacitance or pulse widths,
which each level's own sign-off does.
