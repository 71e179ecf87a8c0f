..
   ===========================================================================
   function.rst : testbench and mutant runs of both levels
   ===========================================================================

=============================
Testbench and mutants
=============================

The top-level testbench runs twelve times on the RTL, once for each run
named in ``design.json``, which is the sign-off command's limit. A run plays
several cases of the reference model's case list where they belong
together, so a case found later joins the run of its kind. The partition is
tested where it stands, as ``u_lane0`` to ``u_lane3`` of the top. Runs kept
beside the twelve are played by ``make bench-extra``, which neither
``make signoff`` nor ``make ci`` calls.

1 Results
=========

The results of the last runs are listed below. They are sign-off's, from
the release run of commit fe1a323 (lane-12 and top-22), whose sources hold
the phases of sections 9 and 10. Gate simulation passed there at both
levels, 24 of 24 items each.

=====================================  ===================  ===================
Figure                                 ``gmu``              ``gmu_lane``
=====================================  ===================  ===================
bench runs passed                      12 of 12             12 of 12
input elements a cycle (workload)      4.000                4.000
lines covered                          99.8%                100%
branches covered                       97.9%                97.2%
mutants caught, all modules            28 of 30 (93.3%)     26 of 30 (86.7%)
mutants caught, control logic          18 of 20 (90%)       17 of 20 (85%)
=====================================  ===================  ===================

The runs of ``make bench-extra`` on the checkout that holds the changes of
section 8 gave the results below.

====================  =======  =================================================
Run                   Result   Content
====================  =======  =================================================
test=disarm           pass     kind 3 armed, then a commit without injection
test=commit_cut       pass     the core reset sweep of test=resets alone
test=inject_owed      pass     an injection armed while its peer owes a chunk
                               (section 8)
====================  =======  =================================================

2 Runs that decided something
=============================

The first mutant run of the top caught 23 of 30. Several survivors sat in
adders of particular tree nodes, or in index bits above bit 22 that no case
set, or in the error injection's lane and peer select, whose kind 1 is
hidden by the flag vote by design. Three cases were added to the model's
generator in answer, and the ``crowded`` run now runs all three:

- ``sums`` shares indices among pairs, quads and all eight peers in every
  lane, with infinities, NaNs, subnormals, carries and exponent gaps, and
  every element is sent, so every node adds and its result is seen.
- ``votes`` injects a parity flip on a final element and then a flag-copy
  flip into each of the 32 buffers, the visible kind first, so that an
  injection left in the wrong lane or buffer changes the output.
- ``lead`` was lengthened from 8 to 24 chunks, so that peers 1 to 7 fill
  their buffers while peer 0 lags. ``in_peer_ready`` then held them for
  2,117 cycles, which the review's deadlock case needs.

The partition's score stayed at 25 of 30. One of its survivors, a bit of
the leaf read register stuck at 0, was checked by hand: the same fault
forced on that register's loaded value is caught by the workload run, so
the mutant sits on the register's hold path, whose value no push uses.

3 Chunk-number wrap with disabled peers
=======================================

The ``wrap_masked`` case keeps peers 1 to 7 disabled for 1,100 one-flit
chunks of peer 0 and then enables peer 1. It failed on the ingress's own
assertion, with every output flit correct:

.. code-block:: text

   [8531000] %Error: gmu_ingress.sv:516: Assertion failed in gmu_tb.dut.u_ingress.unnamedblk8:
   ingress: registered at-begun flag of peer 1 is wrong

The disabled peers keep input chunk number 0. When begun reaches 1,024 it
equals their chunk number modulo 1,024, and the ten-bit compare that the
assertion used as its reference reads 1. The truth is 0, since the peers
are 1,024 chunks behind, as the reference model's unbounded chunk numbers
give. The registered flag is 0 in the cycle after begun steps onto the
alias, because a chunk opened, and then follows the alias in any cycle
without an opening flit. The flag is read for a disabled peer only by the
check that delays a landing while a flit that may open a chunk waits, so
the alias can delay a landing by a cycle and changes nothing else. An
enabled peer cannot fall 1,024 chunks behind, because the other peers'
buffers fill while it lags. The RTL was therefore left as it is and the
assertion was corrected (Damietta-GMU interface specification, section
4.1, and finding U1 of the design review).

The assertion block of ``rtl/gmu_ingress.sv`` now keeps unwrapped chunk
numbers, begun and each peer's input chunk, from the same updates as the
RTL. They feed the assertions only, and a Yosys read of the ingress with
its assertions removed gives the same 549 cells before and after. Every
cycle after reset the block asserts the following:

- ``begun`` equals the unwrapped begun modulo 1,024,
- each peer's input chunk equals its unwrapped number modulo 1,024 and is
  not ahead of begun,
- the registered at-begun flag is exact for a peer within 1,024 chunks of
  begun,
- a peer 1,024 chunks or more behind begun is disabled,
- the registered enable agrees with the peer's chunk, as before.

