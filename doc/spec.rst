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
format. ``PEERS`` is 8 in this release. The RTL accepts any value from 6 to
10, and section 9.3 gives the reason for keeping 8.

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
specification. This document describes how the unit is built. Sizes and
counts are those of the first synthesis and placement of both levels. Figures
marked "estimate" rest on the macros' typical-only timing views or on the
plan, and are replaced by the sign-off run.

2 Partition gmu_lane
====================

The lane pipeline runs west to east: boundary registers, input queue, eight
per-peer buffers, leaf controllers and leaf FIFOs, a tournament tree of seven
merge nodes, and the output stage. The partition's reset is the top's
synchronized ``rst_n``, registered once more inside the partition.

2.1 Boundary registers
----------------------

Every input of the partition except ``out_ready`` passes one flop beside its
pin before it meets any logic. The ``in_*`` and ``cfg_*`` inputs are
registered in the same stage, so the configuration still reaches the leaves
no later than the words of its chunk. ``out_ready`` selects the load of the
east output register (section 2.9), because a registered source that waited
for a registered copy of ready would send a word twice or run at half rate.
Every output of the partition is driven from a register.

2.2 Input queue and word format
-------------------------------

A word in the boundary register is taken into a three-entry input queue in
the following cycle, because ``in_ready`` is registered and a transfer is
known only once it has been registered. ``in_ready`` is high while the queue
holds at most one word, which leaves room for the word that brings it to two
and the word behind it. The queue stores the peer one-hot, so each buffer
takes its write request from a flop of the queue head. A word whose peer is
not below ``PEERS`` is dropped at the head.

The head is written to the buffer of its peer. Elements and end-only tokens
are both written. The stored word uses 55 of the macro's 64 bits, as follows.

==========  =====  ===================================================
Field       Bits   Content
==========  =====  ===================================================
flags       6      {elem, last}, stored three times (bits 54 to 49)
parity      1      even parity over index and value (bit 48)
index       32     element index (bits 47 to 16)
value       16     BF16 value (bits 15 to 0)
unused      9      written as zero
==========  =====  ===================================================

The peer is not stored, because each buffer holds one peer. A head whose
buffer is full stays in the queue, and ``in_ready`` falls once a second word
is held. This happens only when the sender ignores ``in_peer_ready``.

Error injection acts on the head as it is written. Kind 1 flips copy 0 of
the last flag, and kinds 0 and 2 flip the parity bit. The input stage arms on
a rising ``cfg_inject_en`` out of the boundary register, and the head written
in the next cycle is the first that can be hit. The chunk of the head plays
no part. While the stage is armed, a new kind and peer apply as soon as they
leave the boundary register. An injection needs the enable as it leaves the
boundary register, in the same cycle as the kind and peer, and a low enable
disarms the stage. A commit that clears the enable therefore never acts with
its own kind and peer and the enable of the commit before.

2.3 Per-peer buffers
--------------------

Each peer has a buffer of 256 words, built from two ``fakeram7_128x64``
macros banked by depth. Even word addresses are in bank 0 and odd addresses
in bank 1, and the macro address is the word address shifted right by one.
Only the addressed bank is enabled. The address, enable and write enable of
each bank and the write data are driven from registers.

A write and a read of one buffer proceed in the same cycle when they fall in
different banks. When they fall in the same bank, the write goes first and
the read waits one cycle. The write pointer has then moved to the other bank,
so the two stay apart while both stream. A collision can recur only after the
writer has paused, and the pause has left the reader one word less to fetch.
The reads of a buffer therefore keep pace with its writes.

2.4 Two-cycle read
------------------

A buffer read takes two cycles after it is started. In cycle 1 the registered
address and bank enable drive the macro. In cycle 2 the macro output passes
the 2:1 bank mux and is captured in the leaf register. The mux select is the
bank bit registered a second time, in step with the macro output, because
the first copy already belongs to the next read. The assertion
``mux_follows_read`` checks that the select used at the mux is the bank of
the read started two cycles before.

2.5 Leaf controller and leaf FIFO
---------------------------------

The buffer starts reads ahead against the credit of the leaf FIFO, one read
a cycle at most. As a word enters the leaf FIFO, the three copies of its
flags are voted and parity is checked over index and value. A word that
fails parity loses its element and keeps its voted last flag, and
``stat_parity_error[p]`` pulses when it leaves the FIFO. A parity error on a
word that carries last therefore ends the list at that word and cannot move a
chunk boundary. A word left with neither element nor last is dropped by the
leaf without reaching the node.

2.6 Mask rule at the leaf output
--------------------------------

Each leaf counts the chunks it has delivered to its node (c, modulo 1,024,
0 after reset) and keeps an enable bit. For chunk c the leaf is enabled by
bit p of ``cfg_peer_mask`` if c is at or after ``cfg_mask_chunk``, and keeps
its enable of the previous chunk otherwise. The decision for chunk c is taken
only when the leaf FIFO holds a word or chunk c has begun at the input (c is
before ``cfg_chunk_begun``). The next chunk is decided in the cycle that ends
the current one, so a chunk boundary costs no cycle. An enabled leaf presents
FIFO words until it has presented the one with last. A disabled leaf presents
one end-only token for chunk c without popping its FIFO. After reset the
enable bits are 1, and the top drives the committed mask with
``cfg_mask_chunk`` = 0 before any word arrives.

