.. ============================================================================
.. track_ooc.rst
.. Out-of-context runs of the track units
.. ============================================================================

=====================================
Track Units, Out-of-Context Runs
=====================================

1. Flow
=======

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with nextpnr-ecp5 (``--85k --package CABGA554 --speed 8
--out-of-context --freq 167 --placer static``). The target is 167 MHz, a third
above the 125 MHz core clock. track_packer was run with the project's
async_fifo, so its usb side is timed as well.

2. Results
==========

The table below gives the final figures of each unit.

=============  =======  ======  ======  ======  ===========  ==================
Unit           LUT4     CCU2C   FF      DP16KD  DPR16X4      Fmax core (MHz)
=============  =======  ======  ======  ======  ===========  ==================
track_manager  5,911    548     4,564   12      96           68.1 (fails)
track_packer   601      37      433     1       0            169.1 (usb 187.3)
=============  =======  ======  ======  ======  ===========  ==================

track_manager also uses two MULT18X18D for the division of predicted positions
by the 40-pixel cell size. Its twelve DP16KD are nine for the track tables
(1,536 entries of 102 bits, 512x36 mode, three wide and three deep) and three
for the held-back records (512 entries of 96 bits).

3. Changes Between Runs
=======================

The first track_manager kept the occupancy of every table cell in flip-flops.
Every bit then had its own set and clear decode and every reader its own wide
multiplexer, so synthesis gave 12,844 LUT4. The occupancy now lives in two
copies of a 128 x 16 distributed RAM (one read port for the main sequence, one
for the mask offers), with one live bit per grid row so that a restart clears
it without a sweep.

The pending counters of every grid row were first addressed through an
index computed from the camera, the frame parity and the row, so one path ran
from the camera register through the adders, a 96-way read, the increment and
a 96-way write decode (59.0 MHz). They are now addressed by the concatenated
index, which is registered one state ahead together with the count.

The first track_packer reached 130 MHz, because the room test subtracted the
write level from the depth and compared in one cycle. The room for a header
and for a record is now registered, the header's drop counts are copied into
its last word when the packet is accepted, and the words of both packet types
load under one enable, which gave 169 MHz.

The before-and-after figures are listed below.

=============  ===========================  ===========================
Unit           Before                       After
=============  ===========================  ===========================
track_manager  12,844 LUT4, 5,829 FF        5,911 LUT4, 4,564 FF
track_manager  59.0 MHz core (HeAP placer)   68.1 MHz core (HeAP placer)
track_packer   130.0 MHz core               169.1 MHz core
=============  ===========================  ===========================

4. Open Points
==============

track_manager misses 167 MHz by a wide margin. The static placer did not
converge on it (the RAM overlap stayed at 25% for more than 8,000 iterations
and the run was stopped), so its figures come from the HeAP placer. The worst
path now starts at the registered dispatch readiness, selects the camera's
frame and pointer, reads the occupancy RAM, finds the next occupied cell and
loads the dispatch, slot and table-address registers in the same state, with
11.2 ns of its 14.7 ns in routing. Registering the camera's state and the
occupancy row one state before the decision, and splitting the insertion
check the same way, are the next steps. The sequence has cycles to spare
(a track costs about 8,300 core cycles in the engine), so extra states cost
nothing in throughput.

track_manager stays about twice the 3,000-LUT estimate of the architecture,
and its twelve DP16KD are twice the estimate of six. The tables alone need
157 kbit, which is nine blocks even when packed perfectly, so the estimate of
six cannot hold with double buffering. The remaining LUTs sit mainly in the
in-flight slot tags (32 compares of 24 bits), the per-row pending counters
(96 counters of 5 bits in flip-flops), the four dispatch offer registers and
the wide emit and insertion registers.

Some report lines of the last runs follow.

::

   Info: Max frequency for clock 'clk_core': 68.13 MHz (FAIL at 167.00 MHz)
   Info: 3.45 ns logic, 11.22 ns routing

   Info: Max frequency for clock  'clk_usb': 187.34 MHz (PASS at 167.00 MHz)
   Info: Max frequency for clock 'clk_core': 169.12 MHz (PASS at 167.00 MHz)
   Info:               DP16KD:       1/    208     0%
   Info:           TRELLIS_FF:     433/  83640     0%
   Info:         TRELLIS_COMB:     705/  83640     0%