The case now also pauses input for 32 cycles at begun 1,024 and sends a
flit of disabled peer 2 in the pause, so that the flag does follow the alias
and the flit is dropped with ``mask_error``. The case plays in
test=short after ``wrap``, and ``make bench-extra`` no longer runs it. The
table below gives the runs before and after.

======================  ==================================  =======================
Run                     Before                              After
======================  ==================================  =======================
test=wrap_masked        fail, at-begun assertion            played in test=short
test=short              pass, without wrap_masked           pass
======================  ==================================  =======================

4 Commit replacement
====================

The ``replace`` case of test=kchange replaces one commit at an apply chunk
that has not begun, with the same chunk size. The ``replace_chain`` case,
now in the same run, replaces it twice while peer 0 still owes the chunk
before. The first commit adds peer 7 and sets chunks of 16, the second
removes peers 6 and 7 and sets chunks of 32, and the third brings peer 6
back, removes peer 4 and sets k to 9. The owed chunk merges up to 16
elements a lane and must keep its own chunk size of 64. The last chunk
holds more than 8 elements a lane and must overflow at the final size.

5 Reset sweeps across a commit
==============================

The commit sweep of test=resets pulsed ``rst_n`` alone in each ``clk`` cycle
of a commit. Two sweeps now follow it in the same run, with both resets at
their minimum length.

- The ring reset alone takes effect at each ``ring_clk`` edge from five
  before the arrival of a ``COMMIT`` write of k = 0 to thirteen after, with
  a read of ``ID`` right behind the write. The returned bytes of both frames
  are compared exactly with what section 7.1 of the Damietta-GMU interface
  specification leaves for that edge. The registers must read their reset values, and the
  reset values must apply at the next chunk with every element sent. A last
  step resets the ring while the core holds a commit of k = 0 because peer 0
  owes a chunk. The reset values must then wait for that chunk and apply
  after it.
- Both resets fall together in each ``clk`` cycle from three ``ring_clk``
  periods before the write's address byte arrives, 110 cycles in all. The
  frames are checked as above, and the core must wait for the reset values,
  which apply at chunk 0 with ``COMMIT`` at 0, before the case's own
  configuration follows at chunk 1.

The run's log gives the cases that the sweeps reached:

.. code-block:: text

   resets: 84 core resets across a commit passed
   resets: 19 ring resets across a commit passed, the COMMIT write returned 0 to 3 bytes 6, 1, 1 and 11 times
   resets: 110 pairs of resets across a commit passed, the COMMIT write returned 0 to 3 bytes 24, 9, 9 and 68 times

In 51 of the 110 pairs the commit of k = 0 had landed in the core before
the resets. With the ring reset alone it had landed before the reset from
edge 5 on. At edges -5 and -4 the write arrives after the reset and
commits the shadow registers, which the reset has returned to their reset
values. These counts were read from the ingress's landings in a local copy
with a print added.

6 Four-state runs
=================

``make fourstate`` runs the Icarus simulation three times. With reset=both
both pins are low from the unknown start, as before. With reset=core the
ring is reset first and runs while the core is unknown, an ``ID`` read must
return 47 then, and ``rst_n`` then pulses alone. With reset=ring the core is
reset first and runs while the ring is unknown, ``in_ready`` and
``in_peer_ready`` must stay low until the ring reset, and ``ring_rst_n`` then
pulses alone. Each run then checks that no control output is unknown and
passes a chunk and a ring read, as before.

.. code-block:: text

   FOURSTATE PASS: 410 clk and 49 ring_clk cycles after reset checked, 16 output flits, 3 ring bytes
   FOURSTATE PASS: 414 clk and 66 ring_clk cycles after reset checked, 16 output flits, 6 ring bytes
   FOURSTATE PASS: 536 clk and 49 ring_clk cycles after reset checked, 16 output flits, 3 ring bytes

``make fourstate-fault`` gained a short reset in each new run
(short_core_alone, short_ring_alone), and all seven fault runs were caught.

7 Checks seen to fail
=====================

Each new check was seen to fail once. The RTL faults were made in a local
copy of the sources outside the checkout and built into a testbench of
their own, so nothing was reverted in the repository. The table below gives
the fault, the run and its first failure.

============================================================  =====================  ============================================
Fault                                                         Run                    First failure
============================================================  =====================  ============================================
ingress assertion as it stood                                 test=short             at-begun flag of peer 1 is wrong, on the
                                                                                     alias
assertion without its 1,024-chunk window                      test=short             at-begun flag of peer 1 is wrong, in the
                                                                                     pause at begun 1,024
flag kept when another peer opens a chunk                     test=short             at-begun flag of peer 0 is wrong
begun not counting a one-flit chunk                           test=short             begun is 0, expected 1
input chunk not restarted on enabling a peer                  test=short             input chunk of peer 1 is 0, expected 1100
no re-enable on a replacing commit, enable assertion removed  test=short             peer 1 is enabled 1108 chunks behind begun
replacing commit keeps the replaced chunk size                test=kchange           replace_chain output flit 26 mismatch, while
                                                                                     the replace case alone passes
ring frame position cleared during the ring reset             test=resets            ring reset 2 edges before the write returned
                                                                                     nothing, 00 47 01 expected
