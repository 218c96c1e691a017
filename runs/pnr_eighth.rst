.. ============================================================================
.. pnr_eighth.rst
.. Closure of the image with the statistics and image stream
.. ============================================================================

========================
Eighth Place and Route
========================

1. Runs
=======

The statistics and image stream add a frame_stats unit, an image_writer and
an image_fifo to each camera, and the host bridge serves six sources. The
track manager is the retimed one of the track units record (section 12).
Synthesis gives 12 more DP16KD (164) and 64.3k LUT4-equivalents, and the
packed image fills 86.8% of the TRELLIS_COMB sites (81% in the seventh place
and route). Both runs used ``make pnr`` in its release form (no allow-fail
option, floorplan, router1, seeds 1 to 4 side by side) in the worktree of the
branch, not from a clean clone. The LPF is that of release 1.0
(``git diff ed129e2 -- constraints/`` is empty).

The floorplan script stopped the first attempt before placement with "12
cells in no group", because the new block RAMs belonged to no group. Commit
9884287 binds the four count memories to row 22 with their cameras and the
eight image FIFO blocks to row 82 beside the track packer (floorplan
document, section 3). Run 1 placed and routed the RTL of 9884287 with that
floorplan. Run 2 added the two RTL changes of section 3 (commits 2cb9a7a and
460c61d).

2. Run 1
========

The following table gives the synthesis and the achieved frequencies of run
1, in MHz.

==============================  ==========  ==========  ==========  ==========
Figure                          Seed 1      Seed 2      Seed 3      Seed 4
==============================  ==========  ==========  ==========  ==========
clk_core (target 125 MHz)       122.16      126.01      134.41      131.70
clk_pix (50 MHz)                83.79       82.01       82.81       82.17
clk_usb (100 MHz)               90.98       86.33       88.72       88.72
camera clocks (40 MHz), lowest  140.77      170.10      160.69      150.24
hold violations                 0           0           0           0
==============================  ==========  ==========  ==========  ==========

clk_usb missed on every seed, so the image did not close. The netlist has
64,337 LUT4-equivalents and 54,831 flip-flops (MD5 9f7a9842..., without
source locations 219a1acb...), and packs into 72,661 TRELLIS_COMB (86.9%).

The census of seed 4 (tolerance 1.1 ns) found 34 late clk_usb inputs and no
other. 33 are the clock enables of the image FIFOs' output registers and one
that of the pix stream FIFO, all from the bridge's pick register. The path
runs through the pick check, the source select and the ready test into
take_word, then into the read enable of one FIFO and the enable of its 36
output flip-flops, nine LUT levels and 9.26 ns of routing in 11.27 ns. Out of
context the bridge ended at its own registers, and its FIFOs were not in the
netlist.

::

   seed4: ERROR: Max frequency for clock '$glbnet$clk_usb': 88.72 MHz (FAIL at 100.00 MHz)
   Info:    routing  2.01  8.89 Net g_camera[2].u_image_fifo.packets.rd_fetch_... (111,87) -> (81,76)
   Info:    routing  2.20 11.27 Net g_camera[1].u_image_fifo.packets.out_load (81,76) -> (109,63)

The worst clk_core path of seed 2 (7.94 ns) and the second of seed 1
(8.14 ns) run from the reset stage of a memory channel into the async resets
of its controller's stage 2 and pad registers, with 5.3 ns on the branch net
alone. On seed 2 the placer had put all nine core reset stages between X 32
and 75 and Y 51 and 93, whatever unit each one feeds, the stage of channel B
at X 56, Y 66 and its controller at X 123. The worst path of seed 1 is the
product of engine 1's lane 1 multiplier into its accumulator and gated_y
(8.19 ns). The multiplier is bound to row 58, and the placer put the adder at
Y 24 beside the level setup, 3.31 ns of routing away. The census puts this
path at 7.26 ns, one of the router1 differences of the known issue on census
agreement.

3. Fixes
========

The following changes went into run 2, each with the tests that passed on it.

