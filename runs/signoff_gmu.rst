..
   ===========================================================================
   signoff_gmu.rst : routing and sign-off of the top
   ===========================================================================

==============================
Routing and sign-off of ``gmu``
==============================

Run top-10 took the top from synthesis to GDS over the views of the routed
partition of run lane-8: ``make grt-top``, ``route-top`` and ``final-top``
(``NUM_CORES`` 6 to 12), with the global route hook of
``flow/gmu/route.tcl``. Detailed routing went from 12,156 violations in its
first pass to 0 in its fifth, in 27 minutes, and routed the five clock nets
that global routing had left on M5 over the partitions. The GDS merges the
four partitions' GDS. ``signoff run signoff/gmu.toml --record`` then gave
SIGNOFF FAIL with 20 checks passed, and its figures stand in
``runs/signoff.csv``. Every check that failed is listed in
``signoff/pending`` with its figure.

1 Result
========

The figures below are sign-off's (``build/signoff/gmu/report.json``).

==========================  ======================  ==============================
Figure                      Value                   Target
==========================  ======================  ==============================
setup slack, func, SS       -148.6 ps, 342 ends     >= 0
hold slack, func, FF        -0.6 ps, 2 ends         >= 0
setup slack, shift, SS      +7,302.2 ps             >= 0
clock latency, SS           433.5 ps
static IR drop              27.6% VDD, 14.1% VSS    2.0%
power, workload             396.0 mW                partitions at 88.2 mW each
synthesized cells           41,407                  42,000 ceiling
DRC, LVS                    pass, pass              no class beyond a stock block's
mutants                     86.7%, control 85%      26 of 30, 14 of 20
coverage                    99.8% lines, branches   90%
==========================  ======================  ==============================

2 Failed checks
===============

Structure, equivalence and the RTL comparison failed on 38 loops and as
many doubly driven ports, all through the buffers that the clock stage
puts on the partition chains' ``scan_out`` ports. At the top those ports'
nets carry the ports' names. The buffer took the port onto a new net and
left the old net, named like the port bit, on its own input, and the
written netlist then reads that net as the port::

    BUFx4_ASAP7_75t_L scan_out_34_buffer (.A(scan_out[34]),
       .Y(scan_out_34_port));
    assign scan_out[34] = scan_out_34_port;

The procedure now moves the driver and its loads to a new net and leaves
the port on its own, which writes ``.A(scan_out_34_inner)``,
``.Y(scan_out[34])``. The top was not rebuilt with it. The same loops stop
``make scan-sim-top`` from building and leave the slow corner of
``make flat-timing`` without a parsable report.

Setup misses by 148.6 ps at SS, from ``u_ingress.stays_q`` to
``u_ingress.in_ready`` across the ingress strip, as after the tree (run
record of the top's clock tree), and global route ran without repair.
The same missing repair leaves 95 to 106 pins over the 320 ps slew limit.
Hold misses by 0.6 ps at two scan inputs.

The static IR drop reads 27.6% on VDD, at ``wire7062`` (231.0, 198.2 um)
over partition 3, and 14.1% on VSS at ``u_lane0``. The partitions draw
88.2 mW each through the top's M7 straps and the M6 to M7 vias of the
partition grid. The cause was not found in this session.

Gate simulation failed in every run from two of the three random starts,
on a partition assertion before the reset had arrived. The assertions now
wait for eight cycles of reset, and ``signoff run --only gatesim`` then
passed all 24 items at both levels. The crossings check failed on a
shift-mode entry for the resets that matched nothing, and the structure
check on the reserved flit bits. Both entries were put right in the
configuration, and ``--only structure,crossings`` then left only the loops.
The levels check failed because the partition's RTL gained those
assertion counters after its own sign-off run.

3 Not covered
=============

The partitions are timed by their views, and ``make flat-timing`` read
hold -23.0 ps at FF in 193 endpoints with both netlists flat, 14.9 ps of
it on the boundary. The result banks and the partitions' buffer macros
have typical views only, so every path through them is an estimate.