commit hold kept when the request falls or the ring resets    test=resets            output flit of chunk 21 mismatch, the reset
                                                                                     values after a held commit
both resets at half their minimum length (testbench copy)     test=resets            the read returned 00 47 01, nothing expected
``in_ready`` without the landing term                         fourstate, reset=ring  ``in_ready`` 1 before the ring reset, in
                                                                                     reset=ring and reset=both
============================================================  =====================  ============================================

The ring frame and the commit hold faults pass test=resets and test=ring
of the testbench as it stood before these changes.

8 Injection armed while a peer owes a chunk
===========================================

The ``inject_owed`` case commits a kind 0 injection on peer 0 in lane 0
while peer 0 still owes the last flit of chunk 1, whose lane 0 slot is an
element with last. The commit applies at chunk 2. test=inject_owed failed on
the first output flit that holds the owed index:

.. code-block:: text

   inject_owed: output flit 86 of the case (chunk 1) differs
     expected 1000000000000000000000000000000000000000000000000003000100f8bbe5
     received 1000000000000000000000000000000000000000000000000003000100f83c91
   BENCH FAIL inject_owed: inject_owed: output flit 86 mismatch (1439000 ps, cycle 1511)

The RTL dropped the owed element with a parity error. The reference model
kept it in the sum and hit peer 0's first lane 0 word of chunk 2 instead.
Each followed one section of the Damietta-GMU interface specification:
section 7.3 applied the whole new configuration, injection included, from
the apply chunk, and section 7.5 let the injection hit the next matching
word. The lane's input stage arms on a rising ``cfg_inject_en`` and takes no
chunk number. A local copy of the RTL with prints in the ingress and the
input stage, outside the checkout, gave the exact point. The core took the
commit in cycle t, ``cfg_inject_en`` reached the input stage in cycle t+3
and the stage was armed in cycle t+4. In test=parity, where a kind 3
injection was already armed in lane 0, the new kind and peer reached the
armed stage in cycle t+3.

Error injection serves test only and the partition is signed off, so the RTL
was left as it is and the specification and the model follow it. Section 7.3
now leaves ``INJECT`` and ``INJECT_PEER`` out of a chunk's configuration.
Section 7.5 says that the injection is armed in the fourth cycle after the
core takes the commit, or the third when it replaces an armed injection in
the same lane, and that the next matching word is hit whichever chunk it
belongs to. It also gives the disarm by a core reset, the re-arm by the
configuration that the ring sends again after it, and the race of a commit
with an armed injection of kind 0, 1 or 2. The model no longer compares the
word's chunk with the apply chunk, and ``test_injection_hits_owed_word``
checks that the owed word is hit and the next chunk's word is not.

Regenerated with only the model changed, the cases differed in one line,
the expected flit 86 of ``inject_owed``. Every other case with an injection
(``parity``, ``votes``, ``disarm``) commits after whole chunks, so its first
matching word is the same under both rules. The word that the old model hit
in chunk 2, index 0x20000, was shared with peers 1, 3 and 6, and the BF16
sum came out the same without it, so that case could not show a second or
misplaced hit. The case now gives peer 0 alone the first lane 0 index of
chunk 2, and such a hit removes an element from the output. This changed the
stimulus and expected output of chunk 2 of the case.

The table below gives the runs before and after. The model runs are
``pytest model/test_model.py`` and ``python3 model/gen_cases.py --check``.
The bench runs of each level are ``signoff run signoff/NAME.toml --only
lock,design,bench``, whose verdict is PARTIAL because of ``--only``, and
their before figures are those of section 1.

======================  ==========================  ==========================
Run                     Before                      After
======================  ==========================  ==========================
model unit tests        75 passed                   76 passed
case check              23 cases match              23 cases match
test=inject_owed        fail, output flit 86        pass, 128 output flits
test=disarm             pass                        pass
test=commit_cut         pass                        pass
bench of ``gmu``        12 of 12 runs               12 of 12 runs, 4.000 input
                                                    elements a cycle
bench of ``gmu_lane``   12 of 12 runs               12 of 12 runs
======================  ==========================  ==========================

The new check was seen to fail once. The model and generator of the
checkout before these changes were copied outside the repository with the
strengthened case, and the cases that they wrote were played by the same
testbench binary through ``+cases=``, so nothing in the repository was
reverted. test=inject_owed failed on the owed word:

.. code-block:: text

   inject_owed: output flit 86 of the case (chunk 1) differs
   BENCH FAIL inject_owed: inject_owed: output flit 86 mismatch (1439000 ps, cycle 1511)

The testbench stops at the first mismatch. The expected output that the copy
wrote also differs from the new one in every flit of chunk 2, where the
isolated element is missing. The new unit test, run on the old model,
failed at ``assert model.status == STATUS_INJECT_DONE`` with 0 against 32,
since no word was hit by the owed flit.

