.. ============================================================================
.. rejection.rst
.. Choice of LK_REJECT and the rejection bars
.. ============================================================================

=========================
Rejection Threshold Run
=========================

1. Run
======

The rejection rule of the bit-exact model (specification, section 6.8) was
run on five synthetic scenes of four cameras, 90 frames each at 640x480:
the translation, rotation and zoom accuracy scenes, the exposure-step scene
(the translation scene with frame 45 brightened by a gain of 1.03 about
black) and the occlusion scene (four opaque objects per camera, two flat and
two textured, moving at 1 to 7 px per frame). The run was made with ``make -C
model BUILD=build/model rejection`` on commit 5626b26 (model source hash
a270e1ba48740cf4, HARRIS_THRESHOLD 0x00100000) and took 6.1 minutes on four
threads, rendering included.

The target runs pv_accuracy three times. The first two runs are made at
LK_REJECT 0, with the residual as built and with the bias-free residual of
the model option, and print for every LK_REJECT from 0 to 255 the share that
the rule would reject, from the R and A of every record. They are kept in the
generated LK_REJECT sweep table of this folder. The third run judges the
bars at the reset value, after a run with an impossible bar (at most -100%
of the good records rejected, four frames) has been seen to fail.

A record is counted when it ends converged, cap reached or rejected. It is
bad when its final position lies more than 1 px from the true motion of the
layer visible at its frame N - 1 position, and good when it lies within
0.1 px of the floating-point tracker and 0.5 px of the truth. The step frame
alone is judged on the exposure-step scene. At LK_REJECT 0 the window of
11.0% of the counted records of the occlusion scene shows a layer other than
the record's own in frame N - 1 or N.

2. Table
========

The sweep holds the track set of the run at LK_REJECT 0. In a run at another
value a rejected track ends, its cell takes a new detection, and the records
of later frames differ. Every value from 10 to 24 was therefore also run on
its own with ``pv_accuracy ... --reject V --rejection -j 4`` on the same
frames, on commit 16b322d (model source hash faac81b28ae44dc9, which differs
from the target's commit in the reset value and the tool's sweep verdict
only). The run at 17 gives the same figures as the target's third run. The following table gives both, with the shares of good records
rejected on the accuracy scenes and on the step frame and of bad records
rejected on the occlusion scene.

=========  =======  =======  =======  ========  ========  =======  ========
LK_REJECT  Transl.  Rotat.   Zoom     Step      Step      Occl.    Occl.
           run      run      run      sweep     run       sweep    run
=========  =======  =======  =======  ========  ========  =======  ========
10         0.563%   0.216%   0.260%   20.221%   20.039%   84.564%  82.653%
11         0.416%   0.184%   0.196%   13.235%   11.696%   82.474%  79.664%
12         0.300%   0.165%   0.157%   8.272%    6.849%    80.732%  77.429%
13         0.244%   0.145%   0.131%   4.412%    3.131%    78.780%  74.240%
14         0.181%   0.116%   0.116%   3.676%    2.734%    76.760%  71.220%
15         0.151%   0.105%   0.103%   2.757%    1.758%    74.564%  68.239%
16         0.147%   0.096%   0.089%   1.654%    0.977%    72.195%  65.147%
17         0.124%   0.086%   0.083%   1.103%    0.586%    70.348%  62.945%
18         0.111%   0.073%   0.076%   1.103%    0.586%    68.362%  58.947%
19         0.095%   0.066%   0.067%   0.919%    0.391%    66.028%  57.226%
20         0.081%   0.050%   0.061%   0.735%    0.195%    63.693%  53.657%
22         0.059%   0.033%   0.040%   0.368%    0.195%    58.571%  48.069%
24         0.038%   0.017%   0.032%   0.368%    0.195%    52.857%  44.565%
=========  =======  =======  =======  ========  ========  =======  ========

The sweep overstates every share, because the tracks that a run rejects
early are missing from its later frames. The runs at 21 and 23 lie between their neighbours (step
0.195%, occlusion 51.191% and 46.536%). The step frame holds 509 to 513 good
records, so one record moves its share by about 0.2 points.

No value meets every bar. The occlusion bar of 90% needs LK_REJECT 7 or
below in the sweep, where the step frame loses 55.5% of its good records and
translation 7.8%. The step frame is the binding good-record bar: it misses at
15 (9 of 512) and is met from 16 on.

3. Choice
=========

