.. ============================================================================
.. accuracy.rst
.. Full-size accuracy run of the bit-exact model
.. ============================================================================

=====================
Model Accuracy Run
=====================

1. Run
======

The run renders the translation, rotation and zoom scenes (four cameras, 90
frames each, 640x480) and compares every track that the fixed-point engine
refined with the floating-point tracker started from the same P and Q. It
was made with ``make -C model accuracy`` (model source hash
3b76e5540721b222, HARRIS_THRESHOLD 0x00100000) and took about 2.5 min, with
rendering on three threads.

2. Result
=========

The window check after the last update of every level (specification,
section 6.5) was added after a first run on model version e90ef2097e1d6435,
which gave 98.05% (3,303 misses). The check bounds the final position so that
the reserved-cell masks are exact, and it ends some fast tracks out-of-patch
that had drifted outside their patch, which lowers the figure below.

The requirement is met over the three scenes, as the following table shows.

=========================  =========
Figure                     Value
=========================  =========
Scenes x cameras x frames  3 x 4 x 90
Tracks evaluated           172,435
Float-converged            169,296
Within 0.1 px              165,637
Fraction                   97.84%
Misses                     3,659
=========================  =========

The mixed scene, run alone with ``pv_accuracy`` on the previous model version
(e90ef2097e1d6435, without the window check after the last update), gave
99.93% (56,414 of 56,452, 38 misses). It was not rerun.

Where the motion stays within the search reach, the two trackers agree
closely: the fixed-point result lies within 0.1 px of the reference for
99.67% to 100% of the float-converged tracks of each camera, and the median
difference is 0.002 px. The errors against the true motion are given below
for the tracks that ended converged or at the cap in both trackers.

===================  ======  ======  ======
Error (px)           Mean    Median  p95
===================  ======  ======  ======
Fixed vs truth       0.310   0.031   0.098
Float vs truth       0.250   0.031   0.096
Fixed vs float       0.116   0.002   0.005
===================  ======  ======  ======

3. Fast Vertical Camera
=======================

Camera 3 of the translation scene moves 20 to 40 px per frame vertically and
reaches only 53.3% (4,049 of 7,594), which accounts for 3,545 of the 3,659
misses. Most of them are tracks of age 0, whose prediction is the
detection point. The level-2 search patch leaves a margin of 4 level-2
pixels around the window, and level 2 has to absorb nearly the whole
displacement, so a new track follows at most about 16 to 19 px of level-0
motion before its window leaves the patch (out-of-patch) or it settles on a
wrong minimum at the cap. The floating-point tracker has no patch limit and
converges on them. Tracks that survive their first frame are carried by the
prediction. This is a limit of the patch size, not of the arithmetic, and the
figure stays in this record as a known weakness.