The re-arm after a core reset and the race of a commit with an armed
injection were read from the RTL and have no testbench case. Nor has a word
of a flit that was accepted before the commit was taken and written after
the arming, because the testbench sends no flit from the ``COMMIT`` write
until it has read the apply chunk. Sign-off's bench, coverage and mutant
checks at both levels passed after these changes (``signoff run
--only lock,design,bench,coverage,mutants`` on commit f8b40ec); gate
simulation was not run on them.

9 Open
======

The mutants that survived the ``make signoff`` run (commit 60c2447) are
listed below with what answers each. The answers were checked in the mutant
runs on the sources of this change, ``signoff run signoff/gmu_lane.toml
--only lock,design,bench,mutants -j 4`` and the same on
``signoff/gmu.toml``. The partition's run drew the same mutants. The top's
run kept mutant 102, which the earlier run had set aside as a read that no
output uses and replaced by mutant 110, so 110 was not drawn there. Every
test marked below as catching a mutant was also seen to fail on that
mutation made by hand in a copy of the RTL outside the checkout, in every
instance of its module except for mutant 95, and to pass on the RTL itself.
Mutant 5 changes only the lane 3 enable in the mutated netlist, which is
why ``inject_move`` moves the injection away from lane 3.

=========  =========  ===============================================  ==========================================
Level      Survivor   Mutation                                         Answer
=========  =========  ===============================================  ==========================================
gmu        2          egress slot 3 ``present_q[0]`` stuck at 0 on     survives, unobservable (a)
                      hold
gmu        3          input stage arming condition inverted            caught by test=parity, case
                                                                       ``inject_burst``
gmu        5          ``u_config.land`` stuck at 0 in the inject       caught by test=parity, phase
                      lane select                                      ``inject_move``
gmu        24         bit 49 of the stored word's injection flip       survives, hidden by the vote (b)
                      stuck at 0
gmu        95         writer ``distance == 2`` inverted (control)      caught by test=short, phase ``hold``
gmu        102        buffer ``read_here`` of bank 0 stuck at 1        survives, unobservable (c)
                      (control), new in this draw
gmu        108        leaf ``decide_next`` stuck at 1 (control)        survives, unobservable (d)
gmu        110        leaf ``distance < 512`` inverted (control)       not drawn, fails test=short (case
                                                                       ``wrap_masked``) and test=mask (case
                                                                       ``handover``)
gmu_lane   5          bit 11 of a constant in the output's value mux   survives, unobservable (e)
gmu_lane   12         FP32 adder ``&mag[27:4]`` stuck at 0             survives, unobservable (f)
gmu_lane   15         bit 4 of the leaf's ``begun - chunk`` inverted   survives, unobservable (g)
gmu_lane   23         buffer ``leaf_word_q[9]`` stuck at 0 on hold     survives, unobservable (h)
gmu_lane   90         buffer ``bank_we_q`` reset value stuck at 1      survives, unobservable (i)
                      (control)
gmu_lane   98         input ``head.select == 0`` stuck at 0 (control)  survives, unobservable (j)
gmu_lane   104        buffer ``bank_we_q[1]`` stuck at 1 (control)     survives, unobservable (k)
gmu_lane   108        leaf ``chunk_done`` stuck at 0 (control)         caught by test=mask, case ``handover``
=========  =========  ===============================================  ==========================================

The surviving mutants are unobservable at the top's ports for the reasons
below. Each still survives the mutant check.

(a) The mutant clears the slot's flag in a cycle with neither a load nor a
    shift. A loaded word is decided in the next two cycles, position 2w and
    then 2w+1 after the shift, and decisions never wait, because the output
    FIFO takes the stall. The cleared value is overwritten by the next load
    before any decision reads it.
(b) Copy 0 of lane 0's stored last flag is always 0. Copies 1 and 2 carry
    the flag and win the vote, and nothing in the design flips them.
(c) Each read of bank 1 of that buffer also reads bank 0 at the same
    address. The read mux takes bank 1, and bank 0's own reads are
    captured a cycle before the extra read changes its output.
(d) The mutant loads the leaf's enable at a chunk end whose next chunk is
    undecided, but the decision that follows loads it again. The two
    differ only if a commit moves the mask's apply chunk past the undecided
    chunk in between. The new apply chunk is the ingress's begun chunk, and
    the configuration reaches the lane with begun a cycle ahead of the apply
    chunk, so the leaf decides its chunk under the old configuration first.
    The same change made by hand in every leaf of every lane passed all
    twelve runs.
(e) It sets bit 11 of the value of an end-only token at the partition's
    output. The writer at the top keeps only elements and stores neither
    the value nor the bin of an end-only token.
(f) ``carry_wrap`` is always 0, for the reason given with the coverage
    exclusion of the adder, so forcing one of its terms to 0 changes
    nothing.
(g) The comparison with 512 depends on bit 9 of the difference alone, so
    inverting bit 4 changes no result. The proof of this was not decided
    within its time limit.
(h) As section 2 found, the mutant sits on the register's hold path, and
    the leaf FIFO takes the word in the cycle after its load.
(i) The bank's chip enable resets to 0 in the same cycle, and the macro
    ignores its write enable while the chip enable is low.
(j) A word whose peer is not below ``PEERS`` never reaches a lane, because
    the ingress drops a flit with such a tag before it is split.
