..
   ===========================================================================
   integration.rst : how chip integration uses Damietta-GMU
   ===========================================================================

===============================
Damietta-GMU integration notes
===============================

1 Use in the NIC
================

The NIC places four copies of ``gmu``, one behind each 200 Gb/s fabric port.
The copies share no state. Each is wired to its own port's receive and
transmit pipelines and takes the chip's ``clk``. A copy takes every ring frame
that reaches it, since a frame carries no block address, so each copy needs a
ring connection of its own. A copy is a hard block of 494.64 um west to east
by 262.44 um. The receive pipeline abuts its west edge and the transmit
pipeline sits across a channel from its east edge. Sizes and the floorplan
inside the block are derived in the Damietta-GMU design specification,
section 9.

Both levels are routed and signed off in release 1.0, the ``make signoff``
run lane-12 and top-22 of commit fe1a323, and the views and figures below
are of that release. Release 1.0.1, which registers the core reset once for
each region inside the block, is not signed off yet. Its first run (lane-14,
top-24) passed the partition and missed at the top, and it changes no pin,
budget or reset rule given here. The partition's database is byte for byte
that of runs lane-9 to lane-14. Figures marked (top-16) were
measured on run top-16, whose pins and floorplan top-22 repeats.

2 Pins and budgets
==================

The ports are listed in the Damietta-GMU interface specification, section 2.
Their pins stand on the edges below, as the block's LEF places them
(top-16). The budget is the time that the block leaves outside each pin in
the ``func`` mode.

======  ================================  =====  =====  =========================  =================
Edge    Ports                             Pins   Layer  Position (um)              Outside
======  ================================  =====  =====  =========================  =================
west    ``in_*``                          266    M4     y = 28.5 to 235.0          430 ps
east    ``out_*``                         258    M4     y = 111.6 to 150.9         475 ps
north   ``ring_*``                        20     M5     x = 455.0 to 458.7         3.2 ns
south   ``clk``                           1      M5     x = 247.3                  clock
south   ``rst_n``, ``scan_*``             170    M5     x = 440.6 to 473.1         191 ps, 1.6 ns
======  ================================  =====  =====  =========================  =================

The pins of flit slot i stand beside partition i, and the west handshake
pins (``in_valid``, ``in_ready``, ``in_peer_ready``) sit between partitions 1
and 2, at y = 130.9 to 132.6 um. The handshakes go back to the same
neighbour, so ``in_ready`` and ``in_peer_ready`` carry the west budget and
``out_ready`` the east one. The north budget is 40% of the 8 ns ring period.
The scan ports are timed against the clock of the chain that they reach,
191 ps outside for the ``clk`` chains and 1.6 ns for the ``ring_clk``
chain. ``rst_n`` has the 191 ps budget and ``ring_rst_n`` the north one, and
each reaches only its synchronizer, within one period of its clock. In the
``shift`` mode every port has 2 ns outside, 20% of the 10 ns period, and
``scan_en`` is timed there like any input, for setup and hold at SS and FF
into every scan flop and clock gate.

Every port is registered inside the block beside its pin, with two
exceptions. ``out_ready`` selects the hold of the east output registers, and
``ring_in_valid`` reaches the ``ring_out_valid`` register through the frame
logic.

The partition's own pins, for use of its abstract, are placed as follows.

======  ==============================================  =====  =====
Edge    Ports                                           Pins   Layer
======  ==============================================  =====  =====
west    ``in_*``                                        64     M4
east    ``out_*``, ``cfg_*``, ``stat_*``, ``rst_n``,    154    M4
        ``scan_*``
south   ``clk`` at x = 201.95 um                        1      M5
======  ==============================================  =====  =====

3 Clocks
========

The block takes two clocks, which must have no assumed phase relation.

=============  =========  ==========  ==========================================
Clock          func       shift       Entry
=============  =========  ==========  ==========================================
``clk``        952 ps     10 ns       M5 pin at the middle of the south edge
``ring_clk``   8 ns       10 ns       M5 pin on the north edge, x = 455.0 um
=============  =========  ==========  ==========================================

