.. ============================================================================
.. protocol_model.rst
.. Model check of the pyramid commit protocol
.. ============================================================================

==================================
Pyramid Commit Protocol Model
==================================

1. Design
=========

The write-commit, per-frame readiness and buffer-rotation protocol of
mem_arbiter (specification, section 5.2) is checked with two Murphi models
before the arbiter RTL is written. The message model (formal/murphi,
``commit_protocol.m``) has the pyramid FIFO entries, the read requests of the
lanes and their responses as explicit messages, and every entry or response
that the receiving state does not expect stops the check. The pipeline model
(``arbiter_pipeline.m``) steps the arbiter one core cycle at a time: the read
check and the write grant in cycle t, the started row visible in t + 1, and the
read and write commands issued to the SDRAM in t + 2 in grant order. It
contains only the same-cycle bypass that the specification states.

Both models are run by ``make model`` (``make -C formal/murphi all``) outside
CI with rumur, compiled with ``cc -O2 -mcx16``.

2. Model Contents
=================

The sizes of the two models are given in the following table. They are the
smallest at which a read of an old frame meets the new frame's write of the
same row and a short frame leaves rows of an older frame behind.

====================  ==============================  ==============================
Item                  Message model                   Pipeline model
====================  ==============================  ==============================
Cameras               1                               1
Buffers               2                               2
Levels                1                               1
Rows per frame        2                               2, of 2 write words each
Frames                0 to 4                          0 to 2
Frame closes          normal, short, lost (frames     normal, short
                      2 to 4), normal (frames 0, 1)
Pyramid FIFO          1 entry, pix side runs free     head present or not per cycle
Lanes and ports       2 lanes (symmetric), pf and rf  1 pf and 1 rf port
Port pf               template reads                  template reads
Port rf               search reads                    search reads
Requests              frames pix - 1 to pix + 1,      as message model, one read
                      any row, one outstanding        check per cycle, port free
SDRAM                 frame tag per buffer row, or    frame tag per buffer row word
                      torn while a row is written
====================  ==============================  ==============================

A track of frame F may issue its reads from the opening of frame F - 1 in the
pix domain on, before the arbiter has taken that frame's start entry. A read
may be answered at any later point, so the models also cover tail reads that
meet the next frame's writes.

3. Properties
=============

The properties below are checked in every reachable state or transition.

===========  ==================================================================
Property     Check
===========  ==================================================================
Ownership    a response belongs to the outstanding request of its port
Data         a read returns rows written by frame F (search) or F - 1
             (template), with no word of another frame and no torn row
Refusal      short-frame, camera-lost and template-lost are given only when
             the frame has closed and the row was never committed or has been
             started by a newer frame
Order        pyramid entries arrive in order, rows commit in order, a buffer
             rotates only after its frame closed, responses follow requests
Deadlock     no state without an enabled rule (message model)
Liveness     from every state a state without a waiting request is reachable
Wait end     once every frame has closed, no request waits (message model)
===========  ==================================================================

4. Results
==========

The runs are listed in the following table with their results on an idle
machine (three verifier threads). A negative run passes when it stops on the
named property.

============================  ===========  ==========  ======  ==========================
Run                           Change       States      Time    Result
============================  ===========  ==========  ======  ==========================
message                       none         3,320,353   89 s    pass
message_early_template        decision 1   35          0 s     early template refused
message_no_closed_count       decision 4   58,801      0 s     frame N-2 data (data)
message_per_buffer            decision 5   7,407       1 s     tail template refused
pipeline                      none         20,427      5 s     pass
pipeline_no_bypass            no bypass    2,763       0 s     frame F+1 word read (data)
pipeline_late_started         latency 2    9,955       1 s     frame F+1 word read (data)
pipeline_close_by_committed   decision 6   103         0 s     short-frame on a good row
============================  ===========  ==========  ======  ==========================

The message model explores 3.3 million states in 50 s and proves liveness in a
further 40 s. A negative run stops at its first error, so its state count
varies from run to run with the scheduling of the verifier threads.

