.. ============================================================================
.. lk_engine_ooc.rst
.. Out-of-context runs of the Lucas-Kanade engine
.. ============================================================================

==========================================
Lucas-Kanade Engine, Out-of-Context Runs
==========================================

1. Flow
=======

The engine (rtl/lk) was synthesized with ``synth_ecp5 -nowidelut -top
lk_engine`` and placed and routed out of context with nextpnr-ecp5 (``--85k
--package CABGA554 --speed 8 --out-of-context --freq 167 --placer static``).
The target is 167 MHz, a third above the 125 MHz core clock. Timing was
closed on one lane (``-top lk_lane``, about two minutes a run), and the whole
engine was then run on seeds 1, 2 and 3.

The cycle figures come from the smoke testbench (tb/unit/lk_smoke, ``make
run``), which compares every result with ``lk_fixed_track`` of the model.

2. Results
==========

The resources of the final engine are given below. LUT-equivalents count a
CCU2C as two LUT4 and a DPR16X4 as its RAM LUTs, as nextpnr reports them in
TRELLIS_COMB.

=================  ========  ================================================
Resource           Engine    Use
=================  ========  ================================================
LUT4               6,971
CCU2C              1,421
TRELLIS_COMB       11,099    of 83,640
TRELLIS_FF         5,740
DPR16X4            86        read-port buffers, template history, slot fields
DP16KD             12        per lane 4 patch banks, 2 template store
MULT18X18D         14        per lane 3 bilinear, 4 tensor, products, solve
=================  ========  ================================================

Each patch bank is 1,024 words of 16 bits (two pixels of one parity class), of
which 744 are used: two track slots of 320 words and one late search patch of
104. The template store holds T, gx and gy of the 225 window positions in 38
bits, two bits more than one 512x36 block, so it takes two blocks. The engine
therefore uses 12 blocks against the 8 of the unit budget.

The timing of the final engine is given below.

=====  ==================  ===================================================
Seed   Fmax core (MHz)     Critical path
=====  ==================  ===================================================
1      157.7 (fails)       product register of the DSP block to the 40-bit
                           three-input add of the solve (6.34 ns)
2      166.4 (fails)       the same path (6.01 ns)
3      163.1 (fails)       fine shift and fit flag of the solve (6.13 ns)
=====  ==================  ===================================================

Every seed meets the 125 MHz core clock, and none meets the 167 MHz target.
Fewer than twenty endpoints fail on each seed::

   ERROR: Max frequency for clock 'clk_core': 157.73 MHz (FAIL at 167.00 MHz)
   ERROR: Max frequency for clock 'clk_core': 166.42 MHz (FAIL at 167.00 MHz)
   ERROR: Max frequency for clock 'clk_core': 163.08 MHz (FAIL at 167.00 MHz)

One lane alone, at the sources before the last three changes, reached 168.3
MHz on seed 1 and 173.2 MHz on seed 2.

The cycles per track are given below, as the cycles between results of a full
engine with both lanes busy, times two over the track count. The 24 tracks run
LK_CAP = 10 iterations on all three levels (LK_EPSILON = 0, noisy frames).

==================================  ==========  =============================
Memory responder                    Cycles      Note
==================================  ==========  =============================
one cycle latency, no stalls        8,275       budget 3 x (289 + 10 x 247)
latency 2 to 12, stalls, gaps       8,606       late search fetch not hidden
==================================  ==========  =============================

An iteration takes 244 cycles, 225 samples and 19 cycles from the last sample
to the first sample of the next one. A level adds 289 template samples and
about six cycles of level change.

3. Changes Between Runs
=======================

The first engine reached 74.7 MHz. Its sample issue computed the next
position, clamped it into the level and registered the clamped columns in one
cycle, after the choice between a new pass and the next sample. The raw
position is now registered first and clamped in the next stage. To keep the
iteration at 244 cycles, the next iteration is started in solve phase 9
instead of 10, before its convergence is known, and its first sample is
dropped in phase 10 when the level converged. Its start position skips the
saturation of the update, so after an update of 128 pixels or more the pass
is dropped as well and started again from the exact estimate, two cycles
later.

