.. ============================================================================
.. release_1_1.rst
.. Release 1.1 run of the full-size set
.. ============================================================================

====================
Release 1.1 Run
====================

1. Run
======

The release set of tests/full.txt was run with ``make release`` on a clean
clone of commit df260ce, with an empty HOME and no LANG, eleven lines at a
time on the 15-core machine. tools/need_tools.sh installed rumur from
Debian first and found the other tools. The run took 119 minutes of
wall time and ended with 34 passed, one known miss (the model's rejection bar) and one failure (ci_short_reject_off, section 4). Place and route used nextpnr-ecp5 0.11.1
with the static placer, the floorplan of flow/floorplan.py and router1,
seeds 1 to 4 side by side, three threads each. The Verilator benches
started from random initial values with seed 1, and five scenarios again
with seed 2.

A second clean clone of df260ce at another path ran ``make pnr`` and ``make
bitstream`` with LANG=C.UTF-8 at the same time. Its synthesized netlist,
its summary of make pnr and its bitstream were identical to those of the
release run (run record of the sixth place and route, section 4).

2. Image
========

Synthesis gave 58,915 LUT4-equivalents, 51,632 flip-flops, 152 EBR and 100
MULT18X18D (netlist MD5 e08edbd233c9719562fcbc3944de410c). After packing
the image holds 66,488 TRELLIS_COMB (79%) and 51,289 TRELLIS_FF. The LPF is
that of release 1.0: ``git diff ed129e2 df260ce -- constraints/`` is empty.
The achieved frequencies of the four seeds, as make pnr reported them, are
given in the following table.

==========  ======  ========  ========  ========  ========
Clock       Target  Seed 1    Seed 2    Seed 3    Seed 4
==========  ======  ========  ========  ========  ========
clk_core    125     135.67    133.42    137.68    133.32
clk_pix     50      78.68     79.07     81.57     82.64
clk_usb     100     140.02    148.88    155.52    159.11
cam0_pclk   40      177.53    180.64    162.18    160.69
cam1_pclk   40      189.07    151.79    169.72    173.43
cam2_pclk   40      146.31    157.93    171.06    158.10
cam3_pclk   40      168.89    174.37    190.84    167.67
==========  ======  ========  ========  ========  ========

nextpnr reported no hold violation on any seed, and the hold check of the
same nextpnr found its planted violation. The verdict of make pnr reads as
follows.

::

   seed1: exit 0, hold 0, meets every clock, hold too
   seed2: exit 0, hold 0, meets every clock, hold too
   seed3: exit 0, hold 0, meets every clock, hold too
   seed4: exit 0, hold 0, meets every clock, hold too
   verdict: closed on seed4 and another seed

On seed 4 the crossing check bounded 395 nets of 34 crossing instances,
worst slack 4.940 ns (the fault-flag crossing from clk_pix to clk_core), and
found every timed SDRAM and FT601 pin (145) registered in its IOLOGIC.
ecppack wrote a bitstream of 1,724,606 bytes from seed 4. Its placement is
drawn in runs/placement.png, one colour per top-level instance (engines 0
to 3 green, orange, red and blue, cameras 0 to 3 cyan, magenta, purple and
yellow-green, track manager pink, channels A and B brown and teal).

3. Simulation and Models
========================

The results of the other lines are given in the following table. Each
top-level scenario compares the device stream with the model bit for bit,
and the fault scenarios with the exceptions of the testbench document,
section 5. A line marked seed 2 ran with TB_SEED=2.

=======================  ========  ==============================================
Line                     Result    Figure
=======================  ========  ==============================================
synth                    pass      58,915 LUT4-equivalents, 294 s
pnr_runs, pnr            pass      closed on all four seeds (1,967 s)
crossings                pass      395 nets, worst slack 4.940 ns, seed 4
io_registers             pass      145 pins in their IOLOGIC, seed 4
bitstream                pass      1,724,606 bytes, seed 4
murphi                   pass      message and pipeline models pass,
                                   every one of nine negative variants
                                   rejected
accuracy                 pass      97.78% within 0.1 px (bar 95%)
rejection                fail      known miss: bad records of the occlusion
                                   scene 795 of 1,263 rejected (62.9%, bar
                                   90%); good records 0.124%, 0.086%, 0.083%
                                   and 3 of 512 on the step frame (bar 1%)
occlusion                pass      90 frames, 364 headers and 69,175 records
                                   bit exact, 1,720 rejected, last record
                                   at most 0.658 ms (7,158 s)
full_rate                pass      30 frames per camera, 124 headers and
                                   24,021 records, last record at most
                                   0.588 ms
clock_drift              pass      24 frames, 19,128 records, last record
                                   at most 0.615 ms
clock_drift, seed 2      pass      the same
worst_case_tail          pass      every frame-1 track at the cap, last
                                   record at most 1.339 ms
worst_case_tail, seed 2  pass      the same
ci_short, seed 2         pass      bit exact
reset_each               pass      bit exact to the core reset
reset_each, seed 2       pass      bit exact
lost_camera              pass      bit exact but one template-lost in place
                                   of short-frame (README known issue 5)
lost_camera, seed 2      pass      the same
reset_alone              pass      bit exact, four frames
fast_vertical            pass      bit exact
tail_template            pass      bit exact, last record 1.339 ms
short_frame_template     pass      bit exact
config_tail              pass      bit exact, LK_REJECT written in the tail
                                   of frame 1
reject_bank_tail,        pass      the comparison fails when the LK_REJECT
reject_bank_early                  write of frame 2 or of frame 3 reaches the
                                   tracks of the frame before
ci_short_reject_off      fail      bit exact against the model, but not
                                   release 1.0's stream word for word
                                   (section 4)
imu_time                 pass      interrupt -30 to +960 ns from the
                                   microsecond named
registers                pass      register reads as expected
fault_flags              pass      0 mismatches of the fault checker
fault_mask_drop          pass      0 mismatches of the fault checker
fault_negative           pass      five negative benches each rejected
coverage                 pass      97.55% of 4,155 RTL lines
gate_smoke               pass      1,580 records and 12 headers bit exact,
                                   build 596 s, 25.83 ms in 1,953 s
four_state               pass      1.31 ms in 213 s, no unknown control
                                   output
=======================  ========  ==============================================

4. Misses and Open Points
=========================

The model's rejection bar for bad records of the occlusion scene is missed
as listed (README known issue 20). ci_short_reject_off was not yet in the
known misses at df260ce and failed: its stream has the 22,897 words of
release 1.0's, and the only difference is the order of two adjacent records
of cameras 1 and 2 at word 11,124. Each source, compared by
``tools/stream_digest.py check --sources`` against the same capture of
ed129e2, is equal word for word. The same scenario, with the bench and the
digest tool of the current commit, matched release 1.0 word for word on
commit e6927d9, the rejection before the timing work, and gave the stream
above on commit 5bef352, which adds the track manager's pipelined event
decode and its added wait states, and on fde8921, which adds the memory
channel's. The order therefore follows the manager's timing, not the
rejection. The line now stands in
tests/known_misses.txt.

The gate-level run covers two frames, the seed-2 runs five scenarios, and no
bitstream was loaded into a device.
