.. ============================================================================
.. design_review.rst
.. Faults found in the plan and what covers them
.. ============================================================================

===========================
pipers-vio Design Review
===========================

1. Findings
===========

The plan was reviewed by working concrete cases through it (rates, buffer
depths, crossings, resources and pins) before the design work. Every finding
below was corrected in the plan and needs a test or run that covers it. The
column "Covered by" names that test or run, and says "open" while it does not
exist or does not yet pass.

.. list-table:: Findings of the review of the architecture
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At one step per cycle at 150 MHz a grid row took 0.85 ms against 0.89
       ms of arrival, so the 32 tail tracks of grid rows 10 and 11 ended 2.2 to
       2.4 ms after the last row.
     - blocker
     - Two step lanes per engine at 125 MHz. The tail is counted from when
       each grid row becomes ready.
     - top-level scenario worst_case_tail, full-size frames in Verilator
       against the model: frame 1 has 192 tracks per camera, each at
       LK_CAP = 10 on all three levels, with grid rows 9 to 11 full and
       every feature on the bottom row of its cell. The last track is taken
       by its engine 1.15 ms and its record leaves 1.31 ms after the last
       row, against 2 ms, and the stream is bit exact (commit 0839ccf). This
       is 0.05 ms above the 1.26 ms estimate. A track at the cap takes 10,381 core
       cycles in the full system instead of 8,277 (worst_case_tail on
       57b841b, cycle probe of the top-level testbench), because the late
       search fetches of levels 1 and 0 are not hidden by the template
       pass; the specification's budget derives the tail from that figure.
   * - 2
     - 8,000 cycles per track left out the three 17x17 template passes and
       allowed under 13 cycles of loop latency per iteration.
     - serious
     - Budget 3 x (289 + 10 x 247) = 8,277 cycles with at most 22 cycles of
       loop latency.
     - unit_lk cap case: 8,211 cycles per track at the cap against 8,277
   * - 3
     - Predicting all of frame N+1 before it starts uses stale positions,
       because frame N's tail is still running 1.2 ms after frame N ends.
     - serious
     - Prediction and reservation one grid row at a time, with the dependency
       rule of the specification, section 7.4.
     - unit_track (masks checked bit for bit against the model with frame tails overlapping the next frame); top-level scenario fast_vertical (12 to 18 px per frame, bit exact)
   * - 4
     - Gray-coded committed-row counters restarted at every buffer rotation,
       so Gray(479) to Gray(0) could be read as 511.
     - serious
     - The tracker and memory share the core clock. No restarting counter is
       crossed in Gray code.
     - crossing list in the clock and reset plan, section 5; Murphi models (protocol model document); routed crossing bounds of the image (make crossings, third place and route record)
   * - 5
     - Readiness kept per buffer strands about 25 tail tracks per camera once
       frame N+1 starts writing the buffer of frame N-1.
     - serious
     - Readiness kept per frame (specification, section 5.2).
     - Murphi message model and its per-buffer variant, which must fail;
       top-level scenario tail_template: every camera takes tracks of grid
       rows 9 to 11 of frame 1 up to 0.70 ms after frame 2 has started
       writing their template buffer, and all 768 tracks end cap-reached, bit
       exact with the model
   * - 6
     - A reset of one domain alone replayed old packer records, repeated the
       last register write, or handed over a half-filled patch buffer.
     - serious
     - Joint reset per crossing, pointers restart together.
     - periph_smoke (FIFO and toggle crossings reset alone in mid-traffic, access in the first cycle after release); top-level scenario reset_each (pix, core and usb reset alone in mid-traffic);
       top-level scenario reset_alone (capture domain of each camera alone),
       bit exact with the model over four frames, with the padded cut rows,
       the masks of the next frame sent again empty and the rejoin of every
       camera (README known issue on the capture reset alone)
   * - 7
     - A short frame left tracks waiting for rows that never commit, and a
       long frame wrote past the level-0 area.
     - serious
     - FV fall closes the frame. Waiting tracks end short-frame, surplus rows
       and pixels are dropped and flagged.
     - unit_pyramid and unit_harris (short and zero-row frames), periph_smoke (long frame, long and short lines), unit_track ci_short (short frame)
   * - 8
     - A configuration change reached the tracker while the previous frame's
       tail was queued, so those tracks differed from the model.
     - serious
     - Tracking configuration is banked per frame and travels with the
       trigger event.
     - unit_track ci_short (LK_CAP and LK_EPSILON written during a frame tail, records bit exact);
       top-level scenario config_tail (LK_CAP, LK_EPSILON and
       HARRIS_THRESHOLD written while frame-1 tracks at the cap still run, and
       HARRIS_THRESHOLD mid-frame, bit exact)
   * - 9
     - A camera that stopped mid-frame produced no further header, and its
       engine waited for rows forever.
     - serious
     - Headers come from the trigger schedule. A lost camera's tracks end
       camera-lost.
     - unit_track lost_camera and lost_at_trigger, periph_smoke (PCLK stop and rejoin in cam_capture); top-level scenario lost_camera (camera 2 stopped mid-frame and restarted, the other three bit exact, rejoin without reset)
   * - 10
     - A sensor frame of 800 x 500 PCLK filled the 90 Hz period exactly, so a
       sensor oscillator 30 ppm slow missed triggers.
     - serious
     - Sensor frame of 495 lines (11.00 ms).
     - top-level scenario clock_drift: 24 frames with two cameras 100 ppm
       fast and slow and two drifting between -100 and +100 ppm, every frame
       of 480 rows taken at its own trigger, every header and record bit
       exact
   * - 11
     - Pix clock headroom misstated, no crossing listed for the cell mask,
       bank 8 pins not kept clear of the configuration flash.
     - minor
     - Figures corrected, mask crossing added, flash pins excluded.
     - lpf_check (tools/check_lpf.py against the Trellis package database, with 13 bad variants that must fail)

