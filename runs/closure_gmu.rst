..
   ===========================================================================
   closure_gmu.rst : closure of the top after run top-10
   ===========================================================================

===============================
Closure of ``gmu`` after top-10
===============================

Run top-10 routed the top but missed setup, IR drop, slew and the netlist
checks. Each miss was traced to a cause in the runs below, fixed there, and
the fixes were judged at placement and global route before the top was
routed again. The runs are listed in ``runs/runs.csv``.

1 Setup: the ingress decision and its placement
===============================================

Run top-10 missed setup at SS by 148.6 ps from ``u_ingress.stays_q`` to
``u_ingress.in_ready``. The path gathered the four lanes' skid rooms into
``advance``, broadcast it to every lane's word count, and gathered the four
counts again into ``in_ready``, across the 262 um strip twice::

    u_ingress.stays_q/QN        0.5152
    wire7097 .. place6180       0.8701   (across the strip)
    _56291_ (advance)           0.9326
    wire7043 .. place5451       1.3226   (back across the strip)
    u_ingress.in_ready/D        1.4759   slack -0.1486

The RTL now registers each lane's room beside its skid buffer and combines
the four bits at the port a cycle later, with a third skid entry for the
word that the extra cycle admits (Damietta-GMU design specification,
section 3.1). The change was reviewed by working cases through it (review
rows T1 and T2), and the testbench's sender now uses its whole four-flit
allowance after ``in_peer_ready`` falls.

The same report showed a second cause. The other failing paths ran from
``u_ingress.flit_q[255]`` back to itself through the east region, and 185
of the ingress's registers, its whole per-peer state and landing logic,
stood in the east region beside the configuration unit, 400 um from the
flit register they decide for. The flow now moves the ingress's registers,
and every gate that only they drive or that drives only them, into the
strip after global placement. The first ways of doing so failed:

==========  ==========================================  ===========================
Run         Placement of the ingress                    Result
==========  ==========================================  ===========================
top-11      region fence in the global placer           GPL-0307, no convergence
top-11      moved to the strip's east side by hand      setup -469.4 ps at placement:
                                                        gates shared with the east
                                                        region stayed there
top-12      also gates driven only by members, own      global route overflow at the
            heights                                     strip's north end (0.87%)
top-13      second global placement of the members,     GPL-0305, negative free area
            the rest held in place
top-14      spread over 120 um round the strip's        setup -67.0 ps at placement,
            middle                                      no overflow, +5.9 ps after
                                                        repair at global route
==========  ==========================================  ===========================

2 Global route over the partitions
==================================

Run top-10's global route left 531 units of overflow on M5 over the
partitions, all on the partition clock trunk and the clock root, although
M7 is free there. A probe on its clock-tree database showed that the router
copies a block's obstructions on the layer below its top routing layer onto
that top layer. The partitions block M1 to M6, so with M7 on top the router
had no M7 over them at all:

==============================================  ==============  ==============
Probe on top-10's clock-tree database           M7 free over    M7 free in the
                                                a partition     east region
==============================================  ==============  ==============
as routed (signal M2-M7, clock M4-M7)           0.0%            59.5%
every M7 strap removed                          0.0%            67.3%
partition abstract without its M6 obstruction   59.9%           59.5%
signal layers M2-M8                             28.0%           59.5%
==============================================  ==============  ==============

The top's global route now names M8 as its top layer with no capacity,
which keeps M7's tracks over the partitions and gives M8 no guide, and
detailed routing is held to M7 (``flow/gmu/route_layers.tcl`` and
``detail_layers.tcl``). The stock global-route stage with its repair
replaces the hook that routed with congestion allowed. A trunk that avoids
the partitions altogether (along the south margin, up beside the column's
east edge and west along each channel) was built in run top-11: it reached
the partitions' clock pins 477 ps after the root, against the 149 ps that
their own insertion delay leaves, so the trunk keeps its straight path up
the column on M7.

3 Static IR drop
================

Sign-off's IR solve of run top-10 read 27.6% on VDD at a channel cell and
14.1% on VSS over ``u_lane0``. The grid was rebuilt on a copy of that
database and solved as sign-off does (same layer resistances, instance
powers and bump sites); rebuilding the old grid unchanged gave the same
27.57% and 14.06%.

======================================================  ======  ======
Grid, each step added to the one above                  VDD     VSS
======================================================  ======  ======
top-10                                                  27.57%  14.06%
partition halo 0.2 um north and south                   12.11%  14.06%
M9 2.0 um every 10 um                                   10.50%  11.74%
M8 2.0 um every 6.25 um, a pair on each bump row        5.18%   4.07%
M7 every 2.7 um                                         3.00%   2.31%
bank halo 0.2 um north and south                        2.75%   2.07%
======================================================  ======  ======

The channels' outermost VDD rails lie 0.54 um from the partitions, and the
partitions' 0.5 um halo dropped their M2 to M5 vias, so they were fed only
along M1 and M2 from the channel ends 216 um away (5 of 7 VDD rails had
vias before, all 7 after). Every partition's M6 pins do get their M7 vias,
in every orientation (407 VDD and 444 VSS vias a partition before, 1,650 and
1,800 after). Each bump's current ran along thin M9 first, since no M8
strap overlapped a bump. About 40% of each partition's current still
enters at the middle of its M6 pins in sign-off's model, 18 um and 32 um
from the nearest VDD bump columns.

4 Partition views against flat timing
=====================================

``make flat-timing`` on runs lane-8 and top-10 read boundary hold 14.9 ps
worse than the fast view. The view counted the SDC's 10 fF output load
twice (11.9 ps), took hold from the late clock-to-output arc (7.0 ps), and
wrote nominal checks that the top does not derate. The view session now
sets no output load, rewrites every check with its derated value and moves
the fast view's arcs to the early arrival. Against flat timing the new fast
view is 0.4 to 13.1 ps more pessimistic on all 714 boundary pins with flat
hold slack under 60 ps. With it, top-10 reads hold -16.7 ps at FF instead
of -0.6 ps, which the rebuilt top's hold repair then has to meet.

5 Run top-16
============

Run top-16 rebuilt the top on all of the above over the views of run
lane-9 (``make final-top NUM_CORES=8``): no overflow at global route, setup
-5.8 ps there after repair, 0 violations after detailed routing. Sign-off
on the routed database then read setup -44.5 ps at SS in 71 endpoints,
hold -10.5 ps at SS and -3.2 ps at FF, 7 slews over the limit and the IR
drop of section 3 (``runs/signoff_gmu.rst``). ``make flat-timing`` on lane-9
and top-16 parses at every session for the first time, and reads boundary
hold +28.8 ps at SS and +9.6 ps at FF.
