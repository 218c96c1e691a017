.. ============================================================================
.. release_1_2.rst
.. Release 1.2 run of the full-size set
.. ============================================================================

====================
Release 1.2 Run
====================

1. Run
======

The release set of tests/full.txt was run with ``make release`` on a clean
clone of commit 055f08d, with an empty HOME and no LANG, eleven lines at a
time on the 15-core machine. Its RTL is that of c4a3f0d, release 1.1 with
the new-detection predictor. The run took 151 minutes of wall time and
ended with 41 passed, 0 failed and the two listed misses (the model's
occlusion bar and ci_short_reject_off).

The seventh place and route (runs/pnr_seventh.rst) had run ``make pnr`` and
``make bitstream`` on a second clean clone of c4a3f0d at another path. Both
synthesized the same netlist (MD5 e653d1464a6f243e763a48c7cb8df684), the
routed design of seed 4 is identical byte for byte, and the bitstreams have
the same MD5 (dde11ff7003431cde4dc5ef15a428ebd).

2. Image
========

The image figures equal those of the seventh place and route: 60,171
LUT4-equivalents, 67,814 TRELLIS_COMB (81%), 152 EBR and 100 MULT18X18D.
``git diff ed129e2 055f08d -- constraints/`` is empty. The frequencies of
make pnr are given in the following table.

==========  ======  ========  ========  ========  ========
Clock       Target  Seed 1    Seed 2    Seed 3    Seed 4
==========  ======  ========  ========  ========  ========
clk_core    125     131.84    131.06    130.62    130.12
clk_pix     50      82.67     87.06     79.34     87.00
clk_usb     100     140.41    155.11    155.59    150.40
==========  ======  ========  ========  ========  ========

No seed has a hold violation, and the verdict reads "closed on seed4 and
another seed", with the 3% margin (128.75 MHz) on all four seeds. On seed
4 the 395 crossing nets are within one destination period (worst slack
5.302 ns), 145 pins are registered in their IOLOGIC, and the bitstream has
1,741,784 bytes.

3. Simulation and Models
========================

The results of the lines that the predictor concerns, and of the long
runs, are given in the following table. Every other line of the release
1.1 set passed as in that run.

=======================  ========  ==============================================
Line                     Result    Figure
=======================  ========  ==============================================
head_turn                pass      36 frames, 148 headers and 30,578 records
                                   bit exact, last record at most 0.885 ms
head_turn, seed 2        pass      the same
ci_short_predictor_off   pass      each camera's records sorted by frame and
                                   track id equal release 1.1's
predictor_bank_early,    pass      the comparison fails when the PREDICTOR
predictor_bank_late                write reaches the frame before or after
config_tail              pass      bit exact, PREDICTOR written in a tail
worst_case_tail          pass      last record at most 1.333 ms, seeds 1, 2
lost_camera,             pass      bit exact with the predictor on
reset_alone
unit_track_negative      pass      every broken manager copy fails
prediction               pass      lowest camera 98.44%, overall 99.81%
accuracy                 pass      99.89% within 0.1 px (bar 95%)
rejection                miss      good records 0.106%, 0.085%, 0.083% and
                                   3 of 599; bad records 770 of 1,243
                                   (61.95%, bar 90%)
ci_short_reject_off      miss      as in release 1.1
occlusion                pass      90 frames, 364 headers and 69,329 records
                                   bit exact (9,079 s)
full_rate                pass      124 headers and 24,046 records, last
                                   record at most 0.599 ms
gate_smoke               pass      netlist smoke scenario bit exact
four_state               pass      no unknown control output after reset
coverage                 pass      97.55% of the RTL lines (bar 90%)
murphi                   pass      both models, every negative variant
=======================  ========  ==============================================

4. Afterwards
=============

CI on the release commit failed unit_lk, whose scene needs tracks at the
cap that the predictor now lets converge. Commit ae0b3a1 writes PREDICTOR 0
for that scene. The commits after 055f08d change test inputs, comments,
documents and records only, and no RTL file.
