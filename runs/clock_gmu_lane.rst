..
   ===========================================================================
   clock_gmu_lane.rst : clock tree of the partition and the buffer clock lead
   ===========================================================================

=================================
Clock tree of ``gmu_lane``
=================================

The partition's tree was built with ``make cts-lane`` (``NUM_CORES=8`` and
10) on the placed databases of runs lane-5 and lane-8. The stage reads
``flow/gmu_lane/clock_route.mk``: TritonCTS with ``BUFx8`` and ``BUFx12``
LVT buffers, clock wires estimated on M5, and repair in ``POST_CTS_TCL``
once ``flow.sdc`` has read the port budgets against the built tree. The
figures below are at SS and FF with placement parasitics. The buffer macros
have a typical view only, so every figure on their pins is an estimate.

1 Result
========

Run lane-7 was the first through the tree, on the RTL before the last
changes. Run lane-8 repeated every stage from synthesis on the frozen RTL
and is the one kept. Both gave the figures below.

==============================  ====================  ====================  ==============================
Figure                          lane-7                lane-8                Note
==============================  ====================  ====================  ==============================
register insertion, FF          198.7 to 223.1 ps                           ``make clock-report-lane``
register insertion, SS          336.9 to 371.6 ps
buffer clock lead, FF           -38.0 to +0.6 ps      -41.3 ps least        target at least 45 ps, missed
hold buffers after the tree     2,226                 2,204
setup WNS after repair          -40.4 ps              +7.1 ps
setup WNS at global route       +5.8 ps               +9.6 ps               no overflow
hold buffers at global route    176                   76
detailed route                  0 violations          0 violations          21 to 22 minutes on 10 threads
==============================  ====================  ====================  ==============================

2 Buffer clock lead
===================

The plan hangs each buffer macro's clock pin on the register tree ahead of
the registers that write and address it, by at least 45 ps at FF, so that
the macro's 50 ps input hold is met without hold buffers. The kept run
does not do that. TritonCTS gives the sixteen macros a branch of their own
from the root and balances it to the registers, so each macro is clocked
with the registers or up to 38 ps after them (``4_clock_leads.txt``)::

    macro                                        clock net          slow (ps) fast (ps)
    g_peer\[0\].g_leaf.u_buffer.u_bank0.u_macro  clknet_leaf_0_clk      -35.6     -37.7
    g_peer\[2\].g_leaf.u_buffer.u_bank1.u_macro  clknet_leaf_3_clk        5.5       0.3

The macro inputs' hold is then met by hold repair, which is part of the
2,226 buffers. Four ways of moving the macro clocks ahead were tried on the
same placement. Try 1 is run lane-6, stopped by the flow's own lead check.
Tries 2 to 4 were run on the tree's snapshot before repair. Each was judged
by its lead at FF with the macro pins connected.

===  ===========================================================  ===================
Try  Method                                                       Lead at FF (ps)
===  ===========================================================  ===================
1    macro pins off the clock during the tree, then each hung on  +34.1 to +131.4,
     the tree net whose driver arrives 60 ps before the earliest  4 of 16 below 45
     launching register
2    as 1, but each pin timed once connected and moved one net    -653.2 to +145.7
     up the tree while short
3    as 2, with a buffer of its own beside the tapped net's       -99.8 to +90.8
     driver
4    the stock macro branch, each pin moved up that branch while  -531.9 to +156.6
     short
===  ===========================================================  ===================

Try 1 came closest. Its short pins were those whose 46 ps wire from an
upper tree net counted against the lead, and the macro loads on those nets
moved a shared register's arrival by about 30 ps. Its setup WNS after repair
was -69.2 ps against -40.4 ps for the kept run. Tries 2 and 4 piled several
macro pins, with wires of up to 300 um, onto a few upper nets, which slowed
the whole tree below them. Try 3 kept the tree intact, but each buffer then
drove the long wire to its macro. A lead that holds at every macro needs a
short branch placed for the macros, built after the register tree from a
net near the root and buffered along the macro columns. That was not built
in this pass. The miss stands in ``signoff/pending`` as ``sram_clock_lead``.

3 Setup
=======

In run lane-7 the two endpoints that repair left after the tree were
``u_input.armed_q`` and ``u_input.stat_inject_done`` in the error-injection
logic of the input stage. Both paths start at the input queue's head and
pass the write arbitration of the eight buffers before the injection
decision::

    352.0  352.0   clock network delay (propagated)
     70.3  422.4 ^ u_input.u_queue.head_data[57]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     89.5  545.3 ^ rebuffer7496/Y (BUFx12f_ASAP7_75t_SL)
    132.8  932.7 v _60284_/Y (OR5x1_ASAP7_75t_SL)
     92.1 1153.6 ^ place5373/Y (BUFx12f_ASAP7_75t_SL)
                 1265.6   data arrival time
                  -41.6   slack (VIOLATED)

Four repeaters carry the path along the partition, since the drain
decision needs the state of buffers up to 400 um away. Global route, with
its own repair, closed both (+5.8 ps for the clock). In run lane-8, whose
input stage also waits for the registered injection enable, repair met
every endpoint after the tree.

4 Not done
==========

The lead was not met, and the branch described in section 2 was not
written. Skew was measured with placement parasitics only.
