.. ============================================================================
.. specification.rst
.. pipers-vio functional specification
.. ============================================================================

==========================================
pipers-vio Tracking Module FPGA Image
==========================================

1. Design
=========

The image tracks corner features for four synchronized 640x480 cameras at
90 frames per second on an LFE5U-85F-8BG554. Each camera stream is captured,
crossed into the shared pixel clock and fed to its own Harris detector and
pyramid builder. The pyramids are written to two SDR SDRAM channels, cameras 0
and 1 on channel A and cameras 2 and 3 on channel B. Four Lucas-Kanade engines,
one per camera, fetch template and search patches from SDRAM and refine every
track. The track manager keeps the track tables, predicts positions, reserves
grid cells and schedules the engines. The host bridge sends frame headers,
track records, inertial samples, register read data, per-frame exposure
statistics of every camera and the raw rows of selected frames over a 32-bit
synchronous USB FIFO and takes register commands from it.

The units and their clocks are listed in the following table.

=====================  ======  ====================  =========================================
Unit                   Copies  Clock                 Function
=====================  ======  ====================  =========================================
cam_capture            4       pclk[n], pix          capture, frame sequencing, clock monitor
harris_detector        4       pix                   corner response, NMS, cell winners
pyramid_builder        4       pix                   8-bit level 0, levels 1 and 2
lk_engine              4       core                  two step lanes per camera
track_manager          1       core                  tables, prediction, merge, dispatch
mem_arbiter            1       core                  commit state, patch reads, pyramid writes
sdram_ctrl             2       core, mem_ph          one per channel
track_packer           1       core                  headers and track records
frame_stats            4       pix                   64-bin histogram, full-scale count
image_writer           4       pix                   row and statistics packets, admission
image_fifo             4       pix, usb              image FIFO, complete-packet count
host_bridge            1       usb                   FT601 245 synchronous FIFO master
reg_bus                1       pix                   register file
imu_port, timebase     1       pix                   SPI master, microsecond time, triggers
=====================  ======  ====================  =========================================

Every figure in this document that verification needs is given once. The
fixed-point rules of sections 3 to 6 are implemented exactly by the bit-exact
model (model/), and the RTL must match the model bit for bit.

2. Sensor Mode, Frames and Timebase
===================================

2.1 Sensor mode
---------------

The sensors run in external-trigger mode with 640x480 active pixels of 10
bits, 800 PCLK per line and 495 lines per frame. At a nominal 36.0 MHz PCLK a
sensor frame takes 11.00 ms. These are assumptions about the sensor. Every
pixel clock input is constrained at 40 MHz.

2.2 Timebase and triggers
-------------------------

The timebase counts microseconds in the pix domain (a 50-cycle prescaler on
the 50 MHz pix clock) in a 32-bit counter (TIME_US) that starts at 0 when the
pix reset is released. The first trigger is issued when TIME_US reaches 1000,
and every following trigger TRIG_PERIOD microseconds after the previous one
(11111 by default, 90.0 fps). The interval from trigger N to trigger N+1 is
the TRIG_PERIOD in effect at trigger N. A trigger asserts camN_trig of every enabled
camera and imu_fsync for TRIG_WIDTH microseconds.

Triggers are numbered from 0 after each pix reset. Trigger N opens frame N for
every camera, and the frame number of every header and record is this trigger
number. The exposure timestamp of frame N is the trigger time plus
EXPOSURE_OFFSET, on the same microsecond timebase that stamps IMU samples.

2.3 Frame sequencing
--------------------

Frame N of a camera is the first sensor frame whose FV rises after trigger N
and before trigger N+1. A frame is closed at the first of these events:

- the end of its 480th row, after which further rows are dropped and the
  frame is flagged LONG_FRAME if FV stays high past the next LV;
- FV falling before the 480th row, which flags SHORT;
- trigger N+1 arriving while frame N is still open, which flags SHORT;
- the camera being marked lost, which flags LOST.

A trigger that is followed by no frame start before the next trigger gives a
frame with zero rows, flagged NO_FRAME. LOST, NO_FRAME and SHORT exclude each
other. A frame closed by a loss is flagged LOST, a frame without a frame start
NO_FRAME, and any other frame closed before the end of its 480th row SHORT.
A frame start that is not preceded by an unused trigger is dropped whole and
flagged UNTRIGGERED. Pixels beyond 640 in a line are dropped and flag
LONG_LINE. A line shorter than 640 pixels is padded to 640 by repeating its
last pixel and flags SHORT_LINE. A row that the close of its frame cuts after
its first pixel flags SHORT_LINE as well. With fewer than 640 pixels it is
padded in the same way, at one pixel per pix cycle, and with 640 pixels (the
tail of a long line) it is delivered as it stands. Every frame therefore delivers whole rows, from 0 to 480
of them, and every frame number is opened and closed exactly once for every
camera, whether the camera is running or not.

The flags of frame N are latched in the pix domain and reported in the frame
header of frame N+1 (interface, section 4.2), together with the number of the
frame they belong to. The header of frame N itself leaves at trigger N and
cannot carry them.

2.4 Lost camera
---------------

