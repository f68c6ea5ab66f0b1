======================
Surviving mutants
======================

Run: ``signoff run signoff/gpc.toml -j 4 --only lock,design,bench,mutants``
at commit 394350c with the bench fix below. The mutant check passes its bars
(27 of 30 caught overall, 18 of 20 in control logic) and leaves the same five
survivors as the first full pass::

    PASS  bench        13 of 13 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 375 s

Each survivor was applied by hand to a scratch copy of the RTL and run two
ways: the bench itself (Verilator, the options signoff uses), and a lock-step
bench that runs the unmutated and the mutated block side by side on the same
inputs and compares every output in every cycle from the first reset, over
all ten tests with seeds 1 to 4, from an all-zero and from a random start
(80 runs a mutant). Two were also checked on the engine alone. None changes a
port behaviour that the specification defines, so no new check was written:
a check on any of the differences found would assert the RTL, not the
specification. The bench passes every mutant below, which therefore stays a
listed survivor.

======== ============================================== ===================================================
survivor mutation                                       why no port behaviour changes
======== ============================================== ===================================================
6        gpc_network line 383, '!feed_block1'           In block 1 the positions standing for the all-zero
         stuck at 1, in the engine key of a             block B0 get key 8 plus stale column-key bits. The
         codeword's first 64 positions                  engine drops key bit 3, and in block 1 the least-
                                                        reliable search takes only positions 64 to 127, so
                                                        a B0 key never reaches a metric, flip or estimate.
                                                        200,000 random block-1 codewords through two
                                                        engines with different B0 keys gave equal outputs.
12       gpc_bank line 25, bank 5's enable reset to 1   Bank 5 reads (never writes) during reset, so its
                                                        capture register holds a fresh word. Every use of
                                                        a capture register follows a scheduled read. The
                                                        only port difference is m_axis_tdata while
                                                        m_axis_tvalid is 0, which the interface leaves
                                                        undefined.
14       gpc_engine_solve line 68, pattern 3's          Pattern 3 then fails when S1 = S3 = 0, that is
         syndrome_1_zero stuck at 0                     when the syndromes are those of exactly {p1, p2}.
                                                        Pattern 0 then corrects the same two positions with
                                                        the same metric and wins the tie. All 10,144 such
                                                        pairs on the engine alone gave equal outputs.
95       gpc_scheduler line 286, next_row_load_q reset  One extra load of the network's first row buffer
         to 1                                           after reset. The buffer is loaded again at phase 2
                                                        of every valid group before any pair is fed.
105      gpc_egress line 262, frame_active_q kept at 1  The flag is read only in the frame-end condition,
         at frame end                                   whose other terms follow decode_done or
                                                        frame_aborted, which set the flag anyway. Frame end
                                                        and the ingest's reopening keep their timing.
======== ============================================== ===================================================

Bench fix
=========

The hand runs from random starts showed a bench fault. When the first set of
a test began with a header, the bench took beat -1 of the case list as that
frame's configuration beat, because an unset configuration index (-1) equalled
the header's index minus one. From an all-zero start that beat is an all-zero
tile, which the block discards, so no run failed; from a random start the
unmodified block failed (seed 4 received a pass limit of 2, seeds 10 and 11
an aborted frame). A configuration beat must now lie inside the set
(tb/gpc_tb.sv). After the fix the ten runs pass from zero, and backpressure,
order, reset, workload and malformed pass from random starts with seeds 1 to
30.

Not done: the lock-step bench and the hand mutations are scratch files and
are not committed.


Release 2.1 (stall stop)
========================

Run: ``signoff run signoff/gpc_stall.toml -j 4 --only
design,size,structure,crossings,bench,coverage,mutants`` on the variant's
tree (build/gpc_stall/src, made by ``make stall-source`` from eco/stall.patch
of the commit that puts kit buffers on the ingest's tile-count compare and
increment). All pass (mutants 360 s; all 27 of 30 caught, control 15 of 20),
with eight survivors. Five are release 2.0's, renumbered by the patch's new
lines: 6, 12, 14, 96 (release 2.0's 95) and 107 (release 2.0's 105), with
the reasons above. Three are in the stall stop's own logic:

======== ============================================== ===================================================
survivor mutation                                       why no port behaviour changes
======== ============================================== ===================================================
95       gpc_scheduler line 236, repeat_check_q reset   One repeat test in the cycle after reset. With
         to 1                                           success, changed and every count at 0 it sets
                                                        stop_q and stalled_q, but both are cleared when the
                                                        first frame loads, before any frame can end.
97       gpc_scheduler line 256, result_valid stuck at  The engine's tag and flip registers load in every
         1 in the late-flip term of a block-8 result    cycle, so a result without valid is the decode of a
                                                        group fed without valid, and its tag bits 7 and 6
                                                        are that group's slot bits 4 and 3. From slot 40 on
                                                        the only such groups are the drain groups of slots
                                                        64 to 66, and at a frame start the idle group that
                                                        slot 66 left, all with these bits at 0. Their flips
                                                        do reach positions 64 to 127 (4,573 of the 116,248
                                                        results without valid from slot 40 on, over the
                                                        twelve bench runs), so the tag term alone keeps the
                                                        test false. A bench assertion in the scheduler
                                                        checks that tag on internal state in every run; it
                                                        fails when the drain groups are tagged as block 8,
                                                        and with that break the mutant fails the cases
                                                        search and stall.
109      gpc_scheduler line 217, success_q set to 1 at  Every pass check writes success_q before anything
         reset and at each frame load                   reads it, so the value that reset and a frame load
                                                        leave in it is never read.
======== ============================================== ===================================================

The same run before the kit buffers (commit 4846a6f's patch) had seven
survivors, the same but 109, and caught 16 of 20 control mutants. Survivor
109 was also among an earlier form's survivors. A lock-step bench ran
mutants 95 and 109 against the unmutated block before the plane compare was
registered and found no port difference; it was not run again, and it is a
scratch file that is not committed. A test on either difference would assert
the RTL's internal state, not the specification.
