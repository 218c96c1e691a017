.. ============================================================================
.. coverage.rst
.. Line coverage of the RTL in the release run
.. ============================================================================

==================================
Line Coverage of the Release Run
==================================

1. Run
======

The coverage line of the release set ran
``BUILD=build/verif/coverage tb/top/coverage.sh ci_short reset_each
lost_camera fast_vertical worst_case_tail`` inside ``make release``, on a
clean checkout of commit ed129e2. The bench was built by Verilator 5.046
with --coverage-line, and every scenario started from random initial values
with seed 1. The scenarios ran one after another, each compared bit for bit
with the model, and verilator_coverage merged and annotated their data.
tb/top/coverage_report.py then counted the lines of every file of
flow/rtl.f. The RTL of ed129e2 is unchanged up to the current head, so the
line numbers below hold for it. The scenarios are given in the following
table, with the wall times printed by coverage.sh.

================  =========  =========  ======  ==============================
Scenario          Simulated  Wall time  Result  Stream
================  =========  =========  ======  ==============================
ci_short          48.05 ms   792 s      pass    0 mismatches, bench build 75 s
reset_each        75.28 ms   1,062 s    pass    0 mismatches to the core reset
lost_camera       84.05 ms   1,189 s    pass    0 mismatches
fast_vertical     70.27 ms   821 s      pass    0 mismatches
worst_case_tail   36.94 ms   410 s      pass    0 mismatches, tail 1.339 ms
================  =========  =========  ======  ==============================

The five runs took 4,274 s together, against the line's time-out of 7,200 s.

2. Result
=========

A line counts as covered when it was executed at least once in any instance
of its module. A covered line on which a branch point was never taken is
counted as partial as well. Continuous assignments and declarations carry
no point, so rtl/mem/mem_channel.v and rtl/top/clock_reset.v have no
coverable line. The results per unit folder are given in the following
table.

=========  =========  =======  =======  =======
Unit       Coverable  Covered  Percent  Partial
=========  =========  =======  =======  =======
cam        341        323      94.7     9
common     107        107      100.0    0
harris     423        415      98.1     0
host       243        203      83.5     10
imu        128        128      100.0    2
lk         929        919      98.9     11
mem        735        734      99.9     2
pyramid    179        176      98.3     1
top        49         49       100.0    0
track      839        824      98.2     11
Total      3,973      3,878    97.61    46
=========  =========  =======  =======  =======

The limit of 90% is met, and the report ends as follows.

::

   coverage_report: 96.45% of the lines have every point on them covered
   coverage_report: line coverage 97.61%, limit 90%

verilator_coverage printed its own total of 86.00% (4,604 of 5,312 points).
That figure counts branch points and the bench models as well, and is not
the line figure of the RTL. The run is compared with the earlier one on the
RTL of cf963f8, over the same five scenarios, in the following table.

===========================  ============  ============
Item                         cf963f8       ed129e2
===========================  ============  ============
Coverable lines              3,702         3,973
Covered lines                3,605         3,878
Line coverage                97.38%        97.61%
Every point covered          96.11%        96.45%
Uncovered and partial lines  97 and 47     95 and 46
===========================  ============  ============

3. Uncovered Lines
==================

Of the 141 lines listed in uncovered.txt, 95 were never executed and 46
are partial. Each reason below was read from the RTL of ed129e2. A
scenario is named where its case file shows that it produces the
condition. Such a scenario is only expected to reach the lines, because it
was not run with coverage. No unit bench was run with coverage, so none is
claimed to cover a line. The uncovered lines are grouped in the following
table.

==========================  ===========================================  ==============
Lines                       Reason                                       Expected from
==========================  ===========================================  ==============
cam_capture.v 363-369, 371  end of padding a short line at row 480,      reset_alone
                            after FV fell, or for a row cut by a loss    (371 only)
cam_capture.v 432-433       trigger while a frame is still active        none known
cam_capture.v 494-498       frame closed in the middle of a row          reset_alone
cam_capture.v 541-543       FV falling in the cycle of a line end        none known
                            before row 480
harris_cells.v 213-219      frame start while a grid row is still        none known
                            accumulating (no close before it)
harris_cells.v 347          default arm of rep_state (5 of 8 codes)      unreachable
host_bridge.v 207-208       data word of a write without every byte      none known
                            enable
host_bridge.v 213-214       malformed command word counted               registers
host_bridge.v 217-218, 236  command error count sent to the registers    registers
host_bridge.v 337-344       packet padded after a core or pix reset in   none known
                            the middle of it
host_bridge.v 350-355       void notice after a padded packet            none known
host_bridge.v 412           default arm of mode (6 of 8 codes)           unreachable
reg_bus.v 132-133, 136-138  reads of VERSION, CONTROL, TRIG_WIDTH,       registers
                            EXPOSURE_OFFSET, TIME_US
