.. ============================================================================
.. synthesis.rst
.. Whole-design synthesis runs
.. ============================================================================

===========================
Whole-Design Synthesis
===========================

1. Runs
=======

The whole image is synthesized with ``flow/synth.sh`` (Yosys 0.69,
``synth_ecp5 -nowidelut``) and packed with ``flow/pack.sh`` (nextpnr-ecp5
0.11.1, ``--pack-only``) for the LFE5U-85F CABGA554 with the committed LPF.
Each run took about 11 minutes of synthesis on one core. The packed counts
are nextpnr's, in which a CCU2C carry cell counts as two TRELLIS_COMB and a
distributed RAM cell as its LUTs.

The following table gives the runs in order.

=====  ==========================================  =============  =====  ======
Run    Design state                                TRELLIS_COMB   EBR    MULT18
=====  ==========================================  =============  =====  ======
1      first integration, engine in progress       85,410 (102%)  148    86
2      memory channel and track manager reworked   74,641 (89%)   149    86
3      engine finished, commit 29f1a9d             see below      152    86
=====  ==========================================  =============  =====  ======

Run 1 did not fit the device. The cause was area in three units, which the
out-of-context runs of each unit then located (runs of the LK engine, the
memory channel and the track manager). The memory channel went from 3,341 to
1,752 LUTs per channel by sharing one read-check unit among its eight ports,
and the track manager from 7,007 to 4,265 LUT4-equivalents by keeping one
in-flight bit per cell instead of tag-compared slots.

2. Where the Logic Is
=====================

The out-of-context figures of each unit, from their run records, are given in
the following table against the architecture's estimates.

========================  ======  ==================  =================  ======
Unit                      Copies  LUT, each           Estimate, each     EBR
========================  ======  ==================  =================  ======
harris_detector           4       3,465               4,500              15
pyramid_builder           4       709                 900                3
lk_engine                 4       11,099              4,000              12
track_manager             1       4,265               3,000 (with        13
                                                      scheduler)
track_packer              1       601                 2,000 (host side)  1
memory channel            2       1,752               1,250              2
========================  ======  ==================  =================  ======

The four engines hold about 44,000 of the design's LUTs. Their operand
multiplexers, the two-axis solve and the wide accumulators are the bulk, and
that is where the next area work goes.

3. Tool Fault
=============

