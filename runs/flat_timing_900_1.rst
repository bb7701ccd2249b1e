.. ===========================================================================
.. flat_timing_900_1.rst -- flat timing of the 900 MHz grade
.. ===========================================================================

=====================================
900 MHz Grade, Flat Timing, First Run
=====================================

1 Run
=====

``make flat-timing GRADE=900`` read the final netlists and the SS and FF
parasitics of the grade's sign-off runs (``signoff_900_1``), linked the
eight lanes into the top and timed each mode at SS for setup and at FF for
hold, with ``clk`` at 1.111 ns.

The first attempt crashed the timer in every session, right after the
constraints were read. The script's count of unannotated drivers asked the
timer for the loads of each driver's net. The 900 MHz lane leaves some full
adders' carry outputs (``CON``) on no net, for which the net query returns
the null object NULL, and the load query then dereferenced it. The lane
alone reproduced it in a minute. Such a pin has no load and needs no
parasitics, so the script now passes over it (commit ``f4e5f27``). The
layouts of release 1.0 have no such pin, which is why the study of release
1.0 at 1.111 ns ran.

2 Results
=========

The figures of each session are listed below in ps, with the same columns
as ``flat_timing_1``.

=======  ======  ========  ======  ===========  ===========  ======  ==============
Mode     Corner  Setup     Hold    Crossing     Crossing     Skew    Lane
                                   setup        hold                 insertion
=======  ======  ========  ======  ===========  ===========  ======  ==============
func     SS      0.0       +21.0   +84.8        +48.5        40.0    179.7
func     FF      +86.3     +1.6    +225.5       +6.7         29.8    106.4
shift    SS      +937.6    +15.1   +4691.3      +48.5        40.0    179.7
shift    FF      +1022.0   +1.6    +4809.1      +6.7         29.8    106.4
capture  SS      0.0       +21.0   +84.8        +48.5        40.0    179.7
capture  FF      +86.3     +1.6    +225.5       +6.7         29.8    106.4
bist     SS      0.0       +21.0   +84.8        +48.5        40.0    179.7
bist     FF      +86.3     +1.6    +225.5       +6.7         29.8    106.4
=======  ======  ========  ======  ===========  ===========  ======  ==============

The verdict line was::

    8 sessions, 0 failures

The zero at SS is the scan entry latches, which borrow, as in the top's own
sign-off. The grant ``wb_gnt`` into the writeback buffer has +58.2 ps flat,
against -30.9 ps on the layouts of release 1.0 at this period
(``grade900_study``). The worst hold path at FF runs from
``opnd_divisor[491]`` into lane 7's input register ``beat_divisor[43]``, at
+1.6 ps, where the top's own sign-off gives +6.4 ps: lane 7's registers are
clocked about 4 ps after the top's mean in flat timing. The margin is thin
and stays listed as a weakness.

The mean clock arrival of the lanes' registers at SS is 445.4 to 460.5 ps,
and that of the top's registers 458.1 ps, against 479.9 ps in release 1.0.
The layout checks of the same layouts gave SLVT shares of 0.4% in the lane
and 12.5% at the top, chains of 696 to 697 and 6,095 to 6,103 flops, and
links of at most 33.5 um and 26.7 um. ``grade900_layout_1`` first gave the
top's SLVT share as 10.7% from the top built before the lane's port buffers
were restored; it is corrected there.
