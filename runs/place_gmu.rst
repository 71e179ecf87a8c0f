..
   ===========================================================================
   place_gmu.rst : placement of the top with placed partitions
   ===========================================================================

===================
Placement of ``gmu``
===================

The top is placed from ``make place-top`` (``NUM_CORES=4``), which first
builds the placed partition and its views. The four partitions stand as
macros from ``gmu_lane.lef`` with a slow and a fast Liberty view, each
written in a session of its own from the placed partition, so every figure
that crosses a partition is an estimate on that abstract. The die is
494.64 x 262.44 um with the partitions in a column and the four result
banks in two facing pairs at the east edge. Timing is read at SS and FF
with placement parasitics and ideal clocks.

1 Result
========

The final run gave the figures below (``build/gmu/reports``).

=========================  ===================  ================================
Figure                     Value                Note
=========================  ===================  ================================
logic cells                42,468               ceiling 28,000, before the tree
flops                      6,732                15 clk chains of 432/433, one
                                                ring_clk chain of 248
SLVT cells                 1,632 (3.8%)         limit 25%
utilization                84.3%                partitions and banks included
setup WNS                  -0.4 ps              2 endpoints, TNS -0.5 ps
hold WNS (ideal clocks)    -15.7 ps             bank inputs, 50 ps macro hold
placement overflow         68.6% of tiles       see 2
checks                     0                    unconstrained, supplies, grid, legality
=========================  ===================  ================================

The worst setup endpoints are ``u_ingress.g_lane[1].skid_q[0][13]`` and
``[14]`` at -0.4 and -0.1 ps. The scan enable meets its 191 ps budget here
with 16 ps to spare at the ring flops. The worst hold paths end at the
result banks' data inputs, 60 ps of macro hold and uncertainty against
44 ps of clock-to-output with ideal clocks. That is the case for hanging
the bank clocks ahead of the writer registers on the tree.

2 Congestion
============

Global placement ends with 68.6% of its routability tiles overflowed,
against 2.5% in the partition. The partitions block M1 to M6 over 75% of
the die, and the top's 42,468 cells, three times the plan, are packed into
the 75.6 um east region, the 15.12 um ingress strip and the 4.32 um
channels, where they spill westwards along the channels. This has not been
checked with the global router. It is the largest risk for routing the
top, and it follows from the top's size against its east region.

3 Runs
======

Each row below is one placement of the top.

===  ============================================  =========  =========  =========  ======
Run  Change                                        WNS (ps)   TNS (ps)   Hold WNS   Cells
===  ============================================  =========  =========  =========  ======
1    ORFS's canonical SDC                          -2,363.1   -44,153    none       40,432
2    committed SDC in every step                   -152.6     -28,244    -16.1      42,035
3    current RTL and SDC, 403.92 um partitions     -0.4       -0.5       -15.7      42,468
===  ============================================  =========  =========  =========  ======

Run 1 timed every ``ring_clk`` path against 952 ps and reported no hold
check at all. The SDC that ORFS writes between steps (``write_sdc``) had
lost the ``-to`` list of each exception::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {ring_clk}] 952.0001
    set_false_path -hold\
        -from [get_clocks {clk}]

The Makefile now copies the committed SDC over the written one after
synthesis and after the floorplan step, so every later step reads it.

Run 2's worst path (-152.6 ps) was the crossing from
``u_ring.commit_mask`` to ``u_config.offer_mask``, which no exception
covered. Its next paths ran from ``u_ingress.apply_chunk`` to the
registered ``in_ready`` (-59.1 ps). Run 3 took the RTL and SDC as they
stood later, in which both are gone.

4 Not done
==========

The tree, routing, the top's grid drop and the sign-off checks were not
run. The partition views are those of the placed partition and carry no
clock tree, so the top's clock latencies to the partition pins are not
balanced yet.
