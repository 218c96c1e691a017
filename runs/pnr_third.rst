.. ============================================================================
.. pnr_third.rst
.. First routed place and route of the whole image
.. ============================================================================

================================
Third Place and Route
================================

1. Runs
=======

The image was placed and routed with ``flow/pnr.sh`` (nextpnr-ecp5 0.11.1,
``--placer static --router router2 --timing-allow-fail``, two threads, the
committed LPF), seeds side by side on one machine, in clean clones of the
named commits, as ``make pnr`` runs them. Run S is the design state of this
revision and its seed 4 is the design seed.

====  ===================================================  ============  =====
Run   Design state                                         TRELLIS_COMB  Seeds
====  ===================================================  ============  =====
R     data path resets off, local constant drivers,        66,338 (79%)  1-4
      commit fbb989a
S     R with comparisons in soft logic and one solve       61,603 (74%)  1-4
      datapath for x and y, commit cd751f7
====  ===================================================  ============  =====

Seeds 3 and 4 of run R used ``--router2-alt-weights`` besides. The runs of
the second place and route (runs/pnr_second.rst) differ from run R by the
data path resets and the constant drivers only: the flip-flops on a reset
net fell from 33,184 to 13,681 and the largest reset net from 3,030 to 1,445
sinks, and the GND and VCC nets from 2,877 and 1,226 sinks to 142 and 162
(runs/synthesis.rst, section 5).

2. Routing
==========

Router2's progress on every seed is given in the following table, as
overused wires at the first iteration, the least reached, and the outcome.

=====  ====  ========  ===============  ========================================
Run    Seed  Start     Least (iter.)    Outcome
=====  ====  ========  ===============  ========================================
R      1     88,527    0 (82)           routed, router 476 s
R      2     89,951    4,599 (25)       rising after iteration 25, stopped
R      3     52,836    1,565 (174)      alternate weights, falling by about
                                        20 per iteration, stopped at 175
R      4     53,871    8,329 (41)       alternate weights, stopped
S      1     86,891    17,217 (8)       stalled near 17,500, stopped at 10
S      2     84,507    4,978 (13)       rising after iteration 13, stopped
S      3     84,515    10,433 (10)      rising after iteration 10, stopped
S      4     83,588    0 (94)           routed, router 468 s
S      5     --        1,858 (20)       falling, stopped at iteration 20
S      6     --        0 (189)          routed, router 683 s
S      7     --        --               rising, stopped
S      8     --        2,605 (19)       falling, stopped at iteration 19
=====  ====  ========  ===============  ========================================

Seeds 5 to 8 of run S were started after the first four; their starting
overuse was not recorded. Seeds 4 and 6 were placed and routed again later,
from the same netlist on another machine of the same kind, and gave the same
frequencies for every clock.

Placement took about 20 minutes per seed. Both routed seeds took most of
their iterations to clear the last few hundred overused wires, and the
seeds that did not route turned upward between iterations 10 and 25, as
every seed of the earlier runs did. With both changes the image routes, but
on one seed in four, so the margin is small.

3. Utilization
==============

The packed design of run S is given in the following table.

================  ========  ========  ======
Resource          Used      Device    Share
================  ========  ========  ======
TRELLIS_COMB      61,603    83,640    74%
TRELLIS_FF        46,391    83,640    55%
DP16KD            152       208       73%
MULT18X18D        102       156       65%
TRELLIS_IO        215       365       59%
EHXPLLL           2         4         50%
DCCA              8         56        14%
================  ========  ========  ======

The placement of seed 4 is drawn in runs/placement.png, one colour per
top-level instance. The engines take the top band, the upper left, the lower
left and the lower right, the cameras lie across the middle and the upper
right, and the track manager sits at the bottom centre, with memory channel
A on the left edge and channel B on the right edge.

4. Timing
=========

The routed figures are given below in MHz against each clock's target.

