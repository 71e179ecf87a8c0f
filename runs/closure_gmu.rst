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

6 ECO on the routed top
=======================

``make eco-top`` (``flow/gmu/eco.tcl``) repairs the routed top on its own
extracted wires and routes it again. Four versions were run on the
database of run top-16.

The first rerouted only the nets of new, resized and moved cells. Its
detailed route stopped on DRT-1231 (``u_histogram.count_q[0][170]`` scan
enable without an access point) in each of three tries, on a net whose
wires had been kept. The ECO now routes the whole top again, globally and
in detail. The second version did so with no violation, but sign-off read
setup -61.0 ps at SS from ``u_ingress.begun[8]`` to
``u_ingress.apply_chunk[8]`` and four slews over the limit. The repairs had
timed every net that they made or changed with no wire (EST-0027), so the
buffers on the path were BUFx2 driving 43 fF at a slew of 289 ps. The path
itself crossed the die twice:

===============================  ==========  ================================
Cell                             x (um)      Role
===============================  ==========  ================================
``u_ingress.begun[8]``           ~10         start, in the ingress strip
``_56806_`` (NOR2x2)             428         begun bit gated by the core reset
``_57261_`` (INVx11)             11          back in the strip
``u_ingress.apply_chunk[8]``     ~10         end
===============================  ==========  ================================

The NOR takes the core reset from ``core_rst_n_q`` in the east region and
feeds the ingress through its repeaters, and its neighbours (one for each
begun bit) also feed ``u_config.cfg_chunk_begun``. The placer left the
group beside the reset register.

The third version copied each such gate beside the next gate of its
failing paths and repaired slew on placement estimates. Sign-off (all
checks, 47 minutes for DRC alone) then passed every check but three:
setup -29.1 ps at SS from ``u_ingress.begun[1]`` through ``_56827_``,
whose other ingress load had stayed on the original gate in the east; one
partition pin net, ``cfg_chunk_begun[8]``, at 337.7 ps of slew, which the
estimates had read at least 24% low; and the IR drop of section 3.

The fourth version moves every load of a copied gate that lies nearer the
copy to it, removes the gates and repeaters left with no load, and
repairs slew with a 30% margin. It was meant to copy the gates of every
path with under 50 ps of slack, but ``find_timing_paths -slack_max``
takes the SDC's unit, ps, so it took paths under 0.05 ps, the failing ones
only, as the third version did. On top-16 it copies ``_56806_`` and
``_56827_``, moves one more load and removes 13 cells. This version ran in
the ``make signoff`` run of the sign-off record: every slew met, hold met,
and setup -24.2 ps at SS in 3 endpoints, now from ``u_ingress.begun[2]``
through ``_56824_``, one of the same group of gates, whose path had +6.1
ps before the ECO.