In run 3 yosys-abc aborted on an assertion in its mfs step
(``Abc_LitIsCompl: Assertion `Lit >= 0' failed``), and Yosys went on with the
mapping written before that step, after a warning only. The flow now sets
``abc9.nomfs`` so the step is left out on purpose, and fails on any tool
error in the synthesis log. A comparison run with ``-noabc9`` gave 67,296
LUT4-equivalents against 68,311, and was not used further.

4. Shared LK Setup and Solve, Reset Trees
=========================================

The runs of this section use the same flow. The packed counts come from the
first lines of the place and route logs.

=====  ==============================================  ======  ======  ============
Run    Design state                                    LUT4    FF      TRELLIS_COMB
                                                       equiv.          packed
=====  ==============================================  ======  ======  ============
4      shared setup and solve, commit 16ee31e          59,231  46,590  66,857 (79%)
5      lane port and bus slices, reset trees,          59,326  49,007  66,912 (80%)
       commit ec95972
6      run 5 without -nowidelut                        59,414  49,007  67,000 (80%)
=====  ==============================================  ======  ======  ============

EBR stays at 152 and MULT18X18D is 102 in all three. Without -nowidelut
Yosys used 4,659 PFUMX and 73 L6MUX21 and the packed count grew, so the flag
stays.

A synthesis of commit 9df57d3 (the LK engine of run 5, no slices or reset
trees) that keeps the hierarchy gives the share of each unit, counted over its
copies, in the following table (LUT4 plus two per CCU2C).

==================  ======  ========  ==========================================
Unit                Copies  LUT-eq.   Note
==================  ======  ========  ==========================================
lk_lane             8       14,328    1,299 LUT4, 246 CCU2C each
harris_detector     4       8,564     746 CCU2C each, mostly sums and compares
lk_solve            4       7,324     shared by the two lanes of an engine
track_manager       1       4,300
lk_sample           8       4,064
lk_setup            4       3,112     shared by the two lanes of an engine
lk_fetch            16      2,672
harris_cells        4       2,516
pyramid_builder     4       2,040
others                      10,400    memory channels, registers, packer,
                                      capture, masks, event FIFO, periphery
==================  ======  ========  ==========================================

The engines still hold about 31,500 LUT-equivalents against 16,000 estimated,
and carry logic is 17,354 of the design's LUTs (29%).

5. Data Path Resets, Constant Drivers and Solve Sharing
=======================================================

The runs of this section follow the flow as committed at each commit, which
since commit 2bd0cf4 gives the routed constant pins local drivers after
synth_ecp5 (tools/localize_constants.py). Flip-flops with a reset are those
whose LSR input is connected, asynchronous and synchronous together.

=====  ==============================================  ======  ======  =======  ============
Run    Design state                                    LUT4    FF      FF with  TRELLIS_COMB
                                                       equiv.          reset    packed
=====  ==============================================  ======  ======  =======  ============
7      LK engine and core side without data path       58,492  48,524  19,561   66,444 (79%)
       resets, commit 220ca4c
8      all data path resets off, commit fbb989a        58,373  48,520  13,681   66,338 (79%)
9      run 7 with -cmp2softlogic                       57,581  48,522  --       65,021 (77%)
10     solve shared by x and y, -cmp2softlogic,        54,365  46,734  13,695   61,603 (73%)
       commit cd751f7
=====  ==============================================  ======  ======  =======  ============

Before the reset work 33,184 flip-flops carried the reset of their domain;
run 8 leaves 11,608 on asynchronous and 2,073 on synchronous resets, and the
largest reset net shrinks from 3,030 to 1,445 sinks. Yosys turns some
constant loads of the registers that lost their reset into synchronous
resets on a local signal, which is why the synchronous count grew from 50.
The reset work barely changes the packed count, but it is what let the
image route (runs/pnr_third.rst).

The local constant drivers cost about 270 LUTs and cut the GND and VCC nets
from 2,877 and 1,226 sinks to 142 and 162. Every chain carry input, RAM
address, flip-flop data input and DSP control pin that nextpnr would route
from its single constant cell now has a driver within its module instance,
at most 24 pins each.

-cmp2softlogic maps a comparison with a constant to LUTs, so it needs no
carry chain and none of the feed-in and feed-out cells that nextpnr adds to
every chain. With -dff besides (abc9 on the flip-flops as well) run 9 came to
64,504 packed cells, 517 fewer, in four times the synthesis time, and that
option was not taken. The -noabc9 option of earlier Yosys versions no longer
exists, and Yosys 0.69 runs abc9 with it.

Sending x and y through one copy of the solve stages after the products
takes about 730 packed cells off each engine (runs/lk_engine_ooc.rst has the
engine figures), and the design falls to 73% of the device. The packed count
still includes 1,162 carry feed-in slices, one for every chain whose carry
input is a constant, which nextpnr 0.11.1 inserts for constant 0 and 1
alike.

6. Engine Share at Release 1.0
==============================

``flow/unit_synth.sh`` (``make unit-synth``) synthesizes the whole image with
the options of ``flow/synth.sh`` (``synth_ecp5 -nowidelut -cmp2softlogic``,
``abc9.nomfs``) and keeps lk_engine as a module of its own, set by
``setattr -mod -set keep_hierarchy 1 lk_engine`` before synth_ecp5.
``tools/synth_summary.py --module lk_engine`` counts that module once, with
LUT4-equivalents counted as in the sections above (one per LUT4, two per
CCU2C and two per TRELLIS_DPR16X4). The four engines are instances of one
module without parameters, so Yosys maps them once and they have the same
netlist. The run took 5.4 minutes on one core.

The following table gives the figures of commit ed129e2 (release 1.0). The
rtl/ tree and flow/rtl.f of the run are those of that commit. This table is
the reference for the growth of the engines by the residual-based rejection
and is not changed afterwards.

=====================  ==============  ======  ======  ==========
Instance               LUT4-eq.        FF      DP16KD  MULT18X18D
=====================  ==============  ======  ======  ==========
g_engine[0].u_engine   7,348           5,642   12      18
g_engine[1].u_engine   7,348           5,642   12      18
g_engine[2].u_engine   7,348           5,642   12      18
g_engine[3].u_engine   7,348           5,642   12      18
Whole image            56,657          50,171  152     102
=====================  ==============  ======  ======  ==========

An engine holds 5,278 LUT4, 949 CCU2C and 86 TRELLIS_DPR16X4, and the image
39,569 LUT4, 7,847 CCU2C and 697 TRELLIS_DPR16X4. The kept boundary costs
the image 149 LUT4-equivalents and 77 flip-flops against the flattened
synthesis of the same commit in the release run (56,508 and 50,094). A tenth
of growth allows an engine at most 8,082 LUT4-equivalents and 6,206
flip-flops, with its 12 DP16KD and 18 MULT18X18D unchanged.

7. Engine Growth by the Rejection
=================================

The residual-based rejection adds to each lane of an engine the texture sum
A of the template pass, the product LK_REJECT x A by shift and add and the
compare 64 R > LK_REJECT x A (commit acbbb01), and to the image the
LK_REJECT register, its bank and its transport to the engines (commits
ca6c89f and e7535ea). ``make unit-synth`` was run on commit e7535ea with the
same flow as section 6, and again with the same figures on commit e7d8407,
which changes the reset value of LK_REJECT from 24 to 17.

The following table gives the figures after the change beside the reference
of section 6. The four engines are again one module.

===========================  ==============  ==============  ======  ==========
Figure                       Release 1.0     Rejection       Growth  Bar
===========================  ==============  ==============  ======  ==========
Engine LUT4-equivalents      7,348           7,745           +5.4%   8,082
Engine flip-flops            5,642           5,865           +4.0%   6,206
Engine DP16KD                12              12              0       12
Engine MULT18X18D            18              18              0       18
Image LUT4-equivalents       56,657          58,242          +2.8%
Image flip-flops             50,171          51,167          +2.0%
Image DP16KD / MULT18X18D    152 / 102       152 / 102       0
===========================  ==============  ==============  ======  ==========

Each engine grows by 219 LUT4, 85 CCU2C and 4 TRELLIS_DPR16X4 (the LK_REJECT
field of the two track slots of each lane), 397 LUT4-equivalents in all,
within the 150 to 400 that the architecture expects. The carry cells are the
pair and texture adders, the 29-bit shift-and-add step and the 20-bit compare
of each lane.
Outside the engines the image changes by 3 LUT4-equivalents less and 104
flip-flops more, which are the register, its bank, the track manager's
history and dispatch fields and the wider dispatch slices.

The flattened synthesis of ``flow/synth.sh`` on the sources of commit
e7535ea gave 58,170 LUT4-equivalents and 51,095 flip-flops (56,508 and 50,094
at release 1.0), and ``flow/pack.sh`` packed 65,733 TRELLIS_COMB (78% of the
device, 76% at release 1.0) and 50,752 TRELLIS_FF (49,751).

8. Engine Growth at the Release 1.1 Candidate
=============================================

The engines were then retimed for their out-of-context margin (Lucas-Kanade
Engine, Out-of-Context Runs, section 9), and the memory channel's modules
are now kept through synth_ecp5 and flattened after it (memory channel
record, section 9). ``flow/unit_synth.sh`` takes the same steps as
``flow/synth.sh`` since then: mem_arbiter and sdram_ctrl are flattened after
synthesis and lk_engine stays kept. This changes the image figure against
sections 6 and 7, not that of the engine, which abc9 maps on its own in
every one of these runs. ``make unit-synth`` on the sources of commit
df260ce gave the following figures.

===========================  ==============  ==============  ======  ==========
Figure                       Release 1.0     df260ce         Growth  Bar
===========================  ==============  ==============  ======  ==========
Engine LUT4-equivalents      7,348           7,878           +7.2%   8,082
Engine flip-flops            5,642           5,913           +4.8%   6,206
Engine DP16KD                12              12              0       12
Engine MULT18X18D            18              18              0       18
Image LUT4-equivalents       56,657          59,049          +4.2%
Image flip-flops             50,171          51,664          +3.0%
Image DP16KD / MULT18X18D    152 / 102       152 / 100       0 / -2
===========================  ==============  ==============  ======  ==========

An engine holds 5,634 LUT4, 1,036 CCU2C and 86 TRELLIS_DPR16X4. Against
section 7 the retiming adds 133 LUT4-equivalents and 48 flip-flops per
engine. The track manager no longer uses its two MULT18X18D for the cell of
a prediction (track units record, section 9), so the image holds 100.
