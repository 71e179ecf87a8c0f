..
   ===========================================================================
   interface.rst : ports, registers and rules of Damietta-GMU
   ===========================================================================

=====================================
Damietta-GMU interface specification
=====================================

Damietta-GMU merges the sparse gradient lists that up to ``PEERS`` fabric
peers send for one chunk, keeps the k largest merged elements and sends them
east. This document gives what is seen at the ports and registers of the top
``gmu`` and of the lane partition ``gmu_lane``. Behaviour that is not stated
here is not guaranteed. ``PEERS`` is 8 in this release, and every rule below
is written for any ``PEERS`` from 6 to 10.

1 Clocks and conventions
========================

The block has two clocks, which are asynchronous to each other.

=============  ==========  ===============================================
Clock          Period      Domain
=============  ==========  ===============================================
``clk``        952 ps      flit ports, merge, selection, egress
``ring_clk``   8 ns        register ring
=============  ==========  ===============================================

In scan shift both clocks run at 10 ns. Every port is sampled and driven on
the rising edge of its clock. A valid/ready transfer happens in a cycle in
which both are high. A source that raises valid keeps it high, with its data
unchanged, until the transfer happens. Chunk numbers are counted modulo 1,024,
and "chunk c is at or after chunk E" means (c - E) mod 1024 < 512.

2 Top-level ports
=================

The ports of ``gmu`` are listed below by die edge. ``SCAN_PORTS`` is the
number of scan chains of the top plus those of the four partitions.

=======================  =====  ============  ===============================
Port                     Dir    Width         Function
=======================  =====  ============  ===============================
``in_valid``             in     1             input flit valid
``in_ready``             out    1             input flit ready, registered
``in_flit``              in     256           input flit (section 3)
``in_peer_ready``        out    PEERS         per-peer space, registered
``out_valid``            out    1             output flit valid, registered
``out_ready``            in     1             output flit ready
``out_flit``             out    256           output flit (section 3)
``ring_clk``             in     1             register ring clock
``ring_rst_n``           in     1             ring reset, active low, asynchronous
``ring_in_valid``        in     1             ring byte valid
``ring_in_data``         in     8             ring byte
``ring_out_valid``       out    1             ring byte valid, registered
``ring_out_data``        out    8             ring byte, registered
``clk``                  in     1             core clock
``rst_n``                in     1             core reset, active low, asynchronous
``scan_en``              in     1             scan shift enable
``scan_in``              in     SCAN_PORTS    scan chain inputs
``scan_out``             out    SCAN_PORTS    scan chain outputs
=======================  =====  ============  ===============================

The west ports are ``in_*``, the east ports ``out_*``, the north ports
``ring_*`` and the south ports ``clk``, ``rst_n`` and ``scan_*``.

3 Flit format
=============

A flit carries four lane slots and a peer tag. Slot i occupies
``flit[64*i+49 : 64*i]``. The fields of slot i are given in the table below.

===========  =================  ==========================================
Field        Bits of the flit   Meaning
===========  =================  ==========================================
value        64i+15 : 64i       BF16 value
index        64i+47 : 64i+16    element index, index[1:0] equal to i
valid        64i+48             the slot carries an element
last         64i+49             the slot ends the peer's list in lane i
tag          255 : 252          peer number on input, chunk sequence on output
===========  =================  ==========================================

Every other bit is reserved. Reserved bits are ignored on input and driven low
on output. A slot with valid low and last high is an end-only slot. A slot
with both low is blank. On output, the index and value of a slot without an
element are 0.

4 Input
=======

4.1 Lists and chunks
--------------------

For every chunk, each enabled peer sends one list per lane. A list holds the
peer's elements whose index has the two low bits equal to the lane number, in
strictly increasing index order. The list ends with last on its final element,
or with an end-only slot when it is empty.

A peer sends a chunk as a run of flits that belong to that chunk alone. Every
flit of a peer must carry, in each lane whose list is not yet finished in this
chunk, the next element or the end of that list. An empty list therefore ends
in the chunk's first flit. A lane whose list has finished carries a blank slot
in the rest of the peer's flits for that chunk. The peer's chunk ends with the
flit in which its last unfinished list ends, and its next flit begins the next
chunk.