5. Protocol Decisions
=====================

The specification leaves the cases below open. The models use the rules given
here, and the specification takes them over.

1. A template read of frame F - 1 whose buffer is empty or holds a frame older
   than F - 1 waits. The printed table gives template-lost for this state,
   which a template read can meet when its frame's start entry is still in the
   pyramid FIFO.
2. A search read of frame F whose buffer is empty or holds any frame older
   than F waits, not only when it holds F - 2.
3. A search read of frame F whose buffer already holds F + 2 is answered like
   a template read of an old frame. A row at or beyond the rows that F closed
   with gives short-frame (camera-lost when F closed LOST), a row already
   started by F + 2 gives template-lost, and any other row is read. Two or
   more rotations later every read of the frame is refused.
4. The buffer keeps, for the frame it held before, the number of rows of each
   level that the frame closed with. A template read of that frame is served
   only below this count and above the newer frame's started row.
5. Readiness is kept per frame. Opening frame F + 1 in a buffer does not
   refuse template reads of F - 1 by itself.
6. A frame closes with the row count of its close entry. A closed frame refuses
   a row only at or beyond this count. A row below it that is not yet
   committed still waits, and the same count is kept as the old frame's count
   at rotation.
7. The started row of a level is set when the first write command of a row is
   granted and must be visible in the next cycle. The committed row is set
   when the last write command of the row is issued.
8. Commands are issued in grant order, and a write granted in the same cycle
   as a read is issued first. The read check looks at the started row through
   the same-cycle bypass.
9. One read is checked per cycle. The port is chosen freely, and a waiting
   request is checked again later without holding any other port.
10. The counters of each level are independent, so one level is modelled.
    Cameras of one channel share only the command stream, so one camera is
    modelled.

6. Counterexamples and Directed Tests
=====================================

Every counterexample found by a negative run becomes a directed test
description in tests/cases, listed in the following table.

==============================  ==============================================  ==============================
Run                             Counterexample                                  Directed test
==============================  ==============================================  ==============================
message_early_template          frame 0 opens, a frame-1 track reads its        protocol_early_template.txt
                                template of frame 0 row 0 before the arbiter
                                takes the frame-0 start, and is refused
message_no_closed_count         frame 0 full, frame 2 closes with no rows,      protocol_short_frame_template.txt
                                frame 4 opens, a late read of frame 2 row 0
                                returns the frame-0 row
message_per_buffer              frames 0 and 1 full, frame 2 opens with no      protocol_tail_template.txt
                                row written, a frame-1 template read of
                                frame 0 row 0 is refused
pipeline_no_bypass              frame 2 grants its first write of row 0 in the  protocol_overwrite_boundary.txt
                                cycle in which a read of frame 0 row 0 is
                                checked, so the write issues first and word
                                0 of the read belongs to frame 2
pipeline_late_started           the same with the write granted one cycle       protocol_overwrite_boundary.txt
                                before the check and the started row two
                                cycles late
pipeline_close_by_committed     frame 0 closes one cycle after the last word    protocol_close_commit.txt
                                of its last row is granted, and a search of
                                that row checked in between gets short-frame
==============================  ==============================================  ==============================

7. Limits
=========

The message model leaves out levels 1 and 2, rows beyond two, more than one
camera, FIFO depths above one entry, the level-2 search read of the pf port
(the same check as an rf search read in a one-level model), word counts of a
read, and SDRAM timing and refresh. Frames 0 and 1 always close with every
row, so short and lost frames are explored from frame 2 on. A response is
delivered in the step that answers its request, because a port holds one
request at a time (units, section 7). A separate response step made the model
run past 300 s.

The pipeline model leaves out the LOST flag, more than one read check per
cycle, SDRAM bank timing and refresh, and pyramid FIFO back-pressure. A read
row is issued as one burst of its words.

Neither model covers wrap-around of the 16-bit frame numbers. The comparisons
"older than", "F - 2" and "F + 1" must be made modulo 2^16 in the RTL, which
holds while no request is more than 2^15 frames old.
