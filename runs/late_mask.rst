.. ============================================================================
.. late_mask.rst
.. LATE_MASK rule change and its runs
.. ============================================================================

==============================
Late Mask Flag Runs
==============================

1. Cause and Fix
================

The detector raised LATE_MASK whenever the settled query of a finished grid
row found its mask absent. In fault_flags the mask of grid row 0 of camera 1
came about 0.45 ms late, inside grid row 1, so the header of frame 3 carried
LATE_MASK although every record of the camera matched the model.

The pulse now comes from the candidate-set bookkeeping of harris_cells. A
grid row that ends, or that the close counts as complete, while no set
accumulates is a dropped grid row that its frame has completed, and only
that raises LATE_MASK. A mask that comes before the next grid row is
complete frees its set in time and raises nothing. The rule is stated in
interface section 4.2 and specification section 3.3.

2. Unit Test
============

``tb/unit/harris/run.sh`` was run with the case file of e794952 on the old
and on the new harris_cells, random initial values with seed 20261. The
pulse check of each stream is listed in the following table.

==========================  ==============  ==============  ==============
Stream                      Expected        Old rule        e794952
==========================  ==============  ==============  ==============
camera 0, seed 22           0 pulses        3, fail         0, pass
camera 1, seed 25           1               1, pass         1, pass
camera 1, seed 26           1               2, fail         1, pass
camera 3, seed 27           1               2, fail         1, pass
camera 0, seed 28           1               1, pass         1, pass
whole run                   --              42 passed,      45 passed,
                                            3 failed        0 failed
==========================  ==============  ==============  ==============

Stream 22 holds masks back within their grid rows. Stream 26 has the mask
of grid row 2 40 rows late, which drops nothing, and then 41 rows late,
which drops grid row 4. Stream 27 drops grid row 6 in a 287-row frame,
which completes it at the close, and in a 286-row frame, which does not.
Stream 28 drops grid row 0 at a frame start. The 286-row frame run alone
gave no late mask pulse and 87 dropped-candidate pulses, so DETECTION_DROP
is still raised for candidates of a grid row that the frame leaves
incomplete (known issue 18). A copy that pulses at the drop
instead of the completion failed stream 27 with 2 pulses, and a copy that
never pulses failed all four streams that expect one. On the same RTL the
Harris smoke test (run, negative and four-state check) and the lint of the
whole image passed.

3. Top-Level Scenarios
======================

The scenarios were run with ``tb/top/run.sh NAME`` in Verilator 5.046 on
commit 66f50a1, random initial values with seed 1. Two cores were shared by
up to three simulations, so the wall times are longer than with one
simulation per core. The results are listed in the following table.

================  =========  =========  ======  ====================================
Scenario          Simulated  Wall time  Result  Main figure
================  =========  =========  ======  ====================================
fault_smoke       23.33 ms   273 s      pass    camera 0 0x05 in header 1, 16 new
                                                records missing; camera 1 no flag
fault_flags       48.05 ms   911 s      pass    camera 1 no flag and bit exact;
                                                0x01 and 0x02 on cameras 2 and 3
fault_mask_drop   48.05 ms   1,246 s    pass    camera 0 0x05 in header 3, 3 new
                                                records missing
ci_short          48.05 ms   901 s      pass    0 mismatches, 3,222 records
reset_each        75.28 ms   1,933 s    pass    0 mismatches, frames 0 to 2
================  =========  =========  ======  ====================================

In reset_each the headers after the core reset are not compared with the
model. Header 4 of every camera and the first header after the pix reset
carried 0x05, and the records of frame 4 lack grid row 0 on every camera.

``tb/top/fault_selftest.py`` passed its 23 written cases, and
``tb/top/fault_negative.sh`` ran fault_smoke on five bad inputs, each of
which failed with its mismatch, as listed in the following table.

======================  ===========================================================
Bad input               First mismatch
======================  ===========================================================
forces nothing          header cam=0 frame=1: fault flags 0x00, expected 0x05
flags never cleared     header cam=0 frame=2: fault flags 0x05, expected 0x00
flags never set         header cam=0 frame=1: fault flags 0x00, expected 0x05
flag on absent mask     header cam=1 frame=1: fault flags 0x04, expected 0x00
LATE_MASK never raised  header cam=0 frame=1: fault flags 0x01, expected 0x05
======================  ===========================================================

4. Not Run
==========

The change was not synthesized or placed, and it removes one register per
camera. lost_camera, reset_alone, four_state, gate_smoke, coverage and the
planted faults were not run, and only seed 1 of the initial values was run
at the top level.