The block balances its own tree, partitions included. The chip's tree only
has to deliver each clock to its pin, balanced against the insertion delay
below. The arrivals are the late rising edge at the flops, from the pin
without a driving cell, on the extracted parasitics (top-22, ``make
handoff``). A partition's flops are given as the arrival at its clock pin
plus the partition's mean arrival behind that pin (run lane-12). The mean of
all ``clk`` flops weights 6,587 top flops against 4 x 7,725 partition flops.

======  ======================  ======================  ==========  ==========  ======================
Corner  ``clk``, top flops      ``clk``, partition      ``clk``,    Result      ``ring_clk`` flops
        min / mean / max        flops                   all flops   bank pins   min / mean / max
======  ======================  ======================  ==========  ==========  ======================
SS      429.6 / 445.6 / 481.2   449.7 / 457.5 / 466.4   455.4       335.5       101.4 / 103.4 / 107.9
TT      335.8 / 350.2 / 382.1   338.7 / 344.3 / 349.5   345.3       273.4        75.9 /  77.3 /  80.6
FF      282.5 / 296.1 / 326.5   275.0 / 279.6 / 282.9   282.5       239.0        60.8 /  62.2 /  64.8
======  ======================  ======================  ==========  ==========  ======================

All figures are in ps (top-22). The partition's mean arrival behind its clock
pin is 290.0 ps at SS, 218.2 ps at TT and 177.1 ps at FF (run lane-12,
without a driving cell), and its sign-off gives 310.9, 231.9 and 186.6 ps
with the SDC's ``BUFx2`` driver on the pin.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock in the
top's Liberty views are the earliest and the latest arrival at a register or
macro clock pin, without derates, as in the rest of the views. No
reconvergence credit or source latency enters them. ``write_timing_model``
picks both sinks by their whole latency, in which a partition's clock pin
counts with the partition's own clock tree path, but it writes only the
top's delay to the pin that it picked. For the rising edge of ``clk`` at SS
it wrote 309.2 ps and 168.0 ps, the minimum above the maximum. ``make
handoff`` therefore measures both values again after the model is written,
adds the partition's own ``min_clock_tree_path`` or ``max_clock_tree_path``
behind each partition clock pin, and replaces them in the view. The header
comment of each view lists the values before and after. ``make
handoff-check`` fails when a minimum stands above its maximum, or when a
value is missing or does not read as one number. The rising-edge values of
the views of release 1.0 (lane-12, top-22) are given below, in ps.

======  ===========  ===========  ==================  ================  ================
Corner  ``clk`` min  ``clk`` max  ``clk`` max before  ``ring_clk`` min  ``ring_clk`` max
======  ===========  ===========  ==================  ================  ================
SS      309.2        484.4        168.0               91.7              102.7
TT      250.0        368.8        125.1               68.8              76.7
FF      217.5        311.0        311.0               55.6              61.7
======  ===========  ===========  ==================  ================  ================

At SS and TT the latest ``clk`` sink is a partition flop, behind a
partition clock pin reached at 168.0 ps and 125.1 ps, to which the
partition's views add 316.5 ps and 243.8 ps. At FF the latest is a sink of
the top itself, so the model's value stood. The falling edge's maximum of
``clk`` moved from 196.5 ps to 543.6 ps at SS, and every other value
changed by less than 0.001 ps. The chip's tree must be balanced to the mean
arrivals of the table above, and the clock tree paths bound the spread
around them. The partition's views give 242.9 ps and 316.5 ps at SS, which
bracket its mean arrival.

4 Resets
========

``rst_n`` and ``ring_rst_n`` are active low. They may be asserted and
released at any time and in either order, since each is synchronized inside
the block. Both clocks must run while either reset is low, because every flop
is reset synchronously and the ring side must see a core reset through its
own synchronizer. Each reset takes effect at the third rising edge of its
clock after the pin falls and ends at the third rising edge after it rises.
The minimum low times are given below, and their derivation is in the
Damietta-GMU design specification, section 7.

==============  ======================================
Reset           Minimum low time
==============  ======================================
``rst_n``       34 ``clk`` cycles and 32 ns
``ring_rst_n``  32 ns
==============  ======================================

At power-up both resets are held low for these times with both clocks
running, then released in either order. After a core reset, ``in_ready`` and
``in_peer_ready`` stay low until the ring has sent the configuration again,
so the sender needs no timer of its own. The first address byte that the
ring takes after a ring reset is the one sampled at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises. A ring reset alone does not stop the input. What each reset clears is
given in the Damietta-GMU interface specification, section 8.