Because the apply chunk of a commit is later than any chunk begun or
buffered, no leaf has decided that chunk when the new mask arrives, and all
four lanes change in the same chunk (Damietta-GMU interface specification,
section 7.3).

2.7 Tournament tree and node loop
---------------------------------

The tree is the full binary tree of the next power of two at or above
``PEERS``, so every leaf is equally far from the root. Streams are numbered
as a heap, with the root at 1, the children of k at 2k and 2k+1, and leaf p
at ``LEAF_BASE`` + p. For ``PEERS`` = 8 the tree has seven nodes in levels of
four, two and one. Each node has a FIFO after it.

A missing leaf, and a subtree without leaves, is a constant end-only stream,
as from a peer whose list is always empty. A node fed by one passes its other
input with a node's latency and the same sum order, and synthesis removes its
comparator and adder. Without the padding a shorter branch would hold the
root at the start of every chunk that finds the tree empty, two cycles a
chunk at ``PEERS`` = 6. Every ``PEERS`` from 6 to 10 therefore merges at one
element a cycle.

A node acts only when its output FIFO has credit and both inputs are known.
An input whose list has ended in this chunk keeps an ended bit, and its head
already belongs to the next chunk. The node pops the input with the smaller
index, and on equal indices pops both and adds the values. An element carries
last only when both inputs have ended after the pop. When both inputs have
ended and no element is left, the node emits one end-only token. The last
flag thus rides on a list's final element, and an end-only token appears only
for an empty list or when a sibling's end arrives after the final element.

The two index compares, the pop and the head mux form a loop of one cycle,
which sets the rate of one element a cycle. Pipelining cannot split it. Every
other term of the pop comes from registers through a few gates, so each pop is
one AND-OR after the comparators.

2.8 FP32 adder
--------------

The adder runs in two stages behind the node loop. The operands are put in
magnitude order in the merge cycle, beside the index compare. The first stage
aligns and adds, with a separate subtractor for exponents at most one apart
that also gives the leading-zero count. The second stage normalizes and
rounds. An element that meets no equal index passes through both stages
unchanged, so the order of a node's output is kept. BF16 values enter the
tree widened to FP32 by sixteen low zero bits. Rounding, flushing and the
special values follow the Damietta-GMU interface specification, section 5.2.

2.9 FIFO depths
---------------

Each FIFO of the tree, the leaf FIFO included, is one entry deeper than its
credit loop. A loop of L cycles needs L credits for one stream to run at one
element a cycle, and the extra entry absorbs a one-cycle read delay after a
bank collision. The loops and depths of the RTL are given below. The boundary
registers and the input queue feed the buffers' write side and are in
neither loop.

==========  ====================================================  =====  =====
FIFO        Loop                                                  Loop   Depth
==========  ====================================================  =====  =====
leaf        pop, credit, address register, macro read, leaf       5      6
            register and head
node        pop, credit, adder stage 1, adder stage 2 and head    4      5
==========  ====================================================  =====  =====

2.10 Output stage and bin
-------------------------

The output stage takes the root's stream into the east output register and
computes ``out_bin`` from the FP32 value. The mapping from exponent to bin is
the one of the Damietta-GMU interface specification, section 5.3, which the
egress and the reference model use as well. An end-only token leaves with
zero index, value and bin. A skid entry beside the output register takes a
word popped from the root while ``out_ready`` is low, and the root is popped
only while the skid entry is empty. ``out_ready`` therefore only selects the
load of the output register and reaches no other logic.

3 Top gmu
=========

The top has seven units: ingress, configuration, four result writers and
banks, histogram, threshold picker, egress and the ring node. The partitions
stand in a column between the ingress strip and the east region (section 9).

3.1 Ingress
-----------

``in_valid`` goes to a register without reset, and ``in_flit`` to one that
loads whenever it is free, so neither pin meets logic of its own. A transfer
is known a cycle later from the registered valid and the ``in_ready`` that was
shown with it. The ingress then runs the tag, mask, format and lane checks
(Damietta-GMU interface specification, section 4.2). It keeps, for each peer,
an ended bit per lane and the input chunk number, and it keeps ``begun``,
which is 1 + the highest input chunk number of any flit that has passed the
tag and mask checks. Each accepted flit is split into four lane words, and a
blank or ignored slot makes no word. Each lane has a three-entry skid buffer
and a register stage to its partition's ``in_`` port. Between ``in_flit`` and
a partition there are therefore five words of storage a lane at most (flit
register, three skid entries, partition register), which the reserve of
section 5.5 counts.

``in_ready`` is registered beside its pin. The four skid buffers stand along
the 262 um ingress strip, so the decision takes two cycles to avoid crossing
the strip twice in one. Each lane registers a room bit beside its skid
buffer (``lane_room_q``), and the ``in_ready`` register takes the AND of the
four bits in the next cycle, together with the reset and landing terms. A
lane has room when it will hold at most three words in the next cycle,
counted from its next skid count and partition register valid, plus one for
the flit register while ``in_ready`` is high or a flit stays in it. A
transfer is assumed while ``in_ready`` is high, because ``in_valid`` is not
seen until its register has it, and the flit register counts in every lane.
Bit p of ``in_peer_ready`` is the registered AND of bit p of the four
partitions. Both outputs are forced low in reset and until the configuration
has landed after a core reset.