A camera whose PCLK shows no edge for more than 64 pix cycles is marked lost.
Its capture domain and the crossing behind it are held in reset, its open
frame is closed with the LOST flag, and every pending track of the camera ends
with status camera-lost. While the camera is lost, its frames are opened and
closed with zero rows and the LOST flag, and its headers carry LOST_NOW. When
PCLK returns, the capture reset is released by the 16th PCLK edge after the
loss was marked, so the capture domain runs from the 17th edge. The camera
rejoins at the first frame whose FV rises after a trigger that the capture
takes once the loss has ended. A frame whose FV rises earlier is dropped whole
and flagged UNTRIGGERED, and a frame whose FV is already high when the capture
domain restarts is ignored. The capture takes a trigger when the frame before
it has closed, up to 13 us late when it first pads a cut row, so a trigger
that comes during a short loss can open the frame at which the camera rejoins.

The loss is carried by a CAM_LOST event that names the frame A that was open.
Tracks of frame A that have all their rows may still finish normally,
depending on when the loss is seen, and the others end camera-lost. Every
track that frame A carries forward (a converged or cap-reached track, or a
new detection of frame A) ends camera-lost in frame A + 1 and no merge is
made. A track ends at its prediction, with its cell (255 outside the image)
and its incremented age. A new detection ends at its own position and cell
with age 0, whatever its prediction (section 7.7), because the loss may be
seen after the detection was placed. A camera lost before trigger A (zero rows) ends every track of frame
A camera-lost at its prediction. It rejoins
with an empty track table, so its first tracks are new detections, and every
reserved-cell mask of frame A + 1 is empty (section 7.4). The other three
cameras are not affected.

3. Harris Detector
==================

3.1 Response
------------

The detector works on the 10-bit pixels I(x, y) of every row. All shifts are
arithmetic shifts towards minus infinity.

==========  ============================================================  =====================
Step        Definition                                                    Range
==========  ============================================================  =====================
Smoothing   G = (sum of [1 2 1]x[1 2 1] weighted I over 3x3 + 8) >> 4     0 .. 1023
Gradients   Ix = G(x+1, y) - G(x-1, y), Iy = G(x, y+1) - G(x, y-1)        -1023 .. 1023
Products    pxx = (Ix*Ix) >> 4, pyy = (Iy*Iy) >> 4, pxy = (Ix*Iy) >> 4    pxy signed 17 bits
Window      Sxx, Syy, Sxy = sums of pxx, pyy, pxy over the 7x7 window     Sxx < 2^22
Scaling     a = Sxx >> 5, b = Syy >> 5, c = Sxy >> 5                      a, b < 2^17
Response    R = a*b - c*c - ((a + b)*(a + b) >> 4)                        signed 40 bits
==========  ============================================================  =====================

R is defined for 5 <= x <= 634 and 5 <= y <= 474, where every input of the
chain lies inside the image. No border extension is used.

3.2 Non-maximum suppression and candidates
-------------------------------------------

