..
   ===========================================================================
   repeatability.rst : repeatable builds of the top gmu
   ===========================================================================

=========================================
Repeatable builds of the top ``gmu``
=========================================

The top was not repeatable from build to build. Runs top-21, top-22 and
top-23 were built from the same inputs at 8 threads, and their detailed
placements ended 0.3 to 0.4 um of HPWL apart, so every later stage
differed. The partition repeated byte for byte in all its builds. The
cause is the tool's ``optimize_mirroring``, and the flow of the top now
mirrors cells by a step of its own whose order is fixed.

1 Method
========

Two fresh clones of commit 8e542d6 (release 1.0's design) built the top
through placement side by side, ``make place-top NUM_CORES=8``, each with an
empty HOME and its own build folder, from a copy of the release run's
partition. ``make compare-builds`` (``scripts/compare_builds.sh``) compares
each saved stage of the two builds in order. A database that differs byte
for byte is written out as sorted text by ``scripts/stage_dump.tcl``
(instances with master, location, orientation and status, nets with their
pins, port shapes), so the comparison is by content, never by date.

2 First stage that differs
==========================

The comparison of the two builds is given below.

==============================  ==========================================
Stage                           Builds A and B
==============================  ==========================================
synthesis netlist               same byte for byte
floorplan, 2_1 to 2_4           same byte for byte
global placement, 3_1 to 3_3    same byte for byte
repair after placement, 3_4     same byte for byte
detailed placement, 3_5         **differs**: one cell's orientation
==============================  ==========================================

The difference, from ``make compare-builds``::

    DIFFERS  3_5_place_dp.odb: 1 of 94685 lines, first:
    < inst u_histogram.count_q\[0\]\[321\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 420552 83700 R180 PLACED
    > inst u_histogram.count_q\[0\]\[321\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 420552 83700 MX PLACED

Both builds also differ in one line from release 1.0's own stage (top-22).
The detailed placement stage was then run twice more from build A's
repair stage, each with a database written after every step: the stock
legalization, improvement and mirroring, scan stitching, repair, the
second legalization and the second mirroring. Every step gave equal
databases up to the second ``optimize_mirroring``, whose output differed in
two cells' orientation from identical input (``_73867_`` and
``u_ingress.g_lane[2].skid_q[0][28]``).

3 Cause
=======

The tool is OpenROAD's detailed placer, command ``optimize_mirroring``, in
the detailed placement stage. It collects its nets from a map keyed by each
net's database pointer, sorts them by HPWL with an unstable sort and then flips, greedily,
each cell with a pin on a net's bounding box where that does not lengthen
its nets. Nets of equal HPWL, and so the order of the flips, follow the
pointers, which change with the address layout of each process. The top
mirrors about 17,600 cells in its second call, so a tie that decides a
flip is met in most builds. The partition mirrors about 20,900 and has
repeated byte for byte in four builds, so its ties have not decided a flip
so far. The project's flow scripts were searched for the same kind of
fault (sorts, dictionary and array iteration, loops over the database,
seeds). Each such loop walks the database in its stored order or sorts by
location or name, and no script sets a seed.

4 How the flow lives with it
============================

Both calls of the top's detailed placement now run ``mirror_cells``
(``flow/common/mirror.tcl``). It takes the same greedy steps, with nets
ordered by HPWL and then by name, and candidates in that order. The stock
step's call is taken over by ``flow/gmu/detail_place.tcl``, which the flow
sources ahead of detailed placement. Run on build A's database before the
second mirroring, twice, it gave equal databases in 4 s, mirrored 17,599
of 42,336 candidates (the tool: 17,599) and shortened the wires by
4,273.9 um (the tool: 4,273.2 um). Its result differs from the tool's in
three cells. The partition keeps the tool's command, and its databases are
compared at every release build.

5 Builds with the fixed order
=============================

With ``mirror_cells`` in place, builds of one design were compared by
``make compare-builds``, each from a fresh clone at 8 threads.

======================================  ========================================  ==========================
Builds                                  Stages compared                           Result
======================================  ========================================  ==========================
two clones of 456b9dd, side by side     synthesis to detailed placement (12)      all equal byte for byte
456b9dd and the release attempt         synthesis to CTS (13)                     all equal byte for byte
release attempt and second build        synthesis to the trim stage (19)          all equal byte for byte
======================================  ========================================  ==========================

The second build is from another fresh clone of 5c4ab15. Commits 456b9dd and 5c4ab15 differ in documents and make's help text only.

The second build started once the attempt's re-route stage had ended, so
that no two detailed routes of the top ran at once (each takes about 23 GB),
and ran from 01:47 to 04:11 UTC with ``make trim-top NUM_CORES=8``, over a
copy of the attempt's partition. Its last line from ``make compare-builds``
was ``compare-builds: 19 stages of gmu agree``, so no ``slack`` run of its
own was needed. The partition's final database has been equal byte for byte in every
build from lane-9 to lane-14 (sha256 be2f98f5...).

