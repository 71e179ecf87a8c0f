..
   ===========================================================================
   release.rst : release 1.1 of Damietta-GMU, layout and sign-off runs
   ===========================================================================

=====================================
Release 1.1 of Damietta-GMU, layouts
=====================================

Release 1.1 mends six faults found at the ports (a commit held after the
collapse's refresh, ``COMMIT`` bit 0 hiding the ring's own commit, a
disarming commit that corrupts a word, an input more than 511 chunks
ahead of the merge, peers that release each other in turn past the chunk
window, and a commit held back by a stream of one-flit chunks), times ``scan_en`` in the shift mode at both levels,
and carries the layout fixes that followed the release 1.0.1 attempt: nets
near the slew limit split on extracted wires, the offer register's input
gates in the ingress strip, and the re-route stage's path search at 50 ps.

Both levels were laid out twice with all of it but the last two mends, and
a third time from the current RTL. The first layout (lane-15,
top-27 in ``runs/runs.csv``, commit 8300bd2) missed the partition's share
of the static IR drop on VDD, and the machine stopped while its top was in
the trim stage (section 5). The second layout (lane-17, top-28, commit
39d7f6e) differs from it only by the partition's M5 straps, every 2.7 um
in place of 5.4 um. Its partition is signed off (section 2). Sign-off of
its top after the trim stage found one slew over the limit and two reset
crossings unlisted in shift mode; a fix stage after the trim stage and a
second crossing mode (commits 51b7ddd to f12988c) followed. The top's
sign-off on the fix stage's database failed on slews at FF on another net,
which the fix stage's route of the whole top had moved over the limit
(section 3). The last two mends came after that layout, and the RTL
patch stage that tried to bring them into top-28's routed database
overflowed global routing or did not converge in each of its tries
(section 3.4). Both levels were then built again from the current RTL in
an empty build folder: the partition repeated lane-17, and the top,
top-29, was laid out from ``rtl/``. After a second fix stage run that
added five hold buffers, its sign-off gave SIGNOFF PASS (section 3.5), so
release 1.1 is signed off at both levels on the current RTL. Both levels
were built once more after the testbench gained its W1C checks, repeated
every figure, and passed sign-off again (section 3.6). The release
bars (``--release``) were not run.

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

The top of the second layout (top-28) read -12.8 ps of setup on data
paths after placement (the place report's data WNS, against -1.4 ps in
top-27), -3.7 ps after global routing with its repairs and no overflow,
and was routed with no violation left from 21:24 to 22:51 UTC. The
re-route stage read -38.7 ps of setup, +4.2 ps of hold and slews up to
348.3 ps on the extracted wires before its repairs; it split one net by
place (102 loads) and reached +8.8 ps and +8.0 ps on its own timing before
its route, which took 1 h 19 min and ended with no violation. On the
re-routed top the trim stage read -0.6 ps of setup and +4.7 ps of hold,
swapped 120 gates to SLVT and read +18.7 ps and +4.7 ps after.

3.1 Sign-off of the trim stage's database
-----------------------------------------

Sign-off gave SIGNOFF FAIL with 27 checks passed. Setup at SS was
+18.7 ps, hold +4.67 ps, DRC and LVS passed, and the static IR drop was
within the top's share. Two checks failed:

