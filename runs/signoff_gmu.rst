..
   ===========================================================================
   signoff_gmu.rst : routing and sign-off of the top
   ===========================================================================

===============================
Routing and sign-off of ``gmu``
===============================

Run top-16 took the top from synthesis to GDS over the views of the routed
partition of run lane-9 (``make final-top NUM_CORES=8``). Global routing
finished without overflow, and its repair left setup at -5.8 ps and hold
met on its estimates. Detailed routing went from 11,190 violations in its
first pass to 0. ``make eco-top`` then repaired the last misses on the
routed database. Sign-off's run on the routed database before the ECO was
stopped after its timing, electrical, IR, netlist and layout-versus-
schematic checks, since the ECO was to replace that database; its results
are given in section 1. Section 2 gives sign-off on the database after the
ECO.

1 Before the ECO
================

The figures below are sign-off's on the routed database of run top-16,
before the ECO.

==========================  ===========================================  ==========
Figure                      Value                                        Target
==========================  ===========================================  ==========
setup slack, func, SS       -44.5 ps, 71 endpoints (``u_ingress.begun``  >= 0
                            to ``apply_chunk`` and the per-peer state)
hold slack, func, SS        -10.5 ps, 3 endpoints (``scan_in[0]`` to     >= 0
                            ``u_lane0/scan_in[0]``)
hold slack, func, FF        -3.2 ps, 4 endpoints (``in_flit[17]`` to     >= 0
                            ``u_ingress.flit_q[17]``)
slew                        7 pins over, worst 912 ps                    320 ps
port buffers                ``scan_in[83]`` meets its flop directly      a buffer
static IR drop              2.75% VDD, 2.07% VSS                         2.0%
structure, equiv, rtl       pass (the 38 loops of top-10 are gone)
LVS, gate simulation        pass
==========================  ===========================================  ==========

The RTL comparison no longer shows the four bank write-data inputs and the
threshold register of run top-10: they were read through the scan output
loops.

The remaining setup paths run from the ingress's per-peer registers to a
gate in the east region and back, where synthesis shares a gate between
the ingress's landing logic and the east region's. The scan input
``scan_in[83]`` starts the ``ring_clk`` chain on ``u_ring.u_core_sync.meta_q``
with no port buffer, since the stitching joined the port to the flop after
the ports were buffered.

2 After the ECO
===============

``make eco-top`` read the routed database with its extracted parasitics
(``flow/gmu/eco.tcl``). Its first try put a port buffer on ``scan_in[83]``,
repaired 29 slews, took setup on its own timing to +13.4 ps with an 8 ps
margin, and inserted 367 hold buffers. Its detailed route then stopped
with DRT-1231 on ``u_histogram.count_q[0][170]$_SDFF_PP0_/SE``, a pin that
had lost its access point, after the legalization had moved existing cells.
A second try, which also rerouted every neighbour of a changed cell
(9,501 nets), stopped on the same pin. A third try held every cell but the
new and resized ones in place during legalization (498 cells changed), and
stopped on the same pin in its third routing pass (593 violations left).
The cause is not found. The top therefore has no routed database after an
ECO, and the misses of section 1 stand in ``signoff/pending``.

3 Not covered
=============

No ``make signoff`` was run from a clean checkout. The partitions are timed
by their views; the fast view was checked against flat timing on runs
lane-8 and top-10 (``runs/closure_gmu.rst``, section 4). The result banks
and the partitions' buffer macros have typical views only, so every path
through them is an estimate.
