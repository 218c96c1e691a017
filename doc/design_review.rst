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
     - open
   * - 2
     - 8,000 cycles per track left out the three 17x17 template passes and
       allowed under 13 cycles of loop latency per iteration.
     - serious
     - Budget 3 x (289 + 10 x 247) = 8,277 cycles with at most 22 cycles of
       loop latency.
     - open
   * - 3
     - Predicting all of frame N+1 before it starts uses stale positions,
       because frame N's tail is still running 1.2 ms after frame N ends.
     - serious
     - Prediction and reservation one grid row at a time, with the dependency
       rule of the specification, section 7.4.
     - open
   * - 4
     - Gray-coded committed-row counters restarted at every buffer rotation,
       so Gray(479) to Gray(0) could be read as 511.
     - serious
     - The tracker and memory share the core clock. No restarting counter is
       crossed in Gray code.
     - open
   * - 5
     - Readiness kept per buffer strands about 25 tail tracks per camera once
       frame N+1 starts writing the buffer of frame N-1.
     - serious
     - Readiness kept per frame (specification, section 5.2).
     - open
   * - 6
     - A reset of one domain alone replayed old packer records, repeated the
       last register write, or handed over a half-filled patch buffer.
     - serious
     - Joint reset per crossing, pointers restart together.
     - open
   * - 7
     - A short frame left tracks waiting for rows that never commit, and a
       long frame wrote past the level-0 area.
     - serious
     - FV fall closes the frame. Waiting tracks end short-frame, surplus rows
       and pixels are dropped and flagged.
     - open
   * - 8
     - A configuration change reached the tracker while the previous frame's
       tail was queued, so those tracks differed from the model.
     - serious
     - Tracking configuration is banked per frame and travels with the
       trigger event.
     - open
   * - 9
     - A camera that stopped mid-frame produced no further header, and its
       engine waited for rows forever.
     - serious
     - Headers come from the trigger schedule. A lost camera's tracks end
       camera-lost.
     - open
   * - 10
     - A sensor frame of 800 x 500 PCLK filled the 90 Hz period exactly, so a
       sensor oscillator 30 ppm slow missed triggers.
     - serious
     - Sensor frame of 495 lines (11.00 ms).
     - open
   * - 11
     - Pix clock headroom misstated, no crossing listed for the cell mask,
       bank 8 pins not kept clear of the configuration flash.
     - minor
     - Figures corrected, mask crossing added, flash pins excluded.
     - open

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
     - open
   * - 13
     - A register command accepted by the usb side in its first cycle after a
       joint reset flipped its toggle before the slower pix side left reset.
       The pix side took that level as its start, saw no edge, and the port
       hung.
     - serious
     - Both toggles are cleared to 0 by the joint reset and the receiver
       starts from 0, so the early toggle is an edge.
     - open
   * - 14
     - After a short frame, a template of the next frame could need rows the
       short frame never wrote, which still held frame N-2, and the track
       reported a normal status.
     - serious
     - Committed counts are kept when a frame closes. A template row beyond
       them ends the track template-lost.
     - open
   * - 15
     - A header that leaves at the trigger cannot carry a short, long or lost
       event that happens later in its frame, and a brief PCLK stop between
       triggers was never reported.
     - serious
     - The header leaves at the trigger. Events are latched and reported in
       the next header with the number of the frame they belong to.
     - open