5 Sender obligations
====================

The receive pipeline in front of the block must:

* hold ``in_valid`` and ``in_flit`` until the transfer happens,
* send each peer's chunk as a run of flits of that chunk alone, in which each
  flit carries the next element or the end of every lane that the peer has not
  yet finished (section 4.1),
* stop offering flits of peer p within four flits of sampling
  ``in_peer_ready[p]`` low (section 4.3),
* restart every peer at chunk 0 after a core reset (section 8),
* start a peer that a commit adds at the commit's apply chunk E, and send a
  removed peer's chunks before E and none after it (section 7.3).

The sections are those of the Damietta-GMU interface specification. The peers
may be interleaved in any order that keeps each peer's own order. The full
rate of one flit a cycle holds when every peer's flits of a chunk are sent
before any flit of the next chunk. An order that lets some peers run ahead
of a late one loses the cycles in which the merge waits for the late peer,
up to the buffers' depth. A sender that obeys ``in_peer_ready`` leaves at
least 3 of each buffer's 256 words free, and keeps the input less than 448
chunks ahead of selection (interface specification, section 4.3). A sender that ignores it is stalled and not dropped, but it can hold up
the other peers and deadlock the unit.

6 Ring master obligations
=========================

The ring master sends three-byte frames as the Damietta-GMU interface
specification, section 7.1, sets out, and receives each byte back three
``ring_clk`` cycles after it arrived. It must:

* send the first frame's address byte no earlier than the third rising edge
  of ``ring_clk`` after ``ring_rst_n`` rises, the first edge whose byte is
  taken, since a frame whose address byte arrives earlier is dropped and not
  returned,
* write the shadow registers, then ``COMMIT``, and poll ``COMMIT`` until
  bit 0 reads 0 before the next commit,
* read bit 1 of ``COMMIT`` to see a refused commit (an all-zero peer mask, or
  a commit written while an earlier ``COMMIT`` write was pending),
* read ``APPLY_LO`` and ``APPLY_HI`` for the apply chunk E once bit 0 reads 0,
  and have the sender start or stop peers at E,
* after either reset, poll ``COMMIT`` until bit 0 reads 0 and read ``APPLY``
  for the apply chunk of the ring's own commit, at which the peers that it
  adds start.

A status bit can show up to three ``ring_clk`` cycles after it was set. A
frame that is still being returned when a ring reset takes effect is dropped,
and a frame whose address byte arrives in the two cycles before that can be
taken or dropped.

7 Output
========

The transmit side may drop ``out_ready`` at any time, and the block stalls
without loss. The tag field of each output flit carries the output chunk
number modulo 16, which restarts at 0 after a core reset. An output chunk cut
by a core reset is not completed.

8 Scan
======

Scan is full, with inverting chains of ``SDFHx1`` flops. It shifts with both
clocks at 10 ns and ``scan_en`` high, and ``scan_en`` is held low in the
``func`` mode. ``SCAN_PORTS`` is 84, and the chains are connected to the
ports as below, with the lengths traced in the routed databases (lane-9,
top-16).

=====================  =======================  ============  ======  ==============
Ports                  Level                    Clock         Chains  Flops a chain
=====================  =======================  ============  ======  ==============
``scan_in[16:0]``      partition ``u_lane0``    ``clk``       17      454 or 455
``scan_in[33:17]``     partition ``u_lane1``    ``clk``       17      454 or 455
``scan_in[50:34]``     partition ``u_lane2``    ``clk``       17      454 or 455
``scan_in[67:51]``     partition ``u_lane3``    ``clk``       17      454 or 455
``scan_in[82:68]``     top                      ``clk``       15      439 or 440
``scan_in[83]``        top                      ``ring_clk``  1       248
=====================  =======================  ============  ======  ==============

Each ``scan_out[i]`` ends the chain that ``scan_in[i]`` starts. A chain of
455 flops loads in 4.55 us. The top's chain lengths (top-16) change with the
top's final run, while the port mapping does not.

9 Power
=======

