.. ============================================================================
.. release.rst
.. Release run of the full-size set
.. ============================================================================

==================
Release Run
==================

1. Run
======

The release set of tests/full.txt was run with ``make release`` on a clean
clone of commit ed129e2, with an empty HOME, eleven lines at a time on the
15-core machine. It took 85 minutes of wall time and ended with 24 passed, one known miss
(reset_alone) and one failure (four_state). The RTL is that of the
design of release 1.0. Place and route used nextpnr-ecp5 0.11.1 with the
static placer, the floorplan of flow/floorplan.py and router1, seeds 1 to 4
side by side. Every Verilator bench started from random initial values with
seed 1.

2. Image
========

Synthesis gave 56,508 LUT4-equivalents, 50,094 flip-flops, 152 EBR and 102
MULT18X18D. After packing the image holds 63,847 TRELLIS_COMB (76%) and
49,751 TRELLIS_FF. The achieved frequencies of the four seeds, as make pnr
reported them, are given in the following table.

==========  ======  ========  ========  ========  ========
Clock       Target  Seed 1    Seed 2    Seed 3    Seed 4
==========  ======  ========  ========  ========  ========
clk_core    125     122.77    130.48    125.49    126.57
clk_pix     50      76.55     82.03     74.12     82.37
clk_usb     100     158.18    155.42    139.20    150.72
cam0..3     40      152.2 to  160.2 to  155.5 to  160.2 to
                    174.4     181.8     181.0     191.4
==========  ======  ========  ========  ========  ========

nextpnr reported no hold violation on any seed, and the hold check of the
same nextpnr found its planted violation. The verdict of make pnr reads as
follows.

::

   seed1: exit 1, hold 0, FAILS
   seed2: exit 0, hold 0, meets every clock, hold too
   seed3: exit 0, hold 0, meets every clock, hold too
   seed4: exit 0, hold 0, meets every clock, hold too
   verdict: closed on seed4 and another seed

The critical clk_core path of seed 1 starts at the event FIFO's head copy in
the track manager, those of seeds 2 and 4 at channel B's arbiter frame start
and that of seed 3 in channel B's SDRAM controller. On seed 4 the crossing
check bounded 395 nets of 34 crossing instances, worst slack 5.302 ns (the
fault-flag crossing from clk_pix to clk_core), and found every timed SDRAM
and FT601 pin (145) registered in its IOLOGIC. ecppack wrote a bitstream of
1,690,337 bytes from seed 4. Its placement is drawn in runs/placement.png,
one colour per top-level instance (engines red, blue, orange and green,
cameras purple, cyan, magenta and yellow, track manager pink).

3. Simulation and Models
========================

The results of the other lines are given in the following table. Each
top-level scenario compares the device stream with the model bit for bit,
and the fault scenarios with the exceptions of the testbench document,
section 5.

=====================  ========  ==============================================
Line                   Result    Figure
=====================  ========  ==============================================
synth                  pass      56,508 LUT4-equivalents, 538 s
pnr_runs, pnr          pass      closed on seeds 4, 2 and 3 (2,443 s)
crossings              pass      395 nets, worst slack 5.302 ns, seed 4
io_registers           pass      145 pins in their IOLOGIC, seed 4
bitstream              pass      1,690,337 bytes, seed 4
murphi                 pass      message and pipeline models pass,
                                 every negative variant rejected
accuracy               pass      97.84% within 0.1 px (bar 95%)
full_rate              pass      30 frames per camera, 24,074 records,
                                 last record at most 0.598 ms
clock_drift            pass      24 frames, 19,152 records, last record
                                 at most 0.644 ms
worst_case_tail        pass      every frame-1 track at the cap, last
                                 record at most 1.339 ms
reset_each             pass      bit exact to the core reset
lost_camera            pass      bit exact but one template-lost in place
                                 of short-frame (README known issue 5)
fast_vertical          pass      bit exact
tail_template          pass      bit exact
short_frame_template   pass      bit exact
config_tail            pass      bit exact
imu_time               pass      86 samples, interrupt -30 to +960 ns from
                                 the microsecond named
registers              pass      25 register reads as expected
fault_flags            pass      LATE_MASK, DETECTION_DROP and
                                 PYRAMID_OVERFLOW in exactly the next header
                                 of cameras 1, 2 and 3; 20 headers checked
fault_mask_drop        pass      0x05 on camera 0
fault_negative         pass      no force, flags never cleared and never
                                 set each rejected
reset_alone            fail      listed miss, 332 differences
coverage               pass      97.61% of 3,973 RTL lines (runs/coverage.rst)
gate_smoke             pass      1,580 records and 12 headers bit exact,
                                 build 924 s, 25.83 ms in 3,411 s
four_state             fail      Icarus refused a bench line (section 4)
=====================  ========  ==============================================

4. Misses and Open Points
=========================

reset_alone fails as listed, with 332 differences from the model (README
known issue on the capture reset alone). four_state failed at its first
line, because Icarus refuses an array word with a computed index as a
$fscanf target in a testbench line added with the fault scenarios. The line
was changed in commit db32001, which changes nothing else in the
testbench, and ``make four-state`` on a clean clone of 4b1b67e then passed
(Icarus, 1.31 ms simulated in 591 s); it was not rerun inside the release
set. Seed 1 misses clk_core by 2.2 MHz, and the closure of the
other seeds leaves 0.03 to 0.34 ns of slack. Only seed 1 of the random initial
values was run, and no bitstream was loaded into a device.