Each peer has an input chunk number. It is 0 after a core reset and advances
by one at the end of each of the peer's chunks. When a commit enables a peer
that is disabled in its own input chunk, the peer's input chunk number is set
to the commit's apply chunk (section 7.3). A peer that a commit removes keeps
its input chunk number and sends the chunks before the apply chunk that it
still owes. The sender must interleave the peers' flits in any order
that keeps each peer's own order.

4.2 Input checks
----------------

The checks below run on every accepted flit, in the order given. The status
bits are in the ``STATUS`` register (section 6.3).

==============  ==========================================  ===================
Check           Condition                                   Outcome
==============  ==========================================  ===================
tag             tag >= PEERS                                flit dropped, ``tag_error``
mask            the peer is disabled in its input chunk     flit dropped, ``mask_error``
format          a blank slot in an unfinished lane, or a    slot ignored, ``format_error``
                valid or end-only slot in a finished lane
lane            a valid slot whose index[1:0] differs       element dropped (a last
                from its lane number                        bit in it is kept), ``lane_error``
==============  ==========================================  ===================

A dropped flit does not change the peer's state. An ignored slot leaves its
lane's list unfinished. A lane error with last set ends the list without an
element. A slot whose element the lane check drops and which carries no last
writes no word to the buffer.

4.3 Flow control
----------------

``in_ready`` is registered. It is low from the third rising edge of ``clk``
after ``rst_n`` falls, and stays low after ``rst_n`` rises until the
configuration has been sent from the ring (section 8). Otherwise it is low
only while a lane of the input pipeline may have no room for another flit,
which happens only when a sender ignores ``in_peer_ready``.

Bit p of ``in_peer_ready`` is registered, and is high while buffer p of every
lane has at least 16 free words and the chunk window below allows peer p. A
sender must stop offering flits of peer p
within four flits of sampling ``in_peer_ready[p]`` low, and may offer peer p
again once the bit has been sampled high. Up to 12 words a lane can follow the
cycle in which a buffer's free space falls below 16: three cycles for the news
to reach the pin, five words in the top's input pipeline and four from the
sender. A flit that is offered beyond that is not dropped. It waits, with
``in_ready`` low, until the buffer has room. Such a stall can hold up the other
peers, so a sender that ignores ``in_peer_ready`` can deadlock the unit.

Chunk numbers are compared modulo 1,024 (section 1), so the unit keeps the
chunks that it holds within 512 of each other. Bit p is low while the chunk
that peer p is sending is less than 16 chunks behind ``begun`` (section 11)
and 384 or more chunks have begun whose threshold has not been picked. Every
peer near ``begun`` is held, so peers cannot release each other in turn. A
peer further behind is not held by this rule, so the chunks that the merge
waits for still arrive. A sender that obeys ``in_peer_ready`` keeps
``begun`` (section 11) less than 448 chunks ahead of the oldest chunk not yet
picked.

5 Merge
=======

5.1 Tournament order
--------------------

Each lane merges the lists of the enabled peers of one chunk into one list in
increasing index order. Elements with equal index are added in FP32. The
merge is a binary tree with the peers as leaves in order, so for
``PEERS`` = 8 the sum of an index present at every peer is
((p0 + p1) + (p2 + p3)) + ((p4 + p5) + (p6 + p7)). Where only some peers carry
the index, the missing operands drop out of the same tree. A list that is not
strictly increasing is merged as the tree finds it, and the output can then
hold one index twice.

An element that meets no equal index is passed through unchanged, its BF16
value widened to FP32 by sixteen low zero bits.

5.2 FP32 add
------------

The add follows IEEE 754 binary32 with the exceptions below.

* Rounding is to nearest, ties to even.
* A subnormal operand is taken as zero of its sign. A subnormal result is
  flushed to zero of its sign.
* The sum of +0 and -0, and of x and -x, is +0.
* A NaN operand, or the sum of opposite infinities, gives 0x7FC00000.
* An infinite operand otherwise gives that infinity. Overflow gives the
  infinity of the result's sign.

5.3 Histogram bin
-----------------