Most of the later runs removed long compares. The clamp compares 14-bit
positions no more: every read that matters lies in local columns 0 to 27, so
a sign test and a 5-bit compare against the bound give the same result for
them. The window check became four small compares of the first sample
position plus a flag per patch side that lies on the image edge. The
convergence test compares 10 bits, since 2 LK_EPSILON is at most 510, and its
six partial results are registered. The setup compares (trace, the 41-bit
det test, the shift test) got their own states.

The products first went through fabric registers on both sides of the
MULT18X18D. The path from the operand register through the block to the
product register took 6.9 ns, 3.4 ns of it routing. lk_mult now keeps the
operand registers in the fabric, next to their multiplexers, and the product
register inside the block (REG_OUTPUT_CLK), which removed that path from the
top of the report. The operand selects are decoded one cycle ahead.

Control fan-out was the last group. The track handshake enabled about 300
slot registers, so a track is now captured without an enable and written one
cycle later. The pass parameters are loaded every cycle from a multiplexer
on the registered state, so the start decision drives only pass_start.

The figures before and after the main changes are listed below.

====================================================  ==========  ===========
Change                                                Top         Fmax (MHz)
====================================================  ==========  ===========
first version                                         engine      74.7
raw position register, window check pipelined         lane        107.9
window check as compares with edge flags              lane        133.0
clamp by sign and 5-bit compare                       lane        145.1
registered read-port buffer level                     lane        153.1
product register inside the DSP block                 lane        158.7
convergence and setup compares split                  lane        168.3
whole engine, gradient registered                     engine      151.4
pass parameters every cycle, operand order             engine      157.7 to 166.4
====================================================  ==========  ===========

4. Open Points
==============

The whole engine misses 167 MHz on all three seeds. The next fixes are a
carry-save form of the three-input add of solve phase 6 and a split of the
fine shift of phase 8, which need one spare cycle of the loop budget (the
iteration takes 244 of the 247 cycles).

The LUT figure is far above the 4,000 LUTs of the unit budget. The largest
parts per lane are the eight multiplier operand multiplexers (about 400
LUT4), the solve datapath of two axes (barrel shifts, 40-bit adds) and the
accumulators. The solve runs 19 cycles in 244 and could be shared by the two
lanes, which the loop budget of 22 cycles does not leave room for as built.

The engine uses 12 DP16KD instead of 8, for the reason given in section 2.

Not run: the smoke test on the synthesized netlist, a four-state Icarus run
of the engine (Icarus only elaborates it), and a hold analysis.

5. Refine Port Cancel and First Area Cuts
=========================================

5.1 Cancel of the refine port
-----------------------------

A track that ended singular while its level-1 or level-0 search patch was
being fetched kept the refine port issuing rows of that patch until the
result had gone out, because the cancel of the port was raised only when the
result was written. The unit bench saw requests accepted 1 to 9 cycles after
the result of their track::

   lane0 rf: request template=0 level=1 row=52 for model camera 0 frame 3 cell 34, 7 cycles after its result (singular)
   FAIL slow-ready: port protocol and patch shapes (10 findings)

The cancel is now raised from the first cycle of the end state, so no new row
is requested once the outcome is known. A row request that is already
presented cannot be withdrawn (rq_valid is held until rq_ready), so the result
and the slot release wait until that request has been taken. Responses of
requests already issued are still drained into the patch banks, and the port
accepts the next track's segment only when it is quiet.

5.2 Area
--------

The following changes keep every result bit-exact and the iteration at 244
cycles.

* The coarse shift of the solve keeps the 24 low bits of the product and one
  flag that the bits above them equal the sign, instead of the whole 49-bit
  value. The coarse step is at most 32, because s - 1 is at most 34.