==============================  ==============================================  ============================
Change                          Effect                                          Tests passed
==============================  ==============================================  ============================
host_bridge pops its sources    rd_en of the core stream, the pix stream and    image_path (11 cases), its
from flip-flops a cycle after   each image FIFO comes from a flip-flop, so      negatives (9 copies caught,
the take, and registers the     take_word ends at the bridge's own registers.   two edits moved to the
pick's ready flag with the      The next take is at least three cycles later,   rewritten lines),
pick (2cb9a7a)                  and a popped source shows its pop from the      periph_smoke, ci_short,
                                second cycle. The ready flag is one cycle old,  image_short
                                which only delays a source that has just
                                become ready, and the whole-packet compare
                                leaves the take path.
sdram_ctrl takes the reset of   The branch route ends at one flip-flop, and     mem_smoke (11 cases),
stage 2 and the pad registers   the pads' reset starts next to them. These      mem_protocol (10 cases),
through a reset_stage of its    registers leave reset one cycle after the rest  ci_short, image_short
own (460c61d)                   of the controller, during the power-up wait,
                                while stage 1 holds NOP.
==============================  ==============================================  ============================

The engine product path was left alone. A pipeline register behind the
multiplier would add a cycle to every pass of the LK loop, about 33 cycles
per track at the cap, and the engine benches meet the budget of 8,277 cycles
with one cycle to spare (README, known issue on cycles per track). The logic
cells of an engine are not constrained by the floorplan.

4. Run 2
========

The following table gives run 2 beside run 1, in MHz, on the RTL of
460c61d.

==============================  ===============  ===============  ===============  ===============
Figure                          Seed 1           Seed 2           Seed 3           Seed 4
==============================  ===============  ===============  ===============  ===============
clk_core, run 1 / run 2         122.16 / 137.36  126.01 / 131.51  134.41 / 124.91  131.70 / 129.32
clk_pix, run 1 / run 2          83.79 / 85.73    82.01 / 84.40    82.81 / 85.51    82.17 / 80.54
clk_usb, run 1 / run 2          90.98 / 129.12   86.33 / 128.21   88.72 / 122.35   88.72 / 124.25
camera clocks, lowest, run 2    152.84           142.43           156.25           146.71
hold violations, run 2          0                0                0                0
==============================  ===============  ===============  ===============  ===============

Seeds 1, 2 and 4 meet every clock with hold, and clk_core keeps the 3%
margin (128.75 MHz) on each of them, 3.5% above the target on the design
seed 4. Seed 3 misses clk_core at 124.91 MHz. Its worst path runs from
engine 0's update solve (z) into p_high, with 3.68 ns of routing from X 49,
Y 21 to X 6, Y 59. The netlist has 64,281 LUT4-equivalents, 54,840
flip-flops, 164 EBR and 100 MULT18X18D, and packs into 72,610 TRELLIS_COMB
(86.8%). Its raw MD5 is 264516b3..., its hash without source locations
d8cd55d5..., and the packed checksum is 0x4cc4a877 on every seed.

::

   verdict: closed on seed4 and another seed
   seed4: netlist 264516b343758eca7f2280f7f9d9a0a5, 0x4cc4a877, 0xb08de256, 0xdb553d77
       stripped d8cd55d575043b9b3b7b480c355fea9d

The reset stages of the channels now sit near their channels (seed 4: X 26,
Y 21 and X 113, Y 2), and the new stages at X 9, Y 13 and X 99, Y 4. On
no seed is a channel reset path the worst clk_core path. Those of seeds 1
and 2 are an engine product into gated_x (7.28 ns) and the update solve's
by_fit (7.60 ns).

5. Design Seed
==============

``make census CENSUS_RUN=pnr CENSUS_SEED=4`` stopped at its default
tolerance, because the census and nextpnr differ by 1.043 ns at the product
register p_high of engine 0's update solve (the known issue on census
agreement). With ``--tolerance 1.1``, as in the seventh place and route, it
finds no late register input. The worst path of each clock is given in the
following table.

=========  ========  ====================================================
Clock      Path ns   Worst path
=========  ========  ====================================================
clk_core   7.733     core reset stage 3 through its LSR inverter at X 120,
                     Y 83 into engine 3's level setup at Y 5 (6.87 ns of
                     routing)
clk_usb    8.048     read packet count of camera 0's image FIFO through
                     the whole-packet compare and the round-robin pick
                     into the pick register
clk_pix    12.416    buffer read pointer of the event multiplexer into
                     evt_wr_data (10.22 ns of routing)
=========  ========  ====================================================

On the design seed ``make crossings`` lists 42 crossing instances and bounds
527 nets, 132 more than the seventh place and route. The new nets are the
write pointer, read pointer and complete-packet count of each image FIFO,
eleven bits each. Every net is within one destination period. The worst
slack is 2.455 ns, on the held flags of the fault flag crossing from pix into
core, and the worst image FIFO net is a packet count bit of camera 1 (2.298
ns against 10 ns). The 29 synchronizer inputs fed by a PLL lock, a pin or a
reset release chain carry no bound. ``make io-registers`` finds the 145 timed
SDRAM and FT601 pins registered in their IOLOGIC. ``make bitstream`` wrote
1,838,406 bytes (MD5 bdb607c8...). The placement is drawn in
runs/placement.png.

6. Not Run or Not Checked
=========================

- The runs were made in the branch worktree, not from a clean clone, and no
  second checkout was run. The release set was not run on this netlist.
- The design seed keeps 0.44% over the 3% bar, and its worst path is a
  branch reset net across engine 3. The core reset stages of the engines
  are still placed away from the engines they feed.
- The top-level scenarios other than ci_short and image_short, the netlist
  smoke test, coverage and the four-state run were not run on this RTL.
- The crossing bounds and I/O registers were checked on seed 4 only.
- A comment in sdram_ctrl was reworded after run 2 without moving a line.
  flow/synth.sh on the reworded file gave the same netlist MD5
  (264516b3...), so the committed RTL is the one placed and routed.