5. Camera Loss, In-Flight State and Pipelining
==============================================

The bit-exact track test failed two cases (lost_camera with 39 mismatches,
lost_at_trigger with 143). A CAM_LOST event killed from the frame being
dispatched, not from the frame it names, so tracks of the frame before a loss
at a trigger never ran. A merge into the frame after a cut frame was reported
merged or camera-lost depending on whether the event had arrived, and an
out-of-image prediction into that frame was reported out-of-patch.

The loss now follows the specification (section 2.4) without any dependence
on event timing. A frame whose trigger carries LOST_NOW for the camera ends
every table entry camera-lost at dispatch. A CAM_LOST event marks the frame
after the named one, and the mark counts only if the LOST flag of the named
frame arrives with the next trigger. Insertions into that frame use the
ordinary merge rule, and every record that the frame receives by merge, by an
out-of-image prediction or at dispatch is reported camera-lost. Such a record
has the same cell, age and position as the model gives it, so the outcome does
not depend on which of two tracks arrives first. The status is chosen when the
record leaves, which is always after the trigger of its frame. The mark is
dropped at the fourth trigger after the event.

A table entry now stays in place until the result of its track has been
handled, which follows from the mask rule of section 7.4. The 32 in-flight
slots with their tag compares, and the 96 pending counters, are replaced by
one in-flight bit per cell beside the occupied bit, in one DP16KD (128 rows of
32 bits). Readiness of a mask reads one busy bit per grid row. Mask offers are
read by the main sequence, so the second distributed copy of the occupancy is
gone. The packer items are driven straight from the emit registers, and the
held-back records are released through the same path as the others.

Dispatch takes nine states. The camera's frame and pointer are copied first,
the occupancy row is read from block RAM two cycles later, the next occupied
cell is found in a state of its own, and the table entry is registered once
more after the DP16KD. Insertion and result handling got the same register
stages, the prediction is split into clamp, sum and cell steps, the clamp is
decided on the top bits instead of two comparator chains, and row writes land
one cycle after their state. A track costs about 8,300 engine cycles, so the
added cycles do not matter.

The figures of the new track_manager follow. LUT equivalents count a CCU2C as
two LUT4.

===========================  ===========================  ===========================
Figure                       Before                       After
===========================  ===========================  ===========================
LUT4                         5,911                        3,643
CCU2C                        548                          343
LUT4 equivalents             7,007                        4,329
TRELLIS_FF                   4,564                        3,196
DP16KD                       12                           13
TRELLIS_DPR16X4              96                           0
MULT18X18D                   2                            2
Fmax core, seeds 1, 2, 3     68.1 (one seed)              118.4, 109.8, 117.7
===========================  ===========================  ===========================

The run used the HeAP placer. The static placer was tried on an intermediate
netlist of this change with three seeds and diverged (the overlap penalty
passed 1,000 after 1,500 iterations), so it was stopped. The track test passes
all six cases and rejects the spoiled result, and the smoke test passes.

::

   Info: Max frequency for clock 'clk_core': 118.39 MHz (FAIL at 167.00 MHz)
   Info: 2.96 ns logic, 5.48 ns routing
   Info:               DP16KD:      13/    208     6%
   Info:           TRELLIS_FF:    3196/  83640     3%
   Info:         TRELLIS_COMB:    4507/  83640     5%

6. Open Points of the Restructured Manager
==========================================

track_manager still misses 167 MHz and the 140 MHz floor. The three worst
paths of the last runs are routing-bound (65 to 78% of the delay): the frame
compare of the dispatch readiness across four cameras, the idle decision
(result, mask, held-back record, event, dispatch) driving the enables of the
wide result and emit registers, and the check of a held-back record against
the trigger number feeding its release. Registering the idle decision one
cycle ahead and computing the readiness of one camera per cycle are the next
steps.

