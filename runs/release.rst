..
   ===========================================================================
   release.rst : release 1.1 of Damietta-GMU, layout and sign-off runs
   ===========================================================================

=====================================
Release 1.1 of Damietta-GMU, layouts
=====================================

Release 1.1 mends four faults found at the ports (a commit held after the
collapse's refresh, ``COMMIT`` bit 0 hiding the ring's own commit, a
disarming commit that corrupts a word, and an input more than 511 chunks
ahead of the merge), times ``scan_en`` in the shift mode at both levels,
and carries the layout fixes that followed the release 1.0.1 attempt: nets
near the slew limit split on extracted wires, the offer register's input
gates in the ingress strip, and the re-route stage's path search at 50 ps.

Both levels were laid out twice with all of it. The first layout (lane-15,
top-27 in ``runs/runs.csv``, commit 8300bd2) missed the partition's share
of the static IR drop on VDD, and the machine stopped while its top was in
the trim stage (section 5). The second layout (lane-17, top-28, commit
39d7f6e) differs from it only by the partition's M5 straps, every 2.7 um
in place of 5.4 um. The partition of the second layout is signed off (section 2). Its top was built through the trim stage and has no sign-off run yet (section 3).

1 How the second layout was made
================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` was
started at 18:44 UTC on 2026-12-27 in a fresh clone of commit 39d7f6e,
with an empty HOME and an empty build folder, its processes held to eight
of the machine's fifteen cores. It built the partition and its views
(18:44 to 20:33) and the top through the trim stage (20:33 to
00:45 UTC on 2026-12-28). The make was then stopped by a script that waited for the
trim stage's database, before its own sign-off steps, because those run
one after another and would have taken about 70 minutes more. The same
steps are to run on the run's build folder side by side; the partition's
has run:

- the partition, ``signoff run signoff/gmu_lane.toml -j 6 --record``, in a
  checkout of commit 39d7f6e, from 21:08 UTC, while the top was being
  routed. It renewed the partition's rows in ``runs/signoff.csv``
  (commit 9470f4d). Its report is to be placed where the top's run reads
  it;
- the top, ``signoff run signoff/gmu.toml --record``, in the run's
  clone: not run in this session;
- the project's checks, ``make signoff`` with ``SIGNOFF_STEPS`` set to
  them alone, in a checkout of commit 39d7f6e: not run in this session.

An earlier sign-off run of the partition without ``--record`` (20:36 to
21:07 UTC, 6 jobs) gave the same verdict and figures. Nothing in the run's
clone was changed while it ran, and no other process wrote to its build
folder.

2 Partition
===========

The partition's verdicts and figures, against release 1.0's (lane-12) and
the first layout's (lane-15):

==========================  ===================  ===================  ===================
Figure                      lane-12 (1.0)        lane-15              lane-17
==========================  ===================  ===================  ===================
verdict                     SIGNOFF PASS,        SIGNOFF OPEN, 28     **SIGNOFF PASS**,
                            28 checks            passed, open: ir     28 checks
setup, func, SS             +27.3 ps             +15.3 ps             +12.6 ps
hold, func, FF              +2.9 ps              +1.9 ps              +0.17 ps
setup, shift, SS            +6.57 ns             +6.47 ns             +6.45 ns
worst slew                  under 320 ps         288 ps               303.7 ps
static IR drop, VDD         0.683%               0.716%               0.382%
static IR drop, VSS         0.642%               0.661%               0.332%
power, workload             69.05 mW             68.97 mW             69.13 mW
synthesis cells             50,844               51,069               51,069
timed endpoints             33,164               40,889               40,889
mutants caught              26/30, 17/20         26/30, 17/20         26/30, 17/20
==========================  ===================  ===================  ===================

The worst drop on VDD is now 2.67 mV, at ``clkbuf_leaf_0_clk``
(107.3, 59.94), and on VSS 2.33 mV. Line and branch coverage are 100% and
97.2%. The hold slack at FF, 0.17 ps, is on a scan input
(``g_tree[7].g_node.u_fifo.head_data[35]`` to ``slot_q[0][48]``, pin SI),
which func mode times because the scan multiplexer is in every path; it is
the smallest margin of the release (section 6).

3 Top
=====

The top of the second layout (top-28) read -12.8 ps of setup on data paths after placement (the place report's data WNS, against -1.4 ps in top-27), -3.7 ps after global routing with its repairs and no overflow, and was routed with no violation left from 21:24 to 22:51 UTC. The re-route stage read -38.7 ps of setup, +4.2 ps of hold and slews up to 348.3 ps on the extracted wires before its repairs; it split one net by place (102 loads) and reached +8.8 ps and +8.0 ps on its own timing before its route, which took 1 h 19 min and ended with no violation. On the re-routed top the trim stage read -0.6 ps of setup and +4.7 ps of hold, swapped 120 gates to SLVT and read +18.7 ps and +4.7 ps after. The trim stage's database was written at 00:45 UTC on 2026-12-28, and the top has no sign-off run yet: the make was stopped as its first sign-off step began, and the separate ones (section 1) were not run in this session.

4 Function
==========

The twelve testbench runs, coverage and mutants passed at both levels on
the release's RTL and testbench (``runs/function.rst``, section 11, for
the four new tests and their failures before the mends). At the top, 28 of
30 mutants were caught over all modules and 18 of 20 in control logic; the
partition's run caught 26 of 30 and 17 of 20. ``.ci/run`` passed in
2,424 s on a fresh clone of commit 39d7f6e with an empty HOME, held to
seven cores beside the layout run.

5 First layout (lane-15, top-27)
================================

The first layout was built from commit 8300bd2: the partition at 8 threads
from 13:14 to 14:44 UTC on 2026-12-27, the top from 14:50, beside test
builds of the partition's grid and of the fence rule. The partition's
sign-off gave SIGNOFF OPEN: 28 checks passed, and its static IR drop on
VDD was 0.716% against its share of 0.7%.

The drop peaked at the clock leaf buffer ``clkbuf_leaf_1_clk``
(305.26, 59.94), on the second rail from the partition's north edge. The
M5 straps that fed the rails stood every 5.4 um for each supply, at
x = 302.89 and 308.29 um there, so the buffer sat 2.4 um from the nearest
one. Read from the run's voltage map, the rail under the strap was at
698.07 mV and the buffer's pin at 694.99 mV, so 3.1 mV of the 5.0 mV drop
was along the rail and 1.9 mV between the M6 pins and the rail. A
metal-only repair, a bridge on M4 along that rail between the two straps,
was left, since it would cross clock and signal wires on M3 and M4 there
(``clknet_leaf_1_clk`` runs on M4 at y = 59.95 to 59.98 um).

A test build of the partition with M5 straps every 2.7 um (lane-16, 6
threads, synthesis through global routing) had no overflow, and the straps
cost M5 and M3 little:

=====  ==========================  ==========================
Layer  lane-15, resource and use   lane-16, resource and use
=====  ==========================  ==========================
M3     642,603, 25.2%              613,277, 25.9%
M4     497,446, 19.5%              485,278, 19.6%
M5     533,841, 5.6%               494,744, 6.6%
M6     395,920, 21.1%              395,920, 21.9%
=====  ==========================  ==========================

The top of the first layout read -1.4 ps of setup after placement and
+6.4 ps after global routing with its repairs. Its main detailed route
took 1 h 17 min with no violation left. The re-route stage read -48.8 ps
of setup, -14.3 ps of hold and one slew of 349.6 ps on the extracted
wires before its repairs; it split two nets by place (26 and 124 loads),
changed 274 cells and reached +9.5 ps and +8.0 ps on its own timing
before its route, which ended with no violation. The machine stopped
while the trim stage wrote its final report, so the top of the first
layout has no sign-off run.

6 Misses and weaknesses that stand
==================================

- The top of release 1.1 has no sign-off run yet.