A pixel is a candidate when 8 <= x <= 631, 8 <= y <= 471, R > HARRIS_THRESHOLD
(the frame's value, compared as a signed 40-bit number) and R beats its 24
neighbours in the 5x5 window. R must be greater than or equal to a neighbour
that comes earlier in raster order and strictly greater than a neighbour that
comes later, so exactly one pixel of an equal plateau survives.

3.3 Grid cells and reporting
----------------------------

The image is divided into a 16x12 grid of 40x40 cells. The cell of pixel
(x, y) is column x / 40, row y / 40, and index 16 * row + column (0 to 191).
The detector keeps the strongest candidate of every cell of the current grid
row, the earlier one in raster order on equal R. When the last image row of
grid row g (row 40g + 39) has passed non-maximum suppression, the detector
takes the reserved-cell mask of grid row g for its frame (section 7.4) and
reports, in cell order, the winner of every cell that has a candidate and is
not reserved, followed by a grid-row-done marker. A reserved cell's candidate
is discarded. A grid row g below 11 is reported once the frame has at least
40g + 47 rows, which is what non-maximum suppression of row 40g + 39 needs.
Grid row 11 needs all 480 rows. A frame closed early, whether short or by a
camera loss, reports the grid rows it completed and then markers for the
remaining grid rows with no detections.

If the mask of grid row g has not arrived when it is due, the detector holds
the finished candidates of grid row g and accumulates grid row g + 1 in its
second candidate set. A mask that arrives in time for grid row g to be
reported before grid row g + 1 is complete changes only the report time and
raises no fault flag. A later mask leaves both sets waiting when grid row
g + 2 starts, and grid row g + 2 is then dropped. Its candidates are
discarded, and it is reported with its marker alone once the grid rows
before it are out, without its mask. Grid row 0 of a frame is dropped in the
same way when it starts while both sets still hold grid rows of the previous
frame. The detector raises LATE_MASK once for every dropped grid row that
its frame completes, and DETECTION_DROP for every candidate that falls into
a dropped grid row (interface, section 4.2). A dropped grid row that its
frame does not complete raises no LATE_MASK, because it is reported without
detections whether or not its mask is there.

4. Pyramid
==========

Level 0 is the 8-bit image L0 = min(255, (I + 2) >> 2). Level n+1 is
L(n+1)(x, y) = (sum of w(i) w(j) Ln(2x + j, 2y + i) + 8) >> 4 with w = [1 2 1]
for i, j in -1 .. 1, and coordinates clamped into level n. The levels are
640x480, 320x240 and 160x120 pixels, and a level-(n+1) pixel sits exactly on
the level-n pixel (2x, 2y).

A frame closed with R level-0 rows commits R rows of level 0, R >> 1 rows of
level 1 and R >> 2 rows of level 2. A level-1 row r is written once level-0 row
min(2r + 1, 479) has arrived, and a level-2 row likewise from level 1.

5. Memory Organization and Commit Protocol
==========================================

5.1 Map
-------

Each channel holds two cameras, each with two pyramid buffers. Frame N of a
camera is written to buffer N mod 2. Image row r of every level is stored in
SDRAM bank r mod 4 so that consecutive patch rows overlap their activates.
Each image row occupies the start of its own SDRAM row.

============  ==========================================================
Field         Value
============  ==========================================================
Bank          r mod 4
SDRAM row     2048 * camera_in_channel + 1024 * buffer + base + (r >> 2)
Base          level 0: 0, level 1: 128, level 2: 192
Column        word index in the image row (4 pixels per word)
Byte order    pixel 4w + k in bits 8k + 7 .. 8k of word w
============  ==========================================================

A level-0 row is 160 words, a level-1 row 80 and a level-2 row 40.

5.2 Per-frame readiness
-----------------------

The arbiter keeps, for each camera and each buffer, the frame number it holds,
the number of committed rows of each level, the closed flag and, for the frame
that the buffer held before (the old frame), its committed row counts. A row
is written with one command, and the row is started and committed when that
command is granted. Reads and writes of one channel are issued in one command
stream in grant order, so a read granted after the row write returns its data.
Frame numbers are compared modulo 2^16.

The rows of a level must arrive in order from row 0. A row that does not
follow the last row kept in its level is dropped with every later row of that
level in the frame, so the committed rows are always rows 0 to n - 1 and hold
the frame's data. Such a gap occurs only when a row is lost in the pyramid
FIFO.

A frame start or close entry is applied only after every row staged before it
has been granted. A frame therefore closes with the rows it has committed, and
no row of the frame is still in flight at the close. The row counts of the
close entry are not used. When the pyramid builder delivers fewer rows than
its close entry announces, every row it did not deliver is refused at once,
and no read waits for a row that cannot arrive.

A search read of frame F, level l, row r is answered as follows.

================================================  ============================
Buffer F mod 2 state                              Outcome
================================================  ============================
holds F, r committed                              read
holds F, open, r not committed                    wait, no other request held
holds F, closed, r not committed, flag LOST       error camera-lost
holds F, closed, r not committed                  error short-frame
empty, or holds a frame older than F              wait
holds F + 2                                       as a template read of F
================================================  ============================

A template read of frame F - 1 is answered as follows.

================================================  ============================
Buffer (F - 1) mod 2 state                        Outcome
================================================  ============================
holds F - 1, r committed                          read
holds F - 1, open, r not committed                wait
holds F - 1, closed, r not committed              error template-lost
holds F + 1, r not committed by F + 1 and
committed by F - 1                                read
holds F + 1, any other row                        error template-lost
empty, or holds a frame older than F - 1          wait
any other state                                   error template-lost
================================================  ============================

The eight ports of a channel share one read check, which takes one port a
cycle in turn. A port taken in cycle t has the registered buffer state sampled
in t + 1, and a read or refusal outcome is written into the port at the end
of t + 3. The port holds the outcome until it is used or its buffer slot
changes. A slot changes with a row write grant, a frame start or a frame
close. A change in t + 1, t + 2 or t + 3 voids the outcome before it is
written, a change while it is held voids it in the same cycle, and the port
is checked again at its next turn. A read is granted only from a held read
outcome and never in a cycle in which a row write is ready, because writes go
first. A refusal is sent in the cycle after it is written. The grant of a read
therefore sees every write granted before it, as if the check and the grant
were one step. A buffer remembers only the frame it held before, so a read two
rotations late is refused. Waiting requests never hold back another port.
These rules are model-checked (protocol model document).

5.3 Patch fetch sizes
---------------------

A template source patch is 18 rows of the words (tx >> 2) to ((tx + 17) >> 2),
five or six words, and a search patch 25 rows of the seven words (sx >> 2) to
((sx + 24) >> 2), so a track reads at most 3 x (18 x 24 + 25 x 28) = 3,396
bytes. Every read therefore stays inside its image row.

6. Lucas-Kanade Engine
======================

6.1 Formats
-----------

Positions are signed 20-bit numbers with 8 fractional bits (Q11.8) in the
coordinates of their level, with pixel centres on integers. A level-l position
is the level-0 position shifted right by l. Interpolated intensities are
unsigned Q8.4 (12 bits).

6.2 Bilinear sample
-------------------

A sample at (x, y) in Q11.8 takes ix = x >> 8, fx = x & 255 and likewise iy
and fy. The columns ix and ix + 1 and the rows iy and iy + 1 are each clamped
into the level, giving the pixels p00, p01 (row iy) and p10, p11 (row iy + 1).

::

   top = (p00 << 8) + fx * (p01 - p00)
   bot = (p10 << 8) + fx * (p11 - p10)
   val = (top << 8) + fy * (bot - top)
   S   = (val + 2048) >> 12

6.3 Patches
-----------

For every level l the template centre is u = P >> l, where P is the track's
position in the previous frame, and the template source origin is
tx = clamp((u_x >> 8) - 8, 0, W_l - 18), ty likewise with H_l. The template
T(i, j), i and j from 0 to 16, is the sample of the previous frame at
(u_x + 256 (j - 8), u_y + 256 (i - 8)).

The search patch of level l is fetched around the level's start estimate q,
with origin sx = clamp((q_x >> 8) - 12, 0, W_l - 25) and sy likewise. The
level-2 search patch is fetched with the template patches before the track
starts. The level-1 and level-0 search patches are fetched when the coarser
level finishes, centred on its result, while the template pass of the finer
level runs.

6.4 Template pass
-----------------

::

   gx(i, j) = T(i, j + 1) - T(i, j - 1)        for i, j in 1 .. 15
   gy(i, j) = T(i + 1, j) - T(i - 1, j)
   Sxx = sum gx*gx,  Syy = sum gy*gy,  Sxy = sum gx*gy
   sh  = smallest s >= 0 with (max(Sxx, Syy) >> s) < 2^17
   a = Sxx >> sh,  c = Syy >> sh,  e = Sxy >> sh
   det = a*c - e*e,  tr = a + c

The tensor is singular when (Sxx + Syy) >> 8 < LK_MIN_TRACE, when det <= 0, or
when (det << 6) < tr * tr. A singular tensor ends the track with status
singular. Otherwise, with m the index of the highest set bit of det and
k = m - 17, the normalized determinant is dn = det >> k (det << -k for negative
k) and the reciprocal is recip = floor(2^35 / dn).

6.5 Iteration
-------------

The estimate at level 2 starts at q = Q >> 2, where Q is the predicted
position. At each finer level it starts at q = 2 q' from the coarser result q'.
Each iteration first checks the window. With the columns
clamp((q_x >> 8) - 7) and clamp((q_x >> 8) + 8) and the same for rows, every
sample must lie inside the search patch (sx to sx + 24, sy to sy + 24);
otherwise the track ends with status out-of-patch. Then:

::

   J(i, j) = sample of the current frame at (q_x + 256 (j - 8), q_y + 256 (i - 8))
   d(i, j) = T(i, j) - J(i, j)                               for i, j in 1 .. 15
   bx = sum d*gx,  by = sum d*gy
   bxs = sat18(bx >> sh),  bys = sat18(by >> sh)
   nx = c*bxs - e*bys,  ny = a*bys - e*bxs
   s  = 26 + k
   eta_x = sat16((nx*recip + 2^(s-1)) >> s),  eta_y likewise
   q = q + eta

sat18 and sat16 saturate to signed 18 and 16 bits. Positions wrap at 20 bits.
The level converges when ``|eta_x|`` <= LK_EPSILON and ``|eta_y|`` <= LK_EPSILON after
the update. A level stops when it converges or after LK_CAP iterations, and
the window check is then applied once more to its final estimate, so a level
never ends outside its search patch. The final position is the level-0
estimate, and a final position whose integer part lies outside the image ends
the track out-of-patch. The residual is the sum of ``|d|`` over the window of the
last completed level-0 iteration, shifted right by 4 and saturated to 16 bits,
and 0 when no level-0 iteration completed. The iteration count is the number
of completed level-0 iterations.

6.6 Order of outcomes
---------------------

A patch read fails when any of its rows is at or beyond the committed count
of its frame (section 5.2). The outcome of a track is decided in this order:

1. The prefetch group (three template patches and the level-2 search patch).
   A failed template read ends the track template-lost, ahead of a failed
   search read, which ends it short-frame, or camera-lost when the frame was
   closed by a camera loss.
2. For each level from 2 to 0: a singular tensor, then a failed late search
   read (levels 1 and 0), then the window check before each iteration and
   after the last one.
3. A final position outside the image (section 6.5).
4. Rejection (section 6.8), tested only on a track that would otherwise end
   converged or cap reached.

A track that ends before its first level-2 iteration reports Q exactly. A
track that ends later reports its last estimate q shifted left by its level.
For out-of-patch this is the estimate whose window failed.

Template-lost by overwrite depends on timing. A track of frame F whose
template rows frame F + 1 has started writing before they are read ends
template-lost, also where frame F closed early and a timing-free evaluation
of the same track gives short-frame or camera-lost. This happens to tracks
dispatched after frame F closed short, and the testbench comparison accepts
exactly this substitution with every other field equal.

6.7 Cycle budget
----------------

A lane issues one interpolated sample per core cycle. A level costs 289
template samples and up to LK_CAP iterations of 225 samples plus at most 22
cycles of loop latency, so the computation of a track at the cap of 10 costs
at most 3 x (289 + 10 x 247) = 8,277 cycles. The template patches and the
level-2 search patch of a track are fetched while the track before it runs.
The search patches of levels 1 and 0 are fetched after the coarser level
ends, during the 289-cycle template pass of the finer level, and the lane
waits for the part of that fetch that the pass does not hide.

A late search fetch reads its 25 rows one row request at a time, and the next
row is requested only after the last word of the row before has reached the
lane. Without waiting for other traffic a row takes 33 to 36 cycles from the
request to its last word at the lane: 2 in the port register stage, 8 to 9
in the shared read check, 3 to 5 in the read grant, 18 in the SDRAM access
and 2 in the response stages. The 25 rows therefore take at least about 850
cycles, and in the full system, where the other lanes of the channel and the
pyramid writes of the next frame queue in the same arbiter, 1,171 cycles at
level 0 and 1,566 cycles at level 1 on average. The engine benches answer a
row within one cycle, so there the template pass hides the fetch.

The cycles of a track at the cap in the full system are given in the
following table. They were measured in the top-level scenario worst_case_tail
(192 tracks per camera, every one at LK_CAP = 10 on all three levels) on the
RTL of commit 57b841b with the cycle probe of the top-level testbench, as
the means over the 120 tracks that start after their camera's last row.

=====================================  ===============  ==================
Part                                   Cycles measured  Cycles in 8,277
=====================================  ===============  ==================
Template passes, three levels          869              867
Iterations, 3 x 10                     7,326            7,410
Level preparation and level end        15               0
Late search fetch not hidden, level 1  1,281            0
Late search fetch not hidden, level 0  886              0
Prefetch wait, setup wait, idle, end   5                0
Total per track (T)                    10,381           8,277
=====================================  ===============  ==================

T is 9,968 cycles for the tracks that end before the next frame starts
writing its pyramid, 10,577 for the tracks that start after it, and 11,224
for the slowest track.

The tracks of grid rows 10 and 11 (32 per camera) search the bottom rows of
every level, so they cannot finish before the last row. The first of them on
each lane waits about 3,750 cycles for the bottom rows of its level-2 search
patch, which are committed just after the last row, and ends 0.09 ms after
it. Each lane then runs 15 more. With every track of a camera at the cap on
all three levels, the last record therefore leaves

::

   t_tail = 0.09 ms + 15 x T x 8 ns

after the last row. This holds while grid row 9 ends before the rows of grid
row 10 are ready, which it does in worst_case_tail (its last result 0.014 to
0.021 ms before the last row). The tail for the figures above is given in the
following table, against the requirement's 2 ms.

============================================  ======  =========  =========
Case                                          T       t_tail     Margin
============================================  ======  =========  =========
Computation budget alone                      8,277   1.08 ms    0.92 ms
Next frame not yet writing                    9,968   1.29 ms    0.71 ms
Mean of worst_case_tail                       10,381  1.34 ms    0.66 ms
Next frame writing throughout the tail        10,577  1.36 ms    0.64 ms
Every track as slow as the slowest measured   11,224  1.44 ms    0.56 ms
============================================  ======  =========  =========

In worst_case_tail the next frame starts writing 0.45 ms after the last row,
and the last record left 1.334 to 1.339 ms after the last row.

The rejection of section 6.8 adds no cycle to a track. The texture sum A is
formed beside the tensor sums of every template pass, the product
LK_REJECT x A is built by shift and add in the eight cycles after the pass,
long before the first level-0 iteration can end, and the comparison takes
the cycle of the outside-image check. The budget and the tail above
therefore hold with the rejection. worst_case_tail on the RTL with the
rejection at its reset value (commit e6927d9, every track rejected after
LK_CAP iterations on its noisy frames) gave a last record 1.333 to 1.339 ms
after the last row, and so did the release 1.1 run on commit df260ce, after
the timing work on the engines, the memory channels and the track manager,
with random seeds 1 and 2.

The two lanes of an engine share one level setup and one update solve. A
solve enters its pipeline one cycle after its grant. Its x and y halves share
one datapath from the products on, y one cycle behind x, so two entries are
never exactly one cycle apart and a lane waits at most two cycles for the
other. A
level setup that waits for the other lane's setup is hidden behind the first
search pass of the level, and a search pass that ends before its level setup
waits for it.

6.8 Rejection
-------------

A track whose final patch no longer matches its template is rejected. The
test uses two sums of level 0. R is the sum of ``|d|`` over the window of the
last completed level-0 iteration, before the shift and saturation of the
residual field (section 6.5). A is the texture of the level-0 template,

::

   A = sum |gx(i, j)| + |gy(i, j)|        for i, j in 1 .. 15

taken from the gradients of the level-0 template pass (section 6.4). A track
that would end converged or cap reached ends with status rejected when

::

   64 R > LK_REJECT x A

and LK_REJECT is not 0. A value of 0 disables the test. The ratio does not
depend on the contrast of the scene, because a strong corner carries both
more interpolation residual and more texture.

The reset value of LK_REJECT is 17. It is the smallest value at which model
runs of the synthetic translation, rotation and zoom scenes and of a 3%
exposure step reject at most 1% of the correct tracks with a margin of more
than one track on the step frame, as recorded in the rejection run record
(Rejection Threshold Run, section 3). On the synthetic occlusion scene it
rejects 62.9% of the wrong tracks, short of the 90% target, because most of
the wrong tracks that remain follow an occluding edge and still match their
template.

The operands need no saturation. Interpolated intensities lie in 0 to 4,080
(255 in Q8.4), so ``|d|``, ``|gx|`` and ``|gy|`` are at most 4,080. The following table
gives the ranges over the 225 window positions.

=============  ==========================  =====
Operand        Largest value               Bits
=============  ==========================  =====
R              225 x 4,080 = 918,000       20
A              225 x 8,160 = 1,836,000     21
64 R           58,752,000                  26
LK_REJECT x A  255 x 1,836,000             29
=============  ==========================  =====

The comparison is of unsigned 29-bit values. A is 0 only when every level-0
gradient is 0, and such a template is singular, so every tested track has
A > 0. A track that completed at least one level-0 iteration has a defined R,
and every track that would end converged or cap reached has completed one.

A rejected track carries its final position, residual and iteration count as
a converged or cap-reached track would. It ends, so it is not predicted and
reserves no cell of the next frame (section 7.3).

7. Track Manager
================

7.1 Tracks
----------

A track of a camera is identified to the host by a 16-bit track id, assigned
from a per-camera counter to every new detection in report order. In frame N
it occupies one cell of the frame's track table, the cell of its predicted
position, so a frame has at most 192 tracks per camera. Each entry holds the
id, the age in frames (saturating at 255), the position P in frame N - 1 (the
template centre), the predicted position Q in frame N and the cell the track
occupied in frame N - 1.

7.2 Statuses
------------

Every track record carries one of the statuses below.

======  ===============  ====================================================
Code    Status           Meaning and effect
======  ===============  ====================================================
0       new              detection in an unreserved cell, tracked next frame
1       converged        level 0 converged, predicted into the next frame
2       cap reached      level 0 hit LK_CAP, predicted into the next frame
3       out-of-patch     window left the search patch, or prediction left
                         the image; track ends
4       singular         singular tensor at some level; track ends
5       template-lost    template rows overwritten or never committed; ends
6       short-frame      search rows never committed; track ends
7       camera-lost      camera lost while the track was pending; ends
8       merged           lost a cell to an older track; ends
9       rejected         residual too large for the template's texture
                         (section 6.8); track ends
======  ===============  ====================================================

7.3 Prediction and merge
------------------------

Only a track that ends frame N converged or at the cap is predicted. Every
other status ends the track, rejected included. A track that ends frame N
converged or at the cap, at position p, is predicted
to p + clamp(p - P, -48 px, +48 px), with each component clamped alone. A new
detection at d is predicted to d + v with age 0 and P = d, where v is the
camera's motion of section 7.7 (zero with the predictor off). A prediction whose
integer part falls outside the image ends the track with status out-of-patch
in frame N + 1. A track that is predicted keeps its id and gains one in age.

When two predictions fall into one cell, the older track (higher age) is kept.
On equal age the track whose frame-N cell index is lower is kept. The other
ends with status merged in frame N + 1, reported at its predicted position in
the contested cell. The outcome depends only on the two tracks, so the order
in which predictions arrive is free.

A prediction is formed in 21 bits. A record of a track that ends by merge or by
an out-of-image prediction carries the incremented age and zero residual and
iterations. The out-of-image record carries cell 255 and the unclamped
prediction. Track ids come from a 16-bit counter per camera that wraps and is
not cleared by a camera loss. The header of frame 0 carries event frame 0xFFFF
and no event flags.

7.4 Reservation and masks
-------------------------

The reserved-cell mask of grid row g of frame N + 1 holds the cells of grid row
g that frame N + 1's table occupies. It is final once every frame-N track has
finished, the camera's motion m(N) has been formed (section 7.7) and the
frame-N detector has reported grid row min(g + 2, 11). The manager then sends
it to the detector of its camera. A frame-N track lands at most three grid
rows from its frame-N cell, and a frame-N detection at most two grid rows
from its own, because 48 px is less than two grid rows. No later track or
detection can therefore land in grid row g, so the masks are exact, not a
timing race.

Waiting for the whole of frame N costs no detection in a frame that meets the
deadline. The detector of frame N + 1 needs the mask of grid row 0 once 47
rows of that frame have arrived, 1.48 ms after the last row of frame N, and
takes it without a drop or a flag until grid row 1 is complete at row 87,
2.37 ms after that row. The tail of frame N ends within 2 ms, and within
1.34 ms in worst_case_tail.

A CAM_LOST event that names frame A empties the table of frame A + 1
(section 2.4), but masks of frame A + 1 may have been sent before the event.
The manager then sends every mask of frame A + 1 again from grid row 0, all
empty, and a mask sent again for the same frame and grid row replaces the
first. The detector of frame A + 1 reads the mask of grid row 0 only after
47 rows of that frame, about 1 ms after its frame start, while the event
enters the event FIFO before frame A + 1 can open. The replacement therefore
rests on the event and the masks passing the manager within that time, a
bound that holds by a wide margin but is not an ordering.

7.5 Scheduling
--------------

The tracks of frame N of a camera are dispatched to its engine in cell order,
grid row by grid row. Grid row h is dispatched once its table row is final
(section 7.4). Both lanes take tracks from the same ordered list. Patch reads
wait in the arbiter until their rows are committed, so dispatch itself does
not wait for the pyramid. Records of one frame and camera leave in completion
order, which is free.

7.6 Configuration banking
-------------------------

HARRIS_THRESHOLD, LK_CAP, LK_EPSILON, LK_MIN_TRACE, LK_REJECT, PREDICTOR and
EXPOSURE_OFFSET are sampled at every trigger and travel with the trigger
event, so a write that arrives before trigger N takes effect for frame N, and
a frame's tail keeps the values of its own frame. A write during the tail of
frame N therefore applies from the tracks of frame N + 1 on. The PREDICTOR
bit of a new detection's own frame decides its prediction.

7.7 Motion-aided prediction of new detections
---------------------------------------------

A new detection has no motion of its own, so it is predicted with the motion
that the camera's tracks have just shown. The manager sums, per component,
the clamped motion clamp(p - P, -48 px, +48 px) of every frame-N track that
ends converged or at the cap, the same value that predicts the track itself
(section 7.3), and counts those tracks. A track counts when its own
prediction then leaves the image or loses a merge. A rejected track and every
other status do not count. The motion of frame N is

    m(N) = (S_x / n, S_y / n)

with each quotient rounded toward zero. Every new detection of frame N + 1
whose frame has PREDICTOR set is predicted to d + m(N). The widths follow
from the clamp and the 192 cells, as the following table gives.

==========  ==================================  ==========================
Quantity    Largest magnitude                   Format
==========  ==================================  ==========================
motion c    12,288 (48 px)                      Q.8, 15-bit signed
S_x, S_y    192 x 12,288 = 2,359,296            23-bit signed
n           192                                 8-bit unsigned
m(N)        12,288                              Q.8, 15-bit signed
==========  ==================================  ==========================

Because every summed motion lies within the clamp, so does the mean, and
d + m(N) needs no further clamp. It reaches at most two grid rows from the
detection's own, which the mask rule of section 7.4 waits for.

m(N) is 0 in the cases below. In each of them the camera has no final motion
to offer, or the statuses of the frame's tracks depend on when a loss was
seen.

- n = 0, among them a frame without rows and a camera lost before trigger N.
- Frame N was closed by a camera loss.
- Frame N precedes the first trigger after a core reset or after the trigger
  numbering restarts (section 8).

A detection of frame N + 1 is reported only after the mask of its grid row,
and that mask waits for every frame-N track and for m(N) (section 7.4), so
the motion that a detection uses is final in every schedule. The RTL checks
this at every detection with a simulation assertion.

The detection's record of frame N + 1 is unchanged by the prediction (its
position d, its own cell and its strength). Its table entry holds P = d,
Q = d + m(N), age 0 and its own cell as the frame-N + 1 cell, and it claims
the cell of Q. Merges follow section 7.3, so a detection that meets a track
always loses, and of two detections the one with the lower cell of its own
keeps the cell. A detection whose Q falls outside the image ends
out-of-patch in frame N + 2 with cell 255 and age 0. A new detection of a
frame closed by a camera loss ends camera-lost at its own position and cell
(section 2.4).