* A result that ends at level 1 or 2 is brought to level 0 in the end state,
  one level per cycle, through the doubling path of the level change, so the
  20-bit result shift is no longer built.
* Multiplier 3 takes no operands in a template pass, since its product is
  not accumulated there.

The resources and timing before and after are given below, for the whole
engine (both lanes), with the same flow as section 1.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
LUT4 (synthesis)            6,987       6,561
CCU2C (synthesis)           1,420       1,424
TRELLIS_FF                  5,740       5,648
TRELLIS_COMB (packed)       11,113      10,695
DP16KD                      12          12
MULT18X18D                  14          14
Fmax seed 1 (MHz)           158.5       165.9
Fmax seed 2 (MHz)           164.3       158.9
==========================  ==========  ==========

The "before" column is the engine with the cancel fix only. The critical
path of seed 2 is now the origin clamp of the prefetch sequencer (6.30 ns),
which these changes did not touch. Cycles per
track at the cap are unchanged (8,211 on the unit bench, 8,275 on the smoke
bench with both lanes busy).

A further variant moved the saturation of t into the fine-shift stage, which
made the exact and the early update sums equal and removed the restart after
a saturated update. It reached 10,520 TRELLIS_COMB, but the compare of t with
65535 behind the fine shift became the critical path (157.3 MHz on seed 1),
so it was not kept.

5.3 Open points
---------------

The engine is still far above the 7,000 LUT-equivalents aimed for. By the
registers they feed, the largest parts of one lane are the level control
(about 650 LUT-equivalents), the multiplier operand multiplexers (about 650),
the level setup (about 540), the scale by sh of the solve (about 290) and the
accumulators (about 260). The larger cuts need changes to the loop:

* Computing x and y of the solve in turn costs at least one cycle per
  iteration. The smoke bench is at 8,275 of its 8,277 cycles, so this needs
  the next level's template pass to start while the last iteration of a
  level is being solved, which the template pass allows because it does not
  depend on the solve.
* One level setup shared by the two lanes.
* Accumulators of 33 bits, which the ranges of section 6.4 of the
  specification allow.

The smoke bench now builds its model vectors itself from the current model.
The vectors it used before were made by an earlier model that did not end
tracks outside the image as out-of-patch, so 31 tracks failed there with the
original sources as well.

6. Shared Level Setup and Solve
===============================

6.1 Change
----------

The level setup (shift of the sums, tensor checks, normalization and
reciprocal) and the ten-stage update solve were moved out of the lanes into
one lk_setup and one lk_solve per engine. A solve enters its pipeline one
cycle after its grant, every stage carries the lane it holds, and two
entries are never exactly two cycles apart, because stage 2 of the later one
and stage 4 of the earlier one would load the same multipliers. A lane waits
at most one cycle for the other. A setup that waits for the other lane's
setup is hidden behind the first search pass. Each lane keeps three
multipliers of its own for the template and search products, so their
operands need one two-way select instead of the former four- and five-way
ones. The engine then has 18 MULT18X18D, the figure of the unit budget.

Removing either block from one lane showed its size before the change: the
solve about 1,450 LUT-equivalents and the setup about 500 per lane, 41% of
the lane together.

6.2 Results
-----------

All figures are for the whole engine with the flow of section 1 and seeds 1
to 3. The second column is commit 074cec6, the third commit fe91aaa, where
the lane decisions of the critical paths are registered a cycle ahead (the
sampler start, the phase-10 drop and update, the result enables, the setup
compares and products) and each lane gates its sums into solve stage 1
instead of the solve selecting them by owner.

==========================  ===========  ===========  ===========
Figure                      Before       Shared       Final
==========================  ===========  ===========  ===========
LUT4 (synthesis)            6,561        5,401        5,414
CCU2C (synthesis)           1,424        1,067        1,067
TRELLIS_FF                  5,648        5,504        5,676
TRELLIS_COMB (packed)       10,695       8,610        --
MULT18X18D                  14           18           18
Fmax seeds 1/2/3 (MHz)      165.9/158.9  118.7-133.7  133.9/139.7/141.7
==========================  ===========  ===========  ===========

