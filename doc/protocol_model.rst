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
mem_arbiter (specification, section 5.2) is checked with two Murphi models.
The message model (formal/murphi, ``commit_protocol.m``) has the pyramid FIFO
entries, the read requests of the lanes and their responses as explicit
messages, and every entry or response that the receiving state does not
expect stops the check. The pipeline model (``arbiter_pipeline.m``) steps the
arbiter one core cycle at a time as it is built: the row write grant that
starts and commits a row, frame markers applied one cycle after they leave
the FIFO head, the shared read check with its sample, compare and outcome
stages, the outcome held in the port and voided by a change of its slot, and
the read grant from a held outcome. It contains no stall or bypass that the
RTL does not have.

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
Rows per frame        2                               2, each written by one command
Frames                0 to 4                          0 to 2
Frame closes          normal, short, lost (frames     normal, short, and with rows
                      2 to 4), normal (frames 0, 1)   lost on the way (any row)
Pyramid FIFO          1 entry, pix side runs free     head present or not per cycle,
                                                      one staging slot
Lanes and ports       2 lanes (symmetric), pf and rf  1 pf and 1 rf port
Port pf               template reads                  template reads
Port rf               search reads                    search reads
Requests              frames pix - 1 to pix + 1,      as message model, taken
                      any row, one outstanding        between cycles
SDRAM                 frame tag per buffer row, or    frame tag per buffer row
                      torn while a row is written
====================  ==============================  ==============================

A track of frame F may issue its reads from the opening of frame F - 1 in the
pix domain on, before the arbiter has taken that frame's start entry. A read
may be answered at any later point, so the models also cover tail reads that
meet the next frame's writes.

2.1 Pipeline model and RTL
--------------------------

Each step of the pipeline model is one core cycle of mem_arbiter. Its state
corresponds to the arbiter's registers as given in the following table, for
one camera and one level.

=========================  ====================================================
Model state                mem_arbiter register or signal
=========================  ====================================================
buffers[b].valid, .frame,  held_valid, held_frame, closed of the slot
.closed
buffers[b].committed       count_memory_0 or _1 of the slot's generation at
                           {slot, level}, taken as 0 while empty is set
buffers[b].old_rows        the other generation's count, taken as 0 unless
                           old_valid is set and old_empty is clear
staged                     slot_full of the staging slot
write_ready                write_ready
free                       access_free
next_row                   next_row at {camera, level}, or kept_next for the
                           row kept in the cycle before
marker, cur_frame          apply_start, apply_close, cur_frame
changed[b]                 changed
event[b]                   slot_event, and port_event for the port's slot
s1                         s1_valid, s1_port, s1_epoch, s1_frame, s1_row
s2.result                  s2 sample registers and the s3 comparisons
                           (s3_not_started, s3_same, s3_after, s3_below,
                           s3_below_old, s3_closed)
s3.dirty                   changed of the slot in the sample cycle, taken
                           into s3_fresh
s3.match                   s3_match, decoded from s2 with the port's next
                           epoch
fresh                      check_fresh (s3_fresh)
ports[p].ready, .fail      port_ready, port_fail
grant, read_go             grant_pick, read_go
take                       check_turn
=========================  ====================================================

The steps of one cycle follow the RTL in the order below.

1. A pending port not already in the check is taken into s1 (check_turn).
2. The row write is granted when write_ready and free, and a read only when
   free and no write is ready, from a port whose ready is set (read_go).
3. A port's outcome from s3 is written when its request is still the one
   checked (epoch), as ready or fail, and only when fresh (no change of the
   slot in the sample or compare cycle, s3_fresh) and no change in this
   cycle (port_event). A held ready or fail is cleared by a change of
   the slot. A fail set in the previous cycle is sent as a refusal.
4. s3 takes s2 and the slot's changed bit as its dirty bit, s2 takes the
   outcome formed from the buffer state of this cycle, s1 takes the new port.
5. The granted row is written and committed (count memory, empty), the
   start or close marker of the previous cycle is applied, and changed takes
   this cycle's slot changes.
6. The FIFO head gives a frame start or close (after the staged row is
   granted), a row, or a row lost on the way. A row that is not next_row is
   not staged.

The model differs from the RTL in the ways below. Each of the first six
gives the model more orders than the RTL has, so a pass still holds for the
RTL, and the last is an equivalent form of the one-bit epoch compare.

- The check takes any pending port not already in its three stages, where
  check_turn takes the eight ports in turn.
- The read grant may pick any ready port in any cycle, where the RTL picks
  three cycles ahead.
- A port is free for a new request as soon as its read is granted or its
  refusal sent, without the response beats.
- A marker may follow the grant of the last staged row at once, where the
  RTL waits until its data words have been taken (slot_granted).
- A marker leaves the head in the cycle in which its condition holds, where
  the RTL decides it one cycle earlier and takes it in the next cycle. While
  a marker is at the head no row of its camera is taken or staged, and its
  frame changes only with the marker, so the condition still holds when the
  RTL takes it (checked in simulation, marker_check).
- A row is staged in any cycle, without the 160 cycles of its fill, and a
  row abandoned during its fill is a row lost on the way.
- The epoch of a port is kept as one bit per stage that tells whether the
  port has taken a new request since (s3_epoch equal to port_epoch).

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
             the frame has closed and the row was never delivered in order
             from row 0, or has been started by a newer frame
Order        pyramid entries arrive in order, rows commit in order, a buffer
             rotates only after its frame closed, a row is written only into
             the buffer of its frame, responses follow requests
Deadlock     no state without an enabled rule (message model)
Liveness     from every state a state without a waiting request is reachable
Wait end     once every frame has closed, no request waits (message model)
===========  ==================================================================

