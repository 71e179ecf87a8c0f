..
   ===========================================================================
   function.rst : testbench and mutant runs of both levels
   ===========================================================================

=============================
Testbench and mutants
=============================

The top-level testbench runs twelve times on the RTL, once for each run
named in ``design.json``. The partition is tested where it stands, as
``u_lane0`` to ``u_lane3`` of the top. The figures below are from
``signoff run --only lock,design,bench,mutants`` at both levels, as
``make ci`` runs it.

1 Results
=========

The results of the last runs are listed below.

=====================================  ===================  ===================
Figure                                 ``gmu``              ``gmu_lane``
=====================================  ===================  ===================
bench runs passed                      12 of 12             12 of 12
bench wall time, all runs              about 21 s           about 21 s
input elements a cycle (workload)      4.000                4.000
mutants caught, all modules            77 to 80% of 30      83.3% of 30
mutants caught, control logic          at least 70% of 20   at least 70% of 20
=====================================  ===================  ===================

The mutant draw follows the text of each expression, so the top's score
moved between 73% and 80% as the ingress RTL changed during the day.

2 Runs that decided something
=============================

The first mutant run of the top caught 23 of 30. Several survivors sat in
adders of particular tree nodes, or in index bits above bit 22 that no case
set, or in the error injection's lane and peer select, whose kind 1 is
hidden by the flag vote by design. Three cases were added to the model's
generator in answer, and the ``crowded`` run now runs all three:

- ``sums`` shares indices among pairs, quads and all eight peers in every
  lane, with infinities, NaNs, subnormals, carries and exponent gaps, and
  every element is sent, so every node adds and its result is seen.
- ``votes`` injects a parity flip on a final element and then a flag-copy
  flip into each of the 32 buffers, the visible kind first, so that an
  injection left in the wrong lane or buffer changes the output.
- ``lead`` was lengthened from 8 to 24 chunks, so that peers 1 to 7 fill
  their buffers while peer 0 lags. ``in_peer_ready`` then held them for
  2,117 cycles, which the review's deadlock case needs.

The partition's score stayed at 25 of 30. One of its survivors, a bit of
the leaf read register stuck at 0, was checked by hand: the same fault
forced on that register's loaded value is caught by the workload run, so
the mutant sits on the register's hold path, whose value no push uses.

3 Open
======

The survivors that remain are listed in ``signoff/pending``. Several sit in
FP32 adder terms whose effect is lost in the BF16 rounding of the output,
or in one copy of a flag that the vote hides. No test was written for the
egress slot shift bit, the ring request hold and the writer's
reader-distance compare, which survived in the last runs.
