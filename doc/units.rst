.. ============================================================================
.. units.rst
.. Unit boundaries and internal buses
.. ============================================================================

==============================
pipers-vio Unit Interfaces
==============================

1. Conventions
==============

Every unit has one reset per clock, active low, named rst_<domain>_n. A
valid/ready pair transfers on a rising edge with both high. Positions are
signed Q11.8 in 20 bits (specification, section 6.1). Frame numbers inside the
design are the low 16 bits of the trigger number.

2. Pixel Stream (pix domain, per camera)
========================================

cam_capture delivers whole rows of 640 pixels and frame markers to the
harris_detector and the pyramid_builder of its camera.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
px_valid           1      pixel present this cycle
px_data            10     pixel value
px_col             10     column 0 .. 639
px_row             9      row 0 .. 479
px_frame           16     frame number, stable from px_sof to px_eof
px_sof             1      frame opened (one cycle, before its first pixel)
px_eof             1      frame closed (one cycle, after its last pixel)
px_rows            10     rows delivered, valid with px_eof (0 .. 480)
px_flags           8      event flags of the frame, valid with px_eof
=================  =====  ===================================================

px_sof and px_eof occur for every frame number, also for frames with no rows.
A pixel is never presented in the cycle of px_sof or px_eof. Pixels arrive at
most one per cycle and at least two cycles apart on average, at 36 MHz into
50 MHz, so no unit may stall the stream.

3. Mask Query (pix domain, per camera)
======================================

The harris_detector asks the pix side of mask_xfer for the mask of one grid
row of one frame.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
mask_query_frame   16     frame asked for (detector output)
mask_query_row     4      grid row asked for (detector output)
mask_query_ready   1      the row is present (mask_xfer output)
mask_query_bits    16     reserved cells, bit k for grid column k
=================  =====  ===================================================

mask_query_ready and mask_query_bits answer the query held in the previous
cycle.

The core side of mask_xfer takes one reserved-cell row at a time from the
track manager on a valid/ready pair (mx_valid, mx_ready) with the frame, the
grid row and the 16 mask bits. mx_ready is a register of the crossing and
stays low for the two cycles after a transfer, so the track manager passes
the transfer through two registers before it acts on it and drops mx_valid
two cycles late, because the crossing lies near its camera, far from the
track manager. A row sent again for a frame and grid row already present
replaces the first (specification, section 7.4).

4. Detections (pix domain, per camera)
======================================

harris_detector reports the winners of a grid row and then a marker. The
consumer (the pix-to-core event FIFO) has room for 17 entries per grid row per
camera at any time, so det_valid has no ready.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
det_valid          1      entry present
det_marker         1      1: grid row done marker, 0: detection
det_frame          16     frame number
det_cell           8      cell index; for a marker, 16 * grid row
det_x              10     column of the corner
det_y              9      row of the corner
det_strength       16     min(65535, R >> 16)
=================  =====  ===================================================

5. Pyramid Words (pix to core, per camera)
==========================================

pyramid_builder writes 36-bit entries into its camera's asynchronous FIFO. The
core side is read by mem_arbiter.

=======  =====================================================================
Tag      Entry (bits 33 .. 0)
=======  =====================================================================
00       data word, 4 pixels (specification, section 5.1)
01       row start: [10:9] level, [8:0] row; data words of the row follow
10       frame start: [15:0] frame number
11       frame close: [8:0] level-0 rows, [16:9] level-1 rows, [23:17] level-2
         rows, [31:24] event flags (px_flags)
=======  =====================================================================

The tag is in bits 35 and 34. A frame start is followed by the rows of the
frame in the order they are produced and then the frame close.

6. Track Dispatch and Result (core domain, per engine)
======================================================