Every result stays bit exact (unit_lk 808 checks, lk_smoke passed), and the
cycles per track at the cap are unchanged: 8,211 on the unit bench, 8,275 on
the smoke bench with both lanes busy and 8,606 with a slow memory.

6.3 Open points
---------------

The engine misses 167 MHz by 15 to 20%, more than before the change. The
remaining paths are the track dispatch into a lane (to_lane0 and trk_ready
through the prefetch sequencer, about 2.5 ns of routing on seed 1), solve
stage 1 (owner tag to the 35-bit shift and fit test, five LUT levels behind a
3.1 ns route) and solve stage 6 (about 3.6 ns of routing out of the DSP block
ahead of the 40-bit three-input add, which is now a carry-save add). A
registered trk_ready changes the dispatch handshake and was not tried. Stages
1 and 6 need a cheaper shift or a spare loop cycle, which the cycle budget
does not leave. Seed-to-seed spread is 10 to 25 MHz, and on one seed routing
lost 20 MHz against the estimate after placement. No hold analysis and no
smoke test of the synthesized netlist were run.

7. Data Path Resets and One Solve Datapath for x and y
======================================================

The engine's data path registers lost their asynchronous reset (commit
220ca4c), which leaves 368 of its flip-flops on the reset net instead of
3,002. Then the update solve was given one datapath for x and y after the
products (commit cd751f7): multipliers 0 and 1 form tc bx and te by, then
ta by and te bx, one subtractor gives nx and then ny, multipliers 2 and 3
multiply each by r0 in turn, and one copy of the z terms, the carry-save add,
a merged coarse and fine shift, the update candidates and the convergence
compare follows, y one cycle behind x. The x results are held one cycle to
meet y, so the lanes see the same phases as before. Two entries can no
longer be one cycle apart, so a lane may wait two cycles for the other.

The figures of the engine synthesized alone and placed out of context at
167 MHz are given in the following table. The before column is the tree of
commit 220ca4c, run on the same machine in the same hour.

==========================  ====================  ====================
Figure                      Before                After
==========================  ====================  ====================
lk_solve COMB / FF          1,835 / 814           1,127 / 513
lk_engine COMB              7,820                 7,089
lk_engine LUT4 / CCU2C      5,392 / 1,042         4,895 / 925
lk_engine FF                5,668                 5,222
Fmax seeds 1/2/3/4 (MHz)    167.2/156.0/164.3/    156.3/159.2/158.1/
                            170.4                 165.6
Cap cycles, unit / smoke    8,211 / 8,275         8,211 / 8,275
==========================  ====================  ====================

unit_lk (810 checks) and lk_smoke pass bit exact from random initial values.
In the smoke run both lanes asked for the solve in the same cycle 14 times
and a lane waited for the new spacing rule 49 times. The worst path of every
after-run lies outside the solve: the sampler's DSP output (seed 1), the
search origin clamp of a lane (seeds 2 and 4) and the setup divider (seed 3).
The before figures are higher than those of section 6 (133.9 to 141.7 MHz).
The engine as it stood before the reset work also reached 163.7 MHz on seed 1
in the same hour, so the difference comes from the changes made after
section 6 (packed lane buses) or from the runs themselves, and it was not
traced.

Stage 1 of the solve (scale and fit of bx and by, about 250 cells) is still
duplicated, because sharing it needs a seven-level path or one more cycle
per iteration, and the smoke bench has two cycles of headroom under the
8,277-cycle budget. The setup still computes two negated terms that the
solve no longer reads; synthesis removes them.

8. Residual-Based Rejection
===========================

8.1 Change
----------