The reset value is 17. At 16 the step frame meets its bar with 5 of 512
records (0.977%), so one more record would miss, while 17 leaves a margin of
two records (3 of 512) at a cost of 2.2 points of bad records rejected on
the occlusion scene. The figures of the bars at 17, from the third run of the
target, are given in the following table.

=================================  =====================  =========  =======
Bar                                Figure                 Target     Result
=================================  =====================  =========  =======
Bad rejected, occlusion            795 of 1,263, 62.9%    >= 90%     missed
Good rejected, translation         55 of 44,297, 0.12%    <= 1%      met
Good rejected, rotation            52 of 60,161, 0.09%    <= 1%      met
Good rejected, zoom                49 of 59,313, 0.08%    <= 1%      met
Good rejected, step frame          3 of 512, 0.59%        <= 1%      met
Accuracy, float-converged tracks   164,402 of 168,136     >= 95%     met
                                   within 0.1 px, 97.78%
=================================  =====================  =========  =======

The lines of the third run that decide the verdict read::

   good rejected exposure_step    3 of 512, 0.586% (bar at most 1.00%)
   bad rejected, occlusion  795 of 1263, 62.945% (bar at least 90.00%)
   FAIL: bad records of the occlusion scenes rejected below the bar

The accuracy figure was 97.84% in release 1.0 (Model Accuracy Run). It is
judged on the final positions that rejected records also carry, and the
tracks that end rejected change the track sets of later frames, which gives
97.78%. On the translation scene 3,346 of its 3,349 bad records are rejected,
nearly all from camera 3, the fast vertical camera whose tracks settle on
wrong minima (Model Accuracy Run, section 3). On the occlusion scene 528 of
its 55,157 good records are rejected (0.96%, not a bar), 152 of them among
the 4,773 good records on the objects themselves. The same bars judged with
a bad-record bar of 60% pass, so the failure is the occlusion figure alone.

4. Attempts on the Occlusion Bar
================================

Three attempts were made on the 90% bar. Their best figures with every
good-record bar met are given in the following table.

====================================  =========  ========  ==================
Attempt                               LK_REJECT  Occl.     Limit
====================================  =========  ========  ==================
Residual as built, runs               16         65.1%     step frame at 15
Bias-free residual, runs              12         81.3%     step frame at 11
Floating-point ratio, sweep           18         67.9%     step frame at 17
====================================  =========  ========  ==================

The bias-free residual (the sum of abs(d - m), with m the rounded mean of d
in the previous level-0 iteration, or in the last level-1 iteration for the
first one) takes the exposure offset out of R. Run at 9 to 14, it meets the
step-frame bar from 12 on (2 of 511) and reaches 81.3% there, and 83.9% at
11, where the step frame misses (8 of 510, 1.57%). At 9 it reaches the
occlusion bar (822 of 912, 90.1%) but rejects 1.07% of the good translation
records and 4.9% of the step frame. It is a model option only and the engine
keeps the residual as built.

The floating-point tracker forms the same ratio in double precision from
the unrounded pyramid. From LK_REJECT 7 to 40 its sweep lies within 0.5
points of the fixed-point sweep in every column, and the fixed-point sweep
itself first meets the step-frame bar at 19 with 66.0%, so the 8-bit level 0
and the Q8.4 samples are not what limits the rule.

The cause lies in the bad records that remain. Of the 468 bad records kept
at 17, 99.4% have a window that shows a second layer, 73.7% lie on the
background beside an object, and 20.1% are new detections. The
floating-point tracker ends within 0.1 px of the engine on 99.4% of them and
more than 1 px from the truth on 99.8%, so both trackers find a true minimum
of the residual. One examined case is the track of camera 1 in frames 5 to 8
(cells 168 and 167), a corner formed by the lower edge of a flat object and
a background line. It slides along the line as the edge moves up 4 px per
frame and matches its template there, with 64 R / A from 0.9 to 2.2, while
the background moves by less than 0.1 px vertically. 36.1% have a ratio
of 8 or below, under the 99th percentile of good records whose window shows
no second layer (8.6), and 13.7% stay below 5. A residual test cannot reject
them without rejecting correct tracks.

5. Not Run
==========

The RTL was not run with the rule, and nothing here checks it against the
model. The sweep and the runs cover one exposure step, on one frame of one
scene, and one occlusion scene. The bias-free residual was run at 9 to 14
only, and the floating-point ratio was evaluated on the sweep alone, not as
a rule in a run.