- electrical: one pin over the 320 ps slew limit, ``wire7150/A`` at
  336.6 ps at SS and 320.9 ps at TT. Its net runs from the inverter
  ``_56499_`` in the ingress strip (9.6, 83.3 um) up M3 and then 98 um
  along M2 in the 4.3 um channel between partitions 1 and 2 to the first
  repeater of a chain towards the east region (112.0, 130.5 um). The trim
  stage had swapped the inverter to SLVT, its own report read the same
  336.58 ps, and a stronger inverter would have reached 307 ps at best
  (INVx13, read on sign-off's parasitics);
- crossings: ``rst_n`` and ``ring_rst_n`` into the first stages of their
  synchronizers were unlisted in shift mode. Shift mode now leaves
  ``scan_en`` free, so the pins reach those stages there too, and the
  entry that listed them for func mode alone now names both modes.

The project's checks passed on that database but for flat timing, which
read -7.0 ps of setup at SS from ``out_ready`` to
``u_egress.out_flit_q[176]`` (sign-off: +20.4 ps). With both levels flat,
the partitions' registers, whose clock arrives later, were counted into
the mean arrival from which the SDC counts its port budgets, and moved
their reference 28.6 ps later. The top's own layout, which sign-off and
the flow time, holds the partitions as blocks. Flat timing now leaves the
partitions' registers out of that mean and prints the reference that it
takes (commit 5fd9fec); on the same database it then read +12.6 ps of
setup and +12.4 ps of hold at SS in func mode.

3.2 Fix stage
-------------

The fix stage (``flow/gmu/fix.tcl``, ``flow/gmu/fix_apply.tcl``) reads the
trim stage's database on extracted wires, as the finishing report does,
and gives each pin that is left within 5% of the slew limit at either
corner a BUFx12f repeater on its net's route, at the point of the route
that is as far from the driver as from the pin, and takes the pin onto
it. Only the new buffer is legalized, and the stage stops if any other
cell moves or the place is more than a quarter of the route off its
middle. It took three tries:

- the first (commit dd85e77) kept 2 um clear of the partitions, which left
  no free point in the channel, and put the repeater beside the driver,
  which would only have driven the wire harder. It was stopped in
  detailed routing, and the stage now keeps no halo and checks the place;
- the second (commit 51b7ddd) put it at (37.1, 130.7) um in the channel
  and routed only the changed nets on the routed top. The detailed router
  left 79 and then 30 violations after its first two passes and stopped
  on DRT-1231 at ``g_lane[2].u_writer.low_q[4]/SE``, a scan enable pin on
  a net that had kept its wires, as the re-route stage's first version
  had;
- the third (commit f12988c) placed it at the same point and routed the
  whole top again, as the re-route stage does. Detailed routing took
  1 h 31 min at 8 threads (11,659 violations after the first pass, 1,183
  after the second, none after the last) and the wire length came to
  363,780 um, against 363,703 um in the re-route stage.

3.3 Sign-off of the fix stage's database
----------------------------------------

``signoff run signoff/gmu.toml -j 11 --record`` ran in the fix stage's
clone of commit f12988c from 05:22 UTC, beside the project's checks
(all of which passed): SIGNOFF FAIL, 28
checks passed and one failed, electrical. Setup at SS was +14.4 ps
(``u_ingress.apply_chunk[1]`` to ``u_ingress.peer_on_q[2]``), hold +4.24 ps
at FF (a scan input, ``u_histogram.count_q[1][586]`` to
``count_q[0][498]``, pin SI), DRC and LVS passed, the static IR drop was
2.154% on VDD and 1.620% on VSS, and the power on the workload 309.1 mW.
The slews at SS and TT stayed within the limit (317.3 ps at
``place6313/A`` and 314.3 ps at ``_62276_/B``), but 17 pins read over it
at FF, up to 329.8 ps. The run renewed the top's rows in
``runs/signoff.csv``, which are therefore the figures of a failing run.

The repeater cured ``wire7150/A``, and the reset crossings are listed in
both modes. The full route, however, left ``net6041`` over the slew limit
at FF on 17 of its pins, up to 329.8 ps: the net of ``place6046``, a
BUFx10 in the east region (435, 222 um) driving 94 gate inputs with
15.7 fF of wire and 46.6 to 84.6 fF of pins. The fix stage read the
trim stage's database only, where this net was not within 5% of the
limit, and no stage reads slews again after its route. An SLVT driver
reads 327.0 ps on sign-off's FF parasitics, so no swap cures it. The
re-route stage's rule, a buffer taking the farther half of a net of 16
loads or more, is the likely cure; it was not tried, since another route
of the top and another sign-off did not fit in the session. That rule in
the fix stage, and a slew check of its routed result, are the next step
(section 6).


3.4 RTL patch stage
-------------------

The chunk window (commit c0bf012) and the commit landing (commit d27c8ac)
of the ingress were mended after top-28 was routed. Up to commit 6557df7
the top's layout chain kept the ingress of commit 1a39b5c, and the RTL
patch stage (``make rtl-eco-top``) was to bring the mends into the fix
stage's routed top; its scripts are now in ``flow/gmu/retired/``.
``rtl_cone.tcl`` read the netlist of the current RTL
(``make synth-rtl-top`` at that commit, which sign-off then read)
and wrote the fan-in cones of the 168 ingress registers whose next state
reads the window hold, a take or a re-enable: 2,132 gates over 239 source
nets. ``rtl_eco.tcl`` copied them onto the routed top's registers,
macro pins and ports, moved each register's D pin onto its new cone and
removed the 2,123 gates of the old cones that then drive nothing. The fix
stage's rule, run on the fix stage's routed top first, planned three
repeaters, one of them a BUFx12f taking 27 loads of ``net6041``, the net
whose slews failed the fix stage's sign-off. The fix stage's apply script
then added them and routed the whole top again at 11 threads.

Each try ran the patch (about 11 min) and the global route (about 15 min)
at 11 threads, on cores of their own:

====  ========  ============================================  ==============================
Try   Commit    Patch, on estimated wires                     Global route
====  ========  ============================================  ==============================
1     400b6a8   cones unsized and unbuffered: setup -889.9    stopped before it
                ps at ``peer_on_q[7]``, slews up to 887 ps
2     837395b   sized and buffered with the rest held         11 gcells over, nets to 196
                dont-touch, repaired again after              gates left in the channels
                legalization: setup +13.7 ps, hold +6.9 ps    between partitions
3     29b2491   gates moved onto the strip's east edge, a     50 gcells over, beside the
                last sizing pass: +13.7 ps, +6.9 ps           partitions' pins (x = 15 to
                                                              20 um, y = 116 to 148 um)
