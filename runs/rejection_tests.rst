.. ============================================================================
.. rejection_tests.rst
.. Unit and top-level tests of the rejection
.. ============================================================================

=======================
Rejection Test Runs
=======================

1. Runs
=======

The tests of the residual-based rejection (specification, sections 6.6, 6.8,
7.2, 7.3 and 7.6) were run in Verilator 5.046 from random initial values
with seed 1, one simulation per core. The engine bench was also run with
seeds 2 and 3. The final runs use the RTL of commit e7d8407, which resets
LK_REJECT to 17, and the model of commit 5626b26 (source hash
a270e1ba48740cf4). The earlier runs used the RTL of commit e7535ea and the
model of commit 3abbf6f (bb57f41458a65391), both with the reset value 24.
The wall time is that of the whole run.sh command, with the bench already
built unless the row says otherwise. In the Reset column, 24, 17 marks the
RTL at 24 run against the model at 17, and 17, 0 a scenario that writes
LK_REJECT 0 before its first frame. The results are listed in the following
table.

=========================  =======  =======  ======  =========================================
Test                       Reset    Wall     Result  Main figure
=========================  =======  =======  ======  =========================================
unit_lk                    17       20 s     pass    868 checks, 23 directed tracks
unit_lk, seeds 2 and 3     24       20 s     pass    868 checks each
top occlusion_short        17       296 s    pass    1,489 records, 61 rejected, 294 s of
                                                     simulation
top config_tail            17       630 s    pass    353 rejected records in frame 2, none in
                                                     frames 0, 1 and 3
top ci_short_reject_off    17       708 s    pass    22,897 words, equal to release 1.0
top registers              17       669 s    pass    27 register reads as expected
top ci_short               17       685 s    pass    3,218 records, 4 rejected
top worst_case_tail        17       484 s    pass    all 768 frame-1 tracks rejected after the
                                                     cap, last record 1.339 ms after the row
top tail_template          17       454 s    fail    model without cap-reached tracks
                                                     (section 6)
top tail_template          17, 0    417 s    pass    with LK_REJECT 0, 15 tail tracks per
                                                     camera after frame 2 started
tb/top/cycles.sh           17       381 s    pass    10,373.9 cycles per tail track
top lost_camera            17       989 s    pass    5,409 records, 13 rejected
top fast_vertical          17       781 s    pass    5,250 records, 79 rejected
top short_frame_template   17       694 s    pass    3,575 records, 1 rejected
top fault_flags            17       592 s    pass    0 mismatches of the fault checker
top fault_mask_drop        17       500 s    pass    0 mismatches of the fault checker
top reset_each             17       726 s    pass    3,374 records, 5 rejected
top imu_time               17       236 s    pass    1,573 records, 86 IMU samples
top reset_alone            17       349 s    fail    332 mismatches, as in release 1.0 (known
                                                     issue of the capture reset)
top occlusion_short        24       490 s    pass    the same, with the bench build of 126 s
top config_tail            24       755 s    pass    the same
top ci_short_reject_off    24       868 s    pass    the same
top registers              24       730 s    pass    26 register reads, before the read of
                                                     the reset value was added
top ci_short               24       804 s    pass    3,220 records, 2 rejected
top occlusion              24       3.1 h    pass    90 frames, 69,421 records, 1,209
                                                     rejected, last record 0.658 ms after
                                                     the row
top ci_short               24, 17   755 s    fail    5 mismatches (section 6)
top registers              24, 17   684 s    fail    LK_REJECT read 0x18 at reset (section 6)
=========================  =======  =======  ======  =========================================

2. Engine Cases
===============

The engine bench runs a new phase of 23 directed tracks on pictures that the
case file draws. Each track names the status it is built for and its status
with the test off, and the bench fails it when the model gives another,
before the engine is compared bit exact. The phase takes 63,000 cycles and
0.4 s of the 6.7 s bench. The cases are listed in the following table with
the model's sums of level 0.

======================  =========  ============  ============  =======  =========  ======
Case                    LK_REJECT  Status        Test off      R        A          64 R/A
======================  =========  ============  ============  =======  =========  ======
flat occluder           24         rejected      converged     392,672  60,288     416.85
flat occluder           reset      rejected      converged     392,672  60,288     416.85
flat occluder           0          converged     converged     392,672  60,288     416.85
flat occluder           255        rejected      converged     392,672  60,288     416.85
followed object         1, 24      converged     converged     863      255,296    0.22
followed object, frac.  1, 255     converged     converged     804      185,814    0.28
covered, cap            24         rejected      cap reached   195,856  197,824    63.36
covered, cap            0          cap reached   cap reached   195,856  197,824    63.36
covered, converged      24         rejected      converged     137,802  183,840    47.97
covered                 36         rejected      cap reached   104,044  181,584    36.67
covered                 37         cap reached   cap reached   104,044  181,584    36.67
largest sums            1, 31      rejected      cap reached   918,000  1,836,000  32.00
largest sums            32, 33     cap reached   cap reached   918,000  1,836,000  32.00
largest sums            37 to 255  cap reached   cap reached   918,000  1,836,000  32.00
largest sums, eps 255   31         rejected      converged     918,000  1,836,000  32.00
outside the image       1          out-of-patch  out-of-patch  71,239   140,492    32.45
======================  =========  ============  ============  =======  =========  ======