The third skid entry is the reserve for the extra cycle of the decision. Let
W be the number of words that a lane holds in the flit register, its skid
buffer and its partition register. A skid buffer pops whenever its partition
register is empty or taken, so a skid buffer that holds two or more words has
a full partition register behind it. A lane with W at most four therefore has
a free skid entry, and the flit register can take a transfer whenever W is at
most four in every lane. W grows by at most one word a cycle. When
``in_ready`` is high in cycle t, every lane held at most three words in cycle
t - 1, so it holds at most four in cycle t and the transfer is taken. At the
full rate of one flit a cycle, with every partition ready, a lane holds three
words (flit register, one skid entry and the partition register), so
``in_ready`` stays high. The ingress asserts that no lane holds more than four
words while ``in_ready`` is high, that no flit is accepted while the flit
register is held, and that no skid buffer overflows.

A commit lands in the ingress, beside the per-peer state that it changes,
and the configuration unit follows a cycle later. When a commit enables a
peer that is disabled in its own input chunk, the peer's input chunk number
is set to the apply chunk. A commit is taken in the first cycle in which
its request is offered and the rules below allow it, whatever the input does
in that cycle. The apply chunk is ``begun``, or ``begun`` + 1 when a flit
that opens chunk ``begun`` is taken in the same cycle, so the apply chunk
stays beyond every accepted flit and that flit stays under the old
configuration. A replacement is not taken in a cycle in which a flit of the
previous apply chunk is taken. A flit that may open chunk ``begun`` delays
only the refresh below.

A commit has taken effect once the threshold of the chunk before its apply
chunk is picked. The old configuration then becomes the new one (the
collapse), and the apply chunk is moved up to ``begun`` whenever ``begun`` runs
256 or more chunks ahead of it (the refresh), because the at-or-after test
reaches only 511 chunks. A refreshed apply chunk was named by no commit, so
the ingress keeps a flag from the collapse to the next take that lets a new
commit be taken at once, whatever the picker's distance from the refreshed
chunk.

Chunk numbers are compared in ten bits in the ingress, the leaves, the
threshold picker and the writer, so every chunk in the unit must stay within
511 chunks of ``begun``. Bit p of ``in_peer_ready`` is also held low while
the input chunk of peer p is less than 16 chunks behind ``begun`` and
``begun`` is 384 or more chunks ahead of the oldest chunk not picked. A
hold on the peer at ``begun`` alone would let two peers release each other
in turn. A held peer can still bring seven flits (one in the check stage, two
at the port while the bit falls and four from the sender), so a peer that is
held short of ``begun`` never reaches it, and ``begun`` moves at most seven
chunks after the hold. It therefore stays at most 391 chunks ahead, and the
ingress asserts that bound. A peer 16 or more chunks behind ``begun`` is
never held by this, so the chunk that the merge waits for still arrives.

3.2 Result writer
-----------------

Each lane has a writer and a ``fakeram_256x128`` result bank. The writer
takes the partition's output into a two-entry receive FIFO, because its
``out_ready`` is registered and one word can follow a full FIFO's ready
falling. It packs two merged elements of 64 bits ({index, FP32 value}) into a
128-bit word, position 2w in the low half and 2w+1 in the high half, and
writes word w to the bank half that the chunk's parity selects (address
{chunk parity, w[6:0]}). A lane holds at most chunk size / 4 elements of a
chunk, 256 at the largest size, which fill 128 words. One half therefore
holds a chunk and a bank holds two.

The bank is single-port. A free-running cycle-parity bit gives even cycles to
the writer and odd cycles to the egress reader. The writer needs one access
in two cycles at one element a cycle, and the reader needs one in two cycles
at one flit a cycle, so both run at full rate and do not meet. The macro
pins are driven from the bank port's registers, except the write data, which
the writer holds until the write ends.

The writer of chunk n+2 may start in the half that chunk n is still leaving.
It waits, holding ``out_ready`` low to its partition, while its word address
is not below the reader's, and until its histogram bank has been cleared.
Both tests are registered a cycle ahead, which can only delay a pop. Elements
beyond chunk size / 4 are dropped and set ``overflow``, and the last kept
position carries last. The writer records each chunk's element count and
sends each kept element's bin to the histogram.

3.3 Histogram
-------------

The histogram has two banks of 64 counters of 11 bits (2 x 64 x 11 = 1,408
flops), selected by chunk parity. A chunk holds at most 1,024 merged
elements, which needs 11 bits. The histogram takes four updates a cycle, one
from each lane, and the lanes may be in different chunks. Updates to one bin
in one cycle all count. A chunk is complete when all four writers have moved
past it.

3.4 Threshold picker
--------------------

The picker reads a complete bank from bin 63 downwards, eight bins a cycle,
forms the prefix sums of each group in three adder levels and finds the
threshold bin T and the number of bin-T elements that may still be sent
(Damietta-GMU interface specification, section 6.1). The eight group reads
take eight cycles, and the start, the prefix stage and the search add three
more. T is therefore registered within 12 cycles of the chunk's end in the
last lane. The bank is cleared as its last group is read.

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