The area is 4,329 LUT4 equivalents against an aim of 4,000. The remaining bulk
is the four-way result capture (88 bits), the three sources of the emit
registers, the four dispatch offers with their configuration, and the
per-camera frame arithmetic of the mask and dispatch readiness. The row memory
costs a thirteenth DP16KD.

The loss handling relies on the CAM_LOST event of a frame reaching the manager
before the next trigger, which holds for a loss found inside the frame. The
capture unit names the last opened frame in its event, so a camera lost between
the close of frame A and trigger A + 1 names frame A. The LOST flag check keeps
that case from being taken for a cut frame, and trigger A + 1 then carries
LOST_NOW. If a camera rejoins at the frame right after a cut frame, the masks
of that frame that leave before the event arrives still show the reserved
cells.

7. Pipelined Decisions of the Manager
=====================================

The routing-bound paths of section 6 all ended in a decision taken in the
same cycle as its wide load. The idle decision is now registered one cycle
ahead. The sources are judged in the last of three gap states (or in an idle
cycle without a choice), and the idle state then acts on one flip-flop per
source (go_res, go_mask, go_head, go_event, go_det, go_disp), so the result
capture, the detection record and the insertion request load on a single
enable. The event checks (start frame, detector row advance) are computed in
two stages, and an entry is taken only once it has been at the FIFO head for
a cycle. The emit registers load from res_emit, defer_direct and the dispatch
offers from dsp_load, all set one cycle ahead.

The frame compares of the readiness (mask frame against dispatch frame,
detector lead, dispatch frame against the next trigger, last final row) are
registered every cycle. Readiness therefore lags the counters by up to three
cycles. The three gap states cover this after the main sequence has run, and
a three-cycle cool-down covers a mask acceptance. The acceptance itself uses a
flag that is set when an offer is loaded and cleared by a restart, instead of
comparing the offer with the mask position.

The block RAM outputs had 4.1 ns of clock-to-output delay, so every logic
level behind them failed. The held-back record is copied out of its RAM
before the trigger check, the table is split by hand into three banks of 512
whose outputs are registered before the bank select, and a row that is not
live is cleared by the RAM output reset, which is registered one state
ahead. The reads that can meet a write are never used, so the table, row and
held-back memories carry no_rw_check. This removed the collision logic that
synthesis had added to the table and row memories (about 270 flip-flops and
their multiplexers). The release check, the restart compare, the merge
compare and the frame selection of the emit stage are registered one state
before use. The emit return now has constant targets, so synthesis extracts
the sequence and encodes it one-hot.

Each result, insertion, mask and dispatch takes a few cycles more (three gap
states, one more RAM wait, one more table stage), which the spare cycles of
section 5 absorb.

The figures are given below (yosys statistics, HeAP placer, same flow as
section 1 apart from the placer).

===========================  ====================  ====================
Figure                       Before                After
===========================  ====================  ====================
LUT4                         3,643                 3,597
CCU2C                        343                   334
LUT4 equivalents             4,329                 4,265
TRELLIS_FF                   3,196                 3,540
DP16KD                       13                    13
MULT18X18D                   2                     2
Fmax core, seed 1 (MHz)      118.4                 161.5
Fmax core, seed 2 (MHz)      109.8                 161.6
Fmax core, seed 3 (MHz)      117.7                 166.0
Routing share, seeds 1 to 3  65, 78, 71 %          66, 66, 32 %
===========================  ====================  ====================

The static placer converged on the final netlist (seed 1) and gave
160.2 MHz. The track test passes all six cases and rejects the spoiled
result, and the smoke test passes.

::

   Info: Max frequency for clock 'clk_core': 161.50 MHz (FAIL at 167.00 MHz)
   Info: 2.10 ns logic, 4.09 ns routing
   Info: Max frequency for clock 'clk_core': 166.03 MHz (FAIL at 167.00 MHz)
   Info: 4.10 ns logic, 1.92 ns routing

8. Open Points of the Pipelined Manager
=======================================

track_manager still misses 167 MHz by 1 to 5 MHz. It passes the 140 MHz
floor on every seed. Two paths remain:

- The prediction clamp (subtract, range check and select into c_x_q) needs
  6.2 ns. Splitting it over two states (S_RES_PRED and a clamp state) removes
  it, but the one trial run placed worse (158.9, 151.8 and 161.0 MHz), with a
  route to the enable of the one-hot state register as the worst path, so
  that change was not kept.
- A DP16KD output needs 4.1 to 4.3 ns before any routing, which leaves 1.7 ns
  for the route to its fabric register. Seed 3 misses by that route alone.
  The ECP5 block RAM mapping of yosys always sets REGMODE to NOREG, so the
  RAM output register cannot be used without instantiating DP16KD directly.

The readiness pipeline depends on the gap and cool-down lengths matching its
depth. A change that adds a register stage to the readiness must lengthen
both.

9. Pipelined Event Decode
=========================

On seed 1 of the release run the critical clk_core path started at the
manager's copy of the event FIFO head and ran through the frame-plus-one
carry chain of the event decode, and on seed 4 of run Y through the emit_wrap
compare. The commit of the release record's documents (25fe91b) was run out of
context with ``flow/ooc.sh track_manager 167 "1 2" build/ooc/track``, which
uses the image's synthesis options and the static placer. It reached 144.26
and 162.18 MHz on seeds 1 and 2, below the 157.6 and 156.7 MHz of the
earlier netlist. tools/timing_census.py on the routed netlists of both seeds
listed 12 and 2 late register inputs, the first four groups below from seed 1
and the last from seed 2:

::

   1 top  clk_core  data  4  -0.944   1  48%  1.848  q_row_q < q_mul_y
   2 top  clk_core  lsr   4  -0.189   6  75%  0.858  c_y_q < velocity_y
   3 top  clk_core  data  1  -0.226   7  73%  1.006  go_trig < mask_cool2
   6 top  clk_core  data  1  -0.090  12  61%  1.043  d_found~ < ev_data_q
   2 top  clk_core  data  1  -0.128   6  76%  1.106  row_dead < row_addr

The register named d_found~ is ev_row_advance, reached from the head copy
through frame plus one and the serial compare. The FIFO head is now read by
its copy alone, and the decode runs in three stages behind the copy, each
registered every cycle: the camera's detector progress and track id, frame
plus one and the kind flags, then the frame lead, the row compare and the
next id, then the row advance. An entry is taken once its copy is three
cycles old (ev_age), and the detector, cut and insertion frames take frame
plus one from one register. The other paths were changed as follows:

- The cell of a prediction is (x >> 3) / 5 from a table of seven inputs
  instead of (x * 205) >> 13 in a MULT18X18D, so the manager has no
  multiplier and its floorplan group is gone.
- The clamp is decided in S_RES_PRED and applied in a state of its own.
- The live bit of a table row is looked up in two stages, so a row is read
  four cycles after its address, with one more wait state in each of the
  five row sequences.
- The idle decision reads the any flags as plain ORs and a registered copy
  of the mask open flags, the held-back store's pointer compare is
  registered (defer_pending), and the emit frame compares run every cycle.

The first run of these changes (run a below) showed the pointer compare and
the mask pick, and the next two the track id select with its increment, the
insertion's cell test into the row write and the detector lead into det_ok.
The id and its increment now come from the decode stages, the cell test is
registered in a state of its own (S_INS_X), and the detector lead is
registered after local copies of the frames and rows. Readiness then lags
the counters by four cycles, so the mask cool-down has a fourth stage. A
result takes two cycles more, an insertion two, an event two and each other
sequence one, against about 8,300 engine cycles per track.

Every decision that is now taken from a register one or more cycles old has
a simulation check in the manager against the same decision from the live
registers: the row advance, frame plus one and last-row flag, the detection
keep, the track id copy, the clamp decision, the emit compares, every row
read against the live row, a held-back take from an empty store and a mask
pick while its offer is up or not final. They add to the final and ready
checks of section 7. On a copy of commit a0e6a9d the track unit
test passed its nine cases, and the top-level scenarios ci_short (3,222
records), reset_each (3,374) and lost_camera (5,418) were bit exact with
every check in place. reset_alone failed with its 332 listed differences,
and track_smoke failed in its stream parser on an unknown flag word that the
bench had left undriven since the header fault flags; with that input tied
to zero it passes on the same RTL.