The bin of an FP32 value with biased exponent field e (bits 30:23) is
clamp(e - 80, 0, 63). Each bin therefore spans one power of two from 2^-47
to 2^16. Zero, subnormals and values below 2^-46 fall in bin 0, and values of
2^16 and above, infinities and NaNs in bin 63. The partition, the histogram,
the egress and the reference model use this one mapping.

6 Selection and output
======================

6.1 Threshold and exact k
-------------------------

A chunk's merged elements are counted by bin over all four lanes. With k from
the chunk's configuration, the threshold bin T is the highest bin b for which
the number of elements in bins b to 63 reaches k. If the chunk holds fewer
than k elements, T is 0 and every element is sent. If k is 0, no element is
sent. Every element in a bin above T is sent. Elements of bin T are sent in
order of list position and then lane until k elements have been sent. A chunk
therefore sends exactly min(k, count) elements, and which ones depends only on
the data. Values of k above 1,024 act as 1,024.

6.2 Output flits
----------------

The output of each chunk is a run of flits in position order. The flit of
position j carries, in slot i, lane i's element at list position j if that
element is sent. The element is rounded from FP32 to BF16, to nearest with
ties to even, and a NaN becomes 0x7FC0. The slot of lane i at the lane's final
list position carries last. It is a valid slot if that element is sent, and an
end-only slot if not. A lane with no element sends an end-only slot in the
chunk's first flit. A position at which no slot is valid and none carries last
sends no flit. The tag field carries the output chunk number modulo 16, which
is 0 for the first chunk after a core reset.

``out_valid`` and ``out_flit`` are registered. The egress stalls while
``out_ready`` is low and loses nothing.

6.3 Result capacity
-------------------

A lane holds at most chunk size / 4 merged elements of a chunk. Further
elements of that lane and chunk are dropped and set ``overflow``. The final
list position of such a lane is the last one kept, and it carries last.

7 Register ring
===============

7.1 Frames
----------

The ring carries frames of three bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: an address byte {write, address[6:0]}, a data byte and
a status byte, which the master sends as 0. A frame starts with the first valid
byte after a cycle with ``ring_in_valid`` low, or right after the third byte of
the frame before. A frame whose valid falls before its third byte is dropped.

Every frame that is taken is returned on ``ring_out_valid`` and
``ring_out_data``, each byte three ``ring_clk`` cycles after it arrived, so
that a frame is known to be whole before its first byte goes back. A read
returns the register's value in the data byte. A write returns its data byte
unchanged. The returned status byte has bit 0 set (taken) and bit 1 set when
the address is not implemented or a read-only register was written. A read of
an address that is not implemented returns 0.

The ring reset takes effect at the third rising edge of ``ring_clk`` after
``ring_rst_n`` falls, through the reset synchronizer, and ends at the third
rising edge after it rises. The first address byte taken after the reset is
the one sampled at that third edge. A frame whose address byte arrives
earlier in that window is dropped and is not returned, and so is a frame that is still being returned
when the reset takes effect. A frame whose address byte arrives in the two
cycles before the reset takes effect can be taken or dropped.

7.2 Registers
-------------

The registers are eight bits wide. Reserved bits read as 0 and ignore writes.
The reset values apply after a ring reset.

=======  ===============  ======  ===========  ====================================
Addr     Name             Access  Reset        Content
=======  ===============  ======  ===========  ====================================
0x00     ``ID``           RO      0x47         block identifier
0x01     ``K_LO``         RW      0x00         k[7:0]
0x02     ``K_HI``         RW      0x04         k[10:8] in bits 2:0
0x03     ``CHUNK``        RW      0x0A         log2 of the chunk size in bits 3:0
0x04     ``MASK_LO``      RW      0xFF         peer enable mask, peers 7 to 0
0x05     ``MASK_HI``      RW      all peers    peer enable mask, peers PEERS-1 to 8
0x06     ``INJECT``       RW      0x00         bit 7 arm, bits 3:2 kind, bits 1:0 lane
0x07     ``INJECT_PEER``  RW      0x00         peer in bits 3:0
0x08     ``COMMIT``       RW      0x00         write: commit. Read: bit 0 pending,
                                               bit 1 refused