2. Second Review
================

A second reading of the plan against the requirements raised the cases below.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - All three search patches were fetched around the prediction before the
       coarser level was solved, so a new corner moving 12 pixels converged at
       level 2 and then started 6 and 12 pixels off centre at levels 1 and 0,
       outside their 4-pixel margins.
     - serious
     - The level-1 and level-0 search patches are fetched when the coarser
       level finishes, centred on its result, while the finer template pass
       runs (specification, section 6.3).
     - unit_lk (late level-1 and level-0 reads, error injection), model accuracy run (runs/accuracy.rst)
   * - 13
     - A register command accepted by the usb side in its first cycle after a
       joint reset flipped its toggle before the slower pix side left reset.
       The pix side took that level as its start, saw no edge, and the port
       hung.
     - serious
     - Both toggles are cleared to 0 by the joint reset and the receiver
       starts from 0, so the early toggle is an edge.
     - periph_smoke toggle_xfer case (usb side out of reset 400 ns before pix, word in the first cycle, one delivery)
   * - 14
     - After a short frame, a template of the next frame could need rows the
       short frame never wrote, which still held frame N-2, and the track
       reported a normal status.
     - serious
     - Committed counts are kept when a frame closes. A template row beyond
       them ends the track template-lost.
     - Murphi variant without kept counts, which must fail; unit_lk
       template-lost injection; unit_track ci_short; top-level scenario
       short_frame_template: new detections of a 247-row frame, whose level-2
       templates reach past the rows kept over frame N - 2, end template-lost
       in the next frame, with that frame late (camera 0) and on time
       (camera 2), bit exact
   * - 15
     - A header that leaves at the trigger cannot carry a short, long or lost
       event that happens later in its frame, and a brief PCLK stop between
       triggers was never reported.
     - serious
     - The header leaves at the trigger. Events are latched and reported in
       the next header with the number of the frame they belong to.
     - unit_track (event flags of frame N-1 in header N, bit exact); periph_smoke (flags latched per frame in cam_capture)

3. Findings During the Design
=============================

Building the model and the protocol models raised the cases below, which
were corrected in the specification.