4     e99eac6   gates moved onto the strip's middle line:     18 gcells over, on that line
                +13.7 ps, +6.9 ps                             and over partition 2's edge
5     8a33868   gates spread over eight columns of the        97 gcells over, in the strip
                strip: +12.0 ps, +6.9 ps                      at y = 117 to 144 um
6     9228ec0   each gate at the mean place of its            stopped after 78 min (14 min
                registers' old cones: +13.7 ps, +6.9 ps       in the others), when it began
                                                              to drop the clock nets'
                                                              non-default rules (GRT-0273)
====  ========  ============================================  ==============================

The copied gates come from synthesis unsized and unbuffered, so the
first try was stopped before its route. Held dont-touch, the routed cells
first stopped the repairs: a buffer before a held load (RSZ-3006) and a
pin swap beside a held net (ODB-0372). The cells on the new gates' nets
are therefore free to the repairs, pin swaps and gate cloning are left
out, and legalization, which moved the new gates by up to 25 um and cost
up to 50 ps, is followed by a second round of repairs. In every try from
the second the patched D pins read at least +23 ps of setup on estimated
wires, the top's worst hold was +6.9 ps, and no slew or capacitance
violator was left.

Each gate starts at the mean of the placed pins on its nets. In the second
try 196 of them stood east of the ingress strip, most in the 4.3 um
channels between partitions, and the three nets that reached them from
the strip overflowed where the channel meets the partitions' edge. In
the strip the copied cones route worse than the placer's own result,
since they are placed at the mean of their pins and legalized in the
gaps of a placed strip; the overflow then fell on the strip beside the
partitions' pins and on nets of the strip that detour over partition 2's
edge (``_04447_``, four pins all in the strip). Spread over the strip's
width, the gates crowded the strip's own rows at the height of the
per-peer logic, and the overflow grew to 97 gcells. Started where the
placer had put the old cones, whose room the removal frees, they did not
converge either. Moving the gates by rule only shifted the overflow, and
the top was laid out again from the current RTL instead (section 3.5).


3.5 Top of the current RTL (top-29)
-----------------------------------

With no build folder left from the earlier session, both levels were
built again in an empty build folder from commit 0a950dc, which lays the
top out from ``rtl/`` (the RTL patch stage retired to
``flow/gmu/retired/``, run at commit 6557df7) and routes only the fix
stage's changed nets:

- the partition, ``make abstract-lane NUM_CORES=8``, from 14:31 to
  15:29 UTC on 2026-12-29. It repeated lane-17: its sign-off
  (``signoff run signoff/gmu_lane.toml -j 3 --record``, from 15:29 UTC)
  gave SIGNOFF PASS with 28 checks and wrote the same figures to
  ``runs/signoff.csv``, and its layout picture is the same file, byte
  for byte;
- the top, ``make fix-top NUM_CORES=12``, from 15:29 UTC, beside the
  partition's sign-off.

Its stages, against top-28's (``runs/runs.csv``, run top-29):

==========================  ===================  ===================
Figure                      top-28               top-29
==========================  ===================  ===================
RTL                         commit 39d7f6e,      current (0a950dc)
                            ingress of 1a39b5c
synthesis cells             42,220               42,375
place, data WNS             -12.8 ps             0.0 ps
global route, setup, hold   -3.7 ps, --          +5.5 ps, +8.0 ps, no
                                                 overflow
re-route, before repairs    -38.7 ps, +4.2 ps,   -52.6 ps, +5.0 ps,
                            slews to 348.3 ps    slews to 346.8 ps
nets split by place         one (102 loads)      two (87 and 43 loads)
trim stage, before / after  -0.6 / +18.7 ps      +4.8 / +21.3 ps setup,
                                                 hold +1.9 ps
fix stage                   one repeater, whole  see below; only the
                            top routed again     changed nets routed
wire length at sign-off     363,781 um           373,360 um
==========================  ===================  ===================

The detailed route took 29 min at 12 threads (15:53 to 16:23 UTC), the
re-route stage's route about 12 min, and the top reached its fix stage
at 17:14 UTC.

The fix stage's first run (commit 0a950dc) planned one repeater,
``eco_fix_1``, a BUFx12f on ``net7542``, for ``_56910_/A`` at 308.8 ps,
and routed only the two changed nets on the routed top at 12 threads:
no DRT-1231, no violation left, 17:14 to 17:39 UTC. Its closing log line
then stopped the stage on a quoting error after the database had been
written; the line was mended (commit 0de10c3), and the stage's finishing
report and GDS were run by hand with the Makefile's own targets on the
written database. Sign-off of that database (``signoff run
signoff/gmu.toml -j 11 --record``, commit 0de10c3, 17:49 to 18:22 UTC)
gave SIGNOFF FAIL with 28 checks passed: slack failed on hold from
``scan_in[4]`` to ``u_lane0/scan_in[4]``, -2.0 ps at SS and -0.06 ps at
TT in both modes, the path from a port's input buffer into the
partition's scan input, which the partition's slow view checks with
225 ps of hold. The flow's own timing read +2.0 ps on it at the slow
corner, and the four paths from ``scan_in[0]`` to ``scan_in[3]`` read
+4.5 to +7.6 ps at sign-off. Slews passed at every corner (worst
285.8 ps at FF and 275.0 ps at SS), setup read +24.1 ps, and the static
IR drop 2.155% on VDD and 1.623% on VSS. The project's checks all passed
on it (``make signoff NUM_CORES=4`` with ``SIGNOFF_STEPS`` set to them,
17:49 to 18:14 UTC).

The fix stage now also puts a BUFx2 in front of each pin with under
12 ps of hold at the slow corner on extracted wires, beside its driver,
where the pin's setup slack is over 100 ps (commit 9a2ece2). Run again
by ``make fix-top NUM_CORES=12`` from the trim stage's database, it
planned the same repeater and five hold buffers, ``eco_hold_1`` to
``eco_hold_5``, in front of ``u_lane0/scan_in[0]`` to ``scan_in[4]``
(+1.9 to +11.5 ps at the slow corner on the flow's timing), legalized
them within 0.4 um with no other cell moved, and routed the 12 changed
nets only: 22 violations after the first pass and none at the end,
18:22 to 18:45 UTC.

Sign-off of that database (``signoff run signoff/gmu.toml -j 11
--record``, commit 9a2ece2, 18:45 to 19:17 UTC) gave **SIGNOFF PASS**
with 29 checks: setup +24.1 ps at SS, hold +5.6 ps at FF, +9.7 ps at SS
and +8.4 ps at TT (now on ``scan_in[15]`` into ``u_lane0``), shift setup
+7.02 ns, slews at most 285.8 ps (FF) and 275.0 ps (SS), static IR drop
2.155% on VDD and 1.623% on VSS, 308.96 mW on the workload, and 42,375
synthesis cells. The project's checks, ``make signoff NUM_CORES=4`` with
``SIGNOFF_STEPS`` set to them, passed on it beside that run (commit
d2bd02c, which differs by records only; section 7). So the top of the
current RTL, with all six mends of release 1.1, is signed off, and the
partition is signed off on the same RTL (lane-17). The sign-off steps
were run as these separate commands, not as one ``make signoff`` run.

3.6 Both levels again on the testbench with the W1C checks
----------------------------------------------------------

After commit 7340221 added the W1C checks to test=ring (section 4), both
levels were built once more in an empty build folder, since the earlier
one was gone. The layout inputs are those of commit 9a2ece2; the commits
after it change the testbench and records only.

- The partition, ``make abstract-lane NUM_CORES=8`` at commit 7340221,
  from 03:25 to 04:25 UTC on 2026-12-30. ``signoff run
  signoff/gmu_lane.toml -j 3 --record`` at commit 3a6c49c, from 04:25 to
  05:01 UTC: SIGNOFF PASS, 28 checks, with every figure that it writes to
  ``runs/signoff.csv`` equal to lane-17's.
- The top, ``make fix-top NUM_CORES=12`` at commit 3a6c49c, from 04:25
  to 06:39 UTC. Its log gave top-29's figures at every stage: 87 hold
  buffers after global routing, the two split nets (87 and 43 loads) and
  248 cells of the re-route stage, 4.8 ps to 21.3 ps of setup with 75 SLVT
  swaps in the trim stage, and the fix stage's plan of eco_fix_1 and
  eco_hold_1 to eco_hold_5 with 12 changed nets routed again.
  ``signoff run signoff/gmu.toml -j 11 --record``, from 06:52 to 07:27
  UTC: SIGNOFF PASS, 29 checks (16 of 16 bench items, 24 of 24 gate
  simulation items), with every figure equal to top-29's: setup +24.1 ps,
  hold +5.6 ps, power 308.96 mW, wire length 373,360 um.
- The project's own checks (``make signoff NUM_CORES=4`` with
  ``SIGNOFF_STEPS`` set to the twelve checks of section 7), side by side
  with the top's sign-off, from 06:52 to 07:22 UTC: all passed, flat
  timing setup +12.6 ps at SS and hold +0.2 ps at FF, as before.
- ``make pictures`` drew both pictures byte for byte equal to those in
  ``runs/pictures/``.

4 Function
==========

The chunk window's hold and the commit landing were mended in commits
c0bf012 and d27c8ac. Each mend has new cases that fail on the RTL before
it: ``turns`` in test=lead (begun 448 chunks ahead of chunk 6 on the
ingress of commit 1a39b5c) and ``stream_commit`` and
``stream_commit_reset`` in test=kchange (the commit taken 188 and 148
cycles after its write on the ingress of commit b03f311), all listed in
``runs/function.rst``, sections 11 and 12. On the current RTL and
testbench the partition's full sign-off gave SIGNOFF PASS with 28 checks
(``signoff run signoff/gmu_lane.toml -j 4 --record``, commit 837395b, from
16:41 to 17:29 UTC on 2026-12-28, with the same figures as before), and
the top's testbench, coverage and mutants passed
(``signoff run signoff/gmu.toml --only lock,design,bench,coverage,mutants
-j 4``, commit 837395b): 16 of 16 bench items, 28 of 30 mutants caught
and 18 of 20 in control. The four survivors are the mutations argued in
``runs/function.rst``, section 9, drawn here as mutants 3, 8, 102 and
108. ``.ci/run`` passed in 2,607 s on a fresh
clone of commit 29b2491 with an empty HOME, held to four cores beside the
RTL patch stage. The full sign-off of top-29 (section 3.5) ran the same
bench, coverage and mutants on the current RTL with the same results
(16 of 16 bench items, lines 99.8% and branches 98.0%, 28 of 30 and 18
of 20 mutants, the same four survivors), and ``.ci/run`` passed in
1,399 s on a fresh clone of commit 0a950dc with an empty HOME, held to
seven cores beside the partition's layout.

Commit 7340221 added two checks to test=ring: a W1C frame clears once,
and only the bits of its own data byte (``runs/function.rst``, section
13). Both fail on a ring node whose clear is gated by the write bit alone,
a fault that passed every run before, and the RTL is unchanged. On that
commit the function checks of both levels passed (``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants``): 16 of 16
bench items, lines 99.8% and branches 98.0%, 28 of 30 and 18 of 20
mutants at the top; 15 of 15 bench items, 100% and 97.2%, 26 of 30 and 17
of 20 in the partition, with the survivors of before.

The twelve testbench runs, coverage and mutants passed at both levels on
the release's RTL and testbench (``runs/function.rst``, section 11, for
the four new tests and their failures before the mends). At the top, 28 of
30 mutants were caught over all modules and 18 of 20 in control logic; the
partition's run caught 26 of 30 and 17 of 20. ``.ci/run`` passed in
2,424 s on a fresh clone of commit 39d7f6e with an empty HOME, held to
seven cores beside the layout run, and in 2,653 s on a fresh clone of
commit 5fd9fec with an empty HOME, at a lower priority beside the fix
stage's detailed route.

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