0x09     ``APPLY_LO``     RO      0x00         apply chunk[7:0] of the last commit
0x0A     ``APPLY_HI``     RO      0x00         apply chunk[9:8] in bits 1:0
0x10     ``PARITY_LO``    W1C     0x00         parity error, peers 7 to 0
0x11     ``PARITY_HI``    W1C     0x00         parity error, peers PEERS-1 to 8
0x12     ``STATUS``       W1C     0x00         bit 0 ``overflow``, 1 ``lane_error``,
                                               2 ``tag_error``, 3 ``mask_error``,
                                               4 ``format_error``, 5 ``inject_done``
=======  ===============  ======  ===========  ====================================

The chunk size is a power of two from 16 to 1,024. ``CHUNK`` values below 4
act as 4 and values above 10 as 10, and the register reads back as written.
The ``MASK_HI`` bits of peers that do not exist read as 0.

7.3 Commit
----------

Writes to ``K_LO`` to ``INJECT_PEER`` change shadow registers only. A write to
``COMMIT`` sends the whole shadow configuration into the ``clk`` domain in one
request and acknowledge handshake, so a field that spans two registers never
takes effect half-written. ``COMMIT`` bit 0 reads 1 from the write until the
acknowledge has returned, and also while the ring's own commit after a reset
(section 8) waits or is in flight. A ``COMMIT`` write while an earlier
``COMMIT`` write waits or is in flight is ignored and sets bit 1. A ``COMMIT``
write while only the ring's own commit is pending is accepted and sent after
it. A commit whose peer mask is all zeros is refused by the core, sets bit 1
and changes nothing. An accepted commit clears bit 1.

The core takes a commit when the previous one has taken effect everywhere,
that is when the threshold of the chunk before its apply chunk has been picked,
or when no flit of the previous apply chunk has arrived yet, in which case the
new commit replaces the previous one. After a core reset the previous apply
chunk is 0, and it has taken effect at once. A commit that is written after
the previous one has taken effect is taken as soon as its request reaches the
core, however far the input runs ahead. A flit of the previous apply chunk
that is accepted before the ``COMMIT`` frame's third byte is sampled stops the
replacement, and one accepted from the third ``ring_clk`` edge after that
byte does not, when bit 0 read 0 before the write. In between the outcome is
free. The core then sets the apply chunk E to
1 + the highest input chunk number of any flit that has passed the tag and
mask checks since the core reset, or 0 if there is none. Chunk E is thus later than every chunk that has begun
at the input or is buffered. The new configuration (k, chunk size and peer
mask) applies to every chunk from E until the apply chunk of the next
commit, in every lane and at the selection, and the old one to the chunks
before E. The injection control in
``INJECT`` and ``INJECT_PEER`` is not part of a chunk's configuration and is
not tied to E. It is armed when it reaches the lane (section 7.5). E is
returned with the acknowledge and can be read in ``APPLY_HI`` and
``APPLY_LO``, which hold the apply chunk of the last commit that the core
accepted, the ring's own included. A ring reset sets them to 0. The master
reads them once bit 0 reads 0.

A sender that removes peer p sends p's chunks before E and none after. A
sender that adds peer p starts it at chunk E.

7.4 Status
----------

The status bits are sticky in the ``clk`` domain and are read through two-flop
synchronizers, so a read shows a bit up to three ``ring_clk`` cycles after it
was set. Writing 1 to a bit sends a clear to the ``clk`` domain by handshake.
If the bit is set again in the cycle in which the clear arrives, it stays set.
A read whose third byte is sampled four or more ``ring_clk`` cycles after the
third byte of a W1C frame no longer shows the bits that the frame cleared,
unless they were set again. When an earlier clear is still in its handshake,
the bound is nine cycles.
A parity bit is the OR of that peer's parity errors over the four lanes.

7.5 Error injection
-------------------

A commit with ``INJECT`` bit 7 set arms one injection in lane ``INJECT[1:0]``
on buffer ``INJECT_PEER`` of that lane. It corrupts the next word written to
that buffer that matches the kind, and then sets ``inject_done`` and disarms.

======  ===================================================================
Kind    Corruption
======  ===================================================================
0       flip the parity bit of the next word of the peer
1       flip copy 0 of the last flag of the next word of the peer that
        carries last
2       flip the parity bit of the next word of the peer that carries last
3       none
======  ===================================================================

