..
   ===========================================================================
   spec.rst : design specification of Damietta-GMU
   ===========================================================================

=================================
Damietta-GMU design specification
=================================

1 Design
========

Damietta-GMU is the sparse top-k gradient merge unit of the training-fabric
NIC. For each gradient chunk, up to ``PEERS`` fabric peers send sparse lists
of 48-bit elements (32-bit index, BF16 value). The unit merges the lists by
index, adds the values of equal indices in FP32, keeps the k elements of
largest magnitude and sends them east, rounded to BF16, in the input flit
format. ``PEERS`` is 8 in this release and may be set from 6 to 10 after the
first synthesis.

The NIC carries four copies of the unit, one for each 200 Gb/s fabric port.
The copies share nothing. Each is built in ASAP7 and closed at 1.05 GHz
(952 ps), with setup at SS (0.63 V, 100 C) and hold also at FF.

The unit has two hardened levels, which are listed below.

=============  ======  ============================================  =========
Module         Copies  Function                                      Macros
=============  ======  ============================================  =========
``gmu_lane``   4       merges one lane (``u_lane0`` to ``u_lane3``)  16 each
``gmu``        1       ingress, selection, egress and register ring  4
=============  ======  ============================================  =========

With ``PEERS`` = 8 a copy holds 4 x 16 + 4 = 68 SRAM macros. Ports,
registers and the rules seen at them are given in the Damietta-GMU interface
specification. This document describes how the unit is built. Figures marked
"estimate" rest on the planned cell counts or on the macros' typical-only
timing views, and are replaced by the first synthesis or the first sign-off
run.

2 Partition gmu_lane
====================

The lane pipeline runs west to east: input register, eight per-peer buffers,
leaf controllers and leaf FIFOs, a tournament tree of seven merge nodes, and
the output stage. All outputs of the partition are registered, and its reset
is the top's synchronized ``rst_n``, registered once more inside the
partition.

2.1 Input register and word format
----------------------------------

The input register takes one word a cycle from the top and writes it to the
buffer of its peer. Elements and end-only tokens are both written. The stored
word uses 55 of the macro's 64 bits, as follows.

==========  =====  ===================================================
Field       Bits   Content
==========  =====  ===================================================
flags       6      {elem, last}, stored three times
parity      1      even parity over index and value
index       32     element index
value       16     BF16 value
unused      9      written as zero
==========  =====  ===================================================

The peer is not stored, because each buffer holds one peer. A word whose
buffer is full waits in the input register with ``in_ready`` low. This only
happens when the sender ignores ``in_peer_ready``.

2.2 Per-peer buffers
--------------------

Each peer has a buffer of 256 words, built from two ``fakeram7_128x64``
macros banked by depth. Even word addresses are in bank 0 and odd addresses in
bank 1, and the macro address is the word address shifted right by one. Only
the addressed bank is enabled. All macro pins are driven from registers.

A write and a read of one buffer proceed in the same cycle when they fall in
different banks. When they fall in the same bank, the write goes first and
the read waits one cycle. The write pointer has then moved to the other bank,
so the two stay apart while both stream. A collision can recur only after the
writer has paused, and the pause has left the reader one word less to fetch,
so the reads of a buffer keep pace with its writes. A read may be started for a
word once its write has been registered on an earlier edge.

2.3 Two-cycle read
------------------

A buffer read takes two cycles. In cycle 1 the registered address and bank
select drive the macros. In cycle 2 the macro output passes the 2:1 bank mux
and is captured in the leaf register. The mux select is the bank bit
registered a second time, in step with the macro output, because the first
copy already belongs to the next read. An assertion in the RTL checks that
the select used at the mux is the bank of the read started two cycles before.

2.4 Leaf controller and leaf FIFO
---------------------------------

The leaf controller starts reads ahead against the credit of the leaf FIFO,
one read a cycle at most. At the FIFO output the three copies of the flags
are voted and parity is checked over index and value. A word that fails
parity loses its element, keeps its voted last flag and pulses
``stat_parity_error[p]``. A parity error on a word that carries last
therefore ends the list at that word and cannot move a chunk boundary.

2.5 Mask rule at the leaf output
--------------------------------