Each lane sums the texture A of every template pass from the gradients that
it writes into the template store, in three stages behind the gradient stage
(sign folds, pair add, accumulate), so the sum of the level-0 pass is in
place when a track ends. In the eight cycles after the last sample of a pass
reaches the accumulate stage, a shift-and-add step forms LK_REJECT x A in 29
bits, one bit of LK_REJECT a cycle. The level-0 absolute sum R is now held in
20 bits, and the residual field takes bits 19 to 4 of it. The flag
64 R > LK_REJECT x A is registered in L_FINAL1, the cycle of the
outside-image check, and L_FINAL2 picks status 9 after out-of-patch and
ahead of converged and cap reached. The engine has no new block RAM,
multiplier or memory access.

8.2 Cycles
----------

The rejection adds no cycle to a track. The texture stages run beside the
sums of the template pass, the product is ready 9 cycles after the level-0
pass ends, well before the first level-0 iteration can end (225 samples),
and the compare uses the L_FINAL1 cycle that release 1.0 already spent on
the outside-image check. The cycle budget of 8,277 at the cap and the tail
derived from it therefore stand.

The benches measured the same figures on the release 1.0 tree (commit
ed129e2, with its own benches and model) and on commit e7535ea, in the same
hour, as given in the following table. All 16 tracks of the unit bench's cap
case end rejected after the change and cap reached before it.

=====================================================  ==========  ==========
Figure (cycles)                                        ed129e2     e7535ea
=====================================================  ==========  ==========
unit bench, cap track, result to result on a lane      8,211       8,211
unit bench, first cap track, dispatch to result        8,903       8,903
smoke bench, 24 cap tracks on both lanes               99,307      99,307
smoke bench, per track per lane                        8,276       8,276
smoke bench, single cap track, dispatch to result      8,981       8,981
=====================================================  ==========  ==========

8.3 Timing
----------

``flow/ooc.sh lk_engine 167 "1 2"`` synthesizes the engine alone with the
image's synthesis options and places and routes it out of context at 167 MHz.
It was run on commit e7535ea and, for comparison, on an export of commit
ed129e2 with the same script, on seeds 1 to 4. The figures are given in the
following table.

==========================  ======================  ======================
Figure                      ed129e2                 e7535ea
==========================  ======================  ======================
LUT4-equivalents            7,343                   7,738
TRELLIS_FF                  5,642                   5,865
TRELLIS_COMB (packed)       8,281                   8,724
DP16KD / MULT18X18D         12 / 18                 12 / 18
Fmax seeds 1/2 (MHz)        143.31 / 147.23         161.16 / 158.13
Fmax seeds 3/4 (MHz)        151.33 / 158.63         163.96 / 147.08
==========================  ======================  ======================

Neither tree leaves the third of margin over clk_core (167 MHz) on any seed::

   seed1: Warning: Max frequency for clock 'clk_core': 161.16 MHz (FAIL at 167.00 MHz)
   seed2: Warning: Max frequency for clock 'clk_core': 158.13 MHz (FAIL at 167.00 MHz)

The worst path of every run lies in logic that the change did not touch: the
level register through the level constants to the L_PREP1 compares t_over
and s_over (six runs), and solve stage t2 to the next window and estimate
(two runs). Routing is 3.7 to 4.6 ns of each. No rejection register is on a
worst path. The 167.9 and 170.1 MHz that release 1.0 recorded on seeds 1
and 2 came from an earlier form of the out-of-context flow and were not
reproduced by this script, which gives 143.31 and 147.23 MHz on the same
sources.

8.4 Checks and Open Points
--------------------------

unit_lk passes bit exact with random initial values on seeds 1, 2 and 3
(820 checks each), and lk_smoke passes on seed 1 (1,838 model tracks), both
at LK_REJECT 24 (commit e7535ea) and at the reset value 17 (commit e7d8407).
At 17 the unit bench has 64 rejected tracks and the smoke bench 233. The
engine sources are the same in both commits, so the timing of section 8.3
holds for both.

The compares of L_PREP1 against the level constants are the next timing
fix. They need the constants of the next level in place a cycle before the
level changes in L_FINAL2, and were not changed here. No hold analysis,
netlist smoke test or four-state run of the engine was made.
