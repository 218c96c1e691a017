.. ============================================================================
.. top_scenarios.rst
.. Directed top-level scenarios and the clock drift run
.. ============================================================================

==============================
Top-Level Scenario Runs
==============================

1. Runs
=======

Each scenario was run with ``tb/top/run.sh NAME`` in Verilator 5.046 on the
RTL of commit cf963f8, from random initial values with seed 1, one
simulation per core and up to four side by side. The bench and the model are
those of this record's commits: camera frames are numbered by imu_fsync, the
model follows a CONTROL write that disables a camera's trigger, and the
bench checks the camera and command crossings for transfers during reset.
The wall time below is that of the simulation alone, about 100 us of
simulated time per second.

The results are listed in the following table.

=====================  =========  ==========  ======  ===================================
Scenario               Simulated  Wall time   Result  Main figure
=====================  =========  ==========  ======  ===================================
clock_drift            270.27 ms  2,838 s     pass    24 frames, 19,152 records bit exact
tail_template          36.94 ms   394 s       pass    tail tracks taken up to 0.70 ms
                                                      into the next frame
short_frame_template   59.16 ms   654 s       pass    12 and 11 template-lost, bit exact
config_tail            48.05 ms   511 s       pass    12 frame-1 results per spot camera
                                                      after the writes
reset_alone            36.94 ms   372 s       fail    1,697 differences, capture reset
                                                      not taken as a loss
imu_time               25.83 ms   286 s       pass    interrupt -30 to +960 ns from its
                                                      sample time
registers              48.33 ms   522 s       pass    25 reads as expected, camera 1
                                                      without trigger for frame 2
plant_ports            4.01 ms    36 s        fail    as required, five bench errors
reset_each             75.28 ms   917 s       pass    with the new crossing checks
ci_short               48.05 ms   593 s       pass    unchanged by the bench changes
lost_camera            84.05 ms   1,004 s     pass    unchanged by the bench changes
=====================  =========  ==========  ======  ===================================

2. Clock Drift
==============

Cameras 0 and 1 run 100 ppm fast and slow, camera 2 drifts from -100 to
+100 ppm over the run and camera 3 the other way, with random host stalls.
Every camera sent 24 frames of 480 rows, each at its own trigger, and no
camera log shows a trigger that found the sensor busy. All 100 headers and
19,152 records match the model and 269 IMU samples pass their checks. The
last record left at most 0.641 ms after its frame's last row.

3. Tail Templates and Short Frames
==================================

In tail_template every camera takes 15 tracks of grid rows 9 to 11 of frame
1 more than 100 us after frame 2 has started writing buffer 0, which holds
their templates, the last 0.70 ms after. All 768 tracks of frame 1 end
cap-reached with 10 iterations and match the model, and the last record
leaves 1.32 ms after the last row. A first run of this scenario failed on
the new capture check, which fired on random register values before the
board reset released; the check is now made only with rst_n high.

In short_frame_template the model gives 12 template-lost tracks in frame 3
of camera 0 and 11 of camera 2, the new detections of the 247-row frame 2
whose templates reach past its rows. Camera 0 takes 15 tracks of grid row 5
after frame 4 has started, the last 0.41 ms after. The device matches the
model. Seven frame-1 tracks of cameras 0 and 2 (a frame without rows) ended
template-lost where the model gives short-frame, the substitution that the
specification allows (section 6.6).

4. Configuration in the Tail
============================

In config_tail LK_CAP = 3 reaches the device in the tail of frame 1 and
LK_EPSILON, HARRIS_THRESHOLD and LK_CAP 250 to 350 us after trigger 2, while
12 tracks of frame 1 on each spot camera are still to return. Every frame-1
track of those cameras reports 10 iterations. The stream matches the model.
Against a model that applies the second group of writes to frame 2, the same
capture gives 410 differences, and against one that applies LK_CAP = 3 to
frame 1, 1,156.

5. Capture Reset Alone
======================

In reset_alone the capture domain of each camera is held in reset for 5 us
in the middle of a row while PCLK runs. The headers of the next frame carry
SHORT and SHORT_LINE (0x12) where the specification gives LOST (section 8,
section 2.4), the pending tracks end short-frame instead of camera-lost
after the next trigger has closed the frame, and the track table is carried
into the next frame instead of being emptied. The bench port checks, the
register commands at the releases and the IMU samples pass.

On camera 0 the reset was asserted at 14.351 ms, and the 166 short-frame
results of frame 1 came from 23.238 to 24.825 ms, the first 11 us after
trigger 2 (23.227 ms). The engine log shows it:

::

   assert pclk0 14351160.000       (bench.log)
   trigger 2 23227060.000          (bench.log)
   short-frame results from 23.2384 to 24.8253 ms, 166 of them

The capture logic marks a camera lost only from its clock monitor, so a
capture reset without a PCLK stop is not seen by the frame sequencer. The
frame stays open until the next trigger closes it SHORT with the cut row
padded. This is recorded in the README known issue on the capture reset alone.

6. IMU Time
===========

