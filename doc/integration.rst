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
by 262.44 um, with the long axis west to east. The receive pipeline abuts its
west edge and the transmit pipeline sits across a channel from its east edge.
Sizes and the floorplan inside the block are derived in the Damietta-GMU
design specification, section 9.

Both levels have been synthesized and placed. The block has not been through
the clock tree, routing or sign-off yet, so the timing figures in these notes
are the budgets and are replaced by the sign-off run.

2 Pin sides and budgets
=======================

The ports are listed by edge in the Damietta-GMU interface specification,
section 2. The budgets that the block assumes outside each edge are given
below, in the ``func`` mode.

======  ======================================  =============  =====================================
Edge    Ports                                   Outside        Reason
======  ======================================  =============  =====================================
west    ``in_*``, both directions               430 ps         the receive pipeline abuts
east    ``out_*``, both directions              475 ps         the transmit pipeline is across a
                                                               channel
north   ``ring_*``                              3.2 ns         40% of the 8 ns ring period
south   ``clk``, ``rst_n``, ``scan_*``          20% of period  ``clk`` at the middle of the edge
======  ======================================  =============  =====================================

The handshakes go back to the same neighbour, so ``in_ready`` and
``in_peer_ready`` carry the west budget and ``out_ready`` the east one. The
scan ports are timed against the clock of the chain they reach, 191 ps
outside for ``clk`` chains and 1.6 ns for the ``ring_clk`` chain.

Every port is registered inside the block beside its pin, with two
exceptions. ``out_ready`` selects the hold of the east output registers, and
``ring_in_valid`` reaches the ``ring_out_valid`` register through the frame
logic.

3 Clocks
========

The block takes two clocks, which must have no assumed phase relation.

=============  =========  ==========  ===========================================
Clock          func       shift       Notes
=============  =========  ==========  ===========================================
``clk``        952 ps     10 ns       core, flit ports, 1.05 GHz
``ring_clk``   8 ns       10 ns       register ring, asynchronous to ``clk``
=============  =========  ==========  ===========================================

The block balances its own tree, partitions included, from the ``clk`` pin
at the middle of its south edge. The chip's tree only has to deliver ``clk``
to that pin with the latency that the block's timing views assume.

4 Resets
========

``rst_n`` and ``ring_rst_n`` are active low. They may be asserted at any time
and released at any time, since each is synchronized inside the block. Each
takes effect at the third rising edge of its clock after the pin falls and
ends at the third rising edge after it rises. Their minimum low times are
given below, and their derivation is in the Damietta-GMU design
specification, section 7.

==============  ======================================
Reset           Minimum low time
==============  ======================================
``rst_n``       34 ``clk`` cycles and 32 ns
``ring_rst_n``  32 ns
==============  ======================================

What each reset clears and what the block does after it are given in the
Damietta-GMU interface specification, section 8. After a core reset,
``in_ready`` and ``in_peer_ready`` stay low until the ring has sent the
configuration again. A ring reset alone does not stop the input.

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
may be interleaved in any order that keeps each peer's own order. A sender
that obeys ``in_peer_ready`` leaves at least 3 of each buffer's 256 words
free. A sender that ignores it is stalled and not dropped, but it can hold up
the other peers and deadlock the unit.

6 Ring master obligations
=========================

The ring master sends three-byte frames as the Damietta-GMU interface
specification, section 7.1, sets out, and receives each byte back three
``ring_clk`` cycles after it arrived. It must:

* wait for the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises
  before the first frame, since a frame whose address byte arrives earlier is
  dropped and not returned,
* write the shadow registers, then ``COMMIT``, and poll ``COMMIT`` until
  bit 0 reads 0 before the next commit,
* read bit 1 of ``COMMIT`` to see a refused commit (an all-zero peer mask, or
  a commit written while one was pending),
* read ``APPLY_LO`` and ``APPLY_HI`` for the apply chunk E, and have the
  sender start or stop peers at E.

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

Scan is full, with inverting chains of ``SDFHx1`` flops, and shifts with both
clocks at 10 ns and ``scan_en`` high. The chains hold 500 flops at most.
Each partition has 17 chains of 454 or 455 flops, and the top has 15
``clk`` chains and one ``ring_clk`` chain. ``SCAN_PORTS`` is therefore
16 + 4 x 17 = 84 scan inputs and as many outputs. The chain count of the
delivered netlist is the one to use.

9 Power
=======

The block carries its own grid up to M9 and expects the chip's supply bumps
over it on M9, at the bump sites of its sign-off configuration (a 50 um grid
on the M9 straps). The static IR drop limit of 3% a rail is used inside the
block, 1.0% in the partitions and 2.0% at the top, so the chip's supply
network up to the bumps has to be budgeted apart from it. The macros are
counted at 1.2 mW for each of the 64 ``fakeram7_128x64`` and 3 mW for each of
the four ``fakeram_256x128``, 88.8 mW a copy with every macro active.

10 Hand-off views
=================

The Makefile builds both levels from a clean checkout and the installed
tools to GDS (``make final-lane``, ``make final-top``), and writes the
partition's LEF and its slow, typical and fast Liberty views for the top
(``make abstract-lane``). The views and files below are left in ``build/``.
The top's own LEF and Liberty are not written yet.

===========  ==========================  ==========================================
View         Corners                     Content
===========  ==========================  ==========================================
GDS          none                        top layout with the partitions merged
LEF          none                        abstracts of ``gmu`` and ``gmu_lane``
Liberty      SS and FF                   timing models of ``gmu`` and
                                         ``gmu_lane``, one corner a session,
                                         written without a driving cell
netlist      none                        final Verilog of both levels
SPEF         the kit's one RC set        extracted parasitics of both levels
SDC          ``func`` and ``shift``      constraints of both levels, by mode
===========  ==========================  ==========================================

The memory release's macro list is written by the flow's ``macros`` target
from the installed kit, and it leaves out the withdrawn ``fakeram_256x64``.

11 Buffer read-cycle slack
==========================

The per-peer buffers are built from two ``fakeram7_128x64`` banked by depth,
with a bank mux inside the read cycle (Damietta-GMU design specification,
section 4). The worst read-cycle slack over the rebanked buffers is noted
below at each corner, from ``make read-cycle`` on the routed partition of
run lane-8 with its extracted parasitics. The macros have a typical-only
timing view, so every figure is an estimate that carries 10% on the macro
delay.

======  ==========================  ==========================================
Corner  Setup slack, worst buffer   Hold slack, worst buffer
======  ==========================  ==========================================
SS      +469.4 ps (peer 6)          +130.9 ps (peer 1)
FF      +564.1 ps (peer 7)          +143.5 ps (peer 1)
======  ==========================  ==========================================

The plan estimated about 625 ps at SS with a 75 ps clock lead on the
macros, and 550 ps without it. The built tree has no such lead (Damietta-GMU
design specification, section 6).
