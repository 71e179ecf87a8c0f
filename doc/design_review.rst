..
   ===========================================================================
   design_review.rst : review findings of Damietta-GMU and their cover
   ===========================================================================

===========================
Damietta-GMU design review
===========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it, recomputed its budgets and
reported only faults that they could show, each with its failing case. The
plan was then fixed, and findings R1 to R12 come from that review. A second
review of the fixed plan gave the cases S1 to S6. Each of them is answered by
a rule of the Damietta-GMU interface specification, whose section the table
names.

A later change to the ingress registers a room bit in each lane and ANDs the
four bits into ``in_ready`` a cycle later, with a third skid entry for the
extra cycle. It was reviewed independently of its design by working cases
through its RTL cycle by cycle: full-rate input, a stall of one partition and
of all four from each cycle of the new pipeline, each reset in mid-traffic,
and the four flits that a sender may offer after ``in_peer_ready`` falls.
Findings T1 and T2 come from that review. Findings U1 and U2 were found
later, outside any review, by working testbench cases through the
specifications, the reference model and the RTL. The core reset's copies by
region, the fence rule for registers that feed only the ingress and the
trim stage's slew swaps were reviewed in the same way, after the release
1.0.1 attempt, against its built databases, and gave V1 to V5. V1 to V4
have fixes in the flow. Sign-off of release 1.1's top after its fix stage
(top-28) still found slews over the limit at FF, on a net of 94 loads that
the fix stage's route of the whole top had moved, so V1 stays open with
V5.

The table below gives, for each finding, the failing case, its severity, the
fix or the reason for none, and the run or check that covers it. Runs of the
top-level testbench are named by their plusargs, and a case of the reference
model's case list that a run plays is named in parentheses. Flow checks are
named by their make target, and those marked "in CI" are part of
``make ci``. A check that does not exist yet is marked planned. The table
records what covers a finding and no result. Results are kept with the run
records.

====  ==========================================  ========  ==========================================  ==================================
ID    Failing case                                Severity  Fix, or reason for none                     Covered by
====  ==========================================  ========  ==========================================  ==================================
R1    One ``in_ready`` over per-peer buffers.     serious   Registered ``in_peer_ready``, one bit a     test=lead (24 chunks, peers 1 to 7
      Peer 1 runs four chunks ahead and fills               peer. The sender offers a flit of a peer    run ahead and are held by
      its buffer, ``in_ready`` falls, peer 0's              only while its bit is high.                 ``in_peer_ready`` while peer 0
      next chunk cannot enter and leaf 0 runs                                                           lags)
      dry.

R2    With a separate end token the root pops     serious   Last rides on the final element, and an     test=workload, test=single
      257 times per 256-cycle chunk, so the                 end token is sent only for an empty list.
      input settles at 3.98 elements a cycle. A             Each FIFO is one entry deeper than its
      leaf loop of five cycles on four credits              credit loop.
      runs one peer at 4/5.

R3    The whole threshold bin is kept. With a k   serious   Every bin above T is sent, then bin T in    test=crowded (crowded case)
      of 100, 5 elements in bins 63 to 41 and               order of list position and lane until k
      300 in bin 40, 305 elements are sent.                 elements have gone. The egress lanes step
                                                            together.

R4    A threshold scan of 64 cycles. Chunk n+2    serious   Eight bins a cycle, so T is known within    test=short (chunks of 64 and of 32
      waits for chunk n's scan, so 128-position             12 cycles. Full rate for chunks of 16       positions)
      chunks merge at 0.5 element a lane a cycle            flits or more, one chunk every 16 cycles
      and 16-position chunks at 1/16.                       below that.

R5    The bank mux select is one read late.       serious   The mux is selected by the bank bit         test=single, and the assertion
      Reading addresses 6 then 7, word 5 is                 registered a second time, in step with the  ``mux_follows_read`` in every run
      taken twice with good parity and word 6 is            macro output.
      lost.

R6    A core reset alone while peer 0 has sent    serious   The core reset discards every chunk in      test=resets
      all of chunk n and peer 1 half of it. Peer            flight, and the sender restarts every peer
      0 resumes with n+1 and peer 1 with the                at chunk 0. A cut output chunk is not
      rest of n, and they are merged together.              completed.

R7    Peer 7 is masked out and ``rst_n`` pulses   serious   After a core reset the ring sends the       test=resets, test=ring (frames
      alone. The core's mask returns to its                 committed configuration, and ``in_ready``   sent during and right after each
      default and leaf 7 waits for a last that              stays low until it lands. A frame whose     ring reset)
      never comes. A ring write just after                  address byte arrives between the third
      ``ring_rst_n`` rises is lost without                  ``ring_clk`` edge after ``ring_rst_n``
      trace.                                                falls and the third edge after it rises is
                                                            dropped and not returned. S5 refines this.

R8    Peer 2's final lane-1 word has its last     serious   The flags are stored three times and        test=parity, test=crowded (votes
      bit flipped. The word is dropped with last            voted, and parity covers index and value.   case: a flag copy and then the
      taken as 0, and the lane stays a chunk                A failing word keeps its voted last.        parity flipped in every buffer)
      ahead until reset.

