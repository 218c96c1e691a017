.. ============================================================================
.. full_rate.rst
.. Thirty full frames per camera at 90 fps
.. ============================================================================

=====================
Full-Rate Run
=====================

1. Run
======

The scenario full_rate (tests/cases/top_full_rate.txt) was run with
``tb/top/run.sh full_rate`` in Verilator on the RTL of commit b4a9047, from
random initial register values (seed 1). Four textured scenes (two
translations, a rotation and a zoom) of 30 full frames each were sent at the
90 Hz trigger period, with the sensor clocks 20 to 40 ppm off nominal and
the host stalling TXE_N 2% of the time. The run simulated 336.9 ms in 65.6
minutes of wall time.

2. Results
==========

The device stream was compared with the model bit for bit and the frame
tails were measured by tb/top/tail_report.py. The figures are given in the
following table.

==================================  ===========================================
Item                                Result
==================================  ===========================================
Frames per camera                   30 (0 to 29), every one of 480 rows, no
                                    camera error
Headers, records, IMU samples       124, 24,074, 336
Mismatches against the model        0, so no frame, detection or record dropped
Tracks per camera and frame         150 to 189, mean 171.3 (frames 1 to 29)
Last record after the last row      0.319 to 0.597 ms, median 0.468 ms
                                    (116 camera frames), against 2 ms
SDRAM                               0 protocol errors on both channels
==================================  ===========================================

3. Open Points
==============

The scenes fill 150 to 189 of the 192 cells per frame, not every cell, and
nearly every track converges in a few iterations, so the run shows the
rates and the stream at about 171 tracks per camera, while worst_case_tail
covers the deadline with every track at the iteration cap. The run of sections 1
and 2 was made on b4a9047, and section 4 repeats it on the release commit. Only one random seed was run.

4. Release Run
==============

The scenario was run again inside the release set on commit ed129e2 (runs
release record), whose RTL carries the closure changes, the fault flags, the
capture-reset loss and the arbiter's row order check. It simulated the same
336.9 ms in 83 minutes of wall time beside the other lines of the set. The
results are given in the following table.

==================================  ===========================================
Item                                Result
==================================  ===========================================
Headers, records, IMU samples       124, 24,074, 336
Mismatches against the model        0, fault flags of every header 0
Tracks per camera and frame         150 to 189, mean 171.3 (frames 1 to 29)
Last result after the last row      0.319 to 0.597 ms, median 0.468 ms
                                    (116 camera frames)
Last record after the last row      at most 0.527, 0.585, 0.598 and 0.571 ms
                                    on cameras 0 to 3, against 2 ms
==================================  ===========================================

Only seed 1 was run, as before.
