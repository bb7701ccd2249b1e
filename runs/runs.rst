.. ===========================================================================
.. runs.rst -- table of the layout runs
.. ===========================================================================

=========
VDIV Runs
=========

Each run that decided something has a record in this folder. The table
below gives the stage each reached and its main figures at SS in the
functional mode. Hold, global-route overflow and DRC are given once a run
reaches the stage that measures them.

=================  =====  ===========  ==========  ==========  ========  ========  =====  ===========
Run                Level  Stage        WNS (ns)    TNS (ns)    Hold      Overflow  DRC    Die (um2)
=================  =====  ===========  ==========  ==========  ========  ========  =====  ===========
synthesis_trial    lane   placement    +0.097      0           --        --        --     10,008
lane_place_1       lane   placement    +0.074      0           --        --        --     10,085
lane_place_2       lane   placement    +0.096      0           --        --        --     10,008
top_place_1        top    placement    -0.822      -18.457     --        --        --     114,111
lane_route_1       lane   route        +0.109      0           0.004     0         0      10,008
lane_route_2       lane   route        +0.108      0           0.0065    0         0      10,008
top_route_1        top    route        -0.003      -0.003      +0.009    0         120    114,111
signoff_lane_2     lane   sign-off     +0.127      0           +0.007    0         0      10,008
signoff_top_1      top    sign-off     0.000       0           +0.009    0         0      114,111
top_route_2        top    route        0.000       0           +0.009    0         0      114,111
top_route_3        top    route        +0.015      0           +0.004    0         0      114,111
signoff_lane_3     lane   sign-off     +0.127      0           +0.007    0         0      10,008
signoff_top_2      top    sign-off     +0.015      0           +0.004    0         0      114,111
flat_timing_1      both   flat timing  +0.010      0           +0.003    --        --     --
release_1          both   release      +0.015      0           +0.004    0         0      114,111
release_1_0_1      both   release      +0.015      0           +0.004    0         0      114,111
grade900_study     both   timing       -0.031      --          +0.003    --        --     --
grade900_layout_1  lane   route        +0.088      0           +0.008    0         0      10,008
grade900_layout_1  top    route        0.000       0           +0.010    0         0      114,111
signoff_900_1      lane   sign-off     +0.104      0           +0.009    0         0      10,008
signoff_900_1      top    sign-off     0.000       0           +0.006    0         0      114,111
flat_timing_900_1  both   flat timing  0.000       0           +0.002    --        --     --
release_1_1        both   release      0.000       0           +0.006    0         0      114,111
eco_layout_1       top    route        0.000       0           +0.007    0         --     114,111
release_1_2        both   release      0.000       0           +0.007    0         0      114,111
spares_layout_1    lane   sign-off     +0.092      0           +0.009    0         0      10,008
spares_layout_1    top    sign-off     0.000       0           +0.008    0         0      114,111
release_2_0        both   release      0.000       0           +0.008    0         0      114,111
metal_change_1     top    sign-off     0.000       0           +0.009    0         0      114,111
release_2_1        both   release      0.000       0           +0.009    0         0      114,111
power_2_0          lane   sign-off     +0.092      0           +0.009    0         0      10,008
power_2_0          top    sign-off     0.000       0           +0.008    0         0      114,111
power_work_3_0 1   lane   sign-off     +0.081      0           +0.007    0         --     10,008
power_work_3_0 4   lane   sign-off     +0.093      0           +0.007    0         0      10,008
power_work_3_0 5   lane   sign-off     +0.096      0           +0.007    0         0      10,008
power_work_3_0 6   top    sign-off     0.000       0           --        0         0      114,111
power_work_3_0 9   top    sign-off     0.000       0           +0.004    0         0      114,111
power_work_3_0 10  top    sign-off     0.000       0           +0.005    0         --     114,111
release_3_0        lane   release      +0.096      0           +0.007    0         0      10,008
release_3_0        top    release      0.000       0           +0.005    0         0      114,111
measure_3_0        both   measure      0.000       --          --        --        --     --
release_3_1        lane   candidate    +0.071      0           +0.009    0         0      10,008
release_3_1        top    candidate    0.000       0           +0.005    0         0      114,111
release_3_1_2      lane   sign-off     +0.071      0           +0.009    0         0      10,008
release_3_1_2      top    sign-off     0.000       0           +0.009    0         0      114,111
release_3_1_3      lane   sign-off     +0.071      0           +0.009    0         0      10,008
release_3_1_3      top    sign-off     0.000       0           +0.008    0         0      114,111
=================  =====  ===========  ==========  ==========  ========  ========  =====  ===========

``power_idle_3_0`` reads idle power on the layouts of ``release_3_0`` and
has no row, since it judges neither timing nor layout. ``power_idle_2_0`` reads revision 2.0's idle power on the same window,
on layouts rebuilt from its commit. ``checks_3_0`` runs
the extended flat timing and floorplan checks on the same layouts, whose
figures equal the release row's.

Slack is sign-off's where a run of its ``slack`` check exists, and the
flow's own otherwise. The runs from ``grade900_study`` on are at 1.111 ns,
the 900 MHz grade's period, and the study's figures are flat timing of the
layouts of release 1.0. The top's worst slack in ``top_place_1`` lies on the
scan path through the lanes' lockup latches, which exists only while the
chains are unstitched. Its worst functional path has -0.036 ns.

The router violations of ``top_route_1`` lie on the lanes' north edge, where
the routed lane's abstract covers its own M5 pins with an obstruction.