With interrupts every 250.37 us, whose phase sweeps the microsecond, every
interrupt lies between 30 ns before and 960 ns after the start of the
microsecond named by its sample, on the timebase of the trigger edges, and
every header time names its trigger edge exactly. The second interrupt 5 us
after interrupt 20 was not served, and the sequence number skipped one. With
the IMU disabled through CONTROL for 3 ms, none of the 12 interrupts was
served, no burst was made and the sequence number did not advance; sampling
resumed after the write that enables the IMU again.

7. Checks Seen to Fail
======================

The existing scenarios reset_each, ci_short and lost_camera pass with the
new bench, and ``tb/top/selftest.sh`` gives 10 passed, 0 failed. Every new
check was run once on a bad input and failed, as the following table shows.

===================================  ==============================================
Check                                Bad input and result
===================================  ==============================================
--require                            count 193 of 192 cap-reached tracks: fails
--forbid                             cap-reached forbidden in frame 1: fails
--imu-window                         -100:900 and -10:1000 ns: fail
header time against trigger          trigger 2 moved by 200 ns in the log: fails
--imu-missable                       left out: interrupt 21 has no sample, fails
sequence gap                         sequence numbers renumbered to hide the gap:
                                     step 1 for 2 interrupts, fails
--imu-off                            window over enabled time: 3 bursts, fails
tail_report --overlap                100 us raised to 800 us: fails
tail_report --busy                   2 ms after trigger 2: fails
capture and command crossing checks  plant_ports with both planted faults: fails
model CONTROL rule                   rule taken out: self-test fails
registers                            model without the CONTROL write: 731
                                     differences; one wrong expected read: fails
===================================  ==============================================

8. Not Run
==========

Only seed 1 was run. The capture reset was tried in the middle of a row
only, not in line or frame blanking. The TRIG_WIDTH write was read back but
the trigger pulse width was not measured. The IMU disable was not combined
with a pix reset, and no run drops IMU samples for lack of room in the pix
stream.

9. Capture Release and Reset Alone
==================================

The specification releases the capture domain of a camera with the 16th PCLK
edge after a clock loss. The capture reset was a three-stage chain on PCLK,
held by the clock loss until pix had seen 16 edges, so the release came about
three edges late and moved with the phase of PCLK against pix. It is now a
16-stage chain that the loss clears for one pix cycle. The top-level bench
and the periph_smoke capture bench count the edges from the first edge after
a stop and fail on any other count. Both counts failed on the old chain and
pass on the new one:

::

   bench error at 46949532.175 ns: capture domain of camera 2 still in reset after 17 PCLK edges
   pclk2 released after 16 edges 46949504.400          (lost_camera, bench.log)
   capture released after 20 PCLK edges                (periph_smoke, old chain)
   capture released after 16 PCLK edges                (periph_smoke, new chain)

reset_alone differed from the model in 332 places in the release run, for
two causes that section 5 and the README known issue on the capture reset
alone describe: the model put each loss at a row boundary while the capture
logic pads the cut row and flags SHORT_LINE, and the masks of the next frame
sent before the loss still reserved cells of tracks that the loss ended. The
scene now keeps r + 1 rows for a loss cut in row r, with a short_line event
on row r that tells the model the cut column, and the bench checks every cut
against the capture logic. It runs four frames, so the headers of frame 3
carry the flags of cameras 2 and 3 and both rejoin in a compared frame. The
cut columns came from a run of the capture logic in this bench:

::

   cut camera 0 frame 1 row 100 column 315 14351260.000
   cut camera 1 frame 1 row 330 column 314 19462360.000
   cut camera 2 frame 2 row 200 column 318 27684560.000
   cut camera 3 frame 2 row 420 column 314 32573360.000

The track manager sends the masks of the frame after a loss again, empty,
when they had been sent before the event (specification, section 7.4). The
track unit test has a case for it, lost_rejoin (camera 2 lost in row 440 of
frame 3, back at frame 4), which failed with 455 mismatches without the
replacement and passes with it, one restart of the masks seen. The runs of
reset_alone are listed in the following table.

==========================  ==================  ======  ======================
RTL                         Scene               Result  Figure
==========================  ==================  ======  ======================
release 1.0 (ed129e2)       loss at row         fail    332 differences
                            boundary, 3 frames
16-stage release (82e4719)  as above            fail    332 differences
16-stage release (82e4719)  cut rows, 4 frames  fail    975 differences, from
                                                        camera 1 frame 2 on
mask replacement (54187dc)  cut rows, 4 frames  pass    20 headers, 3,353
                                                        records, 94 IMU
                                                        samples, 0 mismatches
==========================  ==================  ======  ======================

These runs used copies of the commits with pv_scene and the Verilator build
on one thread, from random initial values with seed 1, and took 7 to 15
minutes each on the loaded machine. On the copy of 54187dc, ci_short (3,222
records), reset_each (3,374) and lost_camera (5,418, camera 2 released after
16 edges) were bit exact as well, the track unit test passed its ten cases,
and lint, track_smoke and periph_smoke passed. The cut columns depend on the pixels in
flight in the crossing when the reset hits, so the scene cannot derive them,
and a change of that timing fails the cut check rather than the stream. The
capture reset was again forced only in the middle of a row.