- The sign-off steps ran as separate commands side by side on one build
  folder (section 3.5), not as one ``make signoff`` run, and the two
  levels were built at different thread counts (8 and 12).
- The fix stage's handling of DRT-1231 (removing the stopped net's wires
  and routing again, then a whole new route after four stops) was not
  exercised: neither of its runs on top-29 met DRT-1231. Whether a
  detailed route can be run again in the same session after it stops was
  not tried.
- The fix stage's hold rule reads the slow corner only, with a 12 ps
  margin, since the flow read ``u_lane0/scan_in[4]`` 4 ps above sign-off
  at SS; the flow does not time TT, and the cause of the difference was
  not traced. The top's worst hold is +5.6 ps at FF, +9.7 ps at SS and
  +8.4 ps at TT (top-29).
- The partition's hold slack at FF is +0.17 ps (lane-17), on a scan input.
- ``out_flit[76]`` reads 325.8 ps of slew on the flow's timing of top-29
  and passes at sign-off (worst 285.8 ps); the fix stage leaves ports to
  the trim stage, and the difference was not traced.
- ``signoff run --release`` at both levels, ``make handoff`` and a second
  build of the top were not run on release 1.1.
- The trim stage undoes all its swaps when hold falls below 2 ps (design
  review, V5), and ``make long-nets`` was not run on top-29.

