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
logic cells                41,902               ceiling 28,000, before the tree
flops                      6,615                15 clk chains of 424/425, one
                                                ring_clk chain of 248
SLVT cells                 1,675 (4.0%)         limit 25%
utilization                84.2%                partitions and banks included
setup WNS                  +0.7 ps              no failing endpoint
hold WNS (ideal clocks)    -15.9 ps             bank inputs, 50 ps macro hold
placement overflow         68.6% of tiles       see 2
checks                     0                    unconstrained, supplies, grid, legality
=========================  ===================  ================================

The closest setup path is the scan enable into the ``ring_clk`` flops, which
meets its bound with 57.8 ps to spare. The worst hold paths end at the
result banks' data inputs, 60 ps of macro hold and uncertainty against
44 ps of clock-to-output with ideal clocks. That is the case for hanging
the bank clocks ahead of the writer registers on the tree.

2 Congestion
============

Global placement ends with 68.6% of its routability tiles overflowed,
against 2.5% in the partition. The partitions block M1 to M6 over 75% of
the die, and the top's 41,902 cells, three times the plan, are packed into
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
3    RTL and SDC of the next landing               -0.4       -0.5       -15.7      42,468
4    ingress RTL in change                         -90.8      -30,952    -15.4      42,058
5    tag pins moved to the middle of the column    -161.0     -86,342    -15.4      42,133
6    tag pins back with lane 3, later ingress RTL  +0.7       0.0        -15.9      41,902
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

Runs 4 to 6 were made while the ingress RTL was being changed, so each
also took a different ``gmu_ingress.sv``. In run 4 the tag register
``u_ingress.flit_q[255]`` beside partition 3 fed the skid buffers of lane 0
at the south end through about 300 ps of repeated wire (-90.8 ps). Run 5
placed the tag pins in the middle of the column, and the worst path then
ran from ``flit_q[252]`` to ``u_ingress.ended_q[4]`` (-161.0 ps) through
two long wires as before. With the RTL of run 6 the tag pins are back with
lane 3's slot and every endpoint meets. The pin move is therefore not kept,
and its effect alone was not measured.

4 Not done
==========

The tree, routing, the top's grid drop and the sign-off checks were not
run. The partition views are those of the placed partition and carry no
clock tree, so the top's clock latencies to the partition pins are not
balanced yet.