Each leaf counts the chunks it has delivered to its node (c, modulo 1,024,
0 after reset) and keeps an enable bit. For chunk c the leaf is enabled by
bit p of ``cfg_peer_mask`` if c is at or after ``cfg_mask_chunk``, and keeps
its enable of the previous chunk otherwise. The decision for chunk c is taken
only when the leaf FIFO holds a word or chunk c has begun at the input (c is
before ``cfg_chunk_begun``). An enabled leaf presents FIFO words until it has
presented the one with last. A disabled leaf presents one end-only token for
chunk c without popping its FIFO. After reset the enable bits are 1, and the
top drives the committed mask with ``cfg_mask_chunk`` = 0 before any word
arrives.

Because the apply chunk of a commit is later than any chunk begun or
buffered, no leaf has decided that chunk when the new mask arrives, and all
four lanes change in the same chunk (Damietta-GMU interface specification,
section 7.3).

2.6 Tournament tree and node loop
---------------------------------

Seven two-input merge nodes form a tree of four, two and one for
``PEERS`` = 8, with leaves 2k and 2k+1 feeding level-1 node k. Each node has
a FIFO after it. An element head has the key {0, index}. An input whose list
has ended in this chunk (its final element has been popped, or its head is an
end-only token) presents the key {1, 32'b0}. A node acts only when its output
FIFO has credit and both inputs are known.

The node pops the input with the smaller key, and on equal element keys pops
both and adds the values. The element it emits carries last only when both
inputs have ended after the pop. When both inputs have ended and no element
is left, the node emits one end-only token. The last flag thus rides on a
list's final element, and an end-only token appears only for an empty list or
when a sibling's end arrives after the final element.

The 33-bit compare, the equal test, the pop and the head mux form a loop of
one cycle, which sets the rate of one element a cycle. Pipelining cannot
split it, so the head registers sit beside the comparator and nothing else
enters the loop.

2.7 FP32 adder
--------------

The adder runs in two stages behind the node loop. The first aligns the
operands and the second adds, normalizes and rounds. An element that meets no
equal index passes through both stages unchanged, so the order of a node's
output is kept. BF16 values enter the tree widened to FP32 by sixteen low
zero bits. Rounding, flushing and the special values follow the
Damietta-GMU interface specification, section 5.2.

2.8 FIFO depths
---------------

Each FIFO, the leaf FIFO included, is one entry deeper than its credit loop.
A loop of L cycles needs L credits for one stream to run at one element a
cycle, and the extra entry absorbs a one-cycle read delay after a bank
collision. The planned loops are given below, and the RTL sets each depth
from the loop it builds, by this rule.

==========  ====================================================  =====  =====
FIFO        Loop                                                  Loop   Depth
==========  ====================================================  =====  =====
leaf        read start, address register, macro read into the     5      6
            leaf register, FIFO write, pop and credit return
node        pop, adder stage 1, adder stage 2 and FIFO write,     4      5
            parent pop, credit return
==========  ====================================================  =====  =====

2.9 Output stage and bin
------------------------

The output stage converts the root's stream into ``out_``, computes
``out_bin`` from the FP32 value and registers both at the east edge. The
mapping from exponent to bin is the one of the Damietta-GMU interface
specification, section 5.3, which the egress and the reference model use as
well. An end-only token has bin 0. A two-entry skid buffer
takes ``out_ready``, so no combinational path runs from ``out_ready`` to
``out_valid``.

3 Top gmu
=========

The top has seven units. The ingress is placed on the west strip, the
partitions in a column east of it, and the selection and egress in the east
region (section 9).

3.1 Ingress
-----------

The ingress registers ``in_flit`` and ``in_valid`` beside the west pins and
runs the tag, mask, format and lane checks (Damietta-GMU interface
specification, section 4.2). It keeps, for each peer, an ended bit per lane
and the input chunk number, and it keeps ``begun``, which is 1 + the highest
input chunk number of any flit that has passed the tag and mask checks. Each
accepted flit is split into four lane words, and a blank or ignored slot makes
no word. Each lane has a two-entry skid buffer and a register stage to its
partition's ``in_`` port. Between ``in_flit`` and a partition there are
therefore four words of storage a lane at most (edge register, two skid
entries, output register), which the reserve of section 5.5 counts.

``in_ready`` is registered. Bit p of ``in_peer_ready`` is the registered AND
of bit p of the four partitions, forced low in reset and until the
configuration has landed after a core reset. When a commit enables a peer
that was disabled, the peer's input chunk number is set to the apply chunk.

3.2 Result writer
-----------------

Each lane has a writer and a ``fakeram_256x128`` result bank. The writer
packs two merged elements of 64 bits ({index, FP32 value}) into a 128-bit
word, position 2w in the low half and 2w+1 in the high half, and writes word
w to the bank half that the chunk's parity selects (address
{chunk parity, w[6:0]}). A lane holds at most chunk size / 4 elements of a
chunk, 256 at the largest size, which fill 128 words. One half therefore holds
a chunk and a bank holds two.

