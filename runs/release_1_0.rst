..
   ===========================================================================
   release_1_0.rst : release 1.0 of Damietta-GMU
   ===========================================================================

===========================
Release 1.0 of Damietta-GMU
===========================

Release 1.0 is cut from the databases of one ``make signoff`` run in a
fresh clone of commit fe1a323, with an empty HOME, an empty build folder
and 8 threads (``make signoff NUM_CORES=8``). Nothing in that checkout was
stopped, held, changed or recorded while the run went on. The run is
lane-12 and top-22 in ``runs/runs.csv``. Both levels are signed off, also
with ``signoff run --release``, and every project check passes. The limits
are those of the Damietta-GMU design specification, section 10, in which
each macro's power counts once and the IR shares are 0.7% in a partition
and 2.3% at the top.

1 Verdicts
==========

The verdicts of the run and of the release bars are given below. The
release bars ran on the run's databases from a second checkout of the same
commit, with the locked limits in place, so that their ``lock`` item was
compared. In the run's own checkout that item is not applicable.

==================================  ==========================================
Check                               Verdict
==================================  ==========================================
``make signoff``, gmu_lane          SIGNOFF PASS, 28 checks passed
``make signoff``, gmu               SIGNOFF PASS, 29 checks passed
``--release``, gmu_lane             SIGNOFF PASS, 29 checks passed, 1,201 s
``--release``, gmu                  SIGNOFF PASS, 30 checks passed, 2,554 s
every project check of the run      pass (summary below)
``make handoff``                    pass, 644 s
``make handoff-check``              pass, 6 s, every view read back
``make handoff-fault``              pass, 22 s, all six faults reported
==================================  ==========================================

2 Summary of the sign-off run
=============================

The summary of ``make signoff`` (``build/signoff/summary.txt``) is given
below. The build of both levels ran from 12:32 to 15:16 UTC, ahead of the
first line of the summary.

::

   commit fe1a3232ed4d228d52576a28872f2873acfc7047
   started 2026-12-26 15:16 UTC
   signoff-lane           pass  SIGNOFF PASS gmu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-top            pass  SIGNOFF PASS gmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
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
   ended 2026-12-26 16:22 UTC

3 Figures
=========

The main figures of both levels are given below, from sign-off's reports
of the run.

===========================  ====================  ====================  ==========================
Figure                       ``gmu_lane``          ``gmu``               Target
===========================  ====================  ====================  ==========================
setup slack, func, SS        +27.3 ps              +18.2 ps              >= 0 at 952 ps
hold slack, all corners      +2.9 ps (FF)          +6.6 ps (FF)          >= 0
static IR drop, VDD          0.683%                2.151%                0.7% partition, 2.3% top
static IR drop, VSS          0.642%                1.623%
power, workload              69.05 mW              308.8 mW, the four
                                                   partitions included
synthesis cells              50,844                42,322                54,000, 84,000
placed cells                 54,186                47,289
die area                     24,429 um2            129,813 um2           24,430 and 141,210 um2
wire length                  330,972 um            381,556 um
coverage, lines, branches    100%, 97.2%           99.8%, 97.9%          90%
mutants, all, control        86.7%, 85%            93.3%, 90%            85%, 70%
DRC, LVS                     pass, pass            pass, pass
===========================  ====================  ====================  ==========================

Flat timing of both routed netlists (``make flat-timing``) reads setup
+9.4 ps at SS and hold +2.9 ps at FF, with +39.0 ps at SS and +13.0 ps at
FF of hold on the partition boundary.

4 Hand-off
==========

``make handoff``, ``make handoff-check`` and ``make handoff-fault`` ran in
the run's own checkout after ``make signoff`` had ended, with the same
empty HOME. The manifest names commit fe1a323 and lists each of its 28
files with its size, sha256 and source. Its database lines are given below.

::

   gmu_lane  .../gmu_lane/results/asap7/gmu_lane/base/6_final.odb
             sha256 be2f98f555d21de27140b603dc3daf96283f64edc2b6025604cfba51e2bbf94b
   gmu       .../gmu/results/asap7/gmu/base/6_final.odb
             sha256 0e19bf41dadd7f5086e1a213378913d396d44815571fffa707b184973d9e9848

``make handoff-check`` read every LEF and Liberty view into OpenROAD with
pins matching its LEF, read the clock tree paths of each of the top's
Liberty views, and read both GDS files into KLayout, the top's with four
placements of ``gmu_lane``. The clock tree paths that it read are given
below, in ps. Each minimum is now at or below its maximum.

::

   ok    gmu_slow.lib: clk clock tree paths 309.2 to 484.4 ps (rise), 334.0 to 543.6 ps (fall)
   ok    gmu_slow.lib: ring_clk clock tree paths 91.7 to 102.7 ps (rise), 101.1 to 111.3 ps (fall)
   ok    gmu_typical.lib: clk clock tree paths 250.0 to 368.8 ps (rise), 267.6 to 395.8 ps (fall)
   ok    gmu_typical.lib: ring_clk clock tree paths 68.8 to 76.7 ps (rise), 72.4 to 79.9 ps (fall)
   ok    gmu_fast.lib: clk clock tree paths 217.5 to 311.0 ps (rise), 231.0 to 334.3 ps (fall)
   ok    gmu_fast.lib: ring_clk clock tree paths 55.6 to 61.7 ps (rise), 56.7 to 63.0 ps (fall)

``make handoff-fault`` reported each of its six damaged copies, the new
one being the top's slow view with the minimum and maximum clock tree
paths swapped.