4. Results
==========

The runs are listed in the following table with their results (three
verifier threads, on a machine shared with other jobs). A negative run passes
when it stops on the named property.

============================  ==============  ==========  ======  ==========================
Run                           Change          States      Time    Result
============================  ==============  ==========  ======  ==========================
message                       none            3,320,353   84 s    pass
message_early_template        decision 1      26          0 s     early template refused
message_no_closed_count       decision 4      19,086      0 s     frame N-2 data (data)
message_per_buffer            decision 5      3,079       0 s     tail template refused
pipeline                      none            1,402,403   80 s    pass
pipeline_no_void_held         VOID_RULE 1     238,775     3 s     frame F+1 row read (data)
pipeline_no_void_sample       VOID_RULE 2     335,769     5 s     frame F+1 row read (data)
pipeline_no_void_compare      VOID_RULE 3     299,457     5 s     frame F+1 row read (data)
pipeline_close_early          decision 6      4,790       0 s     refusal of a good row
pipeline_no_row_order         decision 7      2,705       1 s     unwritten row read (data)
pipeline_close_by_entry       decision 6      203,691     2 s     unwritten row read (data)
============================  ==============  ==========  ======  ==========================

The message model explores 3.3 million states in about 45 s and proves
liveness in the rest of its time. The pipeline model explores 1.4 million
states in 18 s and proves liveness in a further 62 s. A negative run stops at
its first error, so its state count varies from run to run with the
scheduling of the verifier threads. Before the epoch of a port was kept as a
match bit per check stage, the pipeline model reached 15 million states
without finishing its liveness proof in 300 s.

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
   only below this count and at or above the newer frame's committed count.
5. Readiness is kept per frame. Opening frame F + 1 in a buffer does not
   refuse template reads of F - 1 by itself.
6. A frame closes with the rows it has committed. Its close entry is applied
   only after every staged row of the frame has been granted, and a row
   commits at its grant, so no row is in flight at the close. The counts of
   the close entry are not used, and a row that the pyramid builder
   announced but did not deliver is refused at once. The same count is kept
   as the old frame's count at rotation. With the close-entry counts, such a
   row would wait until the next rotation and then be read from the frame two
   before (pipeline_close_by_entry). A close taken ahead of a staged row
   refuses a row that the frame commits (pipeline_close_early).
7. A row is written with one command, and it is started and committed when
   that command is granted. The count is one above that row, so the rows of a
   level must arrive in order from row 0. A row that does not follow the last
   row kept is dropped with every later row of its level in the frame.
   Without this, a row lost in the pyramid FIFO leaves a gap below the count,
   which is read as data (pipeline_no_row_order).
8. Commands are issued in grant order, and no read is granted while a row
   write is ready. The read check has no bypass. Its outcome is held in the
   port and voided by a change of the slot in the sample, compare or outcome
   cycle, or while it is held (pipeline_no_void_held, pipeline_no_void_sample
   and pipeline_no_void_compare each drop one of these terms).
9. One port enters the read check per cycle, and a waiting request is
   checked again later without holding any other port.
10. The counters of each level are independent, so one level is modelled.
    Cameras of one channel share only the command stream, so one camera is
    modelled.

6. Counterexamples and Directed Tests
=====================================

Every counterexample found by a negative run becomes a directed test
description in tests/cases, listed in the following table.

==============================  ==============================================  =================================
Run                             Counterexample                                  Directed test
==============================  ==============================================  =================================
message_early_template          frame 0 opens, a frame-1 track reads its        protocol_early_template.txt
                                template of frame 0 row 0 before the arbiter
                                takes the frame-0 start, and is refused
message_no_closed_count         frame 0 full, frame 2 closes with no rows,      protocol_short_frame_template.txt
                                frame 4 opens, a late read of frame 2 row 0
                                returns the frame-0 row
message_per_buffer              frames 0 and 1 full, frame 2 opens with no      protocol_tail_template.txt
                                row written, a frame-1 template read of
                                frame 0 row 0 is refused
pipeline_no_void_held           a template read of frame 0 row 0 holds a read   protocol_overwrite_boundary.txt
                                outcome when frame 2 grants its row 0, and
                                the read granted after it returns frame 2 data
pipeline_no_void_sample         the same with the write granted in the cycle    protocol_overwrite_boundary.txt
                                in which the check samples the buffer state
pipeline_no_void_compare        the same with the write granted in the compare  protocol_overwrite_boundary.txt
                                cycle of the check
pipeline_close_early            frame 0 closes while row 0 is still staged,     protocol_close_commit.txt
                                and a template read of row 0 checked before
                                its grant is refused
pipeline_no_row_order           frame 0 loses row 0 and delivers row 1, whose   protocol_short_delivery.txt
                                grant sets the count to 2, and a template read
                                of row 0 returns an unwritten row
pipeline_close_by_entry         frame 0 announces 2 rows and commits none,      protocol_short_delivery.txt
                                frame 2 opens buffer 0, and a template read of
                                frame 0 row 1 returns an unwritten row
==============================  ==============================================  =================================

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

The message model takes every close entry with exactly the rows it announces.
Lost rows, short delivery and the row order check are covered by the
pipeline model only.

The pipeline model leaves out the LOST flag and the error codes (it tells a
read from a refusal), levels and cameras, the staging fill and the second
staging slot, SDRAM bank timing and refresh, and pyramid FIFO back-pressure.
The further ways in which it gives more orders than the RTL are listed in
section 2.1.

Neither model covers wrap-around of the 16-bit frame numbers. The comparisons
"older than", "F - 2" and "F + 1" must be made modulo 2^16 in the RTL, which
holds while no request is more than 2^15 frames old.