The stages from the start of a bank read to ``out_flit`` are given below,
counted in clock edges.

=====  ===================================================================
Edge   Work
=====  ===================================================================
1      read address and enable registered at the bank pins
2      macro access
3      BF16 rounding and bin compares of both positions, registered
4      survivors, bin-T budget and flit of position 2w, loaded into the
       east registers, or into the output FIFO while it holds flits
5      the same for position 2w+1
=====  ===================================================================

A flit therefore leaves within five cycles of its read when the output FIFO
is empty, inside the six cycles that the interface specification allows. A
bank read in flight cannot be stopped, so each read takes two credits of the
output FIFO, one per position, and the FIFO takes the stall when
``out_ready`` is low. ``out_ready`` selects only the hold of the east
registers, and every other use takes a registered copy.

3.6 Ring node and crossings
---------------------------

The ring node runs on ``ring_clk``. Its pins are on the north edge near the
north-east corner. It takes and returns the three-byte frames, holds the
shadow registers, and keeps a transfer register that holds the committed
configuration stable for the whole handshake. The register map and frame
rules are those of the Damietta-GMU interface specification, section 7.

Each byte of a frame is returned three ``ring_clk`` cycles after it arrived,
so a frame is known to be whole before its first byte goes back. The address
byte goes back at the edge that samples the third byte, which makes
``ring_in_valid`` the one input that passes through logic into an output
register (``ring_out_valid``). The pin has about 4.8 ns of the 8 ns period
for it. A frame acts while its address byte is on the way back.

Signals cross between the clocks in two ways only:

* levels through a two-flop synchronizer wrapper (``gmu_sync``,
  ``gmu_reset_sync``),
* data held stable and qualified by a synchronized four-phase request and
  acknowledge.

A commit is one request. ``COMMIT`` bit 0 shows a request of a ``COMMIT``
write and also the ring's own commit after a reset, while the refusal of a
second write looks at the first only. The ``clk`` side captures the
configuration, decides whether to accept it, sets the apply chunk E to ``begun``, and returns E and
the outcome with the acknowledge. It keeps the old and the new k, chunk size
and peer mask, and chunk c uses the new ones when c is at or after E. The
injection control has a single copy, which is driven to the partitions from
the second cycle after the ingress takes the commit, whatever the apply chunk
(section 2.2). Status bits are sticky
in the ``clk`` domain and are read through two-flop synchronizers. A W1C
write sends its mask to the ``clk`` domain by handshake, and a set in the
cycle of the clear wins. Each side of a handshake sees a synchronized copy of
the other domain's reset and returns to idle while that domain is in reset.

3.7 Reset and clock
-------------------

``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer of their own
clock. The synchronized core reset is registered once more in one copy for
each region (section 7), and the copies drive the partitions' ``rst_n``. No
flop has an asynchronous reset, because the scan flop has none. The RTL has no clock gates, and the flow keeps ``ICG`` cells
out of synthesis. The clocks and resets are given in sections 6 and 7.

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
  fall in different banks, and streaming pointers stay apart (section 2.3).
* Only the addressed bank is enabled, so an access costs one macro's power
  and not two.
* Two 21.6 um banks and a 17.28 um band fill the 60.48 um partition height,
  which puts each bank beside the logic slice of its buffer (section 9.2).

The cost is 20.1 um2 a buffer (2.9%) and a 2:1 mux in the read cycle. The
read still reaches its leaf in two cycles, with the mux inside cycle 2
(section 2.4), and its slack is estimated in section 11.

The flow's ``macros`` target writes the release's macro list from the
installed kit, without the withdrawn shape. Synthesis, floorplan and
``make check-macros`` fail when a netlist or database uses a macro that is
not on that list, the partition ``gmu_lane`` aside at the top.
``make check-macros-fault`` runs the check on a small netlist that
instantiates ``fakeram_256x64`` and passes only when the check exits with 1
and names that macro.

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

Each lane merges one element a cycle, set by the node loop (section 2.7).
With disjoint indices each input word becomes one merged element, so the
lane takes one word a cycle, and equal indices only reduce the output. A
chunk of 1,024 positions with indices spread evenly gives 256 elements a lane
and takes 256 cycles. The padded tree makes the rate independent of
``PEERS`` from 6 to 10.

Two details keep the rate:

* With a separate end token for each list, the root pops 257 times for 256
  elements, and the input settles at 4 x 256 / 257 = 3.98 elements a cycle.
  The last flag rides on the final element instead, and an end-only token is
  sent only for an empty list.
* With the leaf FIFO as deep as its loop of five cycles, one peer's stream
  runs at 4/5. Each FIFO is one entry deeper than its loop (section 2.9).

Buffer reads take two cycles but are pipelined, one started a cycle, so they
add latency and no loss of rate.

5.3 Selection rate
------------------

A histogram bank and a result-bank half serve chunk n and then chunk n+2.
T is known within 12 cycles of chunk n's end and the bank is cleared by then.
At one flit a cycle, a chunk of 16 flits takes at least 16 cycles at the
input, so chunk n+1 covers the 12 cycles and chunk n+2 does not wait for
selection over a run of chunks. Back-to-back chunks of 16 flits or more
therefore run at the full rate when every peer's flits of a chunk are sent
before any flit of the next chunk. An order that lets some peers run ahead
of a late one can lose the cycles in which the merge waits for the late
peer, up to the buffers' depth, since no finite buffer can make them up. Shorter chunks are accepted at one chunk
every 16 cycles without loss (Damietta-GMU interface specification,
section 10). Short stalls of a lane's merge, when it gets ahead of
selection, are taken up by the per-peer buffers.