After the run had ended, the recorded figures (``runs/signoff.csv``) were
renewed from the run's databases in the second checkout, with ``signoff
run --record --only size,placement,routing,slack,constrained,exceptions``
and ``--only power,levels`` on the top. The partition's figures did not
change. The top's setup, hold, cell area, wire length and power moved to
this run's.

5 Times
=======

The parts of the run and of the release steps are timed below, on the
15-core machine. The partition's release bar ran beside the top's build at
4 threads, and the top's beside the top's sign-off step at 6 threads.
``make handoff`` ran at its own 2 threads, beside a run of the landing
checks in another checkout.

===========================================  ==================  ===========
Part                                         UTC                 Time
===========================================  ==================  ===========
partition, synthesis to views                12:32 to 13:20      48 min
top, synthesis to routed database            13:20 to 14:23      63 min
re-route stage (``eco-top``)                 14:23 to 15:11      48 min
trim stage                                   15:11 to 15:16      5 min
sign-off steps and project checks            15:16 to 16:22      66 min
``make signoff`` in all                      12:32 to 16:22      3 h 50 min
``--release``, gmu_lane                      13:24 to 13:44      1,201 s
``--release``, gmu                           15:28 to 16:11      2,554 s
``make handoff``                             16:26 to 16:37      644 s
``make handoff-check``                       16:37               6 s
===========================================  ==================  ===========

6 Differences from the earlier run
==================================

The partition's database is byte for byte that of runs lane-9 to lane-11.
The top's floorplan is that of run top-21, but its detailed placement
ended 0.4 um of HPWL apart (320,093.6 um against 320,094.0 um), with the
same inputs and thread count, so every later stage of the top differs
slightly. Global routing read +5.2 ps of setup against +5.8 ps, the
re-route stage started from -29.3 ps against -20.3 ps on the extracted
wires, and the trim stage swapped 50 gates against 51. Sign-off reads
+18.2 ps of setup against +11.5 ps and +6.6 ps of hold against +6.2 ps.

7 Misses and weaknesses that stand
==================================

- The partition's IR drop on VDD is 0.683% against its share of 0.7%, a
  margin of 0.017%. The worst node is a clock buffer of the partition.
- The top's placement is not exactly repeatable from run to run
  (section 6), so a rebuild gives a database that must be signed off again.
  It is not known which step of detailed placement differs.
- Mutants that survive at both levels are argued unobservable in
  ``runs/function.rst``, section 9. The open points of the testbench are
  listed in sections 9 and 10 of that record. The race sweep reaches the
  both-made outcome only, and ``pipeline_word`` cannot tell which word in
  the pipeline must be hit.
- Lines 152 and 153 of the core configuration unit stay uncovered, since a
  ring reset drops both of the conditions that they test in one cycle.
- The macros have typical views only, so every path through them is an
  estimate at the slow and fast corners.

8 Rebuild of release 1.0
========================

Release 1.0 was built once more with ``make signoff NUM_CORES=8`` in a
fresh clone of commit 8e542d6, which differs from fe1a323 in records only,
with HOME and the build folder empty. The run went from 17:08 to 21:59 UTC
on 2026-12-26 (4 h 51 min) and is lane-13 and top-23 in ``runs/runs.csv``.
Its databases are not kept in the repository; the figures below are those
of its reports.

- The partition gave SIGNOFF PASS with 28 checks, and its final database
  equals release 1.0's byte for byte (sha256 be2f98f5...).
- The top gave **SIGNOFF FAIL** on ``slack`` and ``record``. Setup at SS in
  the functional mode read -10.5 ps, with 4 of 14,630 endpoints missing and
  a TNS of -17.3 ps. ``flat-timing`` failed on the same paths; every other
  project check passed.
- Detailed placement ended at 320,093.9 um of HPWL, against 320,093.6 um in
  top-22 and 320,094.0 um in top-21. The re-route stage's repairs read
  +8.3 ps before the top was routed again; the trim stage then read
  -58.3 ps on the routed wires, swapped 121 gates (top-22: 50) and ended at
  -10.5 ps.

Every failing endpoint is an ingress register with a synchronous reset
from ``core_rst_n_q``: ``rx_chunk_q[50]``, ``[70]`` and ``[40]``, and
``ended_q[20]`` and ``[21]``. That one register drove every synchronous
reset of the top and the ``rst_n`` pins of all four partitions. Placement
put it in the east region, under the reset pin, so its net crossed the die
to the west strip through a string of large repeaters::

    0.4501 ^ core_rst_n_q$_DFF_P_/CLK
    0.6228 v place6099/Y (BUFx5_ASAP7_75t_SL)     fanout 39
    0.7155 v wire7093/Y (BUFx16f_ASAP7_75t_SL)
    0.8297 v wire7092/Y (BUFx16f_ASAP7_75t_SL)
    0.9335 v wire7091/Y (BUFx16f_ASAP7_75t_SL)
    1.0100 v wire7090/Y (BUFx24_ASAP7_75t_SL)
    1.1846 v wire7089/Y (BUFx24_ASAP7_75t_SL)
    1.3276 v u_ingress.rx_chunk_q[50]$_SDFFE_PN0P_/D
    1.3226   capture clock with uncertainty (west region)
   -0.0105  slack (VIOLATED)

Release 1.0 stands as signed off on its own databases (lane-12, top-22).
A rebuild of its commit is not signed off: the top's slack depended on
where placement happened to put the one reset register, and the small
difference of detailed placement between builds (section 6) moved it.