(k) Each read of that bank becomes a write of the input word to the address
    being read. The macro model returns the word held before the write, and
    the address is free until the writer fills it again. A macro that
    returns the new word in a write cycle would show this mutant.

The new phases are listed below. Each runs inside an existing run, so the
bench list stays at twelve.

================  ======================  =====================================================
Run               Phase                   Check
================  ======================  =====================================================
test=mask         case ``handover``       peer mask changes while every peer is in mid-chunk,
                                          so each leaf decides the apply chunk in the cycle
                                          that ends the chunk before, against the model
test=parity       case ``inject_burst``   kind 0 and kind 2 on a peer that streams alone, with
                                          a matching word in every cycle, only the first hit
test=parity       ``inject_move``         a lane 1 injection committed while peer 3 streams
                                          lane 3 words after a lane 3 injection was made, no
                                          lane 3 word hit and the stream still running when the
                                          commit lands
test=parity       ``rearm``               a case with an injection armed before chunk 0 played
                                          again after a core reset alone, without a commit,
                                          must hit the same word
test=parity       ``inject_race``         a kind 0 injection committed over an armed one, the
                                          output and status must match one of the four
                                          outcomes and nothing else may be lost, then a
                                          disarming commit leaves the next chunk untouched
test=short        ``hold``                output held with the reader at word 60, the chunk two
                                          ahead written below it, so ``in_peer_ready[0]`` may
                                          not fall before 240 flits of the chunk after
================  ======================  =====================================================

The mutant runs on the sources of this change gave the results below. The
figures before are those of section 1.

==============================  ===================  ===================
Figure                          ``gmu``              ``gmu_lane``
==============================  ===================  ===================
bench runs passed               12 of 12             12 of 12
RTL simulation, all runs        14.6 s               14.2 s
mutants caught, all modules     28 of 30 (93.3%)     26 of 30 (86.7%)
mutants caught, control logic   18 of 20 (90%)       17 of 20 (85%)
==============================  ===================  ===================

The simulated time of the changed runs, from the same testbench binary
built on the RTL alone, is given below. The other nine runs did not change.

============  ========  =======
Run           Before    After
============  ========  =======
test=short    28 us     30 us
test=parity   5 us      16 us
test=mask     11 us     13 us
============  ========  =======

The race check, the re-arm check and the stream guard of ``inject_move``
were each seen to fail once on a copy of the RTL or testbench outside the
checkout. With the input stage hitting any peer, the race phase run alone
reported that the 82 output flits of chunk 1 match no outcome. With the
configuration sent after a reset unable to arm, ``rearm`` failed on its
first output flit after the reset. With the stream cut to one chunk, the
guard reported that the stream ended before the commit landed.

The following are open.

- In the ``hold`` phase ``in_peer_ready[0]`` never falls on the RTL, so the
  check passes by not firing there. It fired on mutant 95 after 175 flits.
- The reference model has no reset and refuses a commit over an armed
  injection, so ``rearm``, ``inject_race`` and the phases of section 10 are
  checked in the testbench, not by the model alone.
- The core's commit state leaves its hold when the request falls and also
  when the ring is in reset. A ring reset drops both in the same cycle in
  simulation, so the first path is never reached (lines 152 and 153 of
  ``rtl/gmu_config.sv``), and the design with either path removed passes
  test=resets.
- The race, the moved injection and the word in the input pipeline have
  the phases of section 10. Its open points are listed there.

10 Injection commits timed against a stream
===========================================

Three phases at the end of test=parity commit an injection while words
flow. Each writes ``INJECT``, ``INJECT_PEER`` and ``COMMIT`` alone and
releases its flits a set number of ``clk`` cycles after the ring node
samples the address byte of the ``COMMIT`` write. One peer sends in each
phase, so the flits of a chunk arrive back to back and the lanes write the
words of one flit in the same cycle. Every chunk runs at k = 1,024. The
testbench finds which element of each lane the output lacks and compares
every flit of the chunk with the input less those elements. Only the ring
and flit ports are used.

- ``race_sweep`` arms a kind 0 injection on peer 2 in lane 1 and then
  commits one on peer 2 in lane 3. The chunk, with a lane 1 and a lane 3
  word in every flit, is released 26, 30, 32, 33 and 36 cycles after the
  ``COMMIT`` byte. The old injection may hit only the first lane 1 word and
  the new one any single lane 3 word, which are the four outcomes that
  section 7.5 of the Damietta-GMU interface specification leaves open.
  Nothing else may be lost, and the status must match. A new hit at lane 3
  word j was made j cycles after the old hit, and the arming follows the
  take by four cycles, so j of 4 or less shows that the commit was taken
  while the old injection was still armed. The phase fails unless a step
  makes both so.
- ``move_sweep`` makes a lane 3 injection on peer 3 with the first flit of
  a chunk, reads ``inject_done``, and commits a lane 1 injection with the
  rest of the chunk released 26, 28, 30 and 32 cycles after the ``COMMIT``
  byte. The lane 1 word that is hit marks the flit that the lanes wrote in
  the cycle of the arming, which is the cycle in which the old lane sees
  the new enable under mutant 5. Lane 3 may lose its first word only. Each
  step must land at lane 1 word 2 to 14, so that lane 3 words run on both
  sides of the landing, and no two steps may land at the same word.
