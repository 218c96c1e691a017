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

=====  ==========================================  ============  =====  ======
Run    Design state                                TRELLIS_COMB  EBR    MULT18
=====  ==========================================  ============  =====  ======
1      first integration, engine in progress        85,410 (102%)  148    86
2      memory channel and track manager reworked    74,641 (89%)   149    86
3      engine finished, commit 29f1a9d             see below      152    86
=====  ==========================================  ============  =====  ======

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
Unit                      Copies  LUT, each            Estimate, each     EBR
========================  ======  ==================  =================  ======
harris_detector           4       3,465                4,500              15
pyramid_builder           4       709                  900                3
lk_engine                 4       11,099               4,000              12
track_manager             1       4,265                3,000 (with        13
                                                       scheduler)
track_packer              1       601                  2,000 (host side)  1
memory channel            2       1,752                1,250              2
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
