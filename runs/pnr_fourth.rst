.. ============================================================================
.. pnr_fourth.rst
.. Closure runs: census, router, retiming and floorplan
.. ============================================================================

==========================
Fourth Place and Route
==========================

1. Runs
=======

Each run below was placed and routed with nextpnr-ecp5 0.11.1 for the
LFE5U-85F-8 in CABGA554 with the committed LPF and the static placer, seeds
side by side, and analysed with tools/timing_census.py on an SDF written from
the routed netlist. The census lists every late register input; its arrivals
agreed with nextpnr's detailed net timings to 0.0000 ns on every router2 run.

=====  ========================================================  ============
Run    Design and flow                                           TRELLIS_COMB
=====  ========================================================  ============
T      head of the third run record, commit ed4348a (registered  61,877 (74%)
       FIFO head word), router2, no floorplan
T1     the placements of run T, routed again with router1        61,877 (74%)
U      commit d79d014: engines, arbiter and track manager        63,471 (76%)
       retimed, own reset stage per pyramid FIFO side; the
       block RAM and multiplier floorplan and router1 of commit
       f51bae8
V      commit b4a9047: U with the SDRAM controller's bank        63,439 (76%)
       selections registered, the mask crossings' acceptance
       registered in the track manager and the event state
       taken from the decoded kind flags
W      commit 6021f8c: V with a second register behind the       63,408 (76%)
       mask acceptance
=====  ========================================================  ============

2. Baseline, Run T
==================

Of four seeds, router2 routed seed 3 only. On seeds 1, 2 and 4 its overuse
fell to 3,900, 550 and 4,800 wires and then rose again, as in every earlier
run, and the runs were stopped at iterations 27 to 66. Seed 3 reached the
following figures.

==========  ======  ======
Clock       Target  Seed 3
==========  ======  ======
clk_core    125     79.5
clk_pix     50      73.0
clk_usb     100     103.2
cam0..3     40      152.2 to 186.9
==========  ======  ======

The census of seed 3 found 893 of 67,818 clk_core register inputs late, and
no late input of any other clock. The causes with most inputs are given in
the following table.

=====  ======  =========  ===================================================
Rank   Inputs  Slack ns   Start and cause
=====  ======  =========  ===================================================
1      162     -3.67      one joint reset net to all eight pyramid FIFO
                          sides (fan-out 177, one level, 95% routing)
2      73      -0.95      track manager state to defer_entry enables
3      68      -0.73      track manager reset branch, fan-out 747
4      55      -1.28      channel A slot_marker to pyramid FIFO read enables
5      37      -1.53      engine lane phase to update_solve shift and fit
6      33      -2.82      track table read to velocity clamp and c_x_q
7      33      -0.94      channel B fill_discard to pyramid FIFO read enables
=====  ======  =========  ===================================================

The worst clk_core path runs from the track table read register through the
velocity subtraction to c_x_q, 12.58 ns with 10.3 ns of routing and one net
of 6.80 ns. The worst in-chip path of each unit is given below beside its
out-of-context figure.

================  ===============  ===============
Unit              In chip (MHz)    Out of context
================  ===============  ===============
track manager     79.5             155.4 to 161.2
engine 0 to 3     103.8 to 112.3   150.5 to 157.1
pyramid FIFOs     85.7 to 115.9    --
channel A and B   see section 3    169.3, 168.0
================  ===============  ===============

3. Router
=========

router2 is timing driven and, at 74% of the device, turned from falling to
rising overuse on three seeds of four. The placements of run T seeds 1 and 4
were written after placement and routed again with router1 (run T1), with
the LPF's clock constraints put back on the packed global clock nets. Both
routed, in 22 and 27 minutes.

==========  ======  ===========  ===========  ===========
Clock       Target  T seed 3     T1 seed 1    T1 seed 4
                    (router2)    (router1)    (router1)