The out-of-context runs are listed in the following table.

=====  ==============================================  ========  ========
Run    Design                                          Seed 1    Seed 2
=====  ==============================================  ========  ========
--     25fe91b                                         144.26    162.18
a      decode stages, cell table, clamp, row lookup,   162.28    162.15
       idle flags, emit compares
b      a with defer_pending and registered open flags  167.03    165.54
c      b with the track id from the decode             161.73    160.44
d      c with S_INS_X and the registered detector      174.28    172.00
       lead
e      d with the mask replacement of a camera loss    167.73    175.50
       (54187dc)
f      e with the busy flag taken from the registered  --        176.65
       row word
=====  ==============================================  ========  ========

Run e is the manager as committed with the camera-loss change of the
specification, section 7.4, which adds a registered mask frame compare to
the second decode stage. Its critical path on seed 1 runs from d_cell into
the row write's busy flag (row_wbusy_q), 5.96 ns. Run f moved that flag
behind the registered row word, but the static placer did not converge on
seed 1 (the overlap penalty passed 11,000 after 11,800 iterations, where run
e needed 478) and the run was stopped, so run f was not kept.

The figures of the manager before and after are given below (yosys
statistics, static placer).

===========================  ====================  ====================  ====================
Figure                       Before (25fe91b)      Run d (a0e6a9d)       Run e (54187dc)
===========================  ====================  ====================  ====================
LUT4                         3,295                 3,353                 3,413
CCU2C                        324                   316                   316
LUT4 equivalents             3,991                 4,033                 4,093
TRELLIS_FF                   3,550                 3,740                 3,741
DP16KD                       13                    13                    13
TRELLIS_DPR16X4              24                    24                    24
MULT18X18D                   2                     0                     0
Fmax core, seed 1 (MHz)      144.26                174.28                167.73
Fmax core, seed 2 (MHz)      162.18                172.00                175.50
Routing share, seeds 1, 2    50, 60 %              74, 75 %              75, 74 %
===========================  ====================  ====================  ====================

::

   seed1: Info: Max frequency for clock 'clk_core': 167.73 MHz (PASS at 167.00 MHz)
   seed2: Info: Max frequency for clock 'clk_core': 175.50 MHz (PASS at 167.00 MHz)
   Info: 1.48 ns logic, 4.49 ns routing

Seed 1 of run e clears 167 MHz by 0.03 ns, so the margin rests on placement
as much as on logic depth. Only seeds 1 and 2 were run. The whole image of
d2b7121 was synthesized and packed with flow/synth.sh and flow/pack.sh
(56,622 LUT4-equivalents, 100 MULT18X18D, 63,960 TRELLIS_COMB after
packing, against 56,508, 102 and 63,847 in the release run), and the
floorplan bound its 152 block RAMs and 100 multipliers. It was not placed
and routed, so the effect on the release flow's seed 1 is not known.

10. Four Seeds of the Release 1.1 Manager
=========================================

The manager of commit 3d62b19, whose RTL is that of release 1.1, was run out
of context on seeds 1 to 4 side by side, one nextpnr thread each, with
``flow/ooc.sh track_manager 167 "1 2 3 4" OUT``. Its size is taken from the
per-unit synthesis of the whole image with the manager kept as its own
module (``flow/unit_synth.sh OUT track_manager``), which gave the same counts
as the synthesis of the manager alone. The figures are given in the
following table against the bar of 167 MHz, a third over clk_core.

===========================  ====================
Figure                       3d62b19
===========================  ====================
LUT4 equivalents             4,107
TRELLIS_FF                   3,789
EBR (DP16KD)                 13
MULT18X18D                   0
Fmax core, seed 1 (MHz)      172.12
Fmax core, seed 2 (MHz)      169.03
Fmax core, seed 3 (MHz)      171.85
Fmax core, seed 4 (MHz)      not placed
Fmax core, seed 5 (MHz)      169.64
===========================  ====================