.. list-table:: Cases found while building the model and the protocol models
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - No window check followed the last update of a level, and an update can
       reach 128 px, so a cap-reached track could land in a grid row whose
       mask had already been sent. The masks would then depend on timing.
     - serious
     - The window check is applied after the last update of every level, and
       a final position outside the image ends the track out-of-patch
       (specification, section 6.5).
     - model accuracy run (runs/accuracy.rst), unit_lk, unit_track
   * - 17
     - A template fetch of six words from word tx >> 2 ran past the end of
       the image row for tx near the right edge.
     - minor
     - The fetch covers words (tx >> 2) to ((tx + 17) >> 2) only
       (specification, section 5.3).
     - unit_lk (edge tracks)
   * - 18
     - A frame closed at the rows committed at that moment refused a row
       still in flight, a template read that arrived before its frame's start
       entry was refused, and a very late search read had no rule.
     - serious
     - A close is applied only after every staged row has been granted, so
       no row is in flight at the close (row 22 gives the counts), empty or
       older buffers make a read wait, and a late search read is answered
       like a template read (specification, section 5.2).
     - Murphi variants message_early_template and pipeline_close_early,
       which must fail

4. Findings of the Last Review
==============================

The last review of the built design raised the cases below. Rows that are
open stand in the README's known issues.

.. list-table:: Cases of the last review
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A packet that the bridge completes with zero words after its source
       is reset cannot be told from a real one, so the host takes a register
       reply of 0 or an empty track record as data.
     - serious
     - The bridge follows such a packet with a void notice (interface,
       section 4.6) and starts no other packet before it.
     - periph_smoke host case (exactly one cut reply, followed at once by
       its notice; the previous bridge fails it); compare_negative (voided
       reply dropped, orphan notice rejected)
   * - 20
     - The memory channel's read requests from two lanes on one bank and a
       register write that meets a trigger had no stated outcome.
     - minor
     - Outcomes and free orders stated (interface, section 6).
     - config_tail (register writes at and around triggers, bit exact);
       mem_protocol and mem_smoke (lanes on one bank)
   * - 21
     - The arbiter's held-outcome read check is not the form that the
       cycle-by-cycle protocol model checks.
     - serious
     - The pipeline model steps the held outcome and its void rule as built,
       with the correspondence to the arbiter registers in the protocol model
       document, section 2.1. The void rule gave no counterexample.
     - make model: pipeline passes with liveness; pipeline_no_void_held,
       pipeline_no_void_sample and pipeline_no_void_compare, which must
       fail; mem_smoke bad_void; mem_protocol overwrite_boundary
   * - 22
     - The arbiter closes a frame with its committed rows, not with the
       close-entry counts that the specification names. A row lost in the
       pyramid FIFO was counted as committed and returned as data.
     - serious
     - The specification states the rule as built: a close is applied after
       every staged row is granted, with the committed rows, and the
       close-entry counts are not used. A row that does not follow the last
       row kept in its level is dropped with the later rows of the level
       (specification, section 5.2).
     - mem_protocol short_delivery (30 of 40 announced rows, and a frame
       with row 4 cut), with negative_wait_on_close and
       negative_no_row_order, which must fail; Murphi variants
       pipeline_close_by_entry, pipeline_no_row_order and
       pipeline_close_early, which must fail
   * - 23
     - Detection drops, pyramid overflows and late masks do not reach the
       host.
     - minor
     - Header P3 bits 7:0 carry DETECTION_DROP, PYRAMID_OVERFLOW and
       LATE_MASK, raised for the camera since its previous header
       (interface, section 4.2).
     - top-level scenarios fault_flags (each condition held at its source
       on cameras 1 to 3 in frame 2, the flag in exactly the next header of
       the forced camera and in no other header, no flag for a late mask
       that drops nothing, the stream bit exact outside the stated
       tolerances), fault_mask_drop (masks held past the next grid row,
       LATE_MASK with DETECTION_DROP) and fault_smoke (both mask cases),
       all passing on commit 66f50a1; fault_check (checker on written
       streams) and fault_negative (no force, flags never cleared, flags
       never set, LATE_MASK on an absent mask, LATE_MASK never raised,
       each caught)

5. Review of the Rejection Change
=================================

