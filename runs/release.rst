..
   ===========================================================================
   release.rst : release 1.0 of Damietta-GMU
   ===========================================================================

===========================
Release 1.0 of Damietta-GMU
===========================

Release 1.0 is cut from the databases of the ``make signoff`` run in a
fresh clone (runs lane-11 and top-21, ``runs/signoff_gmu.rst``), whose
top-level checks ran on commit a417f90. The partition is signed off. The
top passes every check but the static IR drop, which sign-off's solver
reads over the top's 2.0% share because it feeds each partition's current
into the centres of its pin shapes. That item is open with a 'tool:'
reason, so the release bars of ``signoff run --release`` cannot pass at
the top.

1 Verdicts
==========

The verdicts of the run and of the release bars are given below. Each was
run in the fresh clone on the run's databases.

==================================  ==========================================
Check                               Verdict
==================================  ==========================================
``make signoff``, gmu_lane          SIGNOFF PASS, 28 checks passed
``make signoff``, gmu               SIGNOFF OPEN, 28 passed, open: ir
``--release``, gmu_lane             SIGNOFF PASS, 28 checks passed, 1,747 s
``--release``, gmu                  SIGNOFF FAIL, 28 passed, failed: ir
                                    (no open item is allowed), 5,226 s
``make handoff``                    pass, 786 s (2 threads, beside the
                                    top's sign-off and a release run)
``make handoff-check``              pass, 6 s, every view read back
==================================  ==========================================

2 Summary of the sign-off run
=============================

The summary of ``make signoff`` (``build/signoff/summary.txt``) is given
below. Its first line names the commit on which the loop started. The
top's sign-off and the project's checks ran on commit a417f90, which
changes only ``runs/signoff.csv`` (``runs/signoff_gmu.rst``).

::

   commit 3587ecc4e61c217d6aa414e8947e790d2b5bee02
   started 2026-12-26 09:34 UTC
   signoff-lane           pass  SIGNOFF PASS gmu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-top            pass  SIGNOFF OPEN gmu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   scan-sim-lane          pass  
   scan-sim-top           pass  
   scan-sim-fault         pass  
   fourstate              pass  
   fourstate-fault        pass  
   flat-timing            pass  
   check-targets-lane     pass  
   check-targets-top      pass  
   check-targets-fault    pass  
   clock-report-lane      pass  
   clock-report-top       pass  
   clock-report-fault     pass  
   ir-spread              pass  
   ir-spread-fault        pass  
   ended 2026-12-26 10:57 UTC

3 Hand-off
==========

``make handoff`` wrote the views of both levels from the run's final
databases in the same fresh clone, with an empty HOME, on commit a417f90,
which its manifest names without local changes. Its manifest lists each
file with its size, sha256 and source. The database lines are given below.

::

   gmu_lane  .../gmu_lane/results/asap7/gmu_lane/base/6_final.odb
             sha256 be2f98f555d21de27140b603dc3daf96283f64edc2b6025604cfba51e2bbf94b
   gmu       .../gmu/results/asap7/gmu/base/6_final.odb
             sha256 29f28d94f4eaf872f3bf6efa8ce3302b33055d28f4759a897442b25a774a3fb2

``make handoff-check`` read every LEF and Liberty view into OpenROAD with
pins matching its LEF, and both GDS files into KLayout, the top's with four
placements of ``gmu_lane``.

4 Times in a fresh clone
========================

``make signoff`` did not run through in one go, since the top's ECO
crashed (``runs/signoff_gmu.rst``). The times of its parts, at 8 threads
on a machine that other runs shared in part, are given below.

===========================================  ==========  ==============
Part                                         Commit      Time
===========================================  ==========  ==============
synthesis to the top's routed database       fa12d74     1 h 46 min
``make eco-top``                             2194e4f     38 min
``make trim-top``                            3587ecc     7 min
sign-off steps and project checks            a417f90     1 h 18 min
``make handoff``                             a417f90     786 s
``make handoff-check``                       a417f90     6 s
===========================================  ==========  ==============

The sign-off steps' time leaves out the 5 minutes for which the loop was
held. The parts add up to about 3 h 50 min for a run without the stops.

5 Misses that stand
===================

- The static IR drop at the top in sign-off's model, 2.75% on VDD and
  2.07% on VSS against 2.0%. The solver feeds each partition's current
  into the centres of its pin shapes. With the current fed along the rails,
  ``make ir-spread`` reads 1.34% on VDD and 0.85% on VSS (``runs/closure_gmu.rst``,
  section 9). The item stands in ``signoff/pending`` with a reason that
  starts with 'tool:'.
- The top's hand-off Liberty gives its clock tree paths as
  ``write_timing_model`` writes them, the minimum above the maximum for
  ``clk``. The integration notes give the arrivals to balance to instead.
- Mutants that survive at both levels are argued in ``runs/function.rst``,
  section 9, with the testbench's known weaknesses.