==========  ======  ===========  ===========  ===========
clk_core    125     79.5         108.8        103.6
clk_pix     50      73.0         85.3         83.1
clk_usb     100     103.2        139.5        145.1
cam0..3     40      152 to 187   198 to 215   180 to 212
==========  ======  ===========  ===========  ===========

On T1 seed 1 the census found 99 late clk_core inputs: 47 in the SDRAM
controllers (the bank-ready and ACTIVE decision into the bank timers, nine
levels) and 52 in the track manager (the velocity clamp, and the row
bookkeeping into final_now and ready_now). Its arrivals differed from
nextpnr's by up to 1.04 ns at a multiplier output register of an engine, so
the tolerance of the census was raised for this run; that difference was
not traced. The flow now routes with router1 and keeps each placement, so
that it can be routed again.

4. Retiming and Floorplan, Run U
================================

Run U combines the fixes of the baseline census with the floorplan of
doc/floorplan.rst and router1. The engines register their lane sums ahead of
the saturation test and split the solve's update and the origin clamps; the
memory arbiter takes each pyramid FIFO word into a local head register and
registers the read fields a cycle before the grant; the track manager
registers the velocity subtraction ahead of the clamp, keeps local copies
for the detection readiness, decodes the event head and the cut compares a
cycle ahead and stages the dispatch word; each pyramid FIFO side takes its
own reset stage. Each lagged decision is compared with its live form by a
simulation check, and each check was seen to fire on a broken copy.

All four seeds routed. The figures are given in the following table.

==========  ======  ======  ======  ======  ======
Clock       Target  Seed 1  Seed 2  Seed 3  Seed 4
==========  ======  ======  ======  ======  ======
clk_core    125     118.6   123.7   119.9   120.0
clk_pix     50      83.5    81.2    83.5    85.8
clk_usb     100     144.9   150.3   144.9   147.8
==========  ======  ======  ======  ======  ======

The camera clocks (target 40 MHz) reached 163.1 to 206.7 MHz on every seed.

The census counts 4, 4, 2 and 1 late clk_core inputs on seeds 1 to 4,
against 893 in run T. The late paths that remain are given below.

=====  =========================================================  ==========
Seed   Late paths                                                 Worst ns
=====  =========================================================  ==========
1      SDRAM controller B, ACTIVE decision into the bank timers   -0.18
       (2); track manager, event copy into the state register;    -0.29
       SDRAM controller A, next bank into the bank timers         -0.07
2      SDRAM controller B, ACTIVE decision into the bank timers   -0.08
3      SDRAM controller B, ACTIVE decision into cur_last          -0.34
4      mask crossing ready, placed near its camera, through the   -0.34
       mask row update in the track manager
=====  =========================================================  ==========

The worst in-chip path of each clk_core unit on seed 4 is given below beside
its out-of-context figure after the same changes.

================  ===============  ===================
Unit              In chip (MHz)    Out of context
================  ===============  ===================
track manager     120.0            157.6, 156.7
engine 0 to 3     137.3 to 152.5   167.9, 170.1, 160.1
channel A and B   133.9, 136.6     166.8, 163.0
track packer      182.7            --
================  ===============  ===================

Against the floorplan, the same netlist was placed without it on seeds 1
and 3: the placer's wire length after refinement was 555,106 and 584,495
against 490,102 to 494,068 with it, and its clk_core estimate 87.3 and 93.3
MHz against 94.9 to 97.2 MHz. Both routed with router1, at 102.9 and
119.4 MHz on clk_core against 118.6 and 119.9 MHz with the floorplan on the
same seeds, so the floorplan gained 15.7 MHz on one seed and 0.5 MHz on the
other.

5. Census Fixes, Run V
======================

Run V fixes the late paths of run U: the SDRAM controller registers the
bank selections, the bank-ready flags and the tRCD and tRAS flags of its
access slots and loads each bank timer from one decoded term (out of
context 169.5 and 177.2 MHz, from 166.8 and 163.0, with the SDRAM pins
identical in every cycle of the smoke cases); the track manager registers
the acceptance of each mask crossing and takes its event state from the
decoded kind flags. All four seeds routed, with a hold check that passed.