track_manager hands tracks to lk_engine and takes results back.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
trk_valid/ready    1      handshake
trk_frame          16     frame searched (templates come from trk_frame - 1)
trk_cell           8      cell of the track in this frame
trk_prev_x/y       20     P, template centre, level 0, Q11.8
trk_pred_x/y       20     Q, prediction, level 0, Q11.8
trk_cap            4      LK_CAP of the frame
trk_epsilon        8      LK_EPSILON of the frame
trk_min_trace      32     LK_MIN_TRACE of the frame
trk_reject         8      LK_REJECT of the frame
res_valid/ready    1      handshake
res_frame          16     as dispatched
res_cell           8      as dispatched
res_status         4      specification, section 7.2
res_x/res_y        20     final or last position, level 0, Q11.8
res_residual       16     residual (section 6.5), 0 when not reached
res_iterations     4      iterations run at level 0
=================  =====  ===================================================

A track that ends before its first level-2 iteration reports Q exactly, and
a track that ends later reports its last estimate shifted to level 0
(specification, section 6.6).

7. Patch Reads (core domain, per lane and per queue)
====================================================

Every lane has two read ports into mem_arbiter: port pf for prefetch
(templates and the level-2 search patch of the next track) and port rf for the
late level-1 and level-0 search patches of the current track. A request that
waits on one port never holds the other.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
rq_valid/ready     1      handshake
rq_template        1      1: template read of rq_frame - 1, 0: search read
rq_frame           16     frame of the track
rq_level           2      level
rq_row             9      image row of the level
rq_word            8      first word of the row
rq_count           3      words, 1 .. 7
rs_valid           1      response beat
rs_data            32     word
rs_last            1      last beat of the response
rs_error           2      0 ok, 1 short-frame, 2 template-lost, 3 camera-lost
=================  =====  ===================================================

Every request gets one response, in request order per port: rq_count data
beats, or a single beat with rs_error set and rs_last high. A port accepts a
new request only after the response of the previous one has finished.

The top level puts one register stage on each of these buses and on the
dispatch and result buses of section 6, because they cross the device. A
request, dispatch or result stage takes a word only while it is empty, so it
passes at most one word every two cycles, and a response stage is a plain
register. A patch row therefore takes two cycles more, and a track one cycle
more each way. No unit relies on the same-cycle behaviour of these buses: a
presented request or track is held until taken, and rs_valid has no
back-pressure.

8. Frame Events (pix to core)
=============================

One asynchronous FIFO carries trigger snapshots, detections, grid-row-done
markers and camera lost and rejoin events from the pix domain to the core
domain. Its entry format is internal to the pix-side event multiplexer and the
track manager.

8.1 Event entries
-----------------

The event FIFO is 72 bits wide. Bits 71 to 68 hold the kind and bits 67 and
66 the camera where one applies. A trigger writes three entries in a row,
kinds 1, 2 and 3.

====  ===========  ============================================================
Kind  Name         Payload
====  ===========  ============================================================
1     TRIG         [63:32] trigger number, [31:0] exposure timestamp
2     TRIG_CFG     [63:32] LK_MIN_TRACE, [31:28] LK_CAP, [27:20] LK_EPSILON,
                   [19:12] LK_REJECT, [4] PREDICTOR, [3:0] LOST_NOW per
                   camera
3     TRIG_EVENTS  [63:48] event frame (trigger number - 1, low 16 bits),
                   [31:0] event flags of that frame, camera n in [8n+7:8n]
4     DETECTION    [65:50] frame, [49:42] cell, [41:32] x, [31:23] y,
                   [15:0] strength
5     ROW_DONE     [65:50] frame, [3:0] grid row
6     CAM_LOST     [65:50] frame open when the camera was lost
7     CAM_REJOIN   [65:50] first frame of the camera after it rejoined
====  ===========  ============================================================

9. Host Streams
===============