reg_bus.v 142, 144-148      reads of LK_MIN_TRACE, CMD_ERRORS,           registers
                            CAM0_FRAMES to CAM3_FRAMES
reg_bus.v 202, 204-205      writes of CONTROL, TRIG_WIDTH,               registers,
                            EXPOSURE_OFFSET                              imu_time (202)
reg_bus.v 210-212           writes of LK_MIN_TRACE and IMU_CONFIG, and   registers
                            a write to an unmapped or read-only address
reg_bus.v 218               CMD_ERRORS update from the bridge count      registers
lk_engine.v 376             both lanes offer a result in one cycle       none known
lk_lane.v 304               default arm of pf_state (7 of 16 codes)      unreachable
lk_lane.v 458               prefetch and refine port write the bank in   none known
                            one cycle
lk_lane.v 1001              search fetch failed while the setup runs     none known
lk_lane.v 1006, 1035        iteration cap of 0, which LK_CAP never       unreachable
                            holds because a written 0 is stored as 1
lk_lane.v 1071              default arm of state (12 of 16 codes)        unreachable
lk_setup.v 193              default arm of state (14 of 16 codes)        unreachable
lk_setup.v 242-243          left shift that normalizes a small           none known
                            determinant
mem_arbiter.v 722           default arm for level 3, which holds no      none known
                            rows
pyramid_builder.v 399       event queue of eight entries full            none known
pyramid_builder.v 446, 483  default arms of seq_state (3 of 4 codes)     unreachable
track_manager.v 1159-1162   result inserted outside the two-frame        none known
                            window, or late into a dispatched cell
track_manager.v 1198-1200   deferred record with the defer queue full    none known
track_manager.v 1295        default arm of state (53 of 64 codes)        unreachable
track_manager.v 1498        entry of a late insertion, deferred as       none known
                            merged
track_manager.v 1518        deferred record counted as a drop            none known
track_packer.v 125, 127     drop counters held at 65,535 and 255         unreachable
                                                                         in the set
track_packer.v 177-178      FIFO full in mid-item, which it reports      none known
                            only while its write side is in reset
track_packer.v 194          header dropped                               none known
==========================  ===========================================  ==============

Every named state of the cases marked unreachable has its own arm, and
each of those state registers is reset, so a default arm is entered only
from an unnamed code. The registers scenario writes and reads back every
register, writes to read-only and unmapped addresses, and sends the
malformed word 0x99000000 before it reads CMD_ERRORS. reset_alone holds
each capture reset in mid-row, and its cut row is padded and flagged
SHORT_LINE (README, known issue on the capture reset alone), which is the
path of cam_capture.v 494 to 498 and then 371. The camera of lost_camera
stops in the line blanking, so its frame closes without a cut row. The
core and pix resets of reset_each land outside a packet at the bridge, and
its usb resets dropped one record at the item check and none in mid-item.

Of the 46 partial lines, 21 are the conditions and second lines of the
blocks above and share their reasons (cam_capture.v 370, 431, 493, 540,
host_bridge.v 216, 235, 336, 349, reg_bus.v 217, lk_engine.v 375,
lk_lane.v 457, 1005, lk_setup.v 241, pyramid_builder.v 398,
track_manager.v 1195, 1497, 1517 and track_packer.v 126, 128, 176, 193).
The others are given in the following table, with the direction that was
never taken.

==========================  ==============================================  ============
Lines                       Direction not taken                             Expected
==========================  ==============================================  ============
cam_capture.v 416, 422      second loss before the rejoin, loss while the   none known
                            capture is closed
event_buffer.v 38-40        flush, taken by the event multiplexer's         none known
                            buffers but never by the close-merge queues
                            or the host word buffer
host_bridge.v 228, 232      host word without every byte enable             none known
reg_bus.v 203, 207-208      clamps of TRIG_PERIOD below 1,000 and of        none known
                            LK_CAP at 0 or above 10
imu_port.v 81               clamp of the burst length                       none known
imu_port.v 114              interrupt while a burst runs                    imu_time
lk_lane.v 282, 298          segment request not taken at once, wait ending  none known
                            with neither done nor error
lk_lane.v 988, 1061         template pass delayed, result held behind the   none known
                            previous one
lk_solve.v 175-176, 293     saturation of the right-hand side in one        none known
                            direction, correction of t = 65,535
mem_arbiter.v 816           ERR_LOST on channel A (cameras 0 and 1)         reset_alone
sdram_ctrl.v 583            access of zero words taken as one               none known
track_manager.v 653         clamp of the predicted x position               none known
track_manager.v 669         track age held at 255 frames                    unreachable
                                                                            in the set