The residual-based rejection of release 1.1 was reviewed in the same way
before it was built, from the requirements, the change to the plan and the
release 1.0 specification and interface. The review found the hardware
budgets sound (R within 20 bits, A within 21, the product within 29, A = 0
only with a singular tensor) and raised the cases below.

.. list-table:: Cases of the review of the rejection change
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - With one motion per camera and frame as the truth, a correct track on
       a textured occluder moving 5 px per frame has a residual near noise
       (64 R / A about 2) yet lies 5 px from the background's motion, so it
       counts as bad and is never rejected. Counting against a separate 1.0
       run also loses the tracks that 1.1 ends.
     - blocker
     - The generator writes a layer map and one motion per object and frame,
       and a record's truth is the motion of the layer visible at its frame
       N - 1 position. Records are counted on the 1.1 run alone, over the
       outcomes converged, cap reached and rejected.
     - occlusion scene with its layer map and the rejection report of
       pv_accuracy (make -C model rejection); model self-test of a correct
       track on a textured occluder, which must count as good and be kept;
       in the RTL the LK unit test's directed cases of a flat occluder
       (rejected) and a textured occluder followed correctly (kept), and the
       occlusion scene bit exact at the top level (occlusion_short in CI,
       occlusion in the release set)
   * - 25
     - With the exposure step inside the occlusion scene about 74 tracks per
       frame are being covered, and a window with 60 of 225 samples newly
       covered has 64 R / A near 71 while it moves only about 0.38 px, so it
       counts as good and is rejected. A contrast step about mid-scale also
       leaves the mean of d near zero, unlike a real gain.
     - serious
     - The exposure step is an occluder-free copy of an accuracy scene with a
       gain of 1.03 about black, and the 1% bar is not applied to the
       occlusion scene.
     - exposure_step scene in make -C model rejection, with the good-record
       share of the step frame reported (0.59% at LK_REJECT 17)
   * - 26
     - Counting rejected records as accuracy misses penalizes correct
       rejections, because a track on which both trackers settle on the same
       wrong minimum is a hit of the 0.1 px bar.
     - serious
     - The accuracy bar is judged on the final positions that rejected
       records still carry, and rejection is judged by its own two bars.
     - make -C model rejection, which reports the accuracy figure (97.78%)
       beside the rejection figures
   * - 27
     - The bias-free form of the statistic has no mean with a single level-0
       iteration (LK_CAP = 1, or convergence in the first level-0
       iteration), so the exposure offset returns in full.
     - minor
     - The mean is then taken from the last level-1 iteration, because the
       pyramid filter keeps the mean.
     - model self-test at LK_CAP = 1 with a brightness offset; the bias-free
       form is a model option measured in the rejection run and is not built
       in the RTL

6. Review of the Prediction Change
==================================

The motion-aided prediction of new detections of release 1.2 was reviewed in
the same way before it was built, from the requirements, the change to the
plan, the specification's sections on the engine and the track manager, and
the records of fast motion and of the cycles per track. The review found the
reach of d + v (grid rows g - 2 to g + 2), the mask deadlines, the order-free
merge rule, the width of the motion sums and the engine's start from Q sound,
and raised the cases below.