5.4 Egress rate
---------------

The egress reads one bank word in two cycles and each word holds two
positions, so it sends one flit a cycle. A flit leaves within five cycles of
its bank read while the output FIFO is empty (section 3.5). This bounds
latency and does not limit the rate, but it is the reason the result banks
are placed at the east edge.

5.5 Reserve behind in_peer_ready
--------------------------------

A partition counts a word as used from the cycle it stands in the boundary
register until its buffer read is started, which frees its slot. Bit p of
``in_peer_ready`` is high while buffer p of every lane has at least 16 free
words by that count. The words that can still arrive after the word that
leaves fewer than 16 free are counted below.

=============================================================  =====
Source                                                         Words
=============================================================  =====
the news passes the boundary, credit and top registers         3
words already in the top's input pipeline                      5
flits the sender may offer after sampling the bit low          4
total in flight                                                12
=============================================================  =====

At most 12 words follow a buffer that has 15 free, so at least 3 of its 256
words stay free. A sender that ignores the bit is stalled and not dropped.

6 Clocks
========

The clocks are given below.

=============  =========  =========  =============================================
Clock          Period     Mode       Enters
=============  =========  =========  =============================================
``clk``        952 ps     func       middle of the south edge, on M5
``ring_clk``   8 ns       func       north edge, asynchronous to ``clk``
both           10 ns      shift      as in func
=============  =========  =========  =============================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps. The top tree drives
the ingress, the four partition clock pins, the east region and the four
result banks. Each partition's clock pin is at the middle of its south edge,
where the top reaches it through the channel below the partition, and the
partition's own tree starts there. Clock wires are estimated on M5
(19 ohm/um, against the platform's default of 51 ohm/um), and the trees are
built from ``BUFx8`` and ``BUFx12`` LVT buffers.

Each partition's timing view gives its insertion delay as the min and max
``clock_tree_path`` of its clock pin, and the top's tree builder balances
the partitions' branch with it. The view's session also writes the
partition's mean register arrival behind its pin (288.4 ps at SS and
176.3 ps at FF for the routed partition of run lane-8).

The SRAM clock pins were planned to hang on the register tree ahead of the
registers that drive them, in both levels, with a lead set at FF of at least
45 ps there, which is about 75 ps at SS. The macros need 50 ps of hold and
10 ps of uncertainty is added. The registers' clock-to-output and wire at
FF give 26 to 31 ps (estimate), so the lead would have met the macros' hold
without strings of hold buffers and given the read cycle the same margin.
The built trees do not have this lead. The tree builder gives the macros a
branch of their own, balanced to the registers, which clocks a partition's
buffer macros up to 41 ps after their launching registers at FF (run
lane-8), and the tries at a lead are recorded in the clock tree run record
of the partition.

The lead is therefore no longer a target. The routed partition meets both of
the needs that it was meant to serve: hold repair meets the macros' hold
(+2.2 ps at FF over the whole partition, run lane-8), and the buffer read
cycle keeps +469.4 ps of slack at SS (section 11). The lead is still
reported at each corner by the clock reports of both levels, beside the
number of hold buffers that repair placed on each macro's inputs, so that
the cost of doing without it stays visible.

7 Resets
========

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer of its own clock, and all flops are reset
synchronously. A reset takes effect at the third rising edge of its clock
after the pin falls and ends at the third rising edge after it rises. What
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

The synchronized core reset is distributed as a tree of equal depth. The
synchronizer's output feeds six registered copies and the port handshakes of
the ingress and the egress (``in_ready``, ``in_peer_ready`` and
``out_valid``), which drop in the cycle after the synchronizer does. Each copy
serves one region, as given below. Every unit therefore leaves reset in the
same cycle as the others, as with a single copy, and no port sees a change.

======================  =========================================  ===================================
Copy                    Loads                                      Placement
======================  =========================================  ===================================
``ingress_rst_n_q``     the ingress                                middle of its loads, west strip
``east_rst_n_q``        configuration, writers, banks, histogram,  middle of its loads, east region
                        threshold, egress, slot phase, partition
                        status registers, the ring's core-run
                        synchronizer
``lane_rst_n_q[i]``     ``rst_n`` of partition ``u_lane<i>``       beside that pin
======================  =========================================  ===================================

The flow moves each copy, and each repeater that synthesis put behind it, to
the middle of the bounding box of its loads after global placement, and the
synchronizer's two stages together to the middle of theirs, so that no reset
wire runs further than half of its loads' spread wherever the placer left its
driver. The keep attribute on the copies stops synthesis from merging them.
A single copy, placed by the placer beside the reset pin in the east region,
crossed the die to the ingress through six repeaters and decided the top's
setup slack in one build of release 1.0 (-10.5 ps).