- ``pipeline_word`` holds the output while peer 5 sends alone, so the lane
  stops two chunks ahead of the egress. Peer 5 ignores ``in_peer_ready``
  and sends 110 lane 1 words in each of chunks 2 to 4 until ``in_ready``
  has stayed low for 40 cycles. A lane 1 injection is then committed, and
  no flit may be accepted until it lands. After the output is released
  exactly one lane 1 word must be lost, and it must be one that was
  accepted before the commit. A word is hit when it is written to its
  buffer, so that word was in the input pipeline when the commit was
  taken, and section 7.5 requires it to be hit as the first word written
  after the arming.

The run's log gives what each step reached:

.. code-block:: text

   race_sweep: offset 26, both made, new hit on lane 3 word 10
   race_sweep: offset 30, both made, new hit on lane 3 word 5
   race_sweep: offset 32, both made, new hit on lane 3 word 3
   race_sweep: offset 33, both made, new hit on lane 3 word 3
   race_sweep: offset 36, both made, new hit on lane 3 word 1
   race_sweep: both made in 3 steps, the new one alone in 0
   move_sweep: offset 26, lane 1 hit on word 11, lane 3 untouched from word 1
   move_sweep: offset 28, lane 1 hit on word 9, lane 3 untouched from word 1
   move_sweep: offset 30, lane 1 hit on word 7, lane 3 untouched from word 1
   move_sweep: offset 32, lane 1 hit on word 5, lane 3 untouched from word 1
   pipeline_word: flood word 290 hit, 298 words accepted before the commit, 7 of them behind it

The cycles in the next table were read in a local copy of the testbench
outside the checkout, with prints of ``u_config.land`` and of each lane
input's ``inject`` added. The take is counted as the cycle before
``land``, in which the ingress takes the commit, and the lane 3 hits came
four cycles after it.

======  ============  ===============  ========================================
Offset  Take (cycle)  Old hit (cycle)  Step
======  ============  ===============  ========================================
26      17438         17432            taken 6 cycles after the old hit, both
                                       made without a race
30      18026         18025            taken in the cycle after the old hit,
                                       both made
32      18614         18615            taken while armed, both made
33      19203         19204            taken while armed, both made
36      19792         19795            taken while armed, both made
======  ============  ===============  ========================================

In ``move_sweep`` the lane 1 hit came three cycles after ``land`` in every
step, which is the cycle in which mutant 5 enables lane 3, so each of the
four alignments has a lane 3 word written in that cycle. In
``pipeline_word`` the hit came 76 cycles after ``land``, once the output
was released.

Each new check was seen to fail once on a copy of the RTL or testbench
under /var/cache, outside the checkout. The RTL faults ran with
test=parity cut to the phase under test, because the earlier phases
catch some of them first. The table below gives the fault and the first
failure.

==========================================================  ==========================================
Fault                                                       First failure
==========================================================  ==========================================
``race_sweep`` chunk released 60 to 76 cycles after the     every step new made, "no step made both
``COMMIT`` byte (testbench copy)                            injections with the new hit within 4 words"
input stage stays armed after a hit                         ``race_sweep`` offset 26, chunk 0 lane 1
                                                            holds 7 of 12 elements
mutant 5 by hand, ``land`` at 0 in the lane select, with    in each of the four steps, lane 3 holds 14
every failure reported and the run going on                 of 16 elements (landing at words 11, 9, 7
                                                            and 6)
last ``move_sweep`` step released 70 cycles after the       lane 1 word 1 hit, the commit landed
byte (testbench copy)                                       outside the stream
every ``move_sweep`` step at offset 26 (testbench copy)     landed at word 11 again
input stage arms only while its queue is empty              ``pipeline_word``, no lane 1 word was hit
input stage passes the first 16 matching words after the    flood word 306 hit, only 298 were accepted
arming                                                      before the commit
==========================================================  ==========================================

The bench of each level passed with these phases (``signoff run
signoff/NAME.toml --only lock,design,bench -j 4``, verdict PARTIAL because
of ``--only``). The table below gives those runs and the changed run of
the testbench binary built on the RTL alone. The other eleven runs did not
change.

==================================  ===================  ===================
Figure                              Before               After
==================================  ===================  ===================
bench runs passed, ``gmu``          12 of 12             12 of 12
bench runs passed, ``gmu_lane``     12 of 12             12 of 12
test=parity, simulated time         16 us                24 us
test=parity, run alone              0.52 s               0.52 to 0.85 s
==================================  ===================  ===================

The following are open.

- ``pipeline_word`` does not tell which of the words in the input pipeline
  must be hit, since the count of words that reached the buffer before the
  stall is not seen at the ports. A copy of the RTL that passes words while
  its input queue holds more than one hit flood word 292 instead of 290
  and passed.