.. list-table:: Cases of the review of the prediction change
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - A local mean around the detection makes every detection wait. A band
       reaching grid row g + 1 needs tracks whose level-2 patches reach row
       40g + 130, while the detection is reported at row 40g + 47, about
       2.4 ms earlier, with up to 48 detections per camera arriving in
       between on an event path that has no ready and no store.
     - serious
     - The motion is the camera's mean over the previous frame, final
       before any detection of the frame is reported, because the masks of
       a frame wait for every track of the previous frame and for its mean
       (specification, sections 7.4 and 7.7). A simulation assertion checks
       at every detection that the motion it uses is final.
     - worst_case_tail with the predictor on (every track at the cap, grid
       rows full), the assertion active and the stream bit exact, a last
       record 1.339 ms after the last row; its frame-1 tracks are all
       rejected, so the motion is zero there, and head_turn_short (CI) and
       head_turn (release set) carry a nonzero motion with the assertion
       active; the track unit test with the assertion active in every case
   * - 29
     - Two row requests in flight cannot meet 8,277 cycles per track. The 25
       rows of a level take at least 35 + 24 x 17.5 = 455 cycles alone and
       about 800 cycles when the four lanes of a channel fetch one level
       together, against the 289-cycle template pass, so a track stays at
       8,600 to 9,500 cycles.
     - serious
     - The fetch change is not made. The 2 ms tail is met at 1.34 ms, and
       the per-track budget stays a known issue with this derivation.
     - README, known issue 6
   * - 30
     - "Predictor off equals release 1.1 per source" cannot hold once timing
       moves, because the records of one camera leave in completion order,
       which shifts with any cycle moved in the manager or the fetch.
     - serious
     - With the predictor off the RTL equals the model in its release 1.1
       mode, and each camera's records sorted by frame and track id equal
       those of release 1.1. The order within a camera is not compared.
     - ci_short_predictor_off (release set), checked against the
       sorted per-camera digest of release 1.1's ci_short stream
   * - 31
     - Camera loss makes v depend on timing. A track of a frame cut by a
       loss can end camera-lost in the RTL and converged in the model,
       depending on when the loss is seen, so a detection's v and its
       camera-lost record in frame A + 1 would differ between the two.
     - serious
     - A frame closed by a loss gives a motion of 0, so no track whose
       status depends on timing enters v, and a new detection of that frame
       ends camera-lost at its own position and cell.
     - lost_camera and reset_alone with the predictor on, bit exact; track
       unit cases lost_camera, lost_rejoin and lost_motion
   * - 32
     - No recovery during a sustained turn. After a rejoin or a core reset
       at 40 px per frame every detection starts with v = 0, none converges
       beyond the 16 to 19 px reach, and v stays 0 until the motion slows.
     - minor
     - The head-turn scene loses one camera for two frames at the peak of a
       turn, and the frames it needs to recover are reported. The lasting
       limit is listed.
     - make -C model prediction (recovery five frames after the rejoin,
       New-Detection Predictor Run, section 4); README known issues

7. Review of the Statistics and Image Stream
============================================

The exposure statistics and image stream of release 1.3 were reviewed in the
same way before they were built, from the requirements, the change to the
plan, the interface, units and specification documents of release 1.2 and
the host bridge. The 19-bit counts, the 216-word row packet within the 8-bit
length field, the link shares of one and two cameras, the device fill, the
pix and usb margins, the padding of cut rows, the banking of whole frames at
the trigger and the forwarding distances of the histogram update were found
sound. The review raised the cases below.