The bank is single-port. A free-running cycle-parity bit gives even cycles to
the writer and odd cycles to the egress reader. The writer needs one access
in two cycles at one element a cycle, and the reader needs one in two cycles
at one flit a cycle, so both run at full rate and do not meet.

The writer of chunk n+2 may start in the half that chunk n is still leaving.
It waits, holding ``out_ready`` low to its partition, while its word address
is not below the reader's, and until its histogram bank has been cleared.
Elements beyond chunk size / 4 are dropped and set ``overflow``, and the last
kept position carries last. The writer records each chunk's element count
and sends each kept element's bin to the histogram.

3.3 Histogram
-------------

The histogram has two banks of 64 counters of 11 bits (2 x 64 x 11 = 1,408
flops), selected by chunk parity. A chunk holds at most 1,024 merged
elements, which needs 11 bits. The histogram takes four updates a cycle, one
from each lane, and the lanes may be in different chunks. Updates to one bin
in one cycle all count. A chunk is complete when all four lanes have written
their last.

3.4 Threshold picker
--------------------

The picker sums a complete bank from bin 63 downwards, eight bins a cycle,
and finds the threshold bin T and the number of bin-T elements that may still
be sent (Damietta-GMU interface specification, section 6.1). The scan takes
64 / 8 = 8 cycles, which leaves 4 of the 12 cycles for the last update to
land and for T and the budget to be registered. T is therefore known within
12 cycles of the chunk's end in the last lane. The picker then clears the
bank.

3.5 Egress
----------

For each chunk in order, once T is known, the egress reads word w of all four
lanes together on odd cycles. For positions 2w and 2w+1 it keeps the
elements above bin T and the bin-T elements while the budget lasts, in order
of position and then lane. Since the four lanes step together, the choice
depends only on the data. Survivors are rounded from FP32 to BF16, and the
flits are built as the Damietta-GMU interface specification, section 6.2,
sets out. The last flag goes at each lane's final list position, found from
the writer's count, so no look-ahead over later survivors is needed.

The path from a bank read to ``out_flit`` is six cycles at most. The planned
split is given below.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
1      bank access, data registered at the bank pins
2      bin of each element, compare with T, bin-T budget over the lanes
3      BF16 rounding
4      flit assembly (last, end-only slots, positions without a flit)
5      write to the output FIFO
6      ``out_flit`` and ``out_valid`` registered at the east edge
=====  ===================================================================

A bank read in flight cannot be stopped, so reads are started against the
credit of the output FIFO, which takes the stall when ``out_ready`` is low.
``out_ready`` is registered at the east edge.

3.6 Ring node and crossings
---------------------------

The ring node runs on ``ring_clk`` in the north-east corner, under its pins.
It takes and returns the three-byte frames, holds the shadow registers, and
keeps a transfer register that holds the committed configuration stable for
the whole handshake. The register map and frame rules are those of the
Damietta-GMU interface specification, section 7.

Signals cross between the clocks in two ways only:

* levels through a two-flop synchronizer wrapper,
* data held stable and qualified by a synchronized four-phase request and
  acknowledge.

A commit is one request. The ``clk`` side captures the configuration, decides
whether to accept it, sets the apply chunk E to ``begun``, and returns E and
the outcome with the acknowledge. It keeps the old and the new configuration,
and chunk c uses the new one when c is at or after E. Status bits are sticky
in the ``clk`` domain and are read through two-flop synchronizers. A W1C
write sends its mask to the ``clk`` domain by handshake, and a set in the
cycle of the clear wins. Each side of a handshake sees a synchronized copy of
the other domain's reset and returns to idle while that domain is in reset.