The ring side must see a core reset through its synchronizer, which can
take up to three ``ring_clk`` periods. Four periods leave one edge to spare.
The ``clk`` side reaches the flops of a partition within five edges
(two synchronizer flops, the copy, the partition's register and the flop
itself), far inside 34 cycles. A ring reset reaches the ring's flops at
the third ``ring_clk`` edge, and the ``clk`` side sees it within three ``clk``
cycles after that, so four ``ring_clk`` periods cover both sides.

8 Scan
======

Scan is full, with ``SDFHx1`` flops swapped in ahead of the floorplan and
stitched after global placement. The cell has only a QN output, so each chain
inverts. Chains stay inside one partition or the top, hold 500 flops at most
and about 450 as planned, and ``ring_clk`` flops are on chains of their own.
No chain ends on the first stage of a synchronizer. The flow stops stitching
when the RTL declares too few chains for 500 a chain. Both clocks shift at
10 ns, so a chain of 455 flops loads in 4.55 us.

The chain counts below follow from the flop counts of the first synthesis.

=================  ========  ======================  ===========================  =========
Level              Flops     Chains at 450           Declared in the RTL          Per chain
=================  ========  ======================  ===========================  =========
``gmu_lane``       7,725     7,725 / 450 = 17.2      17 (``SCAN_CHAINS``)         454, 455
``gmu``, clk       6,367     6,367 / 450 = 14.1      15 (``TOP_CHAINS`` = 16)     424, 425
``gmu``, ring_clk  248       own chain               1                            248
=================  ========  ======================  ===========================  =========

The partition declares 17 chains. At 450 a chain its flops would need 18,
and 17 chains of 454 or 455 flops are the current figure, under the limit of
500. The top has 16 chains, so ``SCAN_PORTS`` = 16 + 4 x 17 = 84 scan inputs
and as many outputs. A change of ``PEERS`` or of the flop count must be
followed by the chain parameters of both levels.

``make check-floorplan-lane`` follows every chain of the placed partition
from its ``scan_in`` port to a ``scan_out`` port and fails when a chain holds
more than 500 flops, mixes clock nets, ends on a synchronizer's first stage,
or when a scan flop is on no chain. ``make check-targets-lane`` and
``make check-targets-top`` hold the routed databases to the same rules, the
top's chains traced through the partitions.

``make scan-sim-lane`` and ``make scan-sim-top`` write each level's netlist
from its database and simulate it in Verilator with the kit's cell models
(scan flops by a model of their Liberty function). With ``scan_en`` high,
a 0011 pattern and a random stream are shifted through every chain at
10 ns, and each ``scan_out`` is checked bit by bit after the chain's length
and inversion as traced in the database. The top's run shifts all 84 chains
at once, with each partition running its own netlist.
``make scan-sim-fault`` bypasses one flop of one partition chain and must
see that chain, and only that chain, fail.

9 Floorplan
===========

9.1 Die and regions
-------------------

The die is 494.64 um west to east by 262.44 um, with origin at the
south-west corner. The steps are multiples of 2.16 um, which keeps every
partition on the row and M4 track grids. The placed macros and the regions
are given below.

=====================  ===================  ===================  ======================
Region                 x (um)               y (um)               Holds
=====================  ===================  ===================  ======================
ingress strip          0 to 15.12           0 to 262.44          ingress, west pins
partition lane 0       15.12 to 419.04      4.32 to 64.80        ``u_lane0``
partition lane 1       15.12 to 419.04      69.12 to 129.60      ``u_lane1``
partition lane 2       15.12 to 419.04      133.92 to 194.40     ``u_lane2``
partition lane 3       15.12 to 419.04      198.72 to 259.20     ``u_lane3``
histogram column       419.04 to 441.18     0 to 262.44          histogram, threshold
even-lane banks        441.18 to 457.90     24.84 to 108.84,     lanes 0 and 2
                                            154.44 to 238.44
writer channel         457.90 to 477.90     as the banks         writers, egress
odd-lane banks         477.90 to 494.64     as the banks         lanes 1 and 3
=====================  ===================  ===================  ======================

The width is 15.12 + 403.92 + 75.6 = 494.64 um. The height is
4.32 + 4 x 60.48 + 3 x 4.32 + 3.24 = 262.44 um, with the partitions starting
4.32 um above the south edge and 4.32 um channels between them. The channels
are inside the 12 um limit. The rows of both levels stop one row (0.27 um)
short of the north and south die edges, because a rail on the die edge loses
its vias to the straps.

The east region holds the histogram column beside the partitions' east edges
and the result banks in two facing pairs. The ``fakeram_256x128`` is
16.72 um by 84 um, so the region is 22.14 + 16.72 + 20 + 16.72 = 75.6 um,
to the site grid. Lanes 0 and 1 share the southern pair, centred on
partitions 0 and 1, and lanes 2 and 3 the northern one. In each pair the even
lane's bank is mirrored (``MY``) so that its pins face east, and the odd
lane's bank faces west with its back on the east edge. Their writers and
egress stages sit in the 20 um channel between them, which keeps the egress
path short. The ring pins are on the north edge, 37.8 um west of the
north-east corner.