.. list-table:: Cases of the review of the statistics and image stream
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - A row packet written as its pixels arrive holds the bus for the whole
       row. The bridge serves one source until a packet's last word, so a
       row admitted at its first pixel keeps the link for about 15.7 us of
       every 22.22 us line. With two cameras streaming one track record
       leaves per line, and the last record of worst_case_tail leaves about
       2.4 ms after the last row.
     - blocker
     - The bridge starts an image packet only when the whole packet is in
       its FIFO, from a count of complete packets crossed to usb, because a
       Gray pointer cannot advance by a whole packet at once.
     - image path unit test (a row written at pixel rate, no packet held
       behind it); worst_case_tail_image (four cameras streaming, last
       record within 2 ms)
   * - 34
     - Round-robin service lets four streaming cameras starve track records
       and register commands. A round of core, pix and four rows lasts 19.4
       to 25.9 us, so the core stream gets one record per round, the last
       record of worst_case_tail leaves 2.2 to 2.7 ms after the last row,
       and register commands wait for the vertical blanking.
     - serious
     - Fixed priority at packet boundaries: host command words while
       usb_rxf_n is low, the core stream, the pix stream, and the image
       FIFOs in turn only when both streams are empty (interface, section
       4.1). The tail is derived for every value of IMAGE_CONTROL
       (specification, section 9.5).
     - image path unit test (priority order); worst_case_tail_image;
       image_register (a read during four-camera streaming answered within
       a row time)
   * - 35
     - A statistics packet can overtake its frame's rows. With a host pause
       of 10 us across the end of row 479, a statistics packet in the pix
       stream and row 479 in the image FIFO can leave in either order, so a
       host that closes a frame on its statistics packet finds a row
       missing.
     - serious
     - The statistics packet is written into the camera's own image FIFO
       behind the frame's last row, and a row is admitted only if its 216
       words and one statistics packet fit.
     - image_pause (a pause across the end of a frame with two cameras
       streaming, rows and statistics in order per camera); image path unit
       test (admission at 284 and 283 free words)
   * - 36
     - A usb reset shorter than the rest of a row leaves a packet without
       its packet word. A 2 us reset 5 us into a row clears both pointers,
       and the writer then puts the remaining 130 words into the empty
       FIFO, so the bridge takes a pixel word as a packet word. The reset
       scenarios of release 1.2 last 20 and 30 us, longer than any row, and
       would pass on such a writer.
     - serious
     - A writer that sees its crossing go into reset after a packet's first
       word cuts that packet, counts it and starts again at its next row or
       statistics packet (interface, section 5).
     - image_resets (usb resets of about 2 us inside a row packet and
       0.5 us inside a statistics packet, every packet word's sync field
       and length checked); image path unit test (cut rule)
   * - 37
     - The link budget understates three cameras and does not size the FIFO
       against a host pause. Three cameras need 648 words per line, 87.5%
       of the link, and a FIFO of one DP16KD holds the row being written and
       a waiting row with only 80 words, about 8 us of host pause, to spare.
     - minor
     - Up to three cameras at every frame drop no row. Each image FIFO is
       two DP16KD (1,024 words, 61 us of pause at one camera's rate), and
       the specification states the host pause as an assumed figure
       (sections 9.3 and 9.4).
     - image_three (three cameras at every frame, no row dropped);
       image_pause (pauses within and beyond the figure)

8. Faults in the usb Reset and the Lock Status
==============================================

Two faults were found in the reset paths of the release 1.3 RTL, against
interface sections 3 and 4.1 and the clock and reset plan. Both fixes change
the laid-out image, which was placed and routed again.

.. list-table:: Faults in the usb reset and the lock status
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - A reset of the usb domain alone restarts the bridge but not the
       FT601. A packet on the bus is left short at the host, which then
       frames the next packets wrongly, and a write whose command word was
       read before the reset has its data word taken as a command word
       after it (a read of ID that no host asked for, or a write of any
       register).
     - serious
     - Every usb reset also resets the FT601 for 10.24 us, and the usb
       domain stays in reset until that reset is over, so both ends
       restart their framing and the words left in the FT601 are lost
       with it (interface, sections 3 and 5.1).
     - usb_write_cut (usb clock stopped between a write's command word and
       a data word that is a valid command word); image_usb_cut (usb
       resets inside a statistics packet and a row on the bus)
   * - 39
     - led[0] registers the raw lock outputs of both PLLs in clk_pix
       without a synchronizer, a crossing that the crossing list and the
       flow's crossing check did not find.
     - minor
     - led[0] is driven from the two sync_bit chains that give STATUS bits
       4 and 5, and the crossing check fails on any register fed by a lock
       output other than the first stage of a sync_bit.
     - make crossings on the design seed; the crossing check's own test
       (a lock bit registered outside a sync_bit is rejected)

9. Fault in the Capture of a Complete Row
=========================================

One fault was found in the capture of the release 1.3 RTL, against
specification sections 2.3 and 2.4 and interface section 4.2. The fix
changes the laid-out image, which was placed and routed again.

.. list-table:: Fault in the capture of a complete row
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A trigger or a loss closes a frame while its current row already
       holds 640 pixels and LV is still high (the tail of a long line).
       The capture pads the row from column 640, the column count wraps,
       and 1,024 padding pixels leave: the row is sent twice, the
       histogram counts 1,024 pixels too many, the detector sees an extra
       row and the next trigger is taken about 20.5 us late.
     - serious
     - A close that finds 640 pixels in the row ends the row as at the end
       of a line, with SHORT_LINE and no padding.
     - capture_cut (a trigger and a capture-domain reset each closing a
       frame at about the 670th pixel of a long line)