- With a lane 3 word in every flit the sweep gives both made or the new
  one alone, and in this run every step made both. The new one alone is
  reached by ``inject_race``, which commits without traffic. The outcomes
  with the old one alone or neither made are accepted but not reached.
- The landing cycles follow the phase of ``ring_clk`` against ``clk``, so
  a change in an earlier phase of test=parity moves them by a few cycles.
  The checks of both sweeps then fail rather than pass without reaching
  the case, and the offsets must be set again from the log.
- Coverage, mutants and gate simulation were not run on these changes.

11 Faults at the ports
======================

Five faults were found with legal input at the ports of ``gmu``, and the
RTL was mended in the ingress, the ring node and the lane input stage. Each
has a test in an existing run, so the twelve runs stay. Each test was seen
to fail on the RTL before its mend, built with Verilator and the sign-off
command's flags in a copy outside the checkout, and each variant with one
fault put back failed only its own test.

=====================================  =============  =====================================================
Fault and test                         Run            First failure before the mend
=====================================  =============  =====================================================
a commit after a refresh waits for     test=kchange   commit_lead, commit B: ``COMMIT`` reads 01 after 3
the refreshed apply chunk                             reads, the commit was not taken within its handshake
(``commit_lead``)                                     (input at chunk 479, output at chunk 210)
``COMMIT`` bit 0 hides the ring's own  test=ring      ring_resend: ``COMMIT`` read 0 after the ring reset
commit after a ring reset                             gives 00 while the ring's commit waits for chunk 6,
(``ring_resend``)                                     expected 01
the same after a core reset            test=ring      core_resend: ``COMMIT`` reads 00 4 ``ring_clk`` edges
(``core_resend``)                                     after ``rst_n`` fell, before ``in_ready`` rose
a commit with ``INJECT`` bit 7 clear   test=parity    disarm_stream: output flit 34 mismatch (the kind
corrupts a word (``disarm_stream``,                   field 1 step: ``STATUS`` 20, expected 00)
eight steps)
input 512 or more chunks ahead of the  test=lead      far_lead: begun is 517 chunks ahead of chunk 6,
merge stops the unit (``far_lead``)                   whose threshold is not picked, limit 448 (without
                                                      that check: input stalled with 532 flits waiting)
two peers release each other in turn  test=lead      turns: begun is 448 chunks ahead of chunk 6, which
at the chunk window (``turns`` case)                  lacks flits and is not picked, limit 448 (without
                                                      that check: the ingress assertion at 480, and
                                                      without assertions, input stalled with 278 flits
                                                      waiting after begun passed 512 ahead)
=====================================  =============  =====================================================

- ``commit_lead`` keeps peers 3 and 7 sending one-flit chunks across the
  previous commit's taking effect, so the input runs about 270 chunks ahead
  of selection and the refresh moves the apply chunk. Cases that stop the
  input at each commit cannot show the fault.
- ``disarm_stream`` streams a word in every lane every cycle while the
  disarming commit lands. A disarming commit of kind field 1 or 2 acts
  only on a word that carries last, so those steps stream one-flit chunks.
- ``far_lead`` checks every output flit of chunks 0 to 527 and that
  ``begun`` stays below 448 chunks ahead of chunk 6. The mended unit held
  peer 0 at 389 chunks ahead.
- ``turns`` follows ``far_lead`` in test=lead. Peer 1 fills its buffer
  while chunk 6 waits for peer 2, and a commit removes peer 2 and adds
  peers 0 and 4 at chunk 268. The sender then offers peers 0 and 4 in chunk
  order and uses all four flits after every fall of ``in_peer_ready``, so
  the fall of one peer's bit releases the other under a hold on the peer
  at ``begun`` alone. Peers 1 and 2 send the rest 3,000 cycles later. The
  run checks every output flit and, at each accepted flit, that ``begun``
  stays less than 448 chunks ahead of the lowest chunk that still lacks a
  flit, and that it reached the window's 384. The mended unit held peers 0
  and 4 at 389 chunks ahead of chunk 6. Run alone, test=lead took 1.5 to
  2.2 s against 1.4 s before.

The test of the take asks for the commit within three ``COMMIT`` reads
(about 21 ``ring_clk`` periods), a bound of the testbench's own; the
mended RTL was taken by the first read. The twelve runs took 21.1 s
before these tests and 20.9 s after, run one at a time on a loaded
machine, against the limit of 40 s.

12 Commit against a stream of one-flit chunks
=============================================

The ingress of commit b03f311 took a commit only in a cycle whose check
stage held no flit that may open chunk ``begun``. When one peer sends
one-flit chunks back to back, every cycle holds such a flit, so a commit
written after the previous one had taken effect waited until
``in_peer_ready`` stopped the stream (finding W7 of the design review).
Commit d27c8ac mended the RTL, and two cases of the model's list now cover
the rule of section 7.3 of the Damietta-GMU interface specification in
test=kchange, after ``commit_lead``.

