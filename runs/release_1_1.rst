.. ===========================================================================
.. release_1_1.rst -- release 1.1, the 900 MHz grade from a fresh clone
.. ===========================================================================

===============
Release 1.1 Run
===============

1 Run
=====

Release 1.1 is commit ``f4e5f27``, the first at which GRADE=900 is the
default. It adds the 900 MHz speed grade (specification, section 12): the
grade table in constraints/grade.tcl, the grade's design descriptions,
sign-off names and build folder, the lane floorplan with its outline given,
the flow's two fixes found at 1.111 ns (``grade900_layout_1``) and flat
timing's fix for output pins on no net. The repository was cloned afresh
at that commit into a folder beside the locked limits, with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran
there, at GRADE=900. ``make handoff-views`` then built the views of the
grade in the same clone.

RUN_RESULTS