::

   seed1: Info: Max frequency for clock 'clk_core': 172.12 MHz (PASS at 167.00 MHz)
   seed2: Info: Max frequency for clock 'clk_core': 169.03 MHz (PASS at 167.00 MHz)
   seed3: Info: Max frequency for clock 'clk_core': 171.85 MHz (PASS at 167.00 MHz)
   seed4: no routed timing result in build/ooc_track/main/seed4.log
   seed5: Info: Max frequency for clock 'clk_core': 169.64 MHz (PASS at 167.00 MHz)

Seeds 1 to 3 meet 167 MHz, the worst (seed 2) by 1.2%. The critical paths
run into the row write's busy flag (row_wbusy_q, seed 1), from a register of
the state decode into the result valid chain (seed 2, 7 levels) and into
final_now (seed 3), each with about 4.3 ns of its 5.8 to 5.9 ns in routing. On seed 4
the static placer did not converge: block RAM overlap stayed at 23.1% (3 of
the 13 DP16KD) from its first iterations through 52,818 overlap reports in
50 minutes, where seed 5 took 92 seconds with its synthesis, and the run
was stopped. Seed 5 was run in its place with the same command and met the
bar.

The manager with the motion-aided predictor of the specification (section
7.7) is given in section 11.

11. Manager With the New-Detection Predictor
============================================

The manager of commit c4a3f0d adds the camera motion sums, the serial
divider and the prediction of new detections. It was run with
``flow/ooc.sh track_manager 167 "1 2 3 4 5" OUT`` on seeds 1 to 5. The
following table gives its size and clock beside those of 3d62b19.

===========================  ====================  ====================
Figure                       3d62b19               c4a3f0d
===========================  ====================  ====================
LUT4 equivalents             4,107                 5,170
TRELLIS_FF                   3,789                 4,251
TRELLIS_DPR16X4              26                    42
EBR (DP16KD)                 13                    13
MULT18X18D                   0                     0
Fmax core, seed 1 (MHz)      172.12                167.50
Fmax core, seed 2 (MHz)      169.03                158.93
Fmax core, seed 3 (MHz)      171.85                156.30
Fmax core, seed 4 (MHz)      not placed            not placed
Fmax core, seed 5 (MHz)      169.64                171.70
===========================  ====================  ====================

Seeds 1 and 5 meet 167 MHz, and seeds 2 and 3 miss it by 4.8% and 6.4%. No
late path runs through the new logic. The critical path of seed 1 and seed 5
is the row write's busy flag again (row_wbusy_q, 5.8 to 6.0 ns with about
4.4 ns of routing), that of seed 2 runs from the state register through the
camera select into the enable of the detector row counters (det_row, 6.29 ns,
5.0 ns routing), and that of seed 3 is the division by five that gives the
grid column of a prediction (q_div_x to q_col_q, six LUT levels, 6.40 ns).
Detections now pass through that cell computation as well, as a second
source of q_ix, while the path from q_div_x to q_col_q is the one of
3d62b19. On seed 4 the static placer stopped converging
as on 3d62b19, with block RAM overlap at 23.1% through 42,430 overlap
reports in 49 minutes, and the run was stopped.

The same manager placed and routed in the whole image closes clk_core on
all four seeds (Seventh Place and Route, section 2), and its row write is
again the worst path of the design seed. The out-of-context bar is missed
on two of four seeds and stays listed in the known issues. The two paths
that miss it were not retimed, because any edit of the RTL reopens the
closure of the image.

12. Retimed Manager
===================

The three late paths of section 11 were each cut by one register stage, and
the paths that the next run showed were cut in the same way (commits
e346131 and 2d214fa). Every value that is now taken from a register one
cycle or more ahead is checked in simulation against the live value, as in
section 9. The changes are listed in the following table.

======================================  =====================================================
Late path                               Change
======================================  =====================================================
State through the camera select into    The third event decode stage registers the row
the detector row enables (det_row)      advance as one flag per camera (ev_row_step), so a
                                        counter loads on go_event and its own flag.