track_manager.v 973         mask taken that is not the current one          none known
track_manager.v 1527        deferred record whose frame time has left the   none known
                            history
==========================  ==============================================  ============

4. Not Covered or Run
=====================

Only these five scenarios were run with coverage. clock_drift, full_rate,
tail_template, short_frame_template, config_tail, reset_alone, imu_time,
registers, fault_flags, fault_mask_drop and fault_negative are other lines
of the release set and run without it, so the lines that they are expected
to reach are counted as uncovered here. four_state runs in Icarus and
gate_smoke on the synthesized netlist, and neither gives line coverage. The
ifdef SYNTHESIS branches of lk_mult, usb_io and sdram_io are not compiled
into the RTL bench and are not counted, while the ifndef SYNTHESIS checks
of sdram_ctrl, mem_arbiter and track_manager are compiled and counted. Only
seed 1 of the random initial values was run, and no unit bench was run with
coverage.

5. Coverage With the Statistics and Image Stream
================================================

The coverage line was run again on the RTL of commit 928a509, which holds
the statistics and image path, the bridge with six sources and the retimed
track manager, in a worktree and not from a clean checkout, with
``BUILD=build/verif/coverage JOBS=7 tb/top/coverage.sh ci_short reset_each
lost_camera fast_vertical worst_case_tail image_short image_resets``. Every
scenario passed and was compared bit for bit with the model, statistics
included (wall times 392 to 923 s, seven in parallel). An earlier run of the
same line on main was discarded, because two of its scenarios were built
before a bridge change and the annotation read the changed sources.

The figures of the new and changed files are given in the following table.

==========================  =======  =====  =======  =======
File                        Covered  Lines  Percent  Partial
==========================  =======  =====  =======  =======
rtl/image/frame_stats.v     104      127    81.9%    2
rtl/image/image_writer.v    134      134    100.0%   5
rtl/image/image_fifo.v      26       26     100.0%   0
rtl/host/host_bridge.v      142      164    86.6%    6
rtl/host/reg_bus.v          72       92     78.3%    4
total                       4,526    4,646  97.42%   54
==========================  =======  =====  =======  =======

The 23 uncovered lines of frame_stats are the readout queue, which holds a
frame that closes while the counts of the frame before are still being read.
That happens only when a frame with rows is followed within 64 cycles by a
frame without rows, which no top-level scenario does, and the frame_stats
unit test (case lost_at_trigger) drives it. The uncovered lines of
host_bridge are the counting of malformed command words, which the
registers scenario and no coverage scenario sends. Those of reg_bus are
register reads and writes that only the registers scenario makes.

6. Coverage With the FT601 Reset
================================

The coverage line was run again on the RTL of commit 2c89433, which adds
usb_restart and drives led[0] from the synchronized lock bits, in a worktree
and not from a clean checkout, with ``BUILD=build/verif/coverage
tb/top/coverage.sh ci_short reset_each lost_camera fast_vertical
worst_case_tail image_short image_resets usb_write_cut``, one scenario at a
time. Every scenario passed and was compared with the model (wall times 359
to 1,038 s). The figures of the changed files are given in the following
table.

==========================  =======  =====  =======  =======
File                        Covered  Lines  Percent  Partial
==========================  =======  =====  =======  =======
rtl/top/usb_restart.v       38       38     100.0%   0
rtl/host/host_bridge.v      137      159    86.2%    6
rtl/host/reg_bus.v          74       92     80.4%    4
total                       4,561    4,679  97.48%   54
==========================  =======  =====  =======  =======

Every line of usb_restart is reached, the return from an open bus to a new
FT601 reset included, through the usb resets of reset_each, image_resets and
usb_write_cut. The uncovered lines of host_bridge and reg_bus are those of
section 5.

7. Coverage With the Capture Fix
================================

The coverage line was run again on the RTL of commit 56e02cd, whose capture
ends a row of 640 pixels at the close of its frame instead of padding it,
from the main checkout with capture_cut added to the list and three
scenarios at a time (``JOBS=3``). Every scenario passed and was compared
with the model (wall times 318 to 881 s). The figures are given in the
following table.

==========================  =======  =====  =======  =======
File                        Covered  Lines  Percent  Partial
==========================  =======  =====  =======  =======
rtl/cam/cam_capture.v       228      238    95.8%    3
total                       4,567    4,683  97.52%   53
==========================  =======  =====  =======  =======

The new branch that ends a complete row at a close is reached by the
trigger and the capture reset of capture_cut. The uncovered lines of
cam_capture are the end of the padding of a short line in row 479 or after
FV has fallen with LV, and a line end of a full-length line with FV falling
in the same sample before row 480, which no scenario places.