The core stream (track_packer to host_bridge) and the pix stream (IMU samples
and register read data to host_bridge) are asynchronous FIFOs of 36-bit
entries. Bits 31 to 0 hold a packet word and bit 32 marks the last word of a
packet. A writer puts a packet into a FIFO only when the whole packet fits.
Register commands cross from usb to pix as a 50-bit word held stable under a
toggle handshake and acknowledged by a toggle back: a 2-bit kind (1 write,
2 read, 3 add one to CMD_ERRORS), the 16-bit address and the 32-bit data.
Malformed words are counted on the usb side and sent as kind 3 in arrival
order.

The bridge reads the head word of a source (core stream, pix stream or image
FIFO) into its output register and asserts that source's rd_en from a
flip-flop in the next cycle. It takes its next word three usb cycles later at
the earliest, when every source's flags and head already show the read. The
next packet's source is picked from the flags of the cycle before its first
word is taken, so a source that has just become ready waits one cycle more.

10. Frame Progress (core domain, per channel)
=============================================

mem_channel reports the frames it processes to track_manager.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
close_valid        1      a frame close entry has been processed
close_camera       2      camera (0 .. 3)
close_frame        16     frame closed
close_flags        8      event flags of the close entry
start_frame        32     last frame started, camera k in [16k+15:16k]
start_valid        2      camera k has started a frame since reset
=================  =====  ===================================================

11. Statistics and Image Path (pix to usb, per camera)
======================================================

Each camera has a frame_stats unit and an image_writer on its pixel stream
(section 2), and an image_fifo that carries the writer's packets to the
bridge. image_select in the timebase gives the selection of every frame.

11.1 Frame selection (pix, shared)
----------------------------------

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
select_settled     1      the selection of select_frame is known
select_frame       16     frame of the selection, low 16 bits
select_mask        4      bit c: frame select_frame of camera c is sent
=================  =====  ===================================================

At trigger N, select_settled falls, and at most 40 pix cycles later it rises
with select_frame = N and stays high until the next trigger. The remainder
N mod (K + 1) is formed serially from the banked K and the 32-bit trigger
number.

11.2 Statistics readout (frame_stats to image_writer)
-----------------------------------------------------

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
st_valid           1      one cycle, the frame has closed and its summary is
                          valid
st_frame           16     frame number, low 16 bits
st_rows            10     rows delivered
st_flags           8      event flags of the frame (px_flags)
st_full            19     pixels equal to 1023
count_valid        1      one count present
count_data         19     count of the next bin, bins 0 to 63 in order
count_last         1      bin 63
=================  =====  ===================================================

The summary follows px_eof within two cycles. The 64 counts follow st_valid
at most one per cycle, in cycles in which no pixel needs the read port of the
count memory, and in frame order. The last count of a frame leaves within 64
cycles plus the number of pixels delivered meanwhile, counted from st_valid
or, when the counts of the frame before are still leaving, from the last of
them. That happens when a frame with rows is followed within 64 cycles by a
frame without rows, as at a camera loss next to a trigger. There is no
back-pressure. The count
memory has two banks of 64 entries, one counting while the other is read, and
the bank of a frame is taken at its px_sof.

11.3 Image FIFO (image_writer to image_fifo to host_bridge)
-----------------------------------------------------------

The write side takes the packet words of section 4.7 and 4.8 of the interface
in 36-bit entries, bit 32 marking the last word of a packet, as the host
streams do (section 9).

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
wr_en              1      write one entry (pix)
wr_data            36     entry
wr_level           11     entries held, as seen by the write side
wr_up              1      the write side is out of reset
rd_en              1      read one entry (usb)
rd_data            36     head entry, first word fall-through
rd_empty           1      no entry
rd_whole           1      at least one whole packet is held
rd_up              1      the read side is out of reset
=================  =====  ===================================================

The write side counts the packets whose last word it has written, and the
count crosses to usb in Gray code. The read side counts the last words read,
and rd_whole is high while the two counts differ. A packet is counted in the
cycle after its last word is written, so rd_whole never rises before the
packet's words are visible to the read side. Both counts restart with the
joint reset of the FIFO.