- ``stream_commit``: peer 0 alone sends 40 empty chunks, the unit drains,
  and k = 1 is committed with nothing in flight, at chunk 40. Peer 0 then
  streams one-flit chunks, k = 100 is written to the shadow registers, and
  the ``COMMIT`` frame starts once the input has reached chunk 120.
- ``stream_commit_reset``: the same after a core reset alone, with peers 1,
  2, 5 and 7 enabled, so the ring's resend of the configuration is the
  previous commit. Peer 2 streams from chunk 0, the ``COMMIT`` frame
  starts at chunk 80, and peers 1, 5 and 7 send their empty chunks once E
  has been read.

Chunks 224 to 383 carry one element in every lane, so k = 1 sends one
element of each and k = 100 all four. The chunks before them are empty and
send the same under either k. The model places the commit at chunks 150
and 110, near the write, because the real take depends on the phase of
``ring_clk`` against ``clk``. The testbench reads E from ``APPLY`` and fails
unless all of the following hold:

- E lies between 1 + the highest chunk accepted at the ``COMMIT`` write
  (the edge that samples its third byte) and 1 + the highest accepted 25
  cycles later. The 25 cycles are two ``ring_clk`` periods and five ``clk``
  cycles for the request to reach the core (request register, synchronizer,
  capture and offer registers) and three for the take. With one chunk a
  cycle, E marks the take.
- At least 23 flits were accepted in those 25 cycles, so that the stream
  ran across the take.
- ``COMMIT`` reads 01 in the read right behind the write, and 00 in every
  read whose data byte returns 10 ``ring_clk`` cycles or more after the
  write's third byte. Twelve reads follow the write back to back.
- No chunk between the case's apply chunk and E carries an element, so the
  model's output holds for E.

The output and status must then match the model's. The bounds are the
testbench's own, counted from the register stages of the crossing, because
the interface specification gives no time for it.

The cases were seen to fail on the RTL of commit b03f311, whose
``rtl/gmu_ingress.sv`` replaced the current one in a copy of the sources
under /var/cache, outside the checkout. The same testbench binary fails
``stream_commit`` first, so ``stream_commit_reset`` was run from a copy of
the testbench that skips it.

.. code-block:: text

   BENCH FAIL kchange: stream_commit: the commit was not taken within 25 cycles of the COMMIT write (22 for its request to reach the core, 3 for the take). It applies at chunk 338, and chunk 337 was accepted 188 cycles after the write, while the bound allows 1 + chunk 174 (16366000 ps, cycle 17190)
   BENCH FAIL kchange: stream_commit_reset: the commit was not taken within 25 cycles of the COMMIT write (22 for its request to reach the core, 3 for the take). It applies at chunk 258, and chunk 257 was accepted 148 cycles after the write, while the bound allows 1 + chunk 134 (15214000 ps, cycle 15980)

With the take check and the ``COMMIT`` check turned into prints in a
further copy of the testbench, ``stream_commit`` on the same RTL reported
``COMMIT`` at 01 in the read returned 11 ``ring_clk`` cycles after the
write, the element check reported chunks 224 to 337, and the output compare
failed on the first chunk that ran under k = 1:

.. code-block:: text

   stream_commit: output flit 224 of the case (chunk 224) differs
   BENCH FAIL kchange: stream_commit: output flit 224 mismatch (17834000 ps, cycle 18732)

The table below gives what each case reached on both RTLs. The take is
counted to the acceptance of chunk E - 1, and the last column gives the
first read of ``COMMIT`` that returned 00.

=======================  ========  ====  ====================  ====================
Case                     RTL       E     Take after the write  ``COMMIT`` at 00
=======================  ========  ====  ====================  ====================
``stream_commit``        b03f311   338   188 cycles            29 ``ring_clk`` cycles
``stream_commit``        d27c8ac   169   19 cycles             8 ``ring_clk`` cycles
``stream_commit_reset``  b03f311   258   148 cycles            23 ``ring_clk`` cycles
``stream_commit_reset``  d27c8ac   128   19 cycles             8 ``ring_clk`` cycles
=======================  ========  ====  ====================  ====================

Every run of ``design.json`` and of ``make bench-extra`` passed on the
current RTL, built with Verilator as sign-off builds it and run four at a
time on four cores. ``python3 model/gen_cases.py --check`` passed with 30
cases. The table below gives the figures before and after the two cases.

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
runs passed, ``design.json``        12 of 12     12 of 12
runs passed, ``make bench-extra``   3 of 3       3 of 3
test=kchange, simulated time        14 us        26 us
test=kchange, wall time             0.65 s       1.12 s
twelve runs, sum of wall times      27.5 s       26.1 s
==================================  ===========  ===========

The following are open.

- The bounds rest on the present register stages of the crossing. A stage
  added on either side delays the take by a period of its clock and must
  be counted in ``STREAM_LAUNCH`` or ``STREAM_SYNC`` of the testbench.
- Each case meets one phase of ``ring_clk`` against ``clk``. The take
  came 19 cycles after the write in both, against a bound of 25.
- A replacing commit still waits for a flit that opens its apply chunk,
  and no case streams one-flit chunks against a replacement.
- Coverage, mutants and gate simulation were not run on these changes.
