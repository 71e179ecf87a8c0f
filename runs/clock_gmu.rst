..
   ===========================================================================
   clock_gmu.rst : channel blockages and clock tree of the top
   ===========================================================================

===========================================
Channel blockages and clock tree of ``gmu``
===========================================

The runs below took the top from its placement to global routing. Runs
top-7 and top-8 were made in a scratch build over the views of run lane-7,
run top-9 in the project's build with ``make place-top``, ``make cts-top``
and ``make grt-top`` (``NUM_CORES=4`` and 5) over the same views, and run
top-10 from synthesis on over the views of run lane-8. Timing is at SS and FF with placement parasitics, and every figure
across a partition rests on its abstract.

1 Channel blockages
===================

Global routing of the placement of run top-6 did not converge. After 50
extra iterations and 25 minutes it ended with 17,530 overflowed units, and
nearly all of them lay over the partitions, at tiles with no capacity::

    [INFO GRT-0096] Final congestion report:
    M3              897180        241730           26.94%             1 /  4 / 11927
    Total          4007509        713517           17.80%            11 /  7 / 17530

The nets involved ran along the 4.32 um channels between the partitions,
from cells at x = 343 to 361 um to the east region at x = 430 um. The
placer had filled the channels with east-region logic up to 75 um from
their mouths, and the channels carry sideways routing on M2, M4 and M6
only. Hard placement blockages over the channels left 46 repair buffers
with no legal site (DPL-0036). Soft blockages keep the global placer out
and let repair buffers stand there. With them the same netlist routed
globally with no overflow in 7 minutes (run top-7).

2 Clock tree
============

The table below gives the three trees that were built on the top.

========  ===================================================  ==========  ===========  ==============
Run       Tree                                                 Setup WNS   Hold         Bank lead, FF
                                                               (ps)        buffers
========  ===================================================  ==========  ===========  ==============
top-7     tree builder over every sink, partitions and banks   -336.6      5,640        64.3 ps
          on its macro branch
top-8     as top-7, partitions on a trunk of their own         -336.6      9,775        -49.4 ps
top-9     a tree for each side of the partition column,        -187.2      1,714        40.6 ps
          balanced, and the partitions on the trunk
========  ===================================================  ==========  ===========  ==============

In run top-7 the top's registers were clocked from 285.8 to 476.8 ps at
FF, and the partitions' registers from 390.9 to 489.9 ps, about 112 ps
after the top's mean (``make clock-report-top``). The partitions' branch
of the tree builder did not make up their insertion delay, and the 5,640
hold buffers at their inputs overflowed global routing (GRT-0116, 2,338
units on M3 and M5). Grouped by region, the ingress registers in the west
strip came out 120 ps after those of the east region at FF::

    LAT east           n= 5755 min   72.8 mean  260.8 max  316.8
    LAT west           n=  858 min  324.1 mean  380.7 max  416.1

Run top-8 fed the partitions from a trunk that runs up the column from
the clock root, with a buffer below each partition's clock pin, delay
buffers at the lower taps to equalize them, and delay buffers at the root
until the pins' mean arrival stands one partition insertion (289.0 ps at
SS, written by the view's session) ahead of the top's mean register
arrival. The pins then came within 9 ps of each other. The top's own tree
was unchanged, so the west-east skew remained.

Run top-9 splits the top's clock net before the tree into the 858 pins of
the ingress strip and the 5,513 pins of the east region, each with a root
buffer of its own, and the tree builder builds the two trees separately.
Four delay buffers at the west root balanced their means (444.0 ps west
and 444.7 ps east at SS). The partition trunk follows as in top-8, with
its pins at 190.2 to 199.6 ps against a target of 186.6 ps.

3 Remaining setup paths
=======================

The worst endpoints of run top-9 after repair are of two kinds. The
``ring_clk`` scan-enable pins miss the flow's own 952 ps bound on
``scan_en`` by 193 ps. Sign-off holds ``scan_en`` at 0 in func and times
shift at 10 ns, so these paths exist only in the flow's view. The ingress
paths from the skid counts of one lane to the registered ``in_ready`` miss
by up to 154.7 ps::

    506.0  506.0   clock network delay (propagated)
     66.6  572.6 v u_ingress.g_lane[1].skid_count_q[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    160.9  838.6 v place6606/Y (BUFx12f_ASAP7_75t_SL)
    139.9  978.4 v place6605/Y (BUFx12f_ASAP7_75t_SL)
    134.0 1203.9 v place6172/Y (BUFx12f_ASAP7_75t_SL)
    125.6 1329.5 v place6171/Y (BUFx12f_ASAP7_75t_SL)
                 1551.2   data arrival time
                 -154.7   slack (VIOLATED)

``in_ready`` depends on the room in all four lanes' skid buffers, which
stand along the 262 um ingress strip, and the path crosses the strip twice
through repeaters of 125 to 161 ps each. The cells of that decision need
to be grouped beside the ``in_ready`` register, or the decision split over
two cycles with the reserve that the interface allows for. Neither was
done in this pass.

4 Global route
==============

Global routing of run top-9 failed with 1,944 units of overflow over
partition 0 (GRT-0116), at x = 50 and 110 um. The nets were ``scan_in``
ports and their input buffers, the clock root's wires and the partition
trunk, which ran west and north from the middle of the south edge through
the 4.32 um strip below the column. The reset and scan ports moved to the
south edge under the east region, right below the partitions' own scan
and reset pins (run top-10).

Run top-10 still left 531 units, all of them on five clock nets (the root
net and the three lower trunk segments) at tiles over the partitions where
the global router finds no vertical capacity, and which it assigned to M5::

    M5              725973         64762            8.92%             0 /  1 / 531
    [('net:clkbuf_trunk_2_out', 107), ('net:clkbuf_clk_root_out', 106),
     ('net:clkbuf_trunk_1_out', 106), ('net:clkbuf_trunk_0_out', 106)]

Changing the nets' type from clock to signal left 425. The top's M7 straps
over the partitions take 8 of every 10.8 um pitch's 0.544 um wide lines, so
M7 has room there, and why the router finds none was not found in this
session. The stock stage stops at each incremental route on the remaining
congestion, so run top-10 routed globally with congestion allowed through
a hook of its own (``flow/gmu/route.tcl``), without repair, and leaves the
five nets to the detailed router. At that point setup at SS was -291.1 ps
and hold at FF -103.7 ps with global-route parasitics.

The next step is a trunk that does not cross the partitions: its spine in
the east region at the column's edge and one branch along each channel to
the partition's clock pin, and the clock root's wire to the east region
along the south edge.