==========  ======  =========  =========  =========  ======
Clock       Target  R seed 1   S seed 4   S seed 6   Result
==========  ======  =========  =========  =========  ======
clk_core    125     69.9       78.7       55.9       fails
clk_pix     50      75.9       68.4       72.9       meets
clk_usb     100     105.9      108.5      116.6      meets
cam0_pclk   40      148.9      177.4      155.8      meets
cam1_pclk   40      163.9      167.6      148.7      meets
cam2_pclk   40      160.9      172.5      166.2      meets
cam3_pclk   40      157.4      171.7      139.7      meets
==========  ======  =========  =========  =========  ======

The worst clk_core path of seed 6 runs from the track table read register
of the track manager through the velocity subtraction and clamp into
c_x_q, with 14.92 ns of its 17.90 ns in routing, 8.33 ns of that on one net.

nextpnr's estimates for clk_core after placement were 86.8, 79.7, 92.5 and
68.5 MHz on seeds 1 to 4 of run S; the seed with the lowest estimate is the
one that routed. clk_mem_ph has no internal paths, and the SDRAM and FT601
pad timing is not analysed by nextpnr.

On seed 4 of run S, 1,476 clk_core register inputs have an arrival later
than one period (8 ns, setup time not included): 619 in the track manager,
356 in the engines, 269 in memory channel B, 53 in channel A, 86 at the
read side of the pyramid FIFOs, 82 in the track packer, 9 in the event
multiplexer and 2 at the lane port stages. The worst path of each failing or
near clock is summarized below.

.. code-block:: text

   clk_core 12.71 ns: clock-to-output 4.26, logic 1.84 (12 levels), routing 6.61
     g_camera[2].u_pyramid_fifo.memory.0.0  (EBR, unregistered output)
     > u_channel_b.arbiter ctl_start / close_grant
     > g_camera[3].u_pyramid_fifo rd_fetch > rd_bin_next (carry) > rd_gray
   clk_pix 14.62 ns: clock-to-output 4.26, logic 0.90 (5 levels), routing 9.45
     g_camera[2].u_capture.samples.memory.0.0 > window_flags > px_row
   clk_usb 9.21 ns: clock-to-output 0.40, logic 1.44 (8 levels), routing 7.09
     u_host_bridge.host_words read_at > pop > expect_data > cmd_word

The core and pixel paths both start at the read data of an async_fifo held
in block RAM, whose output is not registered, so 4.26 ns of the period goes
to the EBR's clock-to-output before the head word steers a control decision.
A registered head word (a read stage ahead of the consumer) removes that
term, and the arbiter's start and close grants then need one more pipeline
stage. The track manager and the engines need the path-by-path work that the
out-of-context runs began (runs/track_ooc.rst, runs/lk_engine_ooc.rst).

5. Hold and Crossings
=====================

nextpnr reported no hold violation on either routed seed. It prints a hold
count only when it finds one, and that its ECP5 analysis checks hold at all
was not shown on a design with a known violation, so hold is open rather
than met.

``make crossings`` (tools/check_crossings.py) was run on both routed seeds.
Its first run stopped on eleven clk_pix nets that also drive output pads,
which have no capture clock; the checker now leaves such paths out, and a
test case covers them. Every one of the 377 crossing nets of 29 instances
arrives within one destination period, worst slack 6.42 ns on run R seed 1
and 6.38 ns on run S seed 4 (the Gray write pointer of a pyramid FIFO into
clk_core). The 21 reset-release and asynchronous-source synchronizer inputs
carry no bound, as the clock and reset plan gives.

6. Bitstream
============

ecppack wrote a compressed bitstream of 1,702,241 bytes from seed 4 of run
S. It was not loaded into a device, and no bitstream is committed.

7. Open Points
==============

clk_core misses 125 MHz by 37% on the routed seed. Hold is unconfirmed. The
image routes on one seed in four at 74% of the device, so any area the
timing work adds will cost routability. No gate-level simulation of the
routed netlist was run.