The ingress's registers, and every gate that only they drive or that drives
only them, are moved into the ingress strip after global placement and
legalized there. Left to the placer, its per-peer state and landing logic
stood in the east region beside the configuration unit, 400 um from the
flit register. A register of another unit whose every load is ingress
logic is moved with them, together with the gates that feed only it, so
that only its inputs cross the die. Synchronizer stages and the ring node's
registers are left out. On the current netlist this takes the
configuration unit's offer register, whose input reads the ingress's land
report, and the ingress's own reset copy. The other standard cells are
placed freely in the east region, the strip and the channels.

9.2 Partition
-------------

A partition is 403.92 um by 60.48 um. Its sixteen macros stand in eight
columns, one per buffer, with bank 0 flush with the north edge and bank 1
flush with the south edge, both unrotated with their pins facing west. An
8 um strip without macros along the east edge holds the output stage and
gives the east pins free access. The column pitch is
(403.92 - 8) / 8 = 49.49 um, with each column at the east end of its pitch.
The logic slice of 49.49 - 16.72 = 32.77 um west of each column holds that
buffer's write and read control, bank mux and leaf FIFO. The band between the
macro rows is 60.48 - 2 x 21.6 = 17.28 um and carries the input queue, the
write bus and the tree. The west pins are centred on that band. ``PEERS``
sets the number of columns, and the outline is derived again from the
netlist when it changes.

9.3 Area
--------

The outlines are derived from the first synthesis at 52% of the rows, as the
run record "Synthesis of both levels", section 3, sets out. The measured
figures are given below beside the plan's estimates. Cell counts are Yosys's
before the scan swap and count standard cells only.

==========================  ==================  ==================  ==================  ==================
Item                        ``gmu_lane`` plan   ``gmu_lane`` built  ``gmu`` plan        ``gmu`` built
==========================  ==================  ==================  ==================  ==================
standard cells              27,000              50,687              14,000              41,848
flops                       5,900               7,725               3,800               6,732
cell area                   3,947 um2           6,115 um2           2,254 um2           5,055 um2
macros                      5,779 um2           5,778 um2           5,618 um2           5,618 um2
outline                     315 x 60 um         403.92 x 60.48 um   405 x 262 um        494.64 x 262.44 um
utilization after placing   51.5%               52.1%               not sized           84.3%
==========================  ==================  ==================  ==================  ==================

The plan's cell area assumed 0.365 um2 a scan flop and 0.085 um2 for
another cell. The scan swap takes the partition's cells to 6,678 um2, and
its area with taps and macros is then 12,586 um2, which needs 24,204 um2 of
rows at 52%. At 59.94 um of rows this is 403.8 um wide, and the outline is
rounded up to 403.92 um, a multiple of 0.432 um that lies on both the site
grid and the M5 track grid. The top's
utilization counts the partitions and banks.

Both levels are well above the cell counts first planned. The partition is
at 1.9 times its 27,000 cells, and its limit stays at 54,000 cells. The top's
plan of 14,000 cells was corrected to 42,000 from the first synthesis at
eight peers a lane, and its limit is twice that, 84,000 cells. The
synthesized netlists stand at 50,687 and 41,848 cells, 94% and 50% of the
limits. Placement repair brings the placed netlists to 50,188 and 42,468
cells before the clock tree.

Each level also has an area goal from its outline at the RTL freeze. The
partition's is its outline, 403.92 x 60.48 um, or 24,430 um2. The top's is
141,210 um2, the frozen outline with its three channels at the 12 um limit
(494.64 x 285.48 um). The die of 494.64 x 262.44 um (129,814 um2) has 4.32 um
channels and lies within it.

``PEERS`` stays 8. Lowering the fan-in to approach the planned cell count
would shrink the design to fit a budget, while the sustained workload and the
release's 68 macros are defined for eight peers.

9.4 Pins
--------

The pins of the top and of the partition are counted by edge below, for
``PEERS`` = 8 and the declared chains.

============  ============================================  ======  ===========
Edge          Ports                                         Pins    Edge (um)
============  ============================================  ======  ===========
top west      ``in_*``                                      266     262.44
top east      ``out_*``                                     258     262.44
top north     ``ring_*``                                    20      494.64
top south     ``clk``, ``rst_n``, ``scan_*``                171     494.64
lane west     ``in_*``                                      64      60.48
lane east     ``out_*``, ``cfg_*``, ``stat_*``, ``rst_n``,  154     60.48
              ``scan_*``
lane south    ``clk``                                       1       403.92
============  ============================================  ======  ===========

The pins of flit slot i sit on the west edge beside partition i, so no lane
crosses another on its way in, and the handshake pins sit between
partitions 1 and 2. On the partition's east edge the output pins are centred,
with ``cfg_*`` and ``stat_*`` above them and ``rst_n`` and ``scan_*`` below.
``make check-floorplan-lane`` fails when a port of the placed partition is
off its planned edge.

10 Power grid
=============

Each partition carries M1 and M2 rails under its rows, M5 straps at a 2.7 um
pitch and M6 straps at a 5.4 um pitch, with its supply pins on the M6 straps. The macros' supply
rails are M4 stripes, which the M5 straps pick up. The top repeats the rails
and the M5 and M6 straps outside the partitions, and crosses the partitions
with M7 straps every 2.7 um that pick up their M6 pins. Its straps are given
below. Each rail's bumps stand 50 um apart (VSS at x = 10 + 50i, VDD at
x = 35 + 50i, rows at y = 30 + 50j), on the centres of M9 straps and between
the two straps of an M8 pair, which each overlap the bump by 0.5 um. The
grid stops 0.2 um short of the partitions and banks on their north and south
sides, so that the outermost rails of every channel keep their vias to the
M5 straps.

