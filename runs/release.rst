..
   ===========================================================================
   release.rst : release 1.0 of Damietta-GMU
   ===========================================================================

=========================
Release 1.0 of Damietta-GMU
=========================

Release 1.0 is cut from the databases of the ``make signoff`` run on
commit 60c2447 (runs lane-10 and top-18, ``runs/signoff_gmu.rst``). The
partition is signed off. The top is not: it misses setup at SS by 24.2 ps
in 3 endpoints and the static IR drop limit, so the release's hand-off
views carry those misses, and the release bars of ``signoff run
--release`` cannot pass at the top.

1 Verdicts
==========

The verdicts of the run and of the release bars are given below.

==============================  ==========================================
Check                           Verdict
==============================  ==========================================
``make signoff``, gmu_lane        SIGNOFF PASS, 28 checks passed
``make signoff``, gmu             SIGNOFF OPEN, 27 passed, open: slack, ir
``--release``, gmu_lane           SIGNOFF PASS, 28 checks passed (run in
                                the run's checkout on its database)
``--release``, gmu                not run: the top has open items, which
                                the release bars do not allow
``make handoff handoff-check``    pass, 28 files, every view read back
==============================  ==========================================

2 Summary of the sign-off run
=============================

::

   commit 60c2447b34d0fc10662ec7c324d30bb30f527ba7
   started 2026-12-26 03:28 UTC
   signoff-lane           pass  SIGNOFF PASS gmu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-top            pass  SIGNOFF OPEN gmu (not signed off): 27 passed; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults

   commit 034d1be74bbcc602192c6434fc1c670b4d7e9ce7
   started 2026-12-26 04:43 UTC
   scan-sim-lane          pass  
   scan-sim-top           pass  
   scan-sim-fault         pass  
   fourstate              pass  
   fourstate-fault        pass  
   flat-timing            FAIL  
   check-targets-lane     pass  
   check-targets-top      pass  
   check-targets-fault    pass  
   clock-report-lane      pass  
   clock-report-top       pass  
   clock-report-fault     pass  
   ended 2026-12-26 05:05 UTC

3 Hand-off
==========

``make handoff handoff-check`` wrote the views of both levels from the
run's final databases in 692 s (2 threads), from main at commit 080b72c
with documents still being edited, which its manifest marks as dirty. It
ran in the working checkout with ``HANDOFF_SRC`` set to the run's build,
not in the fresh clone, which holds the run's commit and not the hand-off
scripts. Its manifest names each file with its size, sha256 and source;
the database lines are given below.

::

   gmu_lane  .../gmu_lane/results/asap7/gmu_lane/base/6_final.odb
             sha256 be2f98f555d21de27140b603dc3daf96283f64edc2b6025604cfba51e2bbf94b
   gmu       .../gmu/results/asap7/gmu/base/6_final.odb
             sha256 d4db5ea5272f432af02dd04560fbb0f184683474146bb5e2286f90bd2f681f98

Every LEF and Liberty view loaded in OpenROAD with pins matching its LEF
(221 pins for the partition, 717 for the top), and both GDS files loaded
in KLayout, the top's with four placements of ``gmu_lane``.

4 Misses that stand
===================

- Setup at SS at the top, -24.2 ps in 3 endpoints, through a gate shared
  between the ingress and ``u_config`` in the east region
  (``runs/closure_gmu.rst``, sections 6 and 7).
- Static IR drop at the top, 2.75% on VDD and 2.07% on VSS against 2.0%
  (``runs/closure_gmu.rst``, section 3).
- The top's hand-off Liberty gives its clock tree paths as
  ``write_timing_model`` writes them, the minimum above the maximum for
  ``clk``. The integration notes give the arrivals to balance to instead.