The flags of a word are stored three times and voted, and parity covers the
index and value. A word that fails parity loses its element, keeps its voted
last flag and sets the peer's parity bit. Kind 1 is therefore invisible at the
output, and kind 2 turns the final element of a list into its end.

The injection is armed when the committed configuration reaches the lane's
buffer write stage, in the fourth ``clk`` cycle after the cycle in which the
core takes the commit, and not at the apply chunk E. The first matching word
that the lane writes to the buffer from then on is corrupted, whichever chunk
it belongs to. A word of a chunk before E that the peer still owes can
therefore be hit, and so can a word of a flit that was accepted before the
commit was taken and had not reached its buffer then. Every word of a flit
accepted after ``COMMIT`` bit 0 reads 0 again is written after the arming.

Every commit that the core takes replaces the injection, and one with bit 7
clear disarms it and corrupts no word. An injection of kind 3 is never made
and stays armed until then. So does an injection on a buffer that no word
reaches (``INJECT_PEER`` not below ``PEERS``, or a peer that the mask
disables), which never sets ``inject_done``. The commit that replaces such an
injection does not race it. When the new injection is in the lane of an armed one, its kind and
peer apply from the third cycle after the commit is taken. A commit taken
while an injection of kind 0, 1 or 2 is armed, or in the cycle after the
lane made it, races that injection. Which of the two is made, and whether
the new one is armed at all, is then not defined, so a new injection is
committed only after ``inject_done`` has been read as set.

A core reset disarms the injection. The configuration that the ring sends
again after a core reset (section 8) arms it again when its bit 7 is set,
even if the injection had already been made.

8 Resets
========

Both resets are asynchronous at the pins and pass a two-flop synchronizer of
their own clock. Inside the design every flop is reset synchronously. The
core reset is distributed inside the design by one registered copy for each
region, of equal depth, which changes no port's timing.

=================  ======================================  ==================================
Reset              Minimum low time                        What it clears
=================  ======================================  ==================================
``rst_n`` alone    34 ``clk`` cycles and 32 ns (four       every chunk in flight, the buffers'
                   ``ring_clk`` periods)                   pointers, histogram, result banks'
                                                           state, egress, status bits
``ring_rst_n``     32 ns (four ``ring_clk`` periods)       ring registers to their reset
alone                                                      values, frames in flight, status bits
=================  ======================================  ==================================

The core reset is long enough for the ring side to see it through its own
synchronizer, which takes up to three ``ring_clk`` periods. Each side of a
handshake between the clocks returns to idle while the other side is in reset.

After a core reset alone, the ring sends the last configuration that the
core accepted again, and ``in_ready`` and ``in_peer_ready`` stay low until it
has been taken. A ``COMMIT`` write that was waiting or in flight when the
reset came, or that is written while the core is in reset, is sent after it
as a commit of its own. A read whose address byte arrives from the fourth
rising edge of ``ring_clk`` after ``rst_n`` falls shows ``COMMIT`` bit 0 as 1
until these have been acknowledged, and ``APPLY`` then holds the apply chunk
of the last one.
The sender must restart every peer at chunk 0. An output chunk that the reset
cut is not completed, and no flit of it follows the reset.

After a ring reset alone, the ring sends the reset values as a commit, which
takes effect at its apply chunk like any other. Input continues meanwhile
under the old configuration. ``COMMIT`` bit 0 reads 1 and ``APPLY`` reads 0
from the end of the ring reset until that commit has been acknowledged, and
``APPLY`` then holds its apply chunk. The reset values enable every peer, so a
peer that was disabled is started at that chunk. A ``COMMIT`` write in that
time is accepted and sent after the ring's commit. The status bits stay
clear, and record no event, from the start of a ring reset until it ends. ``ring_out_valid`` is low from the third
``ring_clk`` edge after ``ring_rst_n`` falls to the third edge after it rises.

After both, the core waits for the ring's reset values, as after a core reset.

No port accepts a transfer while the logic behind it is in reset:
``in_ready`` and ``in_peer_ready`` are low, ``out_valid`` is low, and frames
are dropped.

9 Shared resources and ordering
===============================

The outcome where two requests meet on one resource is given below.

===================================  ===============================================
Requests                             Outcome
===================================  ===============================================
buffer write and read in one bank    the write goes first, the read follows a cycle
                                     later, after which they fall in different banks