7 Report excerpts of top-29's fix stage database
=================================================

The project's checks, ``make signoff NUM_CORES=4`` with ``SIGNOFF_STEPS``
set to them alone, at commit d2bd02c on top-29's build folder
(``build/signoff/summary.txt``)::

    commit d2bd02c6520cf1c4040a675a6145b8119bb970d9
    started 2026-12-29 18:45 UTC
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
    ended 2026-12-29 19:10 UTC

Flat timing's summary (``build/flat/base``), in both modes::

    flat func slow: setup WNS 12.6 ps (TNS 0.0, 0 endpoints), hold WNS 11.8
        ps (TNS 0.0, 0 endpoints), boundary setup 199.2 hold 11.8 ps
        (register to register 199.2 and 47.1), skew setup/hold clk
        304.0/-335.8 ps, ring_clk 44.0/-44.2 ps
    flat func fast: setup WNS 189.6 ps (TNS 0.0, 0 endpoints), hold WNS 0.2
        ps (TNS 0.0, 0 endpoints), boundary setup 450.4 hold 10.8 ps
        (register to register 450.4 and 25.3), skew setup/hold clk
        202.3/-220.6 ps, ring_clk 38.7/-28.9 ps
    flat shift slow: setup WNS 7018.2 ps (TNS 0.0, 0 endpoints), hold WNS
        9.8 ps (TNS 0.0, 0 endpoints), boundary setup 7243.2 hold 11.8 ps
        (register to register 9247.2 and 47.1), skew setup/hold clk
        304.0/-335.8 ps, ring_clk 44.0/-44.2 ps
    flat shift fast: setup WNS 7310.3 ps (TNS 0.0, 0 endpoints), hold WNS
        0.2 ps (TNS 0.0, 0 endpoints), boundary setup 7389.1 hold 10.8 ps
        (register to register 9498.4 and 25.3), skew setup/hold clk
        202.3/-220.6 ps, ring_clk 38.7/-28.9 ps
    flat-timing: PASS