Division by five into q_col_q           The compares v >= 5i (i from 1 to 15) are registered
                                        every cycle (q_step_x, q_step_y) and counted in
                                        S_RES_DIV and S_DET_DIV, two LUT levels each.
Row write into its busy flag            The flag is formed in the state before the write
(row_wbusy_q)                           (row_busy_next). The finished-result sequence gains
                                        S_FIN_X for it.
Held-back detection's cell into         The same split as for a prediction (lost_step_x,
e_cell (run a, seed 1)                  lost_step_y), counted in S_EMIT_LOAD.
Dispatch search into d_cell             The occupancy from the pointer on is registered in a
(run a, seed 2)                         state of its own (S_DSP_K).
Cell decode of the row write into       The finished row's flag reads its own mask register
row_busy_next (run a, seed 4)           (fin_keep, set in S_FIN_A). Synthesis had merged the
                                        flag with the cell decode of the write.
======================================  =====================================================

A finished result and a dispatch each take one cycle more, against about
8,300 engine cycles per track. The other stages replace copies that were
already there. The stages cost 166 LUT4 equivalents and 98 flip-flops.

Each netlist was run with ``flow/ooc.sh track_manager 167 "1 2 3 4" OUT``,
OUT being build/ooc/base, build/ooc/a and build/ooc/b, and a seed whose
placer had not finished after 20 minutes was stopped. The manager of
c4a3f0d, unchanged up to 5666de9, gave the figures of section 11 again, and
run b repeated with OUT set to build/ooc_track/retimed gave the same four
figures. The sizes come from the synthesis summary of ooc.sh, as given in
the following table.

===========================  ====================  ====================  ====================
Figure                       c4a3f0d               Run a (e346131)       Run b (2d214fa)
===========================  ====================  ====================  ====================
LUT4 equivalents             5,170                 5,279                 5,336
TRELLIS_FF                   4,251                 4,272                 4,349
DP16KD                       13                    13                    13
TRELLIS_DPR16X4              42                    42                    42
Fmax core, seed 1 (MHz)      167.50                147.41                171.23
Fmax core, seed 2 (MHz)      158.93                157.46                180.12
Fmax core, seed 3 (MHz)      156.30                not placed            170.68
Fmax core, seed 4 (MHz)      not placed            165.32                167.59
===========================  ====================  ====================  ====================

Run b meets 167 MHz on all four seeds. Its worst paths are given below
beside those of c4a3f0d.

=====  ================================================  ================================================
Seed   c4a3f0d                                           Run b
=====  ================================================  ================================================
1      row write into row_wbusy_q, 5.97 ns               table_bank0 output into bank_q0, 5.84 ns
       (4.49 ns routing)                                 (4.10 ns clock to output, 1.74 ns routing)
2      go_res through the state decode and camera        trigger restart (motion_restart) into a
       select into a det_row enable, 6.29 ns             camera's motion sum, 5.55 ns (4.62 ns
       (5.00 ns routing)                                 routing)
3      q_div_x to q_col_q, six LUT levels, 6.40 ns       defer_mem output into defer_head, 5.86 ns
                                                         (4.26 ns clock to output, 1.60 ns routing)
4      not placed                                        table_bank1 output into bank_q1, 5.97 ns
                                                         (4.26 ns clock to output, 1.70 ns routing)
=====  ================================================  ================================================

::

   seed1: Info: Max frequency for clock 'clk_core': 171.23 MHz (PASS at 167.00 MHz)
   seed2: Info: Max frequency for clock 'clk_core': 180.12 MHz (PASS at 167.00 MHz)
   seed3: Info: Max frequency for clock 'clk_core': 170.68 MHz (PASS at 167.00 MHz)
   seed4: Info: Max frequency for clock 'clk_core': 167.59 MHz (PASS at 167.00 MHz)
   seed4: Info: 4.26 ns logic, 1.70 ns routing

Three of the four worst paths run from a block RAM output straight into its
fabric register, so no logic is left to cut. Seed 4 clears the bar by
0.02 ns on such a path, and its margin rests on placement (section 8).