result bank writer and egress        even cycles belong to the writer and odd cycles
reader                               to the reader, so they never meet
writer of chunk n+2 and reader of    the writer waits while its word address is not
chunk n in one bank half             below the reader's, holding its lane's merge
four histogram updates on one bin    the bin grows by the number of updates
a commit and a chunk in flight       the chunk keeps the configuration it began with
a commit that could replace the      the flit stops the replacement when accepted
previous one and a flit of the       before the ``COMMIT`` frame's third byte, and
previous apply chunk                 not from the third ``ring_clk`` edge after it,
                                     and is free in between (section 7.3)
a status set and its clear in one    the bit stays set
cycle
a flit of a peer whose               taken while ``in_ready`` is high (section 4.3)
``in_peer_ready`` is low
a frame during ring reset            dropped, not returned
two writes to one register           the later one holds
===================================  ===============================================

10 Throughput and latency
=========================

Each lane merges one element a cycle. Back-to-back chunks of 16 flits or more
run at the full rate of one flit a cycle, which is four input elements a
cycle, when every peer's flits of a chunk are sent before any flit of the next
chunk. An order that lets some peers run ahead of a late one can lose the
cycles in which the merge waits for the late peer, up to the buffers' depth. Shorter chunks are accepted at one chunk every 16 cycles without loss.
The threshold of a chunk is known within 12 cycles of the chunk's end in the
last lane. The path from a result bank read to ``out_flit`` is six cycles at
most. A buffer read takes two cycles.

11 Partition ports
==================

The partition ``gmu_lane`` merges one lane. It is placed four times, as
``u_lane0`` to ``u_lane3``, and its ports are listed below. ``SCAN_CHAINS`` is
the partition's chain count.

=======================  =====  ============  =================================
Port                     Dir    Width         Function
=======================  =====  ============  =================================
``in_valid``             in     1             lane word valid
``in_ready``             out    1             lane word ready, registered
``in_elem``              in     1             the word carries an element
``in_last``              in     1             the word ends the peer's list
``in_peer``              in     4             peer number, below PEERS
``in_index``             in     32            element index
``in_value``             in     16            BF16 value
``in_peer_ready``        out    PEERS         buffer p has 16 free words, registered
``out_valid``            out    1             merged word valid, registered
``out_ready``            in     1             merged word ready
``out_elem``             out    1             the word carries an element
``out_last``             out    1             the word ends the lane's chunk
``out_index``            out    32            merged index
``out_value``            out    32            merged FP32 value
``out_bin``              out    6             histogram bin of ``out_value``
``cfg_peer_mask``        in     PEERS         peer mask from chunk ``cfg_mask_chunk``
``cfg_mask_chunk``       in     10            apply chunk of ``cfg_peer_mask``
``cfg_chunk_begun``      in     10            1 + highest chunk begun at the input
``cfg_inject_en``        in     1             injection armed for this lane
``cfg_inject_peer``      in     4             peer of the injection
``cfg_inject_kind``      in     2             kind of the injection
``stat_inject_done``     out    1             one-cycle pulse, injection made
``stat_parity_error``    out    PEERS         one-cycle pulse, parity error
``clk``                  in     1             core clock
``rst_n``                in     1             core reset, synchronous to ``clk``
``scan_en``              in     1             scan shift enable
``scan_in``              in     SCAN_CHAINS   scan chain inputs
``scan_out``             out    SCAN_CHAINS   scan chain outputs
=======================  =====  ============  =================================

A merged chunk ends with last on its final element, or with an end-only word
when the lane has no element or when a peer's end reached the tree after the
final element. The top sets ``cfg_peer_mask`` and ``cfg_mask_chunk`` before any
word of a chunk at or after ``cfg_mask_chunk`` reaches the partition, and
``cfg_chunk_begun`` no later than the words of that chunk. A peer that is
disabled in chunk c gives an end-only list for chunk c once chunk c has begun.
``cfg_chunk_begun`` must stay less than 512 chunks ahead of every chunk that
the partition has not finished merging, and the top keeps it less than 448
ahead (section 4.3). It is 0 in the last cycle of ``rst_n`` low and stays 0
until a word of chunk 0 is on its way.