R9    k moves from 255 to 256 by two byte         serious   Shadow registers and one ``COMMIT`` write,  test=kchange, test=ring
      writes, and the chunks between run with a             which crosses in one handshake and applies
      k of 0 or 511.                                        at one chunk.

R10   Ten scan chains a partition. About 5,300    serious   Chains derived from the synthesized flop    make check-floorplan-lane (chains,
      flops a partition (6,700 with ten peers)              count at about 450 a chain. A partition     in CI), make check-targets-lane and
      and 3,400 at the top exceed 500 a chain.              has 17 chains of 454 or 455 flops, and the  -top, make scan-sim-lane and -top
                                                            top has 16, one of them for ``ring_clk``.   (shift through every chain)

R11   A 60 ps SRAM clock lead set at SS is about  minor     The lead is set at FF, at least 45 ps       make clock-report-lane and -top
      36 ps at FF, against 50 ps of macro hold              (about 75 ps at SS), and setup is           (lead), and hold at FF on every
      and 10 ps of uncertainty, which leaves 2              rechecked at the far bank inputs. The       SRAM input in sign-off timing
      to 7 ps.                                              built trees miss the lead, and hold repair
                                                            covers the macro inputs instead.

R12   About 5,300 scan flops of 0.365 um2 take    minor     The outline is derived from the             make check-floorplan-lane
      60% of the 3,240 um2 budgeted for all                 synthesized netlist after the scan swap,    (utilization 48 to 57%, in CI)
      cells, and the partition reaches 54%.                 403.92 um by 60.48 um at 52.1% after
                                                            placement.

S1    A commit enables peer 1 while lane 3 runs   serious   Chunks are numbered. A commit applies at    test=mask (mask case)
      a chunk ahead of lane 0, so the change                one apply chunk E in every lane, later
      lands in different chunks in different                than any chunk begun or buffered, and E is
      lanes.                                                read in ``APPLY``. The ingress drops flits
                                                            of a peer in a chunk where it is disabled
                                                            (sections 4.2 and 7.3).

S2    Last on the final survivor. The egress      serious   Last goes at the lane's final list          test=crowded, test=workload
      cannot know within six cycles of the bank             position, on the element if it is sent,
      read that no later element survives.                  else in an end-only slot (section 6.2).

S3    The eight-word reserve is shorter than the  serious   ``gmu_lane`` drives ``in_peer_ready`` per   test=lead, test=random_a,
      ``in_peer_ready`` round trip, and                     peer. The reserve is 16 words against at    test=random_b
      ``gmu_lane`` had no port for its buffer               most 12 in flight, and the sender stops
      space.                                                within four flits (section 4.3).

S4    Peer 0 sends a long lane-0 list before      serious   Every flit of a peer carries the next       test=mask (skew and errors cases),
      ending its empty lane 1, and peer 1 the               element or the end of each unfinished       test=random_a, test=random_b
      reverse. Each lane waits for an end that              lane, so an empty lane ends in the chunk's
      sits behind the other peer's full buffer.             first flit. A flit that breaks this is a
                                                            format error (sections 4.1 and 4.2).

S5    A ring reset alone in mid-chunk.            serious   ``in_ready`` is held low for the            test=resets
      ``in_ready`` is held low until the                    configuration only after a core reset.
      defaults land at a chunk boundary that the            After a ring reset alone the defaults go
      held input cannot reach, so the input                 as an ordinary commit at its apply chunk
      stops for good.                                       while input continues (section 8).

