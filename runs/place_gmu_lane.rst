..
   ===========================================================================
   place_gmu_lane.rst : placement of the partition, runs that decided
   ===========================================================================

===========================
Placement of ``gmu_lane``
===========================

The partition is placed from ``make place-lane`` (``NUM_CORES=4``) with the
RTL that declares 17 scan chains. The outline is 403.92 x 60.48 um with
the sixteen buffer macros in eight columns, and the database reaches
detailed placement with its chains stitched and setup repaired. Timing is
read at SS and FF with placement parasitics and ideal clocks. The final
figures are given first, then the runs that led to them.

1 Result
========

The final run gave the figures below (``build/gmu_lane/reports``).

=========================  ===================  ================================
Figure                     Value                Note
=========================  ===================  ================================
logic cells                50,188               ceiling 54,000, before the tree
flops                      7,725                all SDFHx1, 17 chains of 454/455
SLVT cells                 2,664 (5.3%)         limit 25%
utilization                52.1%                cells, taps and macros over core
setup WNS, data pins       -29.1 ps             8 endpoints, TNS -117.6 ps
setup WNS, all pins        -72.6 ps             SE pins, TNS -289,058 ps
hold WNS (ideal clocks)    -15.9 ps             repaired after the tree
placement overflow         2.5% of tiles        global placement estimate
checks                     0                    unconstrained, supplies, grid, legality
=========================  ===================  ================================

The worst data endpoints are at the partition's inputs.

=====================================================  =========
Endpoint                                               Slack
=====================================================  =========
``u_input.in_peer_ready[5]``                           -29.1 ps
``g_peer[0].g_leaf.u_leaf.enable_q``                   -28.1 ps
``u_input.in_peer_ready[7]``                           -21.0 ps
``u_input.used_q[1][17]``, ``u_input.armed_q``         -14.4 ps
=====================================================  =========

The ``enable_q`` and ``decided_q`` paths start at ``cfg_chunk_begun`` and
``cfg_mask_chunk``, which enter on the east edge with 381 ps outside,
pass a 10-bit modulo compare and cross the partition to leaf 0 at the west
end. Registering the ``cfg_*`` inputs at the east edge would give the
broadcast a cycle of its own. The ``in_peer_ready`` and ``used_q`` paths
run from the ``in_*`` pins through the credit count.

Every scan flop's SE pin fails by up to 72.6 ps. ``scan_en`` enters on the
east edge with 571 ps outside (60% of the period) in ``func.sdc`` and fans
out to 7,725 flops over 400 um, which takes about 370 ps of buffers and
wire plus 54 ps of SE setup::

    571.0  571.0 v input external delay
     19.5  596.9 v input254/Y (BUFx12f_ASAP7_75t_SL)
    ...
     43.2  940.2 v place7264/Y (BUFx3_ASAP7_75t_SL)
            941.0 v u_input.u_queue.slot_q[0][2]$_DFFE_PP_/SE
    -53.6  868.4   library setup time
                   -72.6   slack (VIOLATED)

Signoff holds ``scan_en`` low in the functional mode, so these paths are
timed only in the flow. The enable's budget is for the constraints to
settle, as is whether the flow should hold ``scan_en`` in ``func``.

2 Runs
======

Each row below is one placement of the partition. The figures are setup
WNS and TNS over all endpoints, and the data-pin WNS apart where it was
measured.

===  =========================================  =========  ===========  ==========  ======  ======
Run  Change                                     WNS (ps)   TNS (ps)     Data WNS    Cells   SLVT
===  =========================================  =========  ===========  ==========  ======  ======
1    stock place stage, chains by x slices      -203.5     -459,661     -203.5      49,978  4.0%
2    setup repair after detailed placement      -154.1     -226,451     --          50,013  4.6%
3    chains out and back to the port edge       -68.1      -290,573     --          50,516  5.6%
4    rows inset one row, committed SDC          -68.6      -278,843     -44.5       50,120  5.4%
5    outline 403.92 um for 52%                  -72.6      -289,181     -29.1       50,188  5.3%
===  =========================================  =========  ===========  ==========  ======  ======

Run 1 repaired slew and load only, as the stock place stage does. Its worst
paths were the ``cfg_chunk_begun`` compare (-203.5 ps) and the 7,725 SE
pins. A setup repair with ``repair_timing -setup`` and a second detailed
placement were added to ``place.tcl``, which took the compare to -63 ps in
a trial on run 1's database.

Run 2's worst path was the end of a chain: the chains were cut into slices
by x, so the last flop of the westmost chain drove ``scan_out[0]`` across
the whole partition (1,295 ps of slew at the pin). The chains now leave the
edge of the scan ports along one band of flops and come back along the
next, so both port wires stay short. The detailed placement session also
had no dont-use list, so repair had used ``NOR2x1p5`` and SDFHx4 flops. The
list is now set in ``place.tcl``.

Run 3 showed 4,742 cells without supplies, because repair's cells came
after the grid's ``global_connect``, and an open VSS rail along the south
edge (PSM-0038): pdngen removed the rail's vias where the rail lay on the
die edge (PDN-0195). ``place.tcl`` now ends with ``global_connect``, and
the rows stop one row short of the north and south edges, with the macros
still flush with the die edges.

Run 4 took the committed SDC in every step. ORFS's canonical copy of the
SDC (``write_sdc``) dropped the ``-to`` list of every ``set_max_delay`` and
``set_false_path -hold`` at the top, and the Makefile now copies the
committed file over it. The partition's SDC has no such exception, so its
figures changed little.

Run 5 widened the outline from 395.28 um to 403.92 um, which takes
utilization from 53.2% to 52.1% with the current netlist.

3 Not done
==========

The tree, routing and sign-off checks were not run. Hold is read with ideal
clocks. The SRAM clock pins are still on the register net and are not yet
taken off the tree before clock tree synthesis.
