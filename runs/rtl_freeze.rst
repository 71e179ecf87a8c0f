..
   ===========================================================================
   rtl_freeze.rst : RTL freeze and the changes that led to it
   ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit 660d528. From there on an RTL change needs a
reason from a report, a review or a failing test, and ``make ci`` holds the
testbench to 90% of lines and branches at both levels (sign-off's coverage
check). The measured outlines at the freeze are given below, so that the
die area can be set as a target.

============  =====================  ==============  ========================
Level         Outline                Area            Run
============  =====================  ==============  ========================
``gmu_lane``  403.92 x 60.48 um      24,429.1 um2    lane-8
``gmu``       494.64 x 262.44 um     129,813.3 um2   top-10
============  =====================  ==============  ========================

1 Changes before the freeze
===========================

The table lists every RTL change made on the way to the freeze, with the
report or test that called for it.

=======  ==================================  ==========================================
Commit   Change                              Reason
=======  ==================================  ==========================================
376bbe3  egress word count through an        the four-state simulation: Icarus rejects
         unpacked array                      a loop variable as the outer index of a
                                             packed array
d5723a6  the input stage injects only while  test=disarm: a lane left armed by a kind
         its enable is high                  that never matched corrupted a word under
                                             the next commit
d5723a6  the commit outcome registers take   test=commit_cut: a core reset just after
         no core reset                       the acknowledge turned an accepted commit
                                             into a refusal
0ffef33  assertions start at the first       sign-off gate simulation of the partition:
         reset                               an assertion fired before the reset
660d528  assertions wait for eight cycles    sign-off gate simulation of the top: a
         of reset                            random low on a reset register passed for
                                             the first reset
=======  ==================================  ==========================================

The changes of commits 0ffef33 and 660d528 touch simulation flags only.
Synthesis removes them, and the partition's netlists of run lane-8, built
on commit d5723a6, passed sign-off's equivalence and RTL checks against
the frozen RTL.

2 Known at the freeze
=====================

test=wrap_masked (``make bench-extra``) fails on the ingress's own at-begun
assertion when a peer stays disabled while the chunk number passes 1,024.
The flag that the assertion checks is compared modulo 1,024, and the
outputs are correct. It was kept as a failing test and listed in
``signoff/pending``. The cause was later found in the assertion, whose
ten-bit reference aliases for a peer 1,024 chunks behind begun, while the
RTL's registered flag is right. The assertion now checks against unwrapped
chunk numbers, and the case runs inside test=short (the function record).
Synthesis reads the RTL with its assertions ignored, and a read of the
ingress that way gives the same 549 cells before and after the change.

3 Changes after the freeze
==========================

One change was made after the freeze, for the reason given beside it. The
partition's RTL is unchanged, apart from a comment, and its canonical
netlist input is the same as at the freeze.

=======  ==================================  ==========================================
Commit   Change                              Reason
=======  ==================================  ==========================================
c4ea619  each ingress lane registers its     the setup report of run top-10: -148.6 ps
         room and the port combines the      at SS from ``u_ingress.stays_q`` to
         four bits a cycle later; three      ``in_ready``, gathering the four lanes'
         skid entries a lane                 state across the 262 um strip twice
=======  ==================================  ==========================================