3.7 Reset and clock
-------------------

``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer of their own
clock. The synchronized core reset is registered once more and drives the
partitions' ``rst_n``. No flop has an asynchronous reset, because the scan
flop has none. Synchronizers and clock gates are instantiated through
wrappers, and a clock gate is an ``ICGx1`` with SE on ``scan_en``. The clocks
and resets are given in sections 6 and 7.

4 Memory release
================

The tape-out release withdraws the single-port ``fakeram_256x64`` for yield.
Each 256-word buffer had to become two smaller macros of the release. The two
candidates are compared below, with sizes from the kit's LEF outlines.

===============================  =============  ==========  =================
Buffer built from                Outline (um)   Area (um2)  Access
===============================  =============  ==========  =================
1 x ``fakeram_256x64``           16.72 x 42.0   702.2       withdrawn
2 x ``fakeram7_256x32``, width   8.36 x 42.0    702.2       both macros, one
                                 each                       port between them
2 x ``fakeram7_128x64``, depth   16.72 x 21.6   722.3       one macro, write
                                 each                       and read apart
===============================  =============  ==========  =================

The buffers are two ``fakeram7_128x64`` banked by depth, for three reasons:

* Each buffer is written by the input and read by its leaf in the same cycle.
  Split by width, both macros take each access, so a write and a read still
  collide in each cycle. Banked by depth, they proceed together whenever they
  fall in different banks, and streaming pointers stay apart (section 2.2).
* Only the addressed bank is enabled, so an access costs one macro's power
  and not two.
* Two 21.6 um banks and a 16.8 um band fill the 60 um partition height, which
  puts each bank beside the logic slice of its buffer (section 9.2).

The cost is 20.1 um2 a buffer (2.9%) and a 2:1 mux in the read cycle. The
read still reaches its leaf in two cycles, with the mux inside cycle 2
(section 2.3), and its slack is estimated in section 11.

The flow's set-up step writes the release's macro list from the installed kit,
without the withdrawn shape, and the build fails when any netlist or
floorplan uses a macro that is not on that list. The check must reject a
small netlist that instantiates ``fakeram_256x64``.

5 Throughput
============

5.1 Input rate
--------------

A 200 Gb/s port carries 200 / 48 = 4.17 G elements a second. At four elements
a cycle this needs 1.042 GHz. At 1.05 GHz (952 ps) the unit takes
4 x 48 bit x 1.05 GHz = 201.6 Gb/s, 0.8% above the port rate. Four elements a
cycle is one flit a cycle, and one word a cycle into each lane.

5.2 Merge rate
--------------

Each lane merges one element a cycle, set by the node loop (section 2.6).
With disjoint indices each input word becomes one merged element, so the
lane takes one word a cycle, and equal indices only reduce the output. A
chunk of 1,024 positions with indices spread evenly gives 256 elements a lane
and takes 256 cycles. The rate does not depend on ``PEERS``.

Two details keep the rate:

* With a separate end token for each list, the root pops 257 times for 256
  elements, and the input settles at 4 x 256 / 257 = 3.98 elements a cycle.
  The last flag rides on the final element instead, and an end-only token is
  sent only for an empty list.
* With the leaf FIFO as deep as its loop of five cycles, one peer's stream
  runs at 4/5. Each FIFO is one entry deeper than its loop (section 2.8).

Buffer reads take two cycles but are pipelined, one started a cycle, so they
add latency and no loss of rate.

5.3 Selection rate
------------------

A histogram bank and a result-bank half serve chunk n and then chunk n+2.
T is known within 12 cycles of chunk n's end and the bank is cleared after
it. At one flit a cycle, a chunk of 16 flits takes at least 16 cycles at the
input, so chunk n+1 covers the 12 cycles and chunk n+2 does not wait for
selection over a run of chunks. Back-to-back chunks of 16 flits or more
therefore run at the full rate. Shorter chunks are accepted at one chunk
every 16 cycles without loss (Damietta-GMU interface specification,
section 10). Short stalls of a lane's merge, when it gets
ahead of selection, are taken up by the per-peer buffers.

5.4 Egress rate
---------------

The egress reads one bank word in two cycles and each word holds two
positions, so it sends one flit a cycle. The path from a bank read to
``out_flit`` is six cycles at most (section 3.5). This bounds latency and
does not limit the rate, but it is the reason the result banks are placed at
the east edge.

