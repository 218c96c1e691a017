.. ============================================================================
.. pnr_second.rst
.. Second place and route of the whole image
.. ============================================================================

================================
Second Place and Route
================================

1. Runs
=======

The image was placed and routed with ``flow/pnr.sh`` (nextpnr-ecp5 0.11.1,
``--placer static --router router2``, the committed LPF) on netlists of
``flow/synth.sh`` from four design states, several seeds each, side by side
on one machine. The design state of this revision is run B (commit ec95972).
Runs V1 and V2 leave out the register stages on the lane ports and on the
dispatch and result buses, and V2 also the reset trees; they were made to
judge those two changes and are not committed. No seed of any run routed.
Each run was stopped while its overuse was rising.

====  ===================================================  ============  =====
Run   Design state                                         TRELLIS_COMB  Seeds
====  ===================================================  ============  =====
A     shared LK setup and solve, commit 16ee31e            66,857 (79%)  1-4
B     A with FT601 pad registers, bus stages, reset        66,912 (80%)  1-8
      trees (commit ec95972)
V1    B without the bus stages                             --            1-4
V2    B without the bus stages and the reset trees         --            1-4
====  ===================================================  ============  =====

2. Utilization
==============

The packed design of run B is given in the following table.

================  ========  ========  ======
Resource          Used      Device    Share
================  ========  ========  ======
TRELLIS_COMB      66,912    83,640    80%
TRELLIS_FF        48,664    83,640    58%
DP16KD            152       208       73%
MULT18X18D        102       156       65%
TRELLIS_IO        215       365       58%
IOLOGIC           131       224       58%
SIOLOGIC          14        141       9%
EHXPLLL           2         4         50%
DCCA              8         56        14%
================  ========  ========  ======

3. Placement
============

The static placer and its annealing refinement took 20 to 35 minutes per
seed. nextpnr's estimates after placement are given below in MHz. These are
estimates before routing, not routed figures.

=====  ============  ===========  ===========  =============  ===========
Run    Seed          clk_core     clk_pix      clk_usb        Wirelength
=====  ============  ===========  ===========  =============  ===========
A      1 to 4        54.2 - 78.7  56.5 - 77.4  78.7 - 113.7   560k - 597k
B      1 to 8        57.1 - 86.8  53.0 - 73.4  120.6 - 152.5  565k - 618k
V1     1, 2          80.0, 81.7   70.4, 52.7   120.0, 142.1   548k, 592k
V2     1, 2          69.9, 56.5   69.9, 76.7   90.0, 104.4    583k, 565k
=====  ============  ===========  ===========  =============  ===========

Against the targets (core 125, pix 50, usb 100 MHz) the pixel clock passes
on every seed, the usb clock on every seed of B, where the FT601 registers
are in the pads, and the core clock on none. The pixel-clock domains of the
cameras pass with more than 100% margin. The critical paths are not known,
because nextpnr writes them only at the end of routing and with
``--no-route`` the report holds no path.

The placement of run B, seed 1, was drawn as ``flow/dump_placement.py``
wrote it before routing; the picture was later replaced by that of the routed
seed (runs/pnr_third.rst) and stays in the history (one pixel block per tile,
coloured by the top-level instance that holds most of its cells, drawn by
``tools/placement_png.py``). The engines are in red (engine 3), green (2), blue (1) and orange
(0), the cameras in purple (0), lime (1), magenta (2) and cyan (3), and the
track manager in pink. Each engine is now one compact region, unlike the
first run.

4. Routing
==========

router2 started from about 90,000 to 97,000 overused wires on every seed. Its
lowest overuse and the iteration that reached it are given below.

=====  =================================================================
Run    Lowest overuse (iteration), per seed
=====  =================================================================
A      14,478 (9), 17,459 (9), 12,015 (9), 14,024 (9)
B      12,253 (11), 17,755 (8), 9,018 (14), 12,689 (11), 13,179 (12),
       17,093 (8), 12,551 (11), 12,768 (11)