Run a removed the three paths of section 11, but it missed the bar on every
placed seed. Its worst paths were the held-back detection's cell
(defer_lost_x through the division into e_cell, eight LUT levels, 6.78 ns,
seed 1), the dispatch search (d_ptr through the pointer mask and the
first-set search into d_cell, 6.35 ns, seed 2) and the busy flag, which
synthesis had built from the cell decode of the row write (ins_cell into
row_busy_next, 6.05 ns, seed 4).

The track unit test (tb/unit/track/run.sh) passed its 14 cases on both
commits. On run b, tb/unit/track/negative.sh applied all ten broken copies
and each failed every case named for it (12 passed, 0 failed). Each new
simulation check was seen to stop a broken copy of the manager: the cell of
a prediction and of a held-back detection against a division by 40, the
next occupied cell, the busy flag of a row write, the row advance flags and
an event taken outside the idle state. A copy without the pointer mask of
the dispatch search passed ci_short and lost_motion, because a dispatched
cell's occupied bit is cleared and an insertion behind the pointer is never
written. The top-level scenarios were not run, and the image was not
synthesized, placed or routed with this RTL.

12.1 Static Placer Stall
------------------------

Seed 4 of c4a3f0d was stopped after 20 minutes at iteration 17,586 of the
static placer. Block RAM overlap had stayed at 23.1% in every report from
iteration 418 on, while the density penalty rose to 17,132. Seed 3 of run a
stopped in the same way at iteration 17,485, with 23.1% from iteration 439
on.

The static placer of nextpnr legalises the block RAMs only once their
overlap falls below 15%, and its loop has no iteration limit. This was read
in the upstream source (common/place/placer_static.cc at commit 0c236460),
not in the tree of the installed 0.11.1, whose reports behave alike.
Overlap is counted per tile and a DP16KD covers two tiles, so with 13
blocks each pair stacked on the same tiles counts 2 of 26 (7.7%), and two
such pairs already hold the placer. An out-of-context run has no fixed
cell, and every cell starts within about a tile of the device centre.

Seed 4 of c4a3f0d was run again with ``--static-dump-density`` and followed
the same course, writing the block RAM density of every tile. Up to
iteration 100 all 13 blocks sat on the same two tiles (X 63 and 64, Y 47).
At iteration 300 nine of them formed three stacks of three. From iteration
418 three pairs stayed stacked, each next to the third block of its former
stack, and each pair moved as one across the device (from X 76, Y 47 at
iteration 420 to X 87, Y 41 at iteration 1,260, for instance), while the
penalty passed 1,000 at iteration 1,454. Seed 3 of run a showed the same
picture in its own dump, two stacks of three and a stacked pair at
iteration 300, then three pairs moving as one from iteration 500 to 1,500.

The table accounts for nine blocks in three groups that are nearly alike.
The same slice of the three banks shares 55 nets (36 of write data, both
addresses and the clock, 49 for the 30-bit slice), against 19 or 20 for any
other pair of table blocks. Two stacked blocks with the same connections
see the same wirelength and density forces, which would explain why a pair
never splits. The dump gives tile counts only, so the blocks of each stack
were not identified.

Two settings remove the stall, as the following table shows. In the first a
pre-place script in the run folder bound the 13 blocks to the manager's
sites of the image floorplan (rows 70, 46 and 82, X 51 to 66, nearest X 58)
before the static placer ran. The second used the HeAP placer.

=====================================  ====================  ====================
Run (MHz)                              c4a3f0d, seed 4       2d214fa, seeds 1 to 4
=====================================  ====================  ====================
Static, blocks bound as in the image   166.31                181.26, 179.82,
                                                             173.61, 179.50
HeAP                                   169.20                not run
=====================================  ====================  ====================

With the blocks bound, the worst paths of 2d214fa are logic paths from
d_cell and motion_due (5.51 to 5.76 ns). The image is not affected by the
stall, because flow/floorplan.py binds every block RAM before its static
placer runs. flow/ooc.sh was left unchanged, so its seed 4 still depends
on the netlist. Run b placed on all four seeds, but run a stalled on
seed 3. The tables need nine blocks (section 4), so a smaller RAM count
was not an option. Binding the manager's blocks in the out-of-context flow,
as the image does, remains open.