=====  ==========  ==========  ===================================
Layer  Width (um)  Pitch (um)  Direction and role
=====  ==========  ==========  ===================================
M5     0.12        5.4         vertical, outside the partitions
M6     0.288       5.4         horizontal, outside the partitions
M7     0.544       2.7         vertical, over everything
M8     2.0         6.25        horizontal, a pair on each bump row
M9     2.0         10.0        vertical, bumps on every fifth pair
=====  ==========  ==========  ===================================

The static IR drop of 3% per rail is shared between the levels, since their
drops add. The shares are given below, at the nominal 0.7 V. They were 1.0%
in a partition and 2.0% at the top until the partition measured 0.68% with
its macros counted above the figures of this section. The partition's grid
has the margin, and the top's drop is set by its current through the M7 to
M9 mesh, so 0.3% moved to the top and the sum stayed at 3%.

==============  ========  ========
Level           Share     Drop
==============  ========  ========
``gmu_lane``    0.7%      4.9 mV
``gmu``         2.3%      16.1 mV
total           3.0%      21 mV
==============  ========  ========

The macros are counted at 1.2 mW for each ``fakeram7_128x64`` and 3 mW for
each ``fakeram_256x128``. Counting all macros as active gives
16 x 1.2 = 19.2 mW in a partition and 4 x 3 = 12 mW at the top, 88.8 mW for
the unit. At most nine of a partition's sixteen macros are enabled in a cycle
(one write and eight reads), 10.8 mW, so counting all sixteen is an upper
bound.

Sign-off's power check adds a fixed figure for each macro to the power of
the macro's Liberty model. The kit's models draw 1.345 pJ on each clock
edge whether the macro is enabled or not, 2.82 mW at 1.05 GHz, which is
above 1.2 mW already. So sign-off adds nothing to a ``fakeram7_128x64`` and
0.2 mW to a ``fakeram_256x128``, and every macro counts at least the figure
above. The earlier limits added the full 1.2 mW and 3 mW to the model's
power, which counted each macro's power twice.

11 Timing budget
================

The main paths at SS (0.63 V, 100 C) are budgeted below, with 952 ps of
period, 30 ps of setup uncertainty and 5% derate on cells and nets. The
macros have only a typical view, so their delays carry 10% and the figures
that rest on them are estimates.

======================  =========  ===============================================
Path                    Budget     Derivation
======================  =========  ===============================================
west inputs             492 ps     952 - 430 outside - 30, ``in_*`` to a register
                                   beside the pin
west outputs            492 ps     952 - 430 - 30, ``in_ready`` and
                                   ``in_peer_ready`` from a register beside the pin
east input              447 ps     952 - 475 outside - 30, ``out_ready`` to the
                                   hold of the east registers and a register
east outputs            447 ps     952 - 475 - 30, ``out_valid`` and ``out_flit``
                                   from a register at the east edge
ring pins               4,770 ps   8,000 - 3,200 outside - 30, including
                                   ``ring_in_valid`` to ``ring_out_valid``
partition boundary      541 ps     952 - 381 outside (40%) - 30 inside the
                                   partition, pin to register. The top keeps
                                   381 ps for its register and the wire.
partition scan ports    351 ps     952 - 571 outside (60%) - 30
merge node loop         600 ps     two index compares, pop and head mux, planned.
                                   With 5% derate 630 ps, 292 ps under 922
buffer read cycle       625 ps     952 - 30 - 240 access (218 + 10%) + 75 lead
                        slack      - 130 mux, wire and setup (estimate)
macro input cycle       792 ps     952 - 30 - 75 lead - 55 setup (50 + 10%),
                                   for clock-to-output and wire
======================  =========  ===============================================

The partition's outside share covers the top register's clock-to-output
(55 ps), up to 260 um of repeated wire from the ring node to lane 0 (270 ps)
and 30 ps of tree mismatch, 355 ps in all. Without the clock lead the buffer
read cycle has about 550 ps of slack, as first planned. The read of the far
bank is the one that counts, and its slack at each corner is measured at
sign-off. Placement timing of both levels, with ideal clocks, is kept in the
run records "Placement of gmu_lane" and "Placement of gmu".

12 Cells and layers
===================

The cells are the kit's LVT and SLVT cells. LVT is named first, so flops,
ties and clock buffers are LVT. Synthesis leaves out the x1p and xp sizes,
the clock gates, the scan flops, which the flow swaps in at the floorplan,
and ``DFFHQx4``, which has no scan twin. SLVT is at most 25% of the cells at
each level. The routing layers are given below.

==============  ============  ================  ==================================
Level           Signals       Power grid        Notes
==============  ============  ================  ==================================
``gmu_lane``    M1 to M6      M1 to M6          signal pins on the west, east and
                                                south edges, supply pins on M6
``gmu``         M1 to M7      M1 to M9          crosses the partitions on M7,
                                                fed from bump sites on M9
==============  ============  ================  ==================================

``make check-floorplan-lane`` fails when the partition's ``MAX_ROUTING_LAYER``
is not M6.
