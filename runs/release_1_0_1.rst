..
   ===========================================================================
   release_1_0_1.rst : release 1.0.1 of Damietta-GMU, first attempt
   ===========================================================================

==============================================
Release 1.0.1 of Damietta-GMU, first attempt
==============================================

Release 1.0.1 distributes the core reset by region and makes the top's
build repeatable. Its first attempt is one ``make signoff`` run in a fresh
clone of commit 5c4ab15, with an empty HOME, an empty build folder and 8
threads (``make signoff NUM_CORES=8``), from 22:54 UTC on 2026-12-26 to
03:18 UTC (4 h 24 min), with the second build and test builds beside it.
Nothing in that checkout was stopped, held or changed while it ran; its
build folder was only read, by the long-net report and a timing report of
the miss, once the trim stage had written it. The
run is lane-14 and top-24 in ``runs/runs.csv``. The partition passed and
the top **missed setup by 1.5 ps**, so release 1.0.1 is not signed off,
and release 1.0 (lane-12, top-22, ``runs/release_1_0.rst``) stands.

1 Verdicts
==========

The verdicts of the run are given below.

==================================  ==========================================
Check                               Verdict
==================================  ==========================================
``make signoff``, gmu_lane          SIGNOFF PASS, 28 checks passed
``make signoff``, gmu               SIGNOFF FAIL: 26 passed, failed slack,
                                    electrical and record
project checks                      all pass but ``flat-timing``: setup -1.5 ps
                                    at SS on the same path, hold +1.8 ps at FF
second build of the top             equal byte for byte in all 19 saved stages,
                                    through the trim stage (section 4)
``--release``, hand-off, CI         not run on this attempt
==================================  ==========================================

2 The miss
==========

The one failing path starts at the configuration unit's offer register in
the east region, crosses the die through eight repeaters and ends, after
fifteen gates of ingress logic, at ``apply_chunk[9]`` in the west strip,
from the flow's timing of the trimmed top at SS::

    463.0 ^ u_config.offer$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    540.8 v u_config.offer$_SDFF_PN0_/QN
    575.0 v wire7505/Y (BUFx10_ASAP7_75t_SL)
    ...     six more repeaters, 763.4 to 880.4
    907.4 v wire7495/Y (BUFx6f_ASAP7_75t_SL)
   1302.1 ^ u_ingress.apply_chunk[9]$_SDFFE_PN0P_/D
   1300.6   data required time (west clock, uncertainty and setup)
     -1.5   slack (VIOLATED)

Every load of the offer register is ingress logic and its input reads the
ingress's land report, but the placer left it in the east region beside
the configuration state, so the offer made a round trip across the die. In
release 1.0 the same register had +45.4 ps. The trim stage swapped 44
gates to SLVT on paths under 15 ps and could not move this one, whose
repeaters are SLVT already.

The fix is a rule of the fence that places the ingress: a register of
another unit whose every load is an ingress member joins the strip
(``flow/gmu/fence.tcl``, commit 720f3c2). It takes the offer register and
nothing else besides the ingress's own reset copy. A build of that commit
through global routing is recorded in section 4. The run of release 1.0.1
must be made again on it.

The second miss is the slew limit of 320 ps on one net in the east region,
a BUFx10 (``place6098``) that drives 91 gate inputs over 18 x 10 um, a
decode of ``u_lane3``'s ``part_valid`` behind an OR3 and two buffers.
Sign-off read 327 ps on 16 of its pins at SS and 342 ps at FF.
The re-route stage repairs slew with a 30% margin on estimated wires, and
this net's routed slew came out above it. The trim stage now also gives
the driver of every pin within 5% of the slew limit, at either corner, its
SLVT twin, which needs no new wire (``flow/gmu/trim.tcl``). Run on this
attempt's trim input, it swapped 29 drivers, ``place6098`` among them,
with seven more repeaters, six output buffers of ``out_flit`` and 15 gates,
and setup and hold stayed at -1.5 ps and +4.3 ps.
Timed as sign-off times it, the swap brings the worst pin to 317.8 ps at SS
but leaves 339.1 ps at FF, since most of the slew builds up along the wire.
The swap alone does not cure the miss. The load must be split, in the
re-route stage on extracted wires, and that is not done. The record item failed because the top's setup fell from the
recorded +18.2 ps by more than the allowed 19 ps band.

3 Flow timing of the top
========================

The setup figure of the flow at each closing stage is given below, at SS
in ps, so that the margin left to placement variation can be seen.

=======================================  =========  =========  =========
Stage                                    top-22     top-23     top-24
=======================================  =========  =========  =========
global route, after repair               +5.2       --         -2.7
routed, extracted, before repairs        -29.3      --         -18.6
re-route stage, after repairs            +8.2       +8.3       +8.3
trim stage, routed again, before swaps   +6.5       -58.3      -1.4
trim stage, after swaps                  +18.2      -10.5      -1.5
sign-off                                 +18.2      -10.5      -1.5
=======================================  =========  =========  =========

The re-route stage repairs on estimated wires and then routes the whole top
again. Its figure after repairs is not kept by the new route: in top-23 the
reset's crossing fell to -58.3 ps, and in top-24 the offer's crossing to
-1.4 ps. A dash marks a figure that the run's record does not give.

4 Partition, repeatability and the fix
======================================

The routed top of the attempt is ``runs/pictures/gmu_final_top24.png``,
drawn from its merged GDS by ``make pictures`` in the run's checkout.

- The partition's final database equals release 1.0's byte for byte
  (sha256 be2f98f5...), as in lane-9 to lane-13.
- The top's stages through CTS equal those of two earlier builds of the
  same design (runs/repeatability.rst), and the second build of the top
  from another fresh clone of 5c4ab15 is compared in section 1.
- A build of commit 720f3c2 (the fence rule) through global routing, at 4
  threads beside the attempt's sign-off, placed the offer register in the
  strip and read +5.0 ps after global routing's repair, against -2.7 ps in
  top-24 (run top-25 in ``runs/runs.csv``). Its thread count differs from
  the release's, so it shows the trend only.