The largest sums come from a checkerboard of 2-pixel blocks from 0 to 255,
inverted in the current frame, with equal coarse levels so that level 0
starts at the prediction. Every ``|d|`` is 4,080 and every ``|gx| + |gy|`` is 8,160,
so R and A reach the largest values of the specification and 64 R equals
32 A exactly. LK_REJECT 32 therefore tests the strict comparison, and 37,
74 and 147 give products that wrap below 64 R in 26, 27 and 28 bits. The
track outside the image would be rejected at LK_REJECT 1, and the bench
checks that the image check on the final position ended it, with every
window inside its patch. A case whose track is followed although it names
rejected is seen to fail in run.sh.

3. Release 1.0 Stream
=====================

The release 1.0 stream of ci_short was captured by running its own bench in
a worktree of commit ed129e2 (``tools/release_digest.sh ed129e2 ci_short``).
Two such runs gave the same 22,897 words and SHA-256 87d9e9bc...f49a, which
tests/cases holds as a generated file. The scenario ci_short_reject_off is
ci_short with LK_REJECT 0 written before trigger 0. It matched the digest
word for word with the release 1.0 RTL and the bench of commit 403932d, so
the later bench changes and the write itself change no word, and again with
the RTL of commits e7535ea and e7d8407. Word-for-word equality needs the
rejection to add no cycle to a track, and the cap tracks of the engine bench
still take 8,211 cycles as in release 1.0. The check of a
copy with one bit changed in word 12,345 failed and named that word.

4. Settings in the Tail
=======================

config_tail holds LK_REJECT at 0 for frames 0 and 1, writes 1 in the tail
of frame 1 and 255 at 360 us after trigger 2. Frame 2 has 88 rejected
records on each spot camera and frames 0, 1 and 3 none. tb/top/bank_negative.py
gives the device records the statuses that the model reaches with a write
applied one frame early, and the comparison must then fail, as it did in
both cases below.

==========================  ======================  ===============  ==========
Write moved                 Tracks after the write  Records changed  Mismatches
==========================  ======================  ===============  ==========
LK_REJECT 1 into frame 1    92                      73               219
LK_REJECT 255 into frame 2  699                     390              780
==========================  ======================  ===============  ==========

5. Planted Fault
================

Row 6 of tests/planted_faults.tsv was drawn by ``tools/plant_bugs.py draw
--since ed129e2`` from the lines of rtl/lk/lk_lane.v added after release
1.0, with the default seed. It turns the countdown of the LK_REJECT x A
steps into a count up, which takes the bits of LK_REJECT in the order 7, 0,
1 to 6. unit_lk caught it with 43 failing checks, among them the largest
sums at 1, 31 and 32 and 34 synthetic tracks (``plant_bugs.py check --rows
6``, 61 s).

6. Failures
===========

After the model and the interface took the reset value 17, the RTL of
commit e7535ea still reset LK_REJECT to 24, and the rows marked 24, 17 ran
that RTL against the new model. ci_short reported 5 mismatches. Two tracks
(cam=1 frame=3 cell=16 and cam=3 frame=2 cell=186) are rejected in the model
and converged in the device, with every other field equal, and the second
one's prediction then ends out-of-patch in frame 3 on the device only.
registers read 0x18 at reset where 0x11 was expected. The cause is the RTL's
reset constant, and commit e7d8407 sets it to 17, after which both pass.

At the reset value 17 the contrast step of worst_case_tail and
tail_template leaves every frame-1 track, which runs every level to the
cap, with a residual that the test rejects, so all 768 end rejected in the
model and in the device alike. The tail report and the cycle breakdown
required status cap-reached for the worst case, and tail_template required
192 cap-reached records per camera in the model, so it failed with its four
--require lines while the streams matched. A track rejected after the cap
costs the same cycles, so both tools now count status 9 with the cap's
iterations as at the cap, with self-test cases on either side.
tail_template, which checks template reads rather than the rejection, now
writes LK_REJECT 0. The cycle probe gives 10,373.9 cycles per tail track at
the cap and 9,968.1 for those that end before frame 2 writes, against 10,381
and 9,968 for release 1.0 (specification, section 6.7), so the rejection
adds no cycle, and the last record of worst_case_tail leaves 1.339 ms after
the last row as in release 1.0.

7. CI Time
==========

``make ci JOBS=4`` was run on a clean clone of commit 494f8f6, held to four
cores with taskset while other simulations loaded the machine. It took 24.1
minutes with 28 passed and 1 failed. The new and changed lines took the
times in the following table.

==================  =======  ==================================================
Test                Time     Note
==================  =======  ==================================================
unit_lk             35.7 s   the rejection phase is 0.4 s of it
planted_faults      301.8 s  row 6 alone took 61 s
stream_digest       1.4 s
top_occlusion       395.7 s  bench build shared with top_ci_short
top_ci_short        774.0 s  unchanged scenario
==================  =======  ==================================================

The failure was mem_protocol, whose overwrite_boundary and tail_template
cases ran into their 150 s wall-clock limit of vvp. The memory RTL and that
bench are those of release 1.0. In the same clone the bench passed once
alone and failed again on overwrite_boundary alone with the machine at a
load of about 14, so the limit is too close to the run time under load.
CI on the default six jobs was not run.

8. Not Run
==========

The full occlusion scene ran only on the RTL of commit e7535ea with the
model of commit 3abbf6f, both at the reset value 24, and took 3.1 hours on
one core. It was not repeated at the reset value 17. clock_drift, full_rate,
coverage, four_state and gate_smoke were not run with the rejection. The
engine bench ran seeds 1 to 3 only, and the top-level scenarios seed 1.
