.. ============================================================================
.. pnr_first.rst
.. First place and route of the whole image
.. ============================================================================

================================
First Place and Route
================================

1. Run
======

The netlist of commit 29f1a9d (``flow/synth.sh``, Yosys 0.69) was placed and
routed with ``flow/pnr.sh`` on seeds 1 to 4 side by side (nextpnr-ecp5
0.11.1, ``--placer static --router router2``, the committed LPF, no
allow-fail or allow-unconstrained option). Seed 1 is the design seed. The
run did not finish: every seed was placed, and none had routed when the run
was stopped after about 40 minutes of routing, with the overuse rising.

2. Utilization
==============

The packed design is given in the following table, identical for all seeds.

================  ========  ========  ======
Resource          Used      Device    Share
================  ========  ========  ======
TRELLIS_COMB      76,459    83,640    91%
TRELLIS_FF        47,083    83,640    56%
DP16KD            152       208       73%
MULT18X18D        86        156       55%
TRELLIS_IO        215       365       58%
IOLOGIC           104       224       46%
EHXPLLL           2         4         50%
DCCA              8         56        14%
================  ========  ========  ======

The 104 IOLOGIC sites are the SDRAM pad registers. The bridge's I/O
registers are in the fabric.

3. Placement
============

The static placer took about 10 minutes and its simulated-annealing
refinement 22 minutes (1,337 s on seed 1). nextpnr's estimate after placement
is given below in MHz against the target. These are estimates before
routing, not routed figures.

=========  ======  ======  ======  ======  ======
Clock      Target  Seed 1  Seed 2  Seed 3  Seed 4
=========  ======  ======  ======  ======  ======
clk_core   125     73.0    62.0    65.8    67.5
clk_pix    50      59.8    60.9    72.6    65.7
clk_usb    100     99.0    115.3   118.7   119.6
cam0_pclk  40      164.7   175.5   231.8   201.9
cam1_pclk  40      169.2   205.9   201.9   207.0
cam2_pclk  40      216.9   192.9   188.4   214.3
cam3_pclk  40      213.4   216.9   236.0   247.2
=========  ======  ======  ======  ======  ======

The core estimate is about half of what the units reach out of context (the
LK engine 158.9 to 165.9 MHz, the memory channel 172 to 174 MHz, the track
manager 161.5 to 166.0 MHz). Out-of-context runs leave the ports untimed, so
the buses between units (the patch read data from each channel to its two
engines, the dispatch and result buses between the one track manager and the
four engines) are timed for the first time here, across a device that is 91%
full. The critical path report is written only at the end of routing, so the
path itself was not read.

4. Routing
==========

router2 started from about 105,000 overused wires on every seed and reached
its lowest overuse after 10 to 13 iterations, after which the overuse rose
again, as the following table shows.

=====  ===============  ======================  =====================
Seed   Iteration 1      Lowest (iteration)      When stopped (iteration)
=====  ===============  ======================  =====================
1      102,919          12,262 (12)             29,080 (22)
2      105,002          17,577 (10)             41,991 (20)
3      104,204          11,757 (12)             37,215 (24)
4      104,758          10,941 (13)             33,103 (25)
=====  ===============  ======================  =====================

A first attempt with router1 on an earlier netlist (89% full) had routed
under a tenth of its 328,000 arcs after 20 minutes and was stopped, which is
why the flow uses router2.

5. Cause and Next Step
======================

The design does not route at 91% of the device's LUTs. The four LK engines
hold about 43,000 LUTs against 16,000 estimated, and cutting them is the
first step before the next place and route (runs/lk_engine_ooc.rst). The
second is a register stage on the buses between units, which costs latency
that the track budget allows, and a floorplan that keeps each engine near
its memory channel. Nothing was checked for hold, because no seed routed.
No bitstream was made.

6. Placement Picture
====================

The placement of seed 1 was written before routing by
``flow/dump_placement.py`` and drawn by ``tools/placement_png.py`` (one pixel
block per tile, coloured by the unit that holds most of its cells). The
picture in runs/ is now that of the second place and route, so the colours
below describe the first one only.

==================  ==============  =====================
Unit                Cells           Colour (RGB)
==================  ==============  =====================
g_engine[0] .. [3]  16,409..16,727  red, blue, orange, green
g_camera[0] .. [3]  8,354..8,502    cyan, lime, magenta, purple
u_track_manager     8,256           pink
u_channel_a         2,321           brown
u_channel_b         2,369           teal
u_event_mux         1,941           maroon
==================  ==============  =====================

The engines fill most of the lower two thirds of the device, and each is
spread over several regions rather than kept near its memory channel.
