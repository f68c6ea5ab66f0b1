============
Stall survey
============

The stall stop of release 2.1 ends a failing frame after a pass that repeats
(Laatzen-GPC decoder specification, Passes and classes). We ran the reference
model on channel frames to see how often the rule fires, after which pass, and
what it saves against release 2.0, which runs every failing frame to its pass
limit.

Command, in the patched copy of the tree (make stall-source, build/gpc_stall/src)::

    python3 model/stall_survey.py --frames 40 --jobs 4

The script (added by eco/stall.patch) decodes frames 1 to 40 (the seed of the channel's random source) at
each of the three raw error rates of the test cases, with the channel of
model/gen_cases.py. Every frame is decoded twice, with the stall stop and with
release 2.0's rule, and the script asserts that both leave the same hard plane,
that the passes run agree, and that every pass release 2.0 runs after the
stall repeats the stalled pass's flips. It took 32 s on four processes.

Two configurations were run. The reset configuration has pass limit 8, Chase
enabled and every threshold 0, so no flag is ever set. The second sets every
threshold to 2. A bit that is flipped and flipped back in one pass adds 2 to
its class's count, so with these thresholds every pass that repeats flips sets
a flag for the next pass, and the rule is held off. Every bit of a pass that
repeats is flipped an even number of times, so threshold 1 would act the same
on such passes.

Results
=======

The script prints two tables. The first counts the outcomes:

===== ========== ====== ========= ======= ============ ======================== ========= ======================== =========
rate  thresholds frames converged stalled ran to limit stall pass (frames)      flip-free cycles saved (per stall) flags set
===== ========== ====== ========= ======= ============ ======================== ========= ======================== =========
0.003 0 (reset)  40     40        0       0            none                     0         0                        0
0.011 0 (reset)  40     9         31      0            2: 4, 3: 18, 4: 8, 5: 1  6         78,672 (2,537)           0
0.03  0 (reset)  40     0         40      0            5: 12, 6: 21, 7: 6, 8: 1 0         44,352 (1,108)           0
0.003 2          40     40        0       0            none                     0         0                        40
0.011 2          40     9         6       25           3: 3, 4: 2, 5: 1         6         13,728 (2,288)           40
0.03  2          40     0         0       40           none                     0         0                        40
===== ========== ====== ========= ======= ============ ======================== ========= ======================== =========

"Stall pass" is the pass that met the rule, which is also the passes used.
"Flip-free" counts the stalls whose pass flipped no bit and had a failed
codeword, the only stalls that a rule looking for a flip-free pass would have
caught. Cycles saved are (8 minus passes used) x 528 over the stalled frames,
with the mean per stalled frame in parentheses. "Flags set" counts the frames
with a flag set in some pass.

The second gives the mean passes of a failing frame before and after the
change:

===== ========== ============== =================== ==================
rate  thresholds failing frames passes, release 2.0 passes, stall stop
===== ========== ============== =================== ==================
0.011 0 (reset)  31             8.00                3.19
0.03  0 (reset)  40             8.00                5.90
0.011 2          31             8.00                7.16
0.03  2          40             8.00                8.00
===== ========== ============== =================== ==================

With the reset configuration every failing frame stalled: 31 of 40 at the mid
rate and all 40 at the high rate. At the mid rate 22 of the 31 stalled after
pass 2 or 3, as the design review expects, but 8 stalled after pass 4 and one
after pass 5. In five of those nine the hard plane still changed in pass 3.
In the other four the pass before the stall already left the plane as it was,
but its counts re-ranked the classes, so only the next pass repeats. At the
high rate 39 of 40 stalled after pass 5 to 7, as expected, and one met the
rule on pass 8, the limit, where it sets stalled but saves nothing. Only 6 of
the 71 stalls had a flip-free pass, all at the mid rate, so the stop rests on
the exact repeat test. A failing frame runs 3.2 passes instead of 8 at the mid
rate and 5.9 at the high rate.

With thresholds of 2 the rule fired on 6 mid-rate frames only, each of them a
flip-free pass, and the other 25 failing mid-rate frames and all 40 high-rate
frames ran to the limit. Thresholds that set flags in repeating passes take
most of the gain away, as the specification says.

The survey uses the model only. The RTL's stall decision is held to the model
by the test cases (sets ``stall``, ``stall_config`` and ``stall_malformed``),
and the cycles of a stalled frame by the bench's ``stall_frame_cycles``
figure, neither of which this record covers.