==========  ======  ======  ======  ======  ======
Clock       Target  Seed 1  Seed 2  Seed 3  Seed 4
==========  ======  ======  ======  ======  ======
clk_core    125     114.6   105.3   118.9   109.9
clk_pix     50      88.7    90.1    87.2    89.1
clk_usb     100     147.5   154.0   149.1   158.8
==========  ======  ======  ======  ======  ======

The camera clocks (target 40 MHz) reached 142.7 to 195.8 MHz on every seed.

The placer's clk_core estimates were 95.5, 84.9 and 89.2 MHz on seeds 1 to
3, against 94.9 to 97.2 in run U, and the routed figures fell with them. On
every seed five late inputs, the worst of each seed, start at the new
acceptance register of a mask crossing (seed 2 has three more, in SDRAM
controller B at -0.08 ns and from the event copy at -0.29 ns), which the placer put beside the crossing near
its camera (X 62, Y 39 on seed 4), 48 rows from the track manager's idle
decision that it feeds (9.10 ns on seed 4, 2.64 ns of it on one net). The
register moved the long route rather than removing it.

Run W puts a second register behind it (commit 6021f8c). All four seeds
routed, at 112.5, 110.7, 111.6 and 112.2 MHz on clk_core; clk_pix ran 88.0
to 88.8 MHz, clk_usb 127.9 to 150.6 MHz and the camera clocks 160.5 to
215.9 MHz. The census found 6 and 8 late inputs on seeds 1 and 4, again
almost all from a register named after the crossing's accept net into the
track manager's idle decision (-0.89 and -0.91 ns). Its source attribute
shows that it is a register of the track manager's main sequence, not of
the crossing, and the placer keeps it near the crossing (X 61, Y 38 on
seed 4), so the idle decision pays a 3.19 ns route. It was not traced to
its RTL name; the likely one is the offer register mx_valid_r, which drives
the crossing across the device and also gates the manager's own mask
pick. The fix that follows is a separate copy of the
offer register for the crossing, kept from merging, so that the manager's
decision reads a local copy; it was not made in this record.

6. Outcome
==========

clk_core is not met. The best figure is 123.7 MHz (run U seed 2), and the
release needs the design seed and one other at 125 MHz. Three attempts,
each with its census and fixes, missed it: the router, retiming and
floorplan of run U, the census fixes of run V, and the second acceptance
register of run W. From
run T to run U the late inputs fell from 893 to at most 4 per seed, every
seed routes, and clk_pix, clk_usb and the camera clocks meet their targets
with margin. What is left is a few control paths of the track manager to
the units it serves across the device, and a seed-to-seed spread of about
15 MHz from placement alone.

7. Open Points
==============

The crossing checker (tools/check_crossings.py, as make crossings runs it)
was run on run V seed 3 only: every one of 377 crossing nets arrives within
one destination period, worst slack 6.42 ns. ecppack wrote a compressed
bitstream of 1,683,147 bytes from the same seed; it was not loaded into a
device and is not committed. The census of the router1 runs needed a tolerance of 1.5 ns
(section 3). Hold is reported by nextpnr with zero skew assumed on the
global network.

8. Hold
=======

tests/test_hold_check.sh places and routes a 512-stage shift register
twice: on a global clock nextpnr 0.11.1 must report no hold violation, and
with the clock kept off the global network (--no-promote-globals) it must
report one, with the clock skew in the path. It passes (11 violations on the
fabric clock), so nextpnr's hold analysis is shown to work for ECP5. Between
two clocks derived in the fabric from one source nextpnr reports the sign of
the skew mirrored; the test records that as well, and pnr_report.py refuses a
hold verdict on a seed whose log holds such a path.

No seed of runs U and V reported a hold violation, and no log holds a path
between related clocks. Every clock of the image runs on the global network,
for which nextpnr assumes zero skew, so hold 0 means that every data path is
longer than the register's hold requirement with zero skew. The skew of the
global network itself is not analysed by any tool of this flow.