On top-28, ``make flat-timing-fault`` on its flat inputs first failed its own
expectation: with the clock tightened by 600 ps, func slow read a TNS of
-10,451,722 ps over 39,902 endpoints, which the summary's single 1e6 ps
bound took for no time, so the verdict failed as unparsed and not on the
negative WNS. A TNS is now bounded by that limit times its failing
endpoints (commit 7d72569), and the rerun passed: the tightened clock was
flagged (setup WNS -587.4 ps at SS and -415.6 ps at FF in func mode), and
the three spoilt copies were caught as unparsed.

The top's sign-off, ``signoff run signoff/gmu.toml -j 11 --record``
at commit 9a2ece2 (``build/signoff/gmu``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    9 of 9 items passed, 116 s
    PASS  coverage     5 of 5 items passed, 119 s
    PASS  macros       11 of 11 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  corners      11 of 11 items passed, 187 s
    PASS  power        4 of 4 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 389 s
    PASS  exceptions   3 of 3 items passed, 510 s
    PASS  constrained  19 of 19 items passed, 510 s
    PASS  clocks       16 of 16 items passed, 510 s
    PASS  sdc          21 of 21 items passed, 513 s
    PASS  ir           2 of 2 items passed, 590 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  lvs          7 of 7 items passed, 771 s
    PASS  rtl          6 of 6 items passed, 778 s
    PASS  mutants      2 of 2 items passed, 807 s
    PASS  drc          3 of 3 items passed, 1758 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not
                compared
    SIGNOFF PASS gmu: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record