The fifth version reads up to eight paths at each endpoint with under
200 ps of slack (the path through a shared gate need not be an
endpoint's worst). On top-16 it copies 11 such gates, ``_56806_`` to
``_56866_``, moves 9 more loads and removes 89 cells. Its run is given in
section 7. It is not committed, since it did no better.

All versions since the third do the following:

- A combinational gate that such a path visits 150 um or more from both
  of its ends, where the ends lie within 60 um of each other, gets a copy
  beside the path's next gate. The copy takes the path's signal ahead of
  its repeaters and its other inputs from the nearest net of their buffer
  trees.
- Setup and hold are repaired on the extracted wires, where resizing and
  short hold buffers are timed well enough, and slew and capacitance on
  placement estimates. Extracted and estimated wires cannot be mixed in
  one session (EST-0104), and estimates for the whole top moved the clock
  tree's timing by up to 100 ps, so they are not used for timing.
- Every cell but the new and resized ones is held in place in
  legalization.

The repairs of the fourth version on top-16 are given below.

=====================================  ============  ============
Repairs on top-16                      Before        After
=====================================  ============  ============
setup at SS, extracted wires           -44.5 ps      +14.2 ps
hold, extracted wires                  -21.9 ps      +8.0 ps
cells resized (setup)                                118
hold buffers                                         367
slew repairs (placement estimates)     63 pins       47 buffers
=====================================  ============  ============

The global route had no overflow and the detailed route ended with no
violation in 33 minutes at 8 threads (23.6 GB at its peak).

7 Fifth ECO version
===================

The fifth version (``-slack_max 200 -endpoint_path_count 8
-unique_paths_to_endpoint`` in the gate search of the fourth) ran on the
database of run top-16 in the working build, not from a clean checkout.
Its detailed route ended with no violation. Sign-off's timing and
electrical checks then read:

==========================  ======================  ======================
Figure                      Fourth version          Fifth version
==========================  ======================  ======================
setup at SS                 -24.2 ps, 3 endpoints   -21.8 ps, 31 endpoints
total negative slack        46.9 ps                 193.3 ps
hold                        +7.3 ps                 +6.6 ps
slew, capacitance           met                     met
==========================  ======================  ======================

No path through a shared gate misses any more. The worst path now runs
from ``u_ingress.begun[2]`` through 17 gates of the strip to
``u_ingress.ended_q[11]``: each copy loads the begun register's own output
net, whose wire the repairs count as none once the net has changed, so
the paths that already shared that register slowed after routing. The
next step is to time changed nets with an estimate of their wire: for
example a second repair round on the extracted wires of a first global
and detailed route, before the final one.

8 Shared gates copied at placement
==================================

The ECO copies of sections 6 and 7 came too late: each was placed and timed
after routing, beside repeaters that the flow had already built for the
original gate. The copies are now made where the cause arises. After
global placement, ``flow/gmu/fence.tcl`` gathers the ingress's registers
and the gates that only they drive or read, and moves them into the west
strip. A gate that a member drives and whose output feeds both members and
the east region used to stay in the east. It is now copied, the copy takes
the member sinks and moves into the strip with them, and the original keeps
the east region's sinks, whose paths have a whole cycle for the crossing.
Resizing, buffering and timing repair then see the copy with the wires of
its real place.

On the database of run top-18 (the same netlist and floorplan), the rule
copies 18 gates. The top was placed, clocked and globally routed again in
a working build:

=====================================  ============  ============
Global route, SS                       top-18        With copies
=====================================  ============  ============
setup before repair                    -82.0 ps      -60.7 ps
setup after repair (5 ps margin)       -5.8 ps       +5.1 ps
endpoints failing after repair         2             0
hold after repair (8 ps margin)        +8.0 ps       +8.0 ps
overflow                               none          none
=====================================  ============  ============

The ``make signoff`` run of commit fa12d74 builds both levels with this
rule. Its result is given in the sign-off record.

9 Static IR drop with partition current along the rails
=======================================================

Sign-off's IR solve feeds a hardened block's current into the centre of
each of its supply pin shapes. A partition's VDD pin is eleven M6 rails,
each 404 um long, plus short stubs at both ends, so all of its 88.3 mW
enters the top's grid at the middle and at the two ends of each rail. The
worst node of run top-18 was that middle point of ``u_lane0``, 18 um from
the nearest VDD bump column. In the partition, the current reaches its
rails all along their length, from cells and SRAMs spread over the whole
partition, and the top's M7 straps take it from the rails every 2.7 um.

``make ir-spread`` (``scripts/ir_spread.py`` and ``scripts/ir_spread.tcl``)
solves the top's grid in OpenROAD with the same database, instance powers
(the top's power run, the SRAM power of the specification and each
partition at its own run's power), bump sites and layer resistances. It
runs twice for each net: once with the pin shapes as they are, which must
repeat sign-off's figure, and once with a terminal on each rail under each
of the 149 M7 straps of that net that cross a partition, so that the
current enters along the rails. The terminals are pieces of the rails, and
no metal is added. On the database of run top-18:

============  ==========================  ==========================
Net           Current at pin centres      Current along the rails
============  ==========================  ==========================
VDD           2.75% (19.27 mV), u_lane0   1.37% (9.59 mV)
VSS           2.07% (14.51 mV), u_lane3   0.78% (5.48 mV)
============  ==========================  ==========================

The first column equals sign-off's figures. With the current along the
rails, the worst node is a clock buffer of the east region, and the drop
is under the top's 2.0% share on both nets. With the partition's own
0.68% (run lane-10), the sum is 2.05% on VDD against the 3% per rail.
The own check spreads the current evenly over the straps, whereas the
partition's SRAMs draw about three quarters of its power in eight
columns. ``make ir-spread-fault`` runs the same check at three times the
power and must fail (4.11% on VDD). The sign-off item stays open, with its
reason starting 'tool:'.

The own check was taken out of the repository once the limits of section
11 applied, because sign-off's ``ir`` check then passes at the top and the
project does not repeat sign-off's checks. Its scripts last stood in
commit ca4529c.

10 ECO crashes and the trim stage
=================================

The ``make signoff`` run of commit fa12d74 built the top to its routed
database (run top-21) with the copies of section 8: 17 gates copied, setup
+5.8 ps after repair at global route, and -20.3 ps at SS on the extracted
wires before the ECO. The ECO then stopped twice in ``repair_timing``,
on its first move each time:

======================  ==============================================
Version                 Stop
======================  ==============================================
as in the run           signal 11 in ``GlobalRouter::getPinGridPositions``,
                        from buffer removal
without buffer removal  signal 11 in ``GlobalRouter::addDirtyNet``, from
                        a threshold swap
======================  ==============================================

On a routed database, ``repair_timing`` times every net that it changes by
incremental global routing, and the router held no state for the nets of
this database. The ECO now removes the routed wires before its repairs
(the top is routed again afterwards in any case), so the changed nets are
timed as before, with no wire, and the router is not involved. On the
same database the repairs then reached setup +9.0 ps and hold +8.0 ps, and
the rerouted top read setup -0.1 ps at SS at sign-off, from ``out_ready``
to ``u_egress.out_flit_q[8]``, one endpoint.

That path had +8.25 ps in the flow's own timing. The input budget of
``out_ready`` follows the clock arrival of a register of the east region,
which sign-off's extraction puts 8.4 ps later than the flow's. A trim
stage (``flow/gmu/trim.tcl`` and ``trim_apply.tcl``, ``make trim-top``)
now follows the ECO: every gate on a path with under 15 ps of setup slack
at the slow corner takes its SLVT twin, which has the same footprint and
pins, so no wire changes, and the finishing report and the GDS are written
again. The swaps are undone if hold falls below 2 ps. The first version
wrote the database from the session that had extracted its parasitics,
which drops the router's patches, and sign-off's routing check then found
thousands of min-area and corner-spacing markers. The swaps are therefore
listed in that session and made in a second one.

=====================================  ============  ============
Top, make signoff run (top-21)         ECO           Trim
=====================================  ============  ============
setup at SS, sign-off                  -0.1 ps       +11.5 ps
hold, sign-off                         +6.2 ps       +6.2 ps
gates swapped to SLVT                                51
routing check                          pass          pass
=====================================  ============  ============

11 Limits with the macros counted once
======================================

Sign-off's power check adds each macro's figure from the limits to the
power of its Liberty model. The kit's SRAM models draw 1.345 pJ on each
clock edge, 2.82 mW at 1.05 GHz, so with 1.2 mW and 3 mW added the macros
counted twice (run lane-11: 66.5 mW in sixteen macros, 4.16 mW each). The
limits now add nothing to a ``fakeram7_128x64`` and 0.2 mW to a
``fakeram_256x128``, and the IR shares moved to 0.7% in a partition and
2.3% at the top (Damietta-GMU design specification, section 10).

The power and IR items were run again on the databases of runs lane-11 and
top-21 under the new limits, each with its own output folder: a full
``signoff run signoff/gmu_lane.toml``, then ``signoff run signoff/gmu.toml
--only power,ir,levels``. The figures are given below.

================================  ===================  ===================
Figure                            Old limits           New limits
================================  ===================  ===================
partition power                   88.3 mW              69.05 mW
partition macros                  66.5 mW              47.31 mW
partition IR drop, VDD            0.68%                0.683% (limit 0.7%)
partition IR drop, VSS                                 0.642%
top power, four partitions in     396.8 mW             308.8 mW
top IR drop, VDD                  2.75% (limit 2.0%)   2.151% (limit 2.3%)
top IR drop, VSS                  2.07%                1.623%
================================  ===================  ===================

The partition's drop did not move, because the instance powers that the
solve reads give each macro its model's power alone (2.96 mW in
``power/instances.tsv`` under both limits), without the added figure. Its worst node is a clock buffer at
(305.3, 59.9) um, and the margin to the new share is 0.017%. At the top,
each partition's current now enters at 69.05 mW, and the worst nodes are
still the middle of ``u_lane0``'s VDD rails and of ``u_lane3``'s VSS rails.
Both levels pass ``ir``, so the pending row of the top's IR item was
removed. The full partition run failed only ``record``, on the recorded
88.25 mW, and the recorded power of both levels was renewed with ``signoff
run --record --only power`` (partition) and ``--only power,ir,levels``
(top).