With PREDICTOR cleared every detection of that frame is predicted to d, and
the records are those of release 1.1.

8. Resets
=========

Every domain has its own reset, asserted asynchronously and released
synchronously, from rst_n, the lock of its PLL and, for the capture and usb
domains, its clock monitor. Every crossing has a joint reset that is asserted
when either side enters reset and released only when both clocks run and both
sides have left reset. Both FIFO pointers restart together. Both ends of a
toggle handshake are cleared to 0 by the joint reset and the receiver starts
from 0, so a toggle raised in the first cycle after release is seen as an
edge. No port accepts a transfer while the logic behind it is in reset.

The effect of a reset of one domain alone is given in the following table.

========  =====================================================================
Domain    Effect of its reset alone
========  =====================================================================
pclk[n]   the camera is lost (section 2.4); nothing else changes
pix       registers return to their defaults, TIME_US and trigger numbering
          restart, every open frame is closed SHORT, every detector and pyramid
          builder restarts, register commands waiting in the bridge are held
          and sent again after release
core      track tables, commit state and the SDRAM controllers restart (the
          SDRAM is initialized again), pending tracks are lost without records,
          and processing resumes at the first trigger after release
usb       the bridge restarts, the packer drops and counts track records and
          headers, IMU samples and register read data are dropped, the image
          FIFOs are emptied and the packet being written is cut (section 9.6)
