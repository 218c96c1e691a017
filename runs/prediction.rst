.. ============================================================================
.. prediction.rst
.. Choice of the prediction rule for new detections
.. ============================================================================

===========================
New-Detection Predictor Run
===========================

1. Run
======

Release 1.2 predicts a new detection at d to d + m, with m the mean clamped
motion of the camera's converged and cap-reached tracks of the previous
frame (the mean rule, PREDICTOR 1). The bit-exact model also holds, as model
options, the release 1.1 rule (off, m = 0) and two rules over the tracks of
the detection's own frame, one over grid rows 0 to g - 3 (rows) and one over
grid rows g - 5 to g - 3 (band), both falling back to the mean rule.

Every rule was run on six scenes of four cameras, 90 frames each at
640x480, with the reset settings (HARRIS_THRESHOLD 0x00100000, LK_CAP 10,
LK_REJECT 17). The scenes are the translation, rotation and zoom accuracy
scenes, the head-turn scene, the exposure step and the occlusion scene. The
run was made with ``make -C model prediction`` on commit aa0b256 (model
source hash 259f894713795a8b). It took 1 min 29 s on five threads,
rendering included. The figures per camera and rule are kept in the
generated prediction table of this folder.

The off rule reproduces release 1.1. Its figures equal those of the
Rejection Threshold Run, section 3 (164,402 of 168,136 float-converged
tracks within 0.1 px on the three accuracy scenes, 3 of 512 good records
rejected on the step frame, 795 of 1,263 bad records rejected on the
occlusion scene). The 53.3% of the fast vertical camera (camera 3 of the
translation scene, 20 to 40 px per frame) in the Model Accuracy Run is a
release 1.0 figure. With rejection at 17 that camera gives 43.91% (2,848 of
6,486), because a rejected track ends and its cell takes a new detection
that again starts from rest.

2. Rules Against the Bars
=========================

The following table gives, for each scene, the lowest camera's share of
float-converged tracks within 0.1 px of the floating-point tracker (which
starts from the same P and Q), the rejection figures at LK_REJECT 17 and
the overall accuracy.

=================================  ========  ========  ========  ========  ======
Bar                                Off       Mean      Rows      Band      Target
=================================  ========  ========  ========  ========  ======
Translation, lowest camera         43.91%    99.11%    99.13%    99.12%    >= 95%
Rotation, lowest camera            99.91%    99.90%    99.90%    99.91%    >= 95%
Zoom, lowest camera                99.87%    99.87%    99.87%    99.87%    >= 95%
Head turn, lowest camera           92.60%    98.44%    98.47%    98.47%    >= 95%
Good rejected, translation         0.12%     0.11%     0.11%     0.11%     <= 1%
Good rejected, rotation            0.09%     0.09%     0.09%     0.09%     <= 1%
Good rejected, zoom                0.08%     0.08%     0.08%     0.08%     <= 1%
Good rejected, head turn           0.02%     0.03%     0.03%     0.03%     <= 1%
Good rejected, step frame          3 of 512  3 of 599  3 of 601  3 of 601  <= 1%
Bad rejected, occlusion            62.95%    61.95%    61.89%    61.85%    report
Overall, four accuracy scenes      96.80%    99.81%    99.81%    99.81%    >= 95%
Overall, without the head turn     97.78%    99.89%    99.89%    99.89%    >= 95%
=================================  ========  ========  ========  ========  ======

The mean rule meets every bar, so it is the rule that is built. The two row
rules differ from it by at most 0.05 points on any camera in this figure
and by at most half a point in the age-0 share of section 3, and they would
need per-grid-row sums and a fallback in the manager, with an assertion on
tracks of the detection's own frame. The lowest camera of the mean rule,
camera 2 of the head turn (13,020 of 13,226), is the camera that is lost,
and 181 of its 206 misses are age-0 tracks of frames 28 and 30, just after
its rejoin (section 4). On camera 3 of the translation scene 92 of the 112
misses fall in frame 1, whose tracks were detected in frame 0 with no
motion known yet.

3. New Tracks
=============

The following table gives the share of age-0 tracks (new detections in
their first refinement) that end converged or cap reached within 0.5 px of
the true motion, for the cameras that move fast. Every other camera of the
accuracy scenes lies between 97.5% and 100% under both rules.

==========================  ====================  ====================
Camera                      Off                   Mean
==========================  ====================  ====================
Translation, camera 3       5.60% (383/6,841)     90.99% (2,051/2,254)
Head turn, camera 0         40.12% (834/2,079)    99.69% (979/982)
Head turn, camera 1         33.79% (959/2,838)    97.86% (1,375/1,405)
Head turn, camera 2         39.85% (1,097/2,753)  75.76% (1,291/1,704)
Head turn, camera 3         36.48% (1,015/2,782)  98.22% (1,436/1,462)
==========================  ====================  ====================

Off the mean rule, the head-turn cameras lose most new tracks whenever the
image moves faster than about 16 to 19 px per frame, and the cells of the
failed tracks take new detections that fail again. Under the mean rule there
are fewer age-0 tracks, because more tracks survive. On the lost camera,
outside frames 28 to 31, 1,286 of the 1,299 age-0 tracks with an engine
outcome end within 0.5 px of the truth (99.0%).

4. Recovery After a Loss
========================

Camera 2 of the head-turn scene stops after 240 rows of frame 25, at the
peak of the first turn (40 px per frame), and rejoins with frame 27. The
camera has recovered at the first frame after its rejoin from which its
age-0 share is at least the lowest share of the other three cameras in that
frame and in each of the two after it. The shares of camera 2 under the
mean rule, and the camera motion m that its frames form, are given in the
following table.

=====  ================  ===========  ===================  ==================
Frame  Image motion      Age-0 share  Tracks in m          m (px)
=====  ================  ===========  ===================  ==================
27     39.6 px           no tracks    0                    0
28     38.3 px           0 of 187     0                    0
29     36.2 px           0 of 5       0                    0
30     33.4 px           4 of 182     4                    (-23.63, -23.61)
31     30.0 px           1 of 8       3                    (-21.22, -21.20)
32     26.2 px           113 of 114   116                  (-18.51, -18.51)
=====  ================  ===========  ===================  ==================

The image motion is that from the frame before to the frame itself. The
camera recovers at frame 32, five frames after the rejoin. The detections of
frames 27 and 28 start from rest (m = 0 after the loss and after a frame
without a converged track) and fail at 36 to 38 px. In frame 30 four of 182
tracks converge on the true motion of 33.4 px, and their mean carries the
detections of frame 31. The rows and band rules also recover at frame 32.
Under the off rule the criterion is met at frame 28, because the other
cameras then lose their new tracks too. At a sustained 40 px per frame no
track of camera 2 converges (0 of 187 in frame 28), so the camera does not
recover until the motion falls. The same holds for a core reset during a
turn, and it stays a limit of the rule.

5. Not Run
==========

The RTL was not run with the predictor, and nothing here checks the
worst-case tail or the mask deadlines. The mixed scene, the short-frame and
CI scenes and a core restart (which the model does not describe) were not
run with the rules. The head turn has one loss, at the peak of its first
turn, and no loss at trigger. The good-record bar on the head-turn scene is
judged by the target although the specification sets it on the other
accuracy scenes only. The rows and band rules were run only as model
options on these six scenes.