The block carries its own grid up to M9 and expects the chip's supply bumps
on its M9 straps, at the sites of its sign-off configuration. Each rail's
sites stand 50 um apart in rows at y = 30 + 50j um (j = 0 to 4), VDD at
x = 35 + 50i um (i = 0 to 8, 45 sites) and VSS at x = 10 + 50i um (i = 0 to
9, 50 sites). The VDD column at x = 485 um, on the east edge, has no bump.

The static IR drop limit of 3% a rail is shared between the levels, since
their drops add: 0.7% (4.9 mV) inside a partition and 2.3% (16.1 mV) at the
top, at the nominal 0.7 V (Damietta-GMU design specification, section 10).
The chip's network up to the bumps is budgeted apart from these. The
measured drops and the workload's power of release 1.0 are given below.

=====================  =================================  ==============================
Figure                 ``gmu_lane`` (lane-12)             ``gmu`` (top-22)
=====================  =================================  ==============================
static IR drop, VDD    0.683%, limit 0.7%                 2.151%, limit 2.3%
static IR drop, VSS    0.642%                             1.623%
workload power         69.05 mW, of it 47.31 mW in the    308.8 mW with the four
                       16 buffer macros                   partitions, of it 12.7 mW in
                                                          the result banks
=====================  =================================  ==============================

The specification counts 1.2 mW for each of the 64 ``fakeram7_128x64`` and
3 mW for each of the four ``fakeram_256x128``, 88.8 mW a copy with every
macro active. Sign-off takes each macro at its Liberty model's power, about
2.96 mW for a ``fakeram7_128x64``, and adds 0.2 mW to a ``fakeram_256x128``,
so that no macro counts less than the specification's figure. At the top
each partition's current enters at the centres of its supply pin shapes,
the middles and ends of its M6 rails, and the worst nodes lie there: in
``u_lane0`` on VDD and in ``u_lane3`` on VSS.

10 Macros
=========

The block holds 68 SRAM macros of the memory release, placed as below.

=====================  =====  ==========================================================
Macro                  Count  Instances
=====================  =====  ==========================================================
``fakeram7_128x64``    64     ``u_laneN/g_peer[p].g_leaf.u_buffer.u_bank0.u_macro`` and
                              ``u_bank1``, 16 a partition, two banks a per-peer buffer
``fakeram_256x128``    4      ``g_lane[i].u_bank.u_sram.u_macro``, the result banks
=====================  =====  ==========================================================

The release's macro list is written from the installed kit by
``scripts/release_macros.py``, which the hand-off carries with the list that
it wrote. The list leaves out the withdrawn ``fakeram_256x64``, and the flow
fails when a netlist or database of either level uses a macro that is not on
it.

11 Hand-off views
=================

``make handoff`` writes the views from the final databases of both levels
into ``build/handoff`` (``HANDOFF_SRC`` names another build folder to read
from, and ``HANDOFF_OUT`` another folder to write). Each Liberty corner is
written in an OpenROAD session of its own with only that corner's libraries,
from the ``func`` SDC with ``writing_views`` set, so no driving cell enters
an arc. The top's sessions load the partition's view of the same corner. The
partition's views are written by the flow's own view script, the same that
serves the top's build. The files are listed below, those of a level in a
folder of its name.

=========================================  =================================================
File                                       Content
=========================================  =================================================
``gmu.gds``                                top layout with the four partitions merged
``gmu_lane.gds``                           partition layout
``gmu.lef``, ``gmu_lane.lef``              abstracts, pins and obstructions
``LEVEL_CORNER.lib``                       timing models at slow, typical and fast
``gmu_CORNER_clocks.txt``                  clock arrivals of section 3
``gmu_lane_CORNER_insertion.txt``          partition's mean arrival behind its clock pin
``LEVEL.v``, ``LEVEL.spef``                final netlist and extracted parasitics
``func.sdc``, ``shift.sdc``                constraints of both modes
``release/``                               macro-list script and the list that it wrote
``read_cycle.txt``                         buffer read-cycle slack of section 12
``checks.txt``                             results of the read-back
``MANIFEST.txt``                           every file with its size, sha256 and source
                                           database, and the commit
=========================================  =================================================