========  =====================================================================

A loss of lock of PLL0_UL resets pix, core and mem_ph together. A loss of lock
of PLL0_LR resets the usb domain. A stopped usb clock is detected by the usb
clock monitor and resets the usb domain.

9. Exposure Statistics and Image Stream
=======================================

9.1 Statistics
--------------

Every camera's frame_stats unit counts, in the pix domain behind the capture,
a 64-bin histogram of the pixels that the capture delivers (bin = pixel bits
9 to 4) and the number of pixels equal to 1023. The padding pixels of a short
line are counted as delivered, and pixels beyond 640 in a long line are not,
because they are never delivered. A count reaches 640 x 480 = 307,200 at
most, so it is 19 bits wide. The counts live in one DP16KD with two banks of
64 entries, and the bank of a frame is taken at its px_sof, so that frame N is
read out while frame N + 1 counts. A bin is updated by a read, an increment
and a write, and the update forwards a count that is still on its way to the
memory to the next pixel of the same bin, so a flat image counts exactly. Each
bin and bank has a valid bit in flip-flops, cleared at the bank's px_sof,
which makes the first hit of a bin start from 0 and needs no clearing pass.

The statistics packet of a frame (interface, section 4.7) is formed after its
px_eof. Its rows and event flags are those of the frame close, which the
header of the next frame also carries, except LONG_FRAME and UNTRIGGERED,
which are seen after the close (section 2.3) and reach the header alone. The
model forms every statistics
packet from the frames it delivers, so a statistics packet equals the
model's in every field except the two drop counts, which depend on the host.