5.5 Reserve behind in_peer_ready
--------------------------------

Bit p of ``in_peer_ready`` is high while buffer p of every lane has at least
16 free words. The words that can still arrive after a buffer's free space
falls below 16 are counted below.

=============================================================  =====
Source                                                         Words
=============================================================  =====
flits taken while the news reaches the pin (two registers)     2
words already in the top's input pipeline                      4
flits the sender may offer after sampling the bit low          4
total in flight                                                10
=============================================================  =====

At most 10 words follow a buffer that has 15 free, so at least 5 words stay
free. A sender that ignores the bit is stalled and not dropped.

6 Clocks
========

The clocks are given below.

=============  =========  =========  =============================================
Clock          Period     Mode       Enters
=============  =========  =========  =============================================
``clk``        952 ps     func       middle of the south edge
``ring_clk``   8 ns       func       north edge, asynchronous to ``clk``
both           10 ns      shift      as in func
=============  =========  =========  =============================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps. The top tree drives
the ingress, the four partition clock pins, the east region and the four
result banks. The partitions' insertion delay, taken from their timing views,
is balanced by the top tree. Clock wires are estimated on M5 (19 ohm/um,
against the platform's default of 51 ohm/um).

In both levels the SRAM clock pins hang on the register tree ahead of the
registers that drive them. The lead is set at FF, at least 45 ps there, which
is about 75 ps at SS. The macros need 50 ps of hold and 10 ps of uncertainty
is added. The registers' clock-to-output and wire at FF give 26 to 31 ps
(estimate), so the hold margin at the macro inputs is 45 + 26 - 60 = 11 ps to
45 + 31 - 60 = 16 ps, without strings of hold buffers. A lead of 60 ps set at
SS would shrink to about 36 ps at FF and leave 2 to 7 ps. The lead adds about
75 ps to the read cycle at SS and takes it from the cycle into the macro
(section 11).

7 Resets
========

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer of its own clock, and all flops are reset
synchronously. What
each reset clears, and what follows it, is given in the Damietta-GMU
interface specification, section 8. The minimum lengths are derived below.

==============  ===========================  ==================================
Reset           Minimum low time             Derivation
==============  ===========================  ==================================
``rst_n``       34 ``clk`` cycles and 32 ns  4 x 8 ns = 32 ns, and
                                             32 / 0.952 = 33.6, so 34 cycles
                                             (32.4 ns)
``ring_rst_n``  32 ns                        4 x 8 ns
==============  ===========================  ==================================

The ring side must see a core reset through its synchronizer, which can
take up to three ``ring_clk`` periods. Four periods leave one edge to spare.
The ``clk`` side reaches the flops of a partition within five edges
(two synchronizer flops, the top's register, the partition's register and the
flop itself), far inside 34 cycles. A ring reset is seen by the ``clk`` side
within three ``clk`` cycles, so four ``ring_clk`` periods cover both sides.

8 Scan
======

Scan is full, with ``SDFHx1`` flops. The cell has only a QN output, so each
chain inverts. Chains stay inside one partition or the top, hold 450 flops as
planned and 500 at most, and ``ring_clk`` flops are on chains of their own.
No chain ends on the first stage of a synchronizer. Both clocks shift at
10 ns, so a chain of 450 flops loads in 4.5 us. A scan shift simulation
through every chain and a check of the chain lengths are planned for the scan
stitching stage.

The chain counts below are derived from the estimated flop counts and are
replaced by the first synthesis.

=================  ===============  ==========================  ======  =========
Level              Flops            Chains at 450               Chains  Per chain
=================  ===============  ==========================  ======  =========
``gmu_lane``       5,900 (est.)     5,900 / 450 = 13.1          14      421
``gmu``, clk       3,640 (est.)     3,640 / 450 = 8.1           9       404
``gmu``, ring_clk  160 (est.)       own chain                   1       160
=================  ===============  ==========================  ======  =========

The top has 10 chains, so ``SCAN_PORTS`` = 10 + 4 x 14 = 66 scan inputs and
as many outputs. The top's ten chains hold only if fewer than
about 200 of its 3,800 flops run on ``ring_clk``. At ``PEERS`` = 10 a
partition reaches about 6,700 flops, which needs 15 chains.

9 Floorplan
===========

9.1 Die and regions
-------------------

The die is a rectangle of about 405 um west to east by 262 um, with origin at
the south-west corner. The sizes follow from the estimates of section 9.3 and
are replaced by the first synthesis. The regions are given below.

=====================  ===============  ===============  ======================
Region                 x (um)           y (um)           Holds
=====================  ===============  ===============  ======================
ingress strip          0 to 15          0 to 262         ingress, west pins
partition lane 0       15 to 330        3.5 to 63.5      ``u_lane0``
partition lane 1       15 to 330        68.5 to 128.5    ``u_lane1``
partition lane 2       15 to 330        133.5 to 193.5   ``u_lane2``
partition lane 3       15 to 330        198.5 to 258.5   ``u_lane3``
histogram column       330 to 351.6     0 to 262         histogram, threshold
even-lane banks        351.6 to 368.3   24 to 108,       lanes 0 and 2
                                        154 to 238
writer channel         368.3 to 388.3   24 to 108,       writers, egress
                                        154 to 238
odd-lane banks         388.3 to 405     24 to 108,       lanes 1 and 3
                                        154 to 238
ring node              351.6 to 405     238 to 262       ring node, north pins
=====================  ===============  ===============  ======================

The width is 15 + 315 + 75 = 405 um. The height is 4 x 60 + 3 x 5 = 255 um of
partitions and channels, with 3.5 um strips at the south and north edges for
the top's rows and routing. The 5 um channels are inside the 12 um limit.

The east region holds the histogram column beside the partitions' east edges
and the result banks in two facing pairs. The ``fakeram_256x128`` is
16.72 um by 84 um, so the region is 21.56 + 16.72 + 20 + 16.72 = 75 um. Lanes
0 and 1 share the southern pair, beside partitions 0 and 1, and lanes 2 and 3
the northern one. In each pair the even lane's bank is mirrored so that its
pins face east, and the odd lane's bank faces west with its back on the east
edge. Their writers and egress stages fill the 20 um channel between them,
which keeps the six-cycle egress path short. The ring node sits in the
north-east corner, above the northern pair and under its pins.

9.2 Partition
-------------

A partition is 315 um by 60 um. Its sixteen macros stand in eight columns,
one per buffer, with bank 0 flush with the north edge and bank 1 flush with
the south edge, both unrotated with their pins facing west. A logic slice of
20 um west of each column holds that buffer's write and read control, bank
mux and leaf FIFO. The column pitch is 20 + 16.72 = 36.72 um, so eight
columns take 293.76 um and leave 21.24 um at the east edge for the root's
output stage. The band between the macro rows is 60 - 2 x 21.6 = 16.8 um and
carries the write bus and the tree, with the level-1 nodes between their
leaves, the level-2 nodes between those, and the root at the east. ``PEERS``
sets the number of columns, so at ``PEERS`` = 10 the partition grows to about
388 um.

9.3 Area
--------

The outlines are sized from the estimates below, at 0.365 um2 for a scan flop
(``SDFHx1``), 0.085 um2 for another cell, and the macros' LEF outlines of
361.2 um2 (``fakeram7_128x64``) and 1,404.5 um2 (``fakeram_256x128``). The
cell counts are estimates and are replaced by the first synthesis.

==================  ===================================  ===================================
Item                ``gmu_lane``                         ``gmu`` (top cells)
==================  ===================================  ===================================
flops               5,900 x 0.365 = 2,153.5 um2          3,800 x 0.365 = 1,387.0 um2
other cells         21,100 x 0.085 = 1,793.5 um2         10,200 x 0.085 = 867.0 um2
macros              16 x 361.2 = 5,779.2 um2             4 x 1,404.5 = 5,618.0 um2
total               9,726.2 um2                          7,872.0 um2
area at 52%         9,726.2 / 0.52 = 18,704 um2          not sized by utilization
outline             315 x 60 = 18,900 um2                405 x 262 - 4 x 18,900 = 30,510 um2
utilization         9,726.2 / 18,900 = 51.5%             7,872.0 / 30,510 = 25.8%
==================  ===================================  ===================================

The partition holds 27,000 cells and the top 14,000. The top's area is set by
the partition column, the result banks and the ingress pins, not by its cell
count. The die of 106,110 um2 holds 4 x 9,726.2 + 7,872.0 = 46,777 um2 of
cells and macros (44%).

9.4 Pins
--------

The pins of the top and of the partition are counted by edge below, for
``PEERS`` = 8.

============  ============================================  ======  ===========
Edge          Ports                                         Pins    Edge (um)
============  ============================================  ======  ===========
top west      ``in_*``                                      266     262
top east      ``out_*``                                     258     262
top north     ``ring_*``                                    20      405
top south     ``clk``, ``rst_n``, ``scan_*``                135     405
lane west     ``in_*``                                      64      60
lane east     ``out_*``, ``cfg_*``, ``stat_*``, ``clk``,    149     60
              ``rst_n``, ``scan_*``
============  ============================================  ======  ===========

The pins of flit slot i sit on the west edge beside partition i, so no lane
crosses another on its way in. The partition's clock pin is
on its east edge, where the top tree reaches it from the east region.

10 Power grid
=============

Each partition routes its supplies on M1 to M6, with its supply pins on M6.
The macros' supply rails are on M4 and are crossed by the partition's straps
above them. The top carries its grid on M8 and M9, fed from bump sites on M9,
and reaches the partitions' M6 pins through M7.

The static IR drop of 3% per rail is shared between the levels, since their
drops add. The shares are given below, at the nominal 0.7 V.

==============  ========  ========
Level           Share     Drop
==============  ========  ========
``gmu_lane``    1.0%      7 mV
``gmu``         2.0%      14 mV
total           3.0%      21 mV
==============  ========  ========

The macros are counted at 1.2 mW for each ``fakeram7_128x64`` and 3 mW for
each ``fakeram_256x128``. Counting all macros as active gives
16 x 1.2 = 19.2 mW in a partition and 4 x 3 = 12 mW at the top, 88.8 mW for
the unit. At most nine of a partition's sixteen macros are enabled in a cycle
(one write and eight reads), 10.8 mW, so counting all sixteen is an upper
bound.

11 Timing budget
================

The main paths at SS (0.63 V, 100 C) are budgeted below, with 952 ps of
period, 30 ps of setup uncertainty and 5% derate on cells and nets. The
macros have only a typical view, so their delays carry a further 10% and the
figures that rest on them are estimates.

======================  =========  ===============================================
Path                    Budget     Derivation
======================  =========  ===============================================
west inputs             492 ps     952 - 430 outside - 30, ``in_*`` to a register
                                   beside the pin
west outputs            492 ps     952 - 430 - 30, ``in_ready`` and
                                   ``in_peer_ready`` from a register beside the pin
east input              447 ps     952 - 475 outside - 30, ``out_ready`` to a
                                   register at the east edge
east outputs            447 ps     952 - 475 - 30, ``out_valid`` and ``out_flit``
                                   from a register at the east edge
ring pins               4,770 ps   8,000 x 60% - 30, registered at the north edge
merge node loop         600 ps     33-bit compare, pop and head mux, planned.
                                   With 5% derate 630 ps, 292 ps under 922
buffer read cycle       625 ps     952 - 30 - 240 access (218 + 10%) + 75 lead
                        slack      - 130 mux, wire and setup (estimate)
macro input cycle       792 ps     952 - 30 - 75 lead - 55 setup (50 + 10%),
                                   for clock-to-output and wire
partition boundary      922 ps     registered on both sides, a full cycle for the
                                   wire
======================  =========  ===============================================

Without the clock lead the buffer read cycle has about 550 ps of slack, as
first planned. The read of the far bank is the one that counts, and its slack
at each corner is measured at sign-off.

12 Cells and layers
===================

The cells are the kit's LVT and SLVT cells. LVT is named first, so flops and
clock buffers are LVT. SLVT is at most 25% of the cells at each level, which
is about 6,750 cells in a partition and 3,500 at the top (estimate). The
routing layers are given below.

==============  ============  ================  ==================================
Level           Signals       Power grid        Notes
==============  ============  ================  ==================================
``gmu_lane``    M1 to M6      M1 to M6          signal pins on the west and east
                                                edges, supply pins on M6
``gmu``         M1 to M7      M8 and M9         crosses the partitions on M7,
                                                fed from bump sites on M9
==============  ============  ================  ==================================