S6    No mapping from magnitude to bin. The       serious   bin = clamp(e - 80, 0, 63) of the FP32      test=crowded and every run with
      partition, the egress and the model can               biased exponent, one power of two a bin,    exact output
      bin one value differently and send another            used by the partition, the egress and the
      set than the k largest.                               model (section 5.3).

T1    One partition stalls alone. Its             minor     None in the RTL, which ANDs the four room   test=lead (one-lane flood: peer 5
      ``lane_ready`` is low for six cycles from             bits. A testbench run in which the sender   sends elements in lane 1 only and
      the cycle in which a flit is accepted,                ignores ``in_peer_ready`` for a peer whose  ignores ``in_peer_ready``. The run
      while the other three stay ready. RTL that            elements all lie in one lane, so that one   fails unless lane 1 stalls alone
      raises ``in_ready`` on any lane's room bit            partition stalls while the others take      for 100 cycles while the other
      instead of all four lets lane 1 hold five             words. On that case the ingress's lane      lanes take words)
      words with ``in_ready`` high five cycles              assertion fails for such RTL.
      later, so the flit then accepted is lost.
      That RTL passes all twelve runs of the
      top-level testbench.

T2    The integration notes still tell a sender   minor     The integration notes give the figure of    test=lead, test=random_a,
      that obeys ``in_peer_ready`` that at least            the interface specification (section 4.3).  test=random_b (the sender uses its
      4 of each buffer's 256 words stay free.               Counting cycles gives at most 10 words,     four flits, and ``in_ready`` must
      The specifications now count up to 12                 because ``in_ready`` can be high in the     not fall)
      words after a buffer has 15 free, which               cycle after the word that leaves 15 free
      leaves 3.                                             enters the partition only if the lane held
                                                            at most three words in that cycle. Both
                                                            figures are therefore safe.

U1    Peers 1 to 7 stay disabled while begun      minor     None in the RTL. The flag of a disabled     test=short (wrap_masked case, with
      passes 1,024 chunks. Their input chunk                peer can only delay a landing by a cycle,   a pause while begun meets the
      number 0 then equals begun modulo 1,024,              because none of its flits is taken. An      disabled peers modulo 1,024 and a
      and the ingress assertion on the                      enabled peer stays within 1,024 chunks of   flit of disabled peer 2 then)
      registered at-begun flag, which compared              begun, because the other peers' buffers
      it with the ten-bit compare, failed in the            fill while it lags. The assertion now
      cycle after begun stepped onto the alias.             compares the flag with unwrapped chunk
      The flag itself follows the alias from the            numbers within 1,024 chunks of begun and
      next cycle without an opening flit.                   requires a peer further behind to be
                                                            disabled.

U2    The interface specification applies a       minor     None in the RTL, because error injection    make bench-extra, test=inject_owed
      commit's injection to the chunks at or                serves test only and the partition is       (inject_owed case, in which peer 0
      after its apply chunk (section 7.3) and               signed off. The specification and the       alone holds the first lane 0 index
      also to the next word written to the                  reference model follow the lane. The        of the apply chunk)
      buffer (section 7.5). An injection on peer            injection is not tied to the apply chunk
      0 committed while peer 0 still owes the               and is armed when the committed
      chunk before the apply chunk corrupts the             configuration reaches the lane's buffer
      owed word in the RTL and the first word of            write stage (sections 7.3 and 7.5), so
      the apply chunk in the reference model.               the owed word is hit.
V1    A trim swap of a slew miss to SLVT cures a  serious   The re-route stage splits every net of 16   sign-off electrical, release run;
      miss of a few ps only. The net of                     loads or more with a pin within 10% of the  eco log lines FLW-0966 and FLW-0967;
      place6098 reads 317.8 ps at SS after the              limit on the extracted wires, at either     fix log lines FLW-0982 to FLW-0989
      swap but 339.1 ps at FF, since the slew               corner: a buffer at the middle of the
      builds up along the wire.                             farther half of the loads takes that half.
                                                            The trim swap stays for misses of a few
                                                            ps.
                                                            A pin on a smaller net that the trim
                                                            stage's swap leaves within 5% of the
                                                            limit gets a repeater on the net's route,
                                                            midway between driver and pin, in the fix
                                                            stage, which then routes the top again.

V2    The reset synchronizer's two stages were    minor     flow/gmu/reset.tcl moves the first stage    a placed top; the path between the
      moved together, but the inverter between              with the repeaters behind it to the middle  stages, next release run
      them stayed at their old place, so 351 ps             of its loads.
      of wire lay between the stages.