The flow already merges the partition's GDS into the top's, so the top's
file is taken as it is once its ``gmu_lane`` cell has been found equal to the
partition's file in its shapes on each layer, its instances and its size. An
empty ``gmu_lane`` cell would be filled from the partition's GDS, and any
other difference fails the target. Every view is then read back. The LEF and
Liberty views are read into OpenROAD, where each cell must exist and its LEF
and Liberty pins must agree. Both GDS files are read into KLayout, where the
top cell must place ``gmu_lane`` four times and that cell must hold the
partition's layout. A file that is missing or empty, or a view
that does not load, fails ``make handoff``. ``make handoff-fault`` takes a
pin out of the partition's LEF, removes one of the top's Liberty views, cuts
another short, swaps the minimum and maximum clock tree paths of the top's
slow view and empties the partition cell in the top's GDS, all in a copy of
the hand-off. It passes only when the read-back and the manifest name
each fault and the merge fills the emptied cell again.

The extraction rules of the kit hold one process corner, so each level has
one SPEF, which serves all three timing corners. The SDCs set their port
budgets against the layout's mean register arrival through
``/opt/signoff/sdc.tcl``, which is installed with the sign-off tool and is not
part of the hand-off. A chip flow without it must replace ``at_mean_arrival``
with the latencies of section 3.

``write_timing_model`` leaves out the SDC's derates, so each setup and hold
check in the views of both levels is replaced by the derated one, measured
in the same session. The top's checks are measured on each input's own
paths, with the model's own sum of data delay, capture clock latency and the
end's margin, which also covers its paths under ``set_max_delay``
(``rst_n``, ``ring_rst_n``, and ``scan_en`` into the ``ring_clk`` flops).
Measured without derates, this sum reproduced all 1,206 checks of the
top's SS model within 0.001 ps. With the derates it raises them by 5.6 to
56.6 ps (top-16). In the fast views the clock-to-output arcs are moved to the early
arrival. A check or arc of another type, or a check that would fall or rise
by a quarter of the ``clk`` period or more, stops ``make handoff``.

The views have these known limits:

* The clock-to-output arcs of the slow and typical views are the late
  arrival without derates, so hold must be read from the fast views. At SS
  the top's late arcs stand up to 28.3 ps after the early arrival (top-16).
* The views and GDS of both levels are of release 1.0 (lane-12, top-22),
  which is signed off at both levels.

12 Buffer read-cycle slack
==========================

Each per-peer buffer is two ``fakeram7_128x64`` banked by depth, with the bank
mux inside the second cycle of the read (Damietta-GMU design specification,
section 2.4). ``make read-cycle`` times every bank from its clock pin through
the mux to its buffer's leaf register, one corner a session, and checks that
each endpoint is fed by both banks. The worst buffer at each corner is given
below, from the routed partition of run lane-9 with its extracted
parasitics. The macro has a typical view only, which times it at every corner
with 10% derate on its delays, so every figure is an estimate.

======  ==========================  ==========================
Corner  Setup slack                 Hold slack
======  ==========================  ==========================
SS      +479.9 ps (peer 6, bank 0)  +130.8 ps (peer 1, bank 1)
TT      +547.7 ps (peer 6, bank 0)  +132.4 ps (peer 1, bank 1)
FF      +580.3 ps (peer 2, bank 0)  +137.7 ps (peer 1, bank 1)
======  ==========================  ==========================

The plan estimated about 550 ps at SS without a clock lead on the macros,
and the built tree has no such lead (Damietta-GMU design specification,
section 6). Each buffer's slack at every corner stands in ``read_cycle.txt``.

13 Estimates
============

The figures below rest on a typical-only SRAM view or on the partition's
abstract, and are estimates:

* every path through a ``fakeram7_128x64`` or ``fakeram_256x128``, including
  the read-cycle slack of section 12 and the macros' hold at FF, since both
  macros have typical views only, used at every corner with 10% derate,
* the macro power of section 9, from the same typical views,
* the top's timing at the partition boundary, which the partition's views
  give. ``make flat-timing`` on lane-12 and top-22 read the boundary's hold
  at +39.0 ps at SS and +13.0 ps at FF,
* the top's IR drop, in which each partition's current enters through its
  abstract's supply pins,
* the partition flops' clock arrivals of section 3, which add the
  partition's mean arrival from its view session.