V1     14,438 (11), 14,041 (9), 2,976 (18), still falling at 17,060 (8)
V2     17,759 (11), 11,583 (14), 2,435 (22), still falling at 11,977 (12)
=====  =================================================================

On every seed that was followed long enough the overuse fell for 8 to 22
iterations and then rose again, to 19,000 to 33,000 on the seeds of run B
when they were stopped. The lowest figures of the session are those of seed
3 of V1 and V2, which came down to about 2,400 to 3,000 overused wires and
then rose.

5. Congestion
=============

One seed of an earlier netlist and one of run B were routed with
``--router2-heatmap``. Overuse is spread over about 15,000 nets, and only
about 160 nets have ten or more overused wires. The most congested nets in
the early iterations were the following.

* The core domain reset, one inverted net to 17,605 flip-flops, and the pix
  domain reset, to 13,240. The core reset had 300 to 800 overused wires in
  every iteration. Run B splits both into branches of their own per unit
  (reset_stage, nine in core, six in pix), after which the branch of each
  engine and the track manager's branch were still among the top nets with
  about 300 to 380 overused wires in the first iteration.
* The constant nets. After packing, the ground net has 2,877 sinks and the
  supply net 1,226, mostly constant inputs of carry cells (1,958 and 664),
  distributed RAM write ports and the multiplier mode inputs. They came
  first in run B's first iteration with 796 and 660 overused wires. The
  multiplier C inputs and the block RAM constants are tied in the CIB by
  nextpnr and do not load these nets.
* Control fan-out inside the track manager and the Harris detectors (line
  advance, table bank selects).

In the heatmaps overuse was highest in the centre of the device, where the
track manager sits between the four engines. In the fourth iteration of the
HeAP seed of section 6 the local wires of the tiles carried about a quarter
of it and the 2- and 6-tile wires most of the rest.

6. Experiments
==============

**Bus stages.** One seed of a netlist without the bus stages reached 1,072
overused wires at iteration 22 and then rose to 12,500 at iteration 49,
while the same seed with the stages bottomed at 9,529. Runs V1 and V2 were
made to check this on more seeds. Seeds 1 and 2 of V1 did about as well as
those of run B, while seed 3, which bottomed at 9,018 in run B, reached
2,976 in V1 and 2,435 in V2. Two of four comparisons of the same seed favour
the design without the stages, by about a factor of three, and two show no
difference. The stages stay for now, since their purpose is timing between
the units, which only a routed run can show; the question is open.

**Floorplan.** flow/floorplan.py keeps each engine in a column of the lower
device beside its memory channel. With the static placer the strict
legalisation of the constrained cells had not finished after 35 minutes and
was stopped. HeAP failed to find a legal site for a cell of engine 3 inside
its column. The floorplan is not used.

**Wide LUTs.** Synthesis without -nowidelut packed to 67,000 TRELLIS_COMB
against 66,912, so it gave nothing (runs/synthesis.rst, run 6).

**Timing pressure.** Seeds 1 and 3 of run B were placed and routed again
with clk_core and clk_mem_ph constrained at 50 MHz, below every estimate, to
see whether router2's timing weights drive the congestion. This diagnostic
LPF is not the design's. Placement and the overuse of every routing
iteration came out the same as with the real constraints (12,253 at
iteration 11 on seed 1), so the congestion does not come from the clock
targets.

**HeAP.** One seed of run A with the HeAP placer had 20% more wirelength
after placement (719k against 597k) and 20,000 overused wires at iteration
10, more than the static placer's seeds at the same point.

7. Cause and Next Steps
=======================

At 80% of the device's LUTs and 58% of its flip-flops the image does not
route with nextpnr 0.11.1, and router2's progress differs widely between
seeds of the same netlist. The area cut of this revision (91% to 80%)
lowered the overuse at which router2 turns, but not enough. The next steps
are a further area cut, mostly in the LK lanes (1,790 LUT-equivalents each)
and the Harris detectors' sums, resets taken off the data path registers so
the reset branches shrink, and carry cells with constant operands mapped
without them. No routed figure, hold analysis, crossing check or bitstream
exists.