V3    The fence rule moves the offer register     minor     The joined registers enter the fence        a placed top (top-26): the offer
      into the strip but not the gates ahead of             before its fan-in sweep runs again from     register and its input gate stand
      it, so its input from land crosses the die            them, so the gates that feed only them      at x = 8.4 and 10.8 um; the
      twice (-77 ps in one estimate on the                  join too.                                   release run's routed top
      placed top).

V4    The fence rule would also take a            minor     The rule leaves out every register of the   the fence's log line FLW-0952 in
      synchronizer's second stage or a ring_clk             ring node and of a synchronizer. It takes   every build
      flop that feeds only the ingress, leaving             the offer register and the ingress reset
      the first stage behind.                               copy (top-26).

V5    One hold miss below 2 ps undoes every trim  minor     Open. No pin fails this way in top-24.      trim log, next release run
      swap, the slew swaps with the setup swaps,
      on the flow's own timing.

W1    A commit written after the collapse's       serious   The ingress keeps a flag from the collapse  test=kchange (commit_lead)
      refresh has moved the apply chunk waits               to the next take, beside the test on the
      for the threshold of the chunk before the             picked chunk, so a commit after the
      refreshed apply chunk, which no commit                previous one has taken effect is taken at
      named. With a peer held back for a                    once.
      removal, the output stops for good.

W2    COMMIT bit 0 reads 0 while the ring's own   serious   Bit 0 also shows the ring's own commit and  test=ring (ring_resend,
      commit after a ring or core reset waits,              a request in flight. The refusal of a       core_resend)
      and APPLY reads 0, so a master that                   second write still looks at COMMIT writes
      follows the integration notes starts added            only.
      peers at the wrong chunk.

W3    A commit with INJECT bit 7 clear, after an  serious   The lane input stage makes an injection     test=parity (disarm_stream)
      injection that is never made, corrupts a              only while the enable is high as it leaves
      word: the old enable acts for a cycle with            the boundary register, and a low enable
      the new kind and peer.                                disarms it.

W4    With the input 512 or more chunks ahead of  serious   in_peer_ready holds every peer within 16    test=lead (far_lead, and the turns
      the merge, the leaves of disabled peers               chunks of begun while 384 or more chunks    case, in which peers 0 and 4 take
      never decide the oldest chunk and the unit            have begun ahead of the oldest chunk not    turns at the window)
      stops. A sender that obeys in_peer_ready              picked. The ingress asserts a lead of at
      can reach it with empty chunks, also with             most 391.
      two peers that release each other in turn
      while only a peer at begun is held.

W5    Sign-off timed scan_en in no mode: func     minor     The shift mode of both levels leaves        sign-off slack and corners of the
      holds it at 0 and shift held it at 1, so              scan_en free, with the port budget of the   shift mode, release run
      its tree to every SE pin had no setup or              mode (20% at the top, 30% in the
                                                            partition).
      hold check on the extracted layout.

W6    The re-route stage's path search took only  minor     The search takes paths under 50 ps, as the  eco log lines FLW-0962, release
      failing paths (-slack_max 0.050 in ps),               comment says.                               run
      while its comment took paths under 50 ps.

W7    Peer 0 alone sends one-flit chunks back to  serious   A take in a cycle in which a flit opens     test=kchange (stream_commit, and
      back, and a commit is written after the               chunk ``begun`` sets the apply chunk to     stream_commit_reset after a core
      previous one has taken effect. The ingress            ``begun`` + 1, so that flit keeps the old   reset alone)
      took a commit only in a cycle whose check             configuration. Only a replacement still
      stage held no flit that may open chunk                waits for such a flit.
      ``begun``. The commit waited about 170
      cycles, until ``in_peer_ready`` stopped
      the stream, and applied at chunk 338
      instead of 169.
====  ==========================================  ========  ==========================================  ==================================

``make check-floorplan-lane`` holds the placed partition to its utilization,
macro keep-outs, pin sides, macro places, scan chains and routing layers.
The flow checks are themselves tested in CI. ``make check-floorplan-fault``
turns a buffer macro of the placed partition upside down and moves
``in_valid`` to the east edge, and passes only when the floorplan check
fails on that database and reports both faults. ``make check-macros-fault``
passes only when the release check rejects a netlist that instantiates the
withdrawn ``fakeram_256x64``.