9.2 Frame selection
-------------------

IMAGE_CONTROL is banked at the trigger with the tracking settings. The
selection of frame N needs N mod (K + 1), which is formed by a 32-step serial
remainder from the banked K and the trigger number, so it is settled 40 pix
cycles (0.8 us) after trigger N. The sensor starts the first row of a frame
no earlier than 1 us after its trigger, which is an assumed figure of the
sensor (the testbench's sensor starts FV 64 PCLK, 1.8 us, after the trigger).
A row that starts before the selection of its frame is settled is not sent,
and it is counted as dropped when the frame turns out to be selected.

9.3 Link budget
---------------

The bridge writes one word every three usb cycles, because the next word is
presented only once the TXE_N sampled with the previous one is known, so the
link carries 100 MHz / 3 = 33.3 Mwords/s. The following table gives the
demand of each source. A row packet is 216 words, a line is 800 PCLK at
36 MHz (22.22 us) of which 640 PCLK (17.8 us) are active, and a frame has
480 active lines of 495.

==========================================  ==================  =========
Source                                      Mwords/s            Share
==========================================  ==================  =========
tracks, 4 cameras x 192 records x 7 words   0.49                1.5%
and 4 headers x 5 words, 90 fps
statistics, 4 cameras x 68 words, 90 fps    0.02                0.1%
image, one camera at every frame,           9.33                28.0%
216 x 480 x 90
image, three cameras, during active lines   648 / 22.22 us      87.5%
                                            = 29.2
image, four cameras, during active lines    864 / 22.22 us      117%
                                            = 38.9
==========================================  ==================  =========

At the nominal 36 MHz PCLK, up to three cameras at every frame therefore fit
the link while the host reads at the link rate. The rows of three cameras
become whole near the end of the active part of a line, and the bridge needs
3 x 216 x 3 = 1,944 usb cycles (19.4 us) to send them, less than a line, so
at the first pixel of the next row at most one waiting row (216 words) is in
each image FIFO, which leaves far more than the 284 words that admission
needs, and no row is dropped. Four cameras need 117% of the link during
active lines and 112% over a frame, so rows are dropped and counted.

9.4 Image FIFO depth and host pause
-----------------------------------

Each image FIFO holds 1,024 words, the row being written and a waiting row
with 592 words to spare, which is 592 / 9.72 = 61 us at the rate of one
camera (216 words per 22.22 us). The specification assumes that the host
reads at the link rate with pauses of at most 50 us, at least 0.4 ms apart.
This is an assumed figure of the host. Under it, at the nominal 36 MHz PCLK,
no row is dropped with up to three cameras at every frame, for the following
reason. A row is admitted while at most 1,024 - 284 = 740 words are held.
With three cameras a FIFO holds at most 216 words at the first pixel of a
row, so a pause may add 524 words, 54 us at one camera's rate, before a row
is dropped. After a pause of 50 us the three FIFOs hold 3 x 486 = 1,458
words more than usual, which the link drains at its spare rate during active
lines, (33.3 - 29.2) Mwords/s, in 0.35 ms. A pause beyond the figure drops
rows, which are counted in the statistics packets of their frames.

At the 40 MHz of the PCLK constraint (section 2.1) a line takes 20.0 us, and
three cameras need 648 / 20.0 us = 32.4 Mwords/s during active lines, 97% of
the link. A pause of 50 us then adds 540 words to a FIFO, more than the
524 words of room that it has at the first pixel of a row, and the spare
0.9 Mwords/s needs 1.7 ms to drain the three FIFOs, so a host pause drops
rows, which are counted. With pauses at the assumed limit (50 us in every
450 us) the link carries 33.3 x 400 / 450 = 29.6 Mwords/s, 2.8 Mwords/s short
of the rows over the 9.6 ms of active lines, so about 40 rows per frame of
each camera are dropped.

9.5 Track tail
--------------

The bridge serves the core stream before the pix stream and the image FIFOs
at every packet boundary (interface, section 4.1), and it starts an image
packet only when the whole packet is in its FIFO. A header or track record
therefore waits at most for one image packet already on the bus, 216 x 3 =
648 usb cycles (6.5 us), and a register command for one more. The tail of
section 6.7 grows by at most 6.5 us for every value of IMAGE_CONTROL, four
cameras at every frame included, so the last record of a frame still leaves
within 2 ms of the frame's last row.

9.6 Resets
----------

The image FIFOs have a joint reset of pix and usb each, so a pix reset alone
and a usb reset alone empty them from both sides. A reset can be far shorter
than a row packet. The writer therefore cuts a packet whose crossing goes into
reset after the packet word has been written, counts it and starts again with
its next row or statistics packet, so no partial packet and no packet without
its packet word reaches the host. What the host sees after each reset is given
in the interface specification, section 5.1.
