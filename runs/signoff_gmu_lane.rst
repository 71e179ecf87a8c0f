..
   ===========================================================================
   signoff_gmu_lane.rst : routing and sign-off of the partition
   ===========================================================================

===================================
Routing and sign-off of ``gmu_lane``
===================================

Run lane-8 took the partition from synthesis to GDS on the RTL of commit
d5723a6 with ``make abstract-lane`` (``NUM_CORES=6`` to 10), which also
wrote its LEF and its slow, typical and fast views. The RTL of commits
0ffef33 and 660d528 adds only simulation counters to the assertions,
which synthesis removes, and sign-off's equivalence and RTL checks compare
the netlists with that RTL. ``signoff run signoff/gmu_lane.toml --record``
on commit 660d528, the RTL freeze, gave SIGNOFF PASS, with the figures below
recorded in ``runs/signoff.csv``.

1 Result
========

The figures below are sign-off's (``build/signoff/gmu_lane/report.json``).

=============================  ======================  ============================
Figure                         Value                   Target
=============================  ======================  ============================
setup slack, func, SS          +22.8 ps                >= 0
hold slack, func, FF           +2.2 ps                 >= 0
setup slack, shift, SS         +6,532.5 ps             >= 0
clock latency, SS              309.2 ps                balanced by the top
clock skew                     33.3 ps
logic cells                    47,989 (54,131 placed)  54,000 ceiling
utilization                    53.7% (sign-off's)      52.1% at placement
static IR drop                 0.72%                   1.0%
power, workload                88.2 mW                 of it 66.5 mW in the macros
DRC, router violations         0, 0
mutants                        86.7%, control 80%      26 of 30, 14 of 20
coverage                       100% lines, 97.2%       90%
                               branches
=============================  ======================  ============================

2 Runs
======

Run lane-7 was the first routed partition, on the RTL of commit 376bbe3.
A sign-off run on it, made while run lane-8 was being built, failed three
checks. Equivalence failed on four registers of the input stage, whose RTL
had changed since (``u_input.armed_q``, ``u_input.stat_inject_done`` and two
bits of ``u_input.write_word_q``). The slew check found 8 pins up to 6 ps
over the 320 ps limit::

    fail slew/func/SS: 8 pins over; worst g_tree[1].g_node.u_node.u_add.op_side_q[31]$_DFF_P_/SI 0.3262 ns (at most 0.32)

The port check found the 17 ``scan_out`` ports on the last flop's output
net with its functional loads, because the chains are stitched after the
port buffers are placed. The clock stage now puts a buffer beside each
``scan_out`` port, and repair at global route keeps a 10% slew margin.
Run lane-8 passed both checks.

The first full run on lane-8 failed gate simulation alone. In every run of
the partition's netlist, from random and all-ones states, the ingress's
own assertion fired before the synchronized reset reached it::

    %Error: gmu_ingress.sv:485: Assertion failed in gmu_tb.dut.u_ingress.unnamedblk9:
    ingress: registered enable of peer 0 differs from its chunk

Every checked module now starts its assertions at its first reset, and the
run that followed passed every check. The top's gate simulation later
showed that a random low on the partition's reset register could pass for
that first reset, so the assertions now wait for eight cycles of reset
(commit 660d528), and the final run passed again.

3 Not covered
=============

The buffer macros have a typical view only, so every path through them is
an estimate with a 10% derate. The buffer clock lead that the plan sets
is not met (run record of the clock tree), and the macro inputs' hold is
met with hold buffers. ASAP7 has no LVS deck, so sign-off traced the
GDS's metal to the cells' pins and extracted no device.
