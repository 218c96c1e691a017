# pipers-vio

FPGA image of a headset tracking module on an LFE5U-85F-8 in CABGA554. Four
640x480 cameras at 90 fps are captured, Harris corners are detected with grid
masking, three-level pyramids are written to two SDR SDRAM channels, and four
pyramidal Lucas-Kanade engines refine every track. Frame headers, track
records, inertial samples, register read data, a 64-bin exposure histogram
of every frame of every camera and the raw rows of selected frames leave
over a 32-bit FT601-style USB FIFO, which also carries the register commands
in.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, arithmetic, protocols, statuses, resets |
| doc/interface.rst | ports, registers, host protocol |
| doc/units.rst | unit boundaries and internal buses |
| doc/pins.rst | pin and bank plan (frozen) |
| doc/clocks.rst | clock and reset plan, crossing list |
| doc/io_timing.rst | interface timing budgets, assumed figures marked |
| doc/protocol_model.rst | Murphi models of the commit and rotation protocol |
| doc/design_review.rst | review findings and the test or run that covers each |
| model/README.rst | bit-exact model, scene generator and accuracy tools |
| tb/top/README.rst | top-level testbench and its board models |
| runs/ | records of the runs that decided something |

## Build and test

The test command, run by CI on a clean checkout:

    make ci

It runs tests/suite.txt: the LPF check against the Trellis package
database, a docutils parse of every document with warnings as errors, a Verilator lint of the whole image (simulation and SYNTHESIS
branches), the model's self-tests, the designers' smoke tests, the bus slice
test, the bit-exact unit tests of the pyramid builder, Harris detector, LK
engine and track manager against the model, the bit-exact unit test of the
frame statistics against the model and the unit test of the image path with
the host bridge, each with its broken copies, the top-level testbench
self-test, the ci_short, image_short, capture_cut, occlusion_short and head_turn_short
scenarios against the model,
the fault-flag checker's self-test and the fault_smoke scenario, the
self-tests of the stream digest check and of the known-miss rule of
tools/run_tests.py, whole-design
synthesis with synth_ecp5, packing with nextpnr-ecp5 for the LFE5U-85F
CABGA554, the crossing-bound checker on its own test design, the check of
the constant-driver pass, the hold check of nextpnr (a planted hold
violation that nextpnr must report), the tests of the place-and-route report,
the timing census and the I/O register check, the self-tests of the
docutils installation of tools/need_tools.sh and of the netlist hash
without source locations, and the planted-fault check. The Verilator benches
start every register from random values with a fixed seed that each prints
(TB_SEED for the top level, SEED for the units). It ends with
`N passed, N failed`. A run on a clean clone of commit 6963f78 with an
empty HOME took 15 minutes on the default 6 parallel jobs (40 passed, 0
failed), beside other runs on the machine. The commits after it change
documents and records only.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make model` | Murphi models of the commit protocol (rumur, about 4 minutes) |
| `make synth` | whole-design synthesis into build/synth |
| `make pnr` | release place and route of seeds 1 to 4 side by side with the floorplan and router1, no allow-fail option; every seed is reported and the exit status is 0 only when seed 4 (the design seed) and one other seed meet every clock with hold confirmed |
| `make pnr-census` | the same with --timing-allow-fail, a diagnostic run that says so |
| `make census` | every late register input of one routed seed (CENSUS_RUN, CENSUS_SEED) |
| `make hold-check` | the hold check of nextpnr alone |
| `make crossings` | crossing list of the synthesized netlist, which also checks the registers that the PLL lock outputs reach, and the routed delay of every crossing register against one destination period, on the design seed |
| `make io-registers` | every timed SDRAM and FT601 pin registered in its IOLOGIC, on the design seed |
| `make bitstream` | bitstream of the design seed |
| `make coverage` | line coverage of the RTL over top-level scenarios, at least 90% |
| `make gate` | smoke scenario on the synthesized netlist with the Yosys ECP5 cell models and the four-state Icarus run (about 85 minutes) |
| `make release` | the full-size set of tests/full.txt: synthesis, place and route of four seeds with the verdict, crossings, I/O registers, bitstream, Murphi models, accuracy, rejection, every top-level scenario, the full-rate run, coverage, the netlist smoke test and the four-state run (about 2 hours on this machine, most of it the 90 frames of the occlusion scene) |
| `make -C model accuracy` | full-size accuracy run of the model (about 2.5 minutes) |
| `make -C model rejection` | LK_REJECT table and rejection bars of the model at the reset value (about 6 minutes) |
| `make -C model prediction` | the new-detection prediction rules of the model on the accuracy, head-turn, exposure-step and occlusion scenes, their table in runs/ and the bars of the built rule (about 2 minutes) |
| `tb/top/run.sh NAME` | one top-level scenario of tests/cases/top_NAME.txt |

build/ may be a link to a cache folder. Stages are rerun when the content of
their inputs changes, never because of file dates. The tools are Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13 and rumur 2025.02.02.

## Status

Main holds release 1.2 with the exposure statistics and image stream of
release 1.3 added, the track manager retimed, two faults of the reset paths
mended (every usb domain reset now also resets the FT601, and led[0] reads
the synchronized lock bits) and one fault of the capture mended (a frame
closed after its row's 640th pixel no longer pads the row again). Release
1.3 has not been run as a release set. The final RTL is that of commit
56e02cd, placed and routed in the tenth place and route with the core reset
stages bound by the floorplan of commit f3d007a (runs/pnr_tenth.rst),
whose figures a clean checkout reproduced (section 5 of that record). On
that RTL capture_cut, image_resets, reset_alone, image_lost, lost_camera,
reset_each, image_short, worst_case_tail_image, short_frame_template and
image_usb_cut were run and passed, and so did the bench self-test, the
model's self-test, gate_smoke on its netlist and four_state. The rows that name the ninth place and route or commit
2c89433 come from the RTL before the capture fix, the rows marked 1.3 that
name commits a1ccd26, ef61f75, cd7ba8a or 928a509 from the RTL before the
reset path changes, and the other rows from the release 1.2 run, `make
release` on a clean checkout of commit 055f08d with an empty HOME
(runs/release_1_2.rst), unless the row says otherwise. Every Verilator bench
starts its registers from random values (seed 1; seed 2 as well where the
table says so).

| Item | Target | State |
|---|---|---|
| 1.3 Statistics, RTL | every statistics packet bit exact against the model at unit and top level | met: frame_stats unit test, 9 cases bit exact against the model from random initial values on seeds 1 to 4 and 7 (flat, bins 1 to 5 pixels apart, random, back-to-back frames, zero rows, a frame cut short, loss at a trigger, resets), 4 broken copies caught; at the top level every statistics packet of ci_short, image_short, image_lost, image_three, image_four, image_pause, image_resets, image_register, worst_case_tail_image, full_rate_image, lost_camera (seeds 1 and 2), registers, reset_each, reset_alone, head_turn_short, occlusion_short, fault_smoke and ci_short_predictor_off equals the model's but for the two drop counts (commits a1ccd26 and ef61f75) |
| 1.3 Image stream, RTL | every row of a selected frame received exactly or counted as dropped; rows compared with the pixels the cameras sent | met in every image scenario above: image_short 2,220 rows, image_three 43,200 rows over 30 frames with ten 50 us host pauses and no row dropped, image_four 1,647 rows dropped and counted, image_pause no drop at 50 us and 9 rows counted at 150 us, a 10 us pause across a frame end with rows and statistics in order, image_resets (row and statistics packet cut in the writer and counted, capture and pix resets, a command in the first cycle after each release), full_rate_image about 750 rows per camera dropped and counted under 2% host stalls; image path unit test, 11 cases on seeds 1 to 5 and 9 broken copies caught; image_usb_cut passes on 2c89433, its usb resets inside a statistics packet and a row on the bus now restart the FT601 and the host's framing |
| 1.3 Tracking with the image stream off | headers and records of ci_short equal release 1.2's | met: each camera's headers and records equal release 1.2's in stream order and sorted by frame and track id (tools/stream_digest.py check --tracking on the CI run of a clean clone of cd7ba8a); the whole stream without statistics differs only in the interleaving of the sources |
| 1.3 Track tail with four cameras streaming | last record within 2 ms | met: 1.341 ms in worst_case_tail_image, every track at the cap (commits a1ccd26, 928a509 and 2c89433; 1.333 ms without the image stream in release 1.2) |
| usb reset alone | every packet reaches the host whole or the host sees both ends restart; a write's data word never acts as a command | met on 2c89433: usb_write_cut (usb clock stopped 3 us between a write's command word and a data word that is a valid read, and one that is a valid write, command word; the FT601 reset drops both data words, no reply nobody asked for, the registers read back unchanged, usb resets of 15.43 and 15.44 us) fails on the RTL before the change with a read reply of ID that no read asked for; image_usb_cut and image_resets pass with the FT601 reset checked to last at least the assumed tRST and to end 5.12 us before the usb release |
| Frame closed after a row's 640th pixel | the row delivered once as its first 640 pixels with SHORT_LINE, the trigger taken at once (specification, section 2.3; interface, section 4.2) | met on 56e02cd: capture_cut (in CI) closes frame 0 of camera 0 by a trigger and of camera 1 by a capture reset at pixel 670 of a 700-pixel row; rows, flags, histograms and records equal the model's, and the trigger is taken after 3 pix cycles. On the capture of aad9ec0 it fails: the trigger is taken after 1,027 pix cycles, the row arrives twice, one histogram bin is off, and 15 and 14 records of a grid row that the frames do not have appear |
| 1.3 Register access while streaming | a command taken within a row packet | met in image_register: taken at most 6.32 us after it reached the FT601, reply at most 7.24 us after it was taken (commits a1ccd26 and 928a509) |
| Pinout and LPF | every port placed per the bank plan | met, checked against the package database (frozen); the LPF equals that of release 1.0 byte for byte |
| Model accuracy | 95% of float-converged tracks within 0.1 px | met: 99.89% over 4 cameras x 90 frames x 3 scenes with the predictor on, 99.81% with the head-turn scene as a fourth, at LK_REJECT 17 with the final positions of rejected records included (runs/prediction.rst; 97.78% in release 1.1) |
| Rejection, model | at least 90% of the bad records of the occlusion scene rejected; at most 1% of the good records on each accuracy scene and on the exposure step | good records: met at LK_REJECT 17 with the predictor on (0.11%, 0.09% and 0.08% on the three scenes, 0.03% on the head turn, 3 of 599 on the step frame); bad records: missed, 61.95% (62.9% in release 1.1) (known issue 20, runs/prediction.rst) |
| Rejection, RTL | bit exact at unit and top level; LK_REJECT banked; with LK_REJECT 0 the ci_short stream of release 1.0 word for word | unit: met (23 directed tracks, runs/rejection_tests.rst); top level: occlusion scene bit exact (90 frames, 69,175 records, 1,720 rejected), config_tail and both bank negatives pass; ci_short with LK_REJECT 0: missed, two records of different cameras leave in the other order, while each camera's packets, the IMU samples and the register reads equal release 1.0's (known issue 20) |
| Prediction of new detections, model | on every camera of the three accuracy scenes and the head-turn scene, 95% of float-converged tracks within 0.1 px; age-0 share and recovery reported | met: lowest camera 98.44% (head turn, the camera lost at the peak), the fast vertical camera of the translation scene 99.11% (43.91% in release 1.1); age-0 tracks within 0.5 px of the truth 75.8% to 99.7% per head-turn camera (33.8% to 40.1% in release 1.1); the lost camera back five frames after its rejoin (runs/prediction.rst) |
| Prediction of new detections, RTL | bit exact at unit and top level; PREDICTOR banked; with PREDICTOR 0 each camera's records of ci_short sorted by frame and track id equal release 1.1's | unit: met, 13 vector cases bit exact with the predictor on from random initial values, four of them new (full tables at the 48 px clamp with S = +-2,359,296 and count 192, predictions leaving the image, merges of two new predictions, a camera lost after large motion, the bit toggled with detections reported under the next trigger), and ten broken manager copies fail (release set); top level: head_turn_short (CI), ci_short, lost_camera and worst_case_tail bit exact with the predictor on, ci_short_predictor_off equal to release 1.1 per camera; the simulation assertion that every detection's motion is final was active in each and fails on a manager with the release 1.1 mask rule |
| Engine growth | at most a tenth more LUT4-equivalents and flip-flops than release 1.0, no added DP16KD or MULT18X18D | met: 7,878 LUT4-equivalents (+7.2%), 5,913 flip-flops (+4.8%), 12 DP16KD and 18 MULT18X18D per engine (runs/synthesis.rst, section 8) |
| Out of context | about a third over the clock (167 MHz clk_core, 67 MHz clk_pix, 133 MHz clk_usb) | met by the LK engine (171.41 to 176.15 MHz, seeds 1 to 4), the memory channel (174.67 to 180.12 MHz) and, 1.3, the retimed track manager (171.23, 180.12, 170.68 and 167.59 MHz on seeds 1 to 4, commit 2d214fa; 156.30 MHz at worst in release 1.2), frame_stats, image_writer, image_fifo, host_bridge, the register bus and the timebase (known issue 3) |
| Protocol models | ownership, data, order, deadlock | met: both Murphi models pass (the pipeline model with the held read outcome and liveness), nine negative variants fail as required |
| Unit bit-exactness | RTL equals the model | met for pyramid, Harris, LK engine and track manager, from random initial values |
| Top level against the model | bit exact on full-size runs | met with the predictor on for ci_short, reset_each, lost_camera, fast_vertical, worst_case_tail, tail_template, short_frame_template, config_tail, imu_time, registers, reset_alone, occlusion (90 frames, 69,329 records), head_turn (36 frames, 30,578 records) and clock_drift; ci_short, reset_each, lost_camera, worst_case_tail, clock_drift and head_turn also with random seed 2; fault_flags and fault_mask_drop pass with their stated exceptions |
| Cycles per track at the cap | 8,277 | met on the engine benches (8,211 to 8,276); missed in the full system: 10,373.9 (9,634 to 11,223) with tb/top/cycles.sh on the RTL of df260ce, as on e7d8407 before the timing work (known issue 6) |
| Last track after the last row | 2 ms | met: 1.333 ms in worst_case_tail, every track at the cap, seeds 1 and 2 |
| LUTs | about 48,300 | open: 64,487 LUT4-equivalents after synthesis, 72,825 TRELLIS_COMB packed (87.1%), tenth place and route (known issue 1) |
| EBR, MULT18 | 139, 104 | 164 EBR (over), 100 MULT18 (met), tenth place and route |
| Place and route | every seed routed | met: all four seeds routed (tenth place and route) |
| clk_core | 125 MHz on the design seed and one other; 3% margin (128.75 MHz) on the design seed and three of four | met: 141.46, 138.72, 135.34 and 129.08 MHz on seeds 1 to 4, every seed above the margin, 3.26% above the target on the design seed 4 (tenth place and route, RTL of 56e02cd with the core reset stages bound by the floorplan of f3d007a; 129.17 MHz on the design seed of the ninth) |
| clk_pix, clk_usb, camera clocks | 50, 100, 40 MHz | met on every seed: 85.1 to 87.0, 119.4 to 125.2, 155.4 to 200.0 MHz (tenth place and route) |
| Hold | no violation | none reported on any seed of the tenth place and route, with the hold analysis shown to report a planted violation (tests/test_hold_check.sh); global clock skew not analysed |
| Crossing delay bound | one destination period | met on seed 4 of the tenth place and route: 527 nets, worst slack 4.656 ns; every register that a PLL lock output reaches is the first stage of a sync_bit or takes it as an asynchronous reset (the list fails at led[0] on the RTL before 2c89433) |
| I/O registers | every timed SDRAM and FT601 pin in its IOLOGIC | met: 145 pins on seed 4 of the tenth place and route |
| Line coverage | 90% | met: 97.52% of the 4,683 RTL lines over ci_short, reset_each, lost_camera, fast_vertical, worst_case_tail, image_short, image_resets, usb_write_cut and capture_cut on the RTL of 56e02cd, the new branch of cam_capture reached (runs/coverage.rst, section 7); 97.48% on 2c89433 and 97.55% in release 1.2 |
| Four-state run | no unknown control output after reset | met inside the release 1.2 run (Icarus); 1.3: met with every camera streaming its first rows (commits 70f5f9f, 2c89433 and 56e02cd, 1.31 ms in Icarus) |
| Netlist smoke | smoke scenario on the synthesized netlist | met: gate_smoke on the synthesized netlist with the Yosys ECP5 cell models, two full-size frames bit exact; repeated on the netlist of 2c89433 (fc720744...) in a worktree and on that of 56e02cd (6358824b...) in the main checkout, last record at most 0.580 ms after the last row; the netlist bench cannot place usb resets |
| Full-rate run | 30 frames per camera at 90 fps | met: 124 headers and 24,046 records bit exact, last record at most 0.599 ms after the last row |
| Header fault flags | detection drop, pyramid overflow, late mask reach the host | met: fault_flags, fault_mask_drop and fault_negative (a bench that forces nothing, packers whose flags never clear or never set and detectors that flag a late mask dropping nothing or never flag a dropped grid row must fail); a late mask that drops nothing leaves no flag (known issue 18) |
| Bitstream | packs | met: ecppack wrote 1,840,770 bytes from seed 4 of the tenth place and route (MD5 5a10fee1...); not loaded into a device |

## Since release 1.2

Main adds the exposure statistics and image stream planned for release 1.3
(specification, section 9; interface, sections 4.7, 4.8 and 5.1). Every
frame of every camera gives a statistics packet (type 6) with a 64-bin
histogram and the full-scale count, and register IMAGE_CONTROL at 0x050
selects cameras, a decimation and a one-shot whose rows leave as image row
packets (type 7). VERSION reads 0x00010003. The bridge serves host command
words first, then the core and pix streams, and the image FIFOs only with a
whole packet and when both streams are empty. With IMAGE_CONTROL at its
reset value the headers and track records equal release 1.2's. The track
manager was retimed to a third of margin out of context on four seeds, and
tests/known_misses.txt now names the cause for which each listed test may
fail. Every usb domain reset now resets the FT601 for 10.24 us and holds
the usb domain until that reset has ended, so a packet cut on the bus or a
write cut between its two words is lost with a restart that the host sees
(interface, sections 3 and 5.1), and led[0] reads the lock bits through
sync_bit. The crossing list checks every register that a PLL lock output
reaches. The documents now give the MISO sample point (a divider of 0 is not
supported), the SDRAM command timings that the controller assumes, the
stored width of every register, the bound from a trigger to its headers,
the address byte of an IMU burst, which of LOST, NO_FRAME and SHORT a frame
carries, the padding of a cut row, the rejoin after a loss and the row drops
at 40 MHz PCLK. A frame that a trigger or a loss closes after its row's
640th pixel now ends that row as it stands, where the capture had padded it
again through 1,024 pixels and taken the trigger about 20 us late, and the
floorplan binds the core reset stages. Release 1.3 itself, its release set
from a clean checkout, has not been run.

## Release 1.2

Release 1.2 is the design of commit 055f08d (RTL of c4a3f0d). It adds to
release 1.1 the motion-aided prediction of new
detections. A new detection is predicted to its position plus the mean
clamped motion of the camera's converged and cap-reached tracks of the
previous frame, and the masks of a frame wait for that mean (specification,
sections 7.4 and 7.7). Register PREDICTOR at 0x03C (reset 1) turns it off
per frame, and VERSION reads 0x00010002. The record format and the meaning
of every status are unchanged. tools/need_tools.sh installs docutils from
the Debian package, and every synthesis and seed report gives a netlist
hash without source locations (known issue 2). clk_core closes on all four
seeds with the 3% margin (4.1% on the design seed), and the release set
passed with the known misses of the model's occlusion bar and of ci_short
with LK_REJECT 0 (known issue 20). No bitstream has been loaded into a
device.

## Release 1.1

Release 1.1 is the design of commit df260ce. It adds the residual-based
rejection of tracks (status 9, register LK_REJECT at 0x038 with reset value
17, specification section 6.8) and changes against release 1.0 as follows:

- clk_core closes on all four seeds with 6.7% margin on the design seed,
  after the memory channels' frame markers, port outcomes and slot pick,
  the track manager's event decode and start, and the engines' level
  constants, solve update and sampler difference were pipelined or
  retimed, and the memory channel's modules were mapped apart.
- The flow is reproducible: flow/pnr.sh runs nextpnr on fixed file names
  in a fixed environment, synthesis runs on one thread, and every seed
  report gives the netlist hash and the packed, placed and routed
  checksums. Two clean checkouts gave the same figures and bitstream.
- A camera that loses its frame rejoins with an empty table: the masks of
  that frame are sent again, empty, and reset_alone passes bit exact. The
  capture release after a PCLK stop takes 16 edges, as the specification
  states.
- LATE_MASK is raised only when a frame completes a grid row that the
  detector dropped for want of its mask (interface, section 4.2).
- make release checks for every tool it uses, rumur included, and runs the
  rejection scenes of the model, the occlusion scene at the top level and
  five scenarios with a second random seed.

The record format and the meaning of every release 1.0 status and field are
unchanged. The release set passed except for the known misses of the model's
occlusion bar and of ci_short with LK_REJECT 0 (known issue 20). No
bitstream has been loaded into a device.

## Release 1.0

Release 1.0 is the design of commit ed129e2. Its release run closed clk_core
on the design seed and two other seeds and met every other clock and hold,
and the full-size set passed except for the listed misses: reset_alone
(known issue 15) and four_state, whose bench line was corrected in db32001
and then passed (runs/release.rst).

The closure of release 1.0 does not reproduce. The release set run again
from a clean checkout of 801dd83 (RTL of ed129e2) synthesized the same
netlist and placed every seed identically, but routed clk_core to 121.20,
131.65, 127.81 and 124.58 MHz on seeds 1 to 4, so the design seed failed and
make pnr reported "NOT closed". The router's result depended on the caller's
environment and file names (known issue 2).

## Known issues

1. **Area.** The design needs 64,487 LUT4-equivalents and 164 DP16KD after
   synthesis with the statistics and image stream, the FT601 reset and the
   capture fix, and 72,825 TRELLIS_COMB after packing (87.1% of the device)
   (Tenth Place and Route, commit 56e02cd), against the requirement's estimate of about 48,300 LUTs and
   139 EBR (runs/synthesis.rst for the split by unit up to release 1.2;
   56,508 and 63,847 at release 1.0, 58,915 and 66,488 at release 1.1,
   60,171 and 67,814 with the new-detection predictor). The statistics and
   image path add about 4,100 LUT4-equivalents against about 1,500
   estimated. Each camera's path holds about 950 of them (frame_stats 369,
   of which about 200 are the hit bits that replace a clearing pass of the
   count memory, image_writer 418, image_fifo 169) and the bridge, register
   bus and timebase about 350 (runs/image_ooc.rst,
   runs/image_ooc_bridge.rst). The twelve added DP16KD are as estimated.
   The predictor grew the track manager from 4,107 to 5,170
   LUT4-equivalents in release 1.2, and its retiming to 5,336
   (runs/track_ooc.rst, sections 11 and 12). Each LK engine holds 7,878
   LUT4-equivalents against about 4,000 estimated; the rejection added 397
   of them and the engine's timing work 133. Of the 164 DP16KD, each engine
   holds 12 (template store 38 bits wide), the track manager 13 (tables of
   1,536 entries x 102 bits) and each camera's statistics and image FIFO 3.
   With router1 every seed routes at this fill.

2. **clk_core margin and reproducibility.** Release 1.1 closes clk_core on
   all four seeds (133.32 MHz on the design seed, 6.7% above the target;
   133.42 to 137.68 on the others), and a second clean checkout with another
   locale reproduced every figure, checksum and the bitstream
   (runs/pnr_sixth.rst, section 4). Release 1.0 had closed at 126.57 MHz on
   the design seed, and a rerun from a clean checkout of 801dd83 (its RTL)
   routed the same placement to 124.58 MHz and failed: nextpnr 0.11.1 routes
   one placement differently when the caller's locale (LANG) or only the
   lengths of its file arguments change, while its thread count changes
   nothing. flow/pnr.sh therefore runs nextpnr in the seed folder on fixed
   file names with a fixed environment, and every seed report gives the
   netlist hash and the packed, placed and routed checksums. The raw netlist
   MD5 and nextpnr's checksums follow the src attributes, which hold RTL line
   numbers and the Yosys install path, and not the host. The release set of
   3d62b19 run on another machine gave the clk_core figures of release 1.1
   (135.67, 133.42, 137.68 and 133.32 MHz on seeds 1 to 4) and the same
   bitstream (MD5 231f8862...), but the netlist MD5 d9591ad9... and the
   packed checksum 0x174c1b4e instead of release 1.1's e08edbd2... and
   0xfcd6dbca, only because a simulation-only edit of mem_arbiter between
   df260ce and 3d62b19 moved its source lines. This machine gives d9591ad9...
   for 3d62b19 from any checkout path, HOME, USER, host name, TMPDIR or
   locale, and its seed 4 reproduced the other machine's checksums
   (0x174c1b4e, 0x2a714ae0, 0x0429fcaf), 133.32 MHz and the bitstream. Every
   synthesis and seed report therefore also gives a hash of the netlist
   without source locations or creator (tools/netlist_hash.py, de519d66...
   for both commits, runs/run_identity.rst). Raw hashes and checksums compare
   only between runs of one commit with one Yosys installation. The routing
   still depends on the nextpnr binary, whose MD5 each seed records, and one
   release 1.0 placement routed under other names spread by 1.7% (124.47 to
   126.57 MHz), which the 6.7% margin covers. The worst clk_core paths of
   release 1.1 are the track manager's row write (seed 4, 7.50 ns), an
   engine's level-0 prefetch (seed 1) and the product of an engine's
   gradient multiplier into its accumulator (seeds 2 and 3), whose DSP
   output route takes about 2.5 ns. With the statistics and image stream
   (Eighth Place and Route, 86.8% of TRELLIS_COMB) the design seed keeps
   3.5% (129.32 MHz), 0.44% over the 3% bar, and seed 3 misses the target
   at 124.91 MHz. The worst path of the design seed is a core reset branch
   into engine 3's level setup (7.73 ns, 6.87 ns of it routing), because
   the placer puts the reset stages of the engines away from the engines;
   that of seed 3 runs inside engine 0's update solve. Such a product path
   reached 3.31 ns of routing in the first run of that record. After the
   FT601 reset and lock status changes (Ninth Place and Route, commit
   2c89433) every seed meets the target (135.56, 128.32, 132.54 and
   129.17 MHz), the design seed keeps 3.3% and seed 2 misses the 3% bar by
   0.43 MHz. The worst path of the design seed is again a core reset branch,
   into engine 0's level setup (7.74 ns, 6.88 ns of it routing). With the
   capture fix (Tenth Place and Route, commit 56e02cd) the first run left
   the track packer's reset stage 181 tiles of routing from its far
   flip-flops and failed seed 1 at 110.95 MHz. The floorplan now binds the
   nine core reset stages between the core release chain and their units
   (commit f3d007a), and every seed keeps the 3% bar (141.46, 138.72, 135.34
   and 129.08 MHz), the design seed by 0.33 MHz. Its worst path is now in
   channel A's arbiter (7.75 ns, 3.51 ns on its first net).

3. **Out-of-context margins.** Each unit leaves a third of margin over its
   clock (167 MHz for clk_core, 67 MHz for clk_pix, 133 MHz for clk_usb). The
   LK engine with the rejection reaches 171.41, 173.07, 175.07 and 176.15 MHz
   on seeds 1 to 4 (Lucas-Kanade Engine, Out-of-Context Runs, section 9) and
   the memory channel 180.12, 174.67, 180.12 and 179.34 MHz (runs/mem_ooc.rst,
   section 10). The track manager, retimed on its three late paths (the
   detector row counters' enable, the division by five of a prediction's
   grid column and the row write's busy flag) and on the three that followed,
   reaches 171.23, 180.12, 170.68 and 167.59 MHz on seeds 1 to 4 (commit
   2d214fa, runs/track_ooc.rst, section 12; 167.50, 158.93, 156.30 and not
   placed in release 1.2). Seed 4 passes by 0.02 ns on a path from a block
   RAM output into its register, with no logic left to cut. The static
   placer's stall on that seed (block RAM overlap stuck at 23.1%) comes from
   stacked pairs of table RAMs that never bring the overlap below the 15%
   at which the placer legalises block RAMs, with no iteration limit; it
   moved to seed 3 on an intermediate netlist. Binding the RAMs before
   placement, as the image floorplan does, removes it (173.61 to 181.26 MHz
   on seeds 1 to 4), but flow/ooc.sh does not bind them, so another netlist
   can stall again. frame_stats reaches 126.65 to 129.12 MHz, image_writer
   155.28 to 171.79 MHz, image_fifo 189.72 to 197.16 MHz on its usb side,
   host_bridge 145.75 to 152.72 MHz, the register bus 154.46 to 162.18 MHz
   and the timebase 129.18 to 140.27 MHz on seeds 1 to 4 (runs/image_ooc.rst,
   runs/image_ooc_bridge.rst); host_bridge was run without its I/O cells
   (OOC_PADS=fabric), so its pin timing is not covered there. Harris, the
   pyramid builder and the periphery meet theirs.

4. **Fast motion.** The level-2 search patch leaves 4 level-2 pixels of
   margin, so a track follows at most about 16 to 19 px of motion per frame
   beyond its prediction. A new detection is predicted with the camera's
   mean motion of the previous frame (specification, section 7.7), and the
   fast vertical camera of the translation scene (20 to 40 px per frame)
   rose from 43.91% to 99.11% within 0.1 px (runs/prediction.rst). A camera
   that rejoins, or a core that restarts, in the middle of a turn predicts
   its first detections with no motion. In the head-turn scene the camera
   lost for two frames at the peak needed five frames after its rejoin to
   bring its new tracks back to the level of the other cameras, and under a
   sustained 40 px per frame none of its new tracks would converge and the
   motion would stay zero until the turn slows (design review, row 32).
   The motion is one mean per camera, so it does not follow rotation; at 2
   degrees per frame the head-turn scene still met 95% on every camera, and
   larger rotations were not measured.

5. **Timing-dependent template-lost.** In the lost_camera scenario one
   track of a frame with no rows (camera 3, frame 4, cell 12) ended
   template-lost where the timing-free model gives short-frame, with every
   other field equal. That is the outcome the specification gives when the
   next frame has started the template rows before they are read (section
   6.6); it was not traced at signal level. The comparison accepts exactly
   this substitution with every other field equal, and a negative case
   checks that a moved position is still rejected. lost_camera is not in CI
   (11 minutes); in the release 1.1 run it passes with the same single
   substitution.

6. **Cycles per track in the full system.** In worst_case_tail a track at
   the cap takes 10,381 core cycles in the full system (mean of the 120
   tracks that start after their camera's last row, RTL of 57b841b), against
   the 8,277 of the computation budget and 8,276 on the engine's smoke
   bench. The cause is the late search fetch of levels 1 and 0, of which
   1,281 and 886 cycles per track are not hidden by the 290-cycle template
   pass. The fetch requests its 25 rows one at a time, and a row takes 33 to
   36 cycles from request to last word at the lane without waiting for other
   traffic and 46 (level 0) to 62 (level 1) cycles in the tail. Of those,
   the other lanes and the lane's own prefetch add 2 to 20 cycles, the next
   frame's pyramid writes 6, and refresh and bank conflicts 2
   (runs/cycles_per_track.rst, measured by tb/top/cycles.sh). The
   specification's cycle budget now states the in-system figure and derives
   the tail from it, 0.09 ms plus 15 tracks per lane: 1.34 ms at the mean
   and 1.44 ms if every track took the slowest measured 11,224 cycles,
   against 2 ms. The 8,277 cycles are still missed in the full system. Two
   RTL changes would recover part of it; neither is made or measured. Giving
   the refine ports priority over the prefetch ports in the read grant would
   bring level 1 to the level-0 row time (an estimated 400 cycles per
   track). Keeping two row requests in flight per refine port (lk_fetch and
   the arbiter's port state) would overlap the fixed row latency, but not
   enough to meet the budget. A row takes 33 to 36 cycles alone and 46 in
   the tail, so 25 rows take at least 35 + 24 x 17.5 = 455 cycles with two
   requests in flight, and about 800 cycles when the four lanes of a channel
   fetch the same level together, against the 289-cycle template pass that
   hides them. A track would then take about 8,600 to 9,500 cycles, and the
   tail would fall from 1.34 ms to about 1.2 ms against a deadline that is
   already met (design review, row 29). The change is not made, and the
   budget of 8,277 cycles stays open for this cause. The probe shows
   every one of the 768 frame-1 tracks of the RTL at 10 iterations on all
   three levels. On the RTL of release 1.1 (df260ce) the same probe gives
   10,373.9 cycles per tail track (9,634 to 11,223), the late search fetch
   1,560.7 cycles on level 1 and 1,169.2 on level 0, and a last record
   1.339 ms after the last row. The scene (one spot per cell and a contrast
   step) is made to reach the worst case and is not natural texture.

7. **FT601 pads.** The bus is registered in the IOLOGIC of every pin with a
   DELAYG of DEL_VALUE 40 on the inputs, as the budget needs, and nextpnr
   packs all of it. The delay is an assumed 0.8 to 1.2 ns, nextpnr does not
   time the pads, and the SYNTHESIS branch of usb_io is checked by lint
   only, not simulated. The bus inputs read zero during the usb reset,
   because the registers of one IOLOGIC share its LSR. The bridge writes one
   word every three usb cycles (133 MB/s); bursts of records at a trigger
   rely on the 2,048-word core stream FIFO.

8. **Crossing delay bound.** tools/check_crossings.py checks the routed
   arrival of every crossing register against one destination period from
   nextpnr's detailed timing report; it includes the launching clock-to-
   output and any logic, and it leaves out clock network delay. On run S
   every one of 377 crossing nets was within its bound, worst slack 6.38 ns,
   and on run V seed 3 the same 377 nets, worst slack 6.42 ns (the crossing
   list taken from the netlist of 6021f8c, whose crossings equal those of
   b4a9047). On the design seed of the release 1.0 run 395 nets were within
   their bounds, worst slack 5.30 ns, and on that of the release 1.1 run
   the same 395 nets, worst slack 4.94 ns (the fault-flag crossing into the
   core in both); the other seeds were not checked. With the statistics
   and image stream the design seed of the eighth place and route has 527
   nets within their bounds, the pointers and packet counts of the image
   FIFOs among them (worst 7.70 ns of slack), and the worst slack is
   2.455 ns on the fault-flag crossing into the core. On the design seed of
   the ninth place and route the same 527 nets are within their bounds,
   worst slack 3.341 ns, and on that of the tenth, worst slack 4.656 ns. The lock bits of the
   PLLs are not timed by nextpnr, so their bound is not checked, and paths
   to output pads are I/O timing, which is not analysed. The crossing list
   checks instead which registers the lock outputs reach (clock and reset
   plan, section 5). The rule runs only in `make crossings`, on the netlist
   of the release synthesis, and not in CI. It follows a lock through
   LUT4, PFUMX, L6MUX21 and CCU2C cells and fails on any other cell in the
   path rather than following it.

9. **Model limits.** The model follows a CONTROL write that disables a
    camera's trigger (a frame of zero rows flagged NO_FRAME), but not the IMU
    enable; IMU and register-read packets are checked by the testbench
    models, not by the bit-exact model. Template-lost by overwrite never
    occurs in the model's runs; it is covered by error injection in the LK
    unit test and by the overwrite cases of mem_protocol.

10. **Release runs.** The release run covers random seed 1 of the initial
    values for every scenario and seed 2 for ci_short, reset_each,
    lost_camera, worst_case_tail and clock_drift only; the seed-2 runs gave
    the same streams and tails as seed 1. The full-rate scene fills 150 to
    189 (mean 171) tracks per camera and frame, not 192. The netlist smoke
    test runs two frames and the bench checks named in the small weaknesses
    below do not run on the netlist. four_state passed inside the release
    1.1 run; in the release 1.0 run it failed on a bench line that Icarus
    refused (corrected in db32001).

11. **Flow facts.** Trellis cannot set drive strength on 1.8 V pins, so those
    outputs keep the default drive, and the BANK VCCIO lines of the LPF are
    read by the checker only. yosys-abc's mfs step aborts on this netlist and
    is left out (runs/synthesis.rst). nextpnr 0.11.1 promotes only clocks to
    the global network, so the domain resets are routed in the fabric, and
    it drives every constant pin it cannot fold from one GND and one VCC
    cell, which the flow replaces by local constant LUTs
    (tools/localize_constants.py). The eight clocks already take global
    lines 0 to 7, the only ones its global router takes to fabric pins, so a
    reset behind a DCCA was not tried. The lane response data copies rely on
    a Yosys keep attribute on an always block, and the reset stages on
    keep_hierarchy. mem_arbiter and sdram_ctrl keep their hierarchy through
    synthesis, so that abc9 maps each against its own longest path, and are
    flattened afterwards. With them kept, Yosys 0.69 crashed on a worker
    thread, so synthesis runs on one thread (YOSYS_MAX_THREADS=1). router2
    of nextpnr 0.11.1 turned from falling to rising overuse on most seeds
    of this image; router1 routed every seed tried, so the flow routes with
    router1, in a run of its own after placement, and puts the LPF's clock
    constraints back on the packed global nets (tools/route_constraints.py).

12. **Row order check in the arbiter.** A frame closes with the rows the
    arbiter has committed (specification, section 5.2). A row lost in the
    pyramid FIFO was counted as committed and returned as data, so a row
    that does not follow the last row kept in its level is now dropped
    with the later rows of that level. The check adds 100 flip-flops and
    161 TRELLIS_COMB per channel. Out of context one channel routed at
    170.3 and 160.7 MHz on seeds 1 and 2, against 170.7 and 177.2 MHz
    without it, with the late path in the existing controller-to-port-
    outcome logic in both. The release 1.0 run placed and routed the image
    with the check, and channel B's arbiter frame start was among the paths
    left on its closed seeds; release 1.1 decides the frame markers a cycle
    ahead, and the channel reaches 180.1 and 174.7 MHz out of context
    (known issue 3).

13. **Planted faults.** Eight rows are drawn, rows 6 and 7 from the lines
    that the rejection added to the LK lane and row 8 from the lines that
    the new-detection predictor added to the track manager. Two rows are equivalent and
    stay listed: row 1 (a reset value overwritten before use) and row 6,
    whose count of the eight multiply steps reaches zero after eight steps
    whether it counts down or up once the engine's timing work read
    LK_REJECT from a shift register (the planted-fault check reported it not
    caught in CI). Six faults are checked in CI and each is caught; row 7
    makes the rejection compare non-strict and fails the LK unit test, and
    row 8 inverts the test for the last grid row of a mask and fails the
    track unit test.

14. **Random initial values.** Every Verilator bench starts its registers
    and memories from random values with a fixed, printed seed, so a register
    that needs a reset and lacks one shows up on some seeds only: of the
    deliberately broken copies, a missing reset on the pyramid's ready0 was
    caught by one seed of nine, and a missing reset on a register that is
    rewritten during the reset clocks (cand_valid, word0_valid) was not
    caught at all. No unit bench resets its unit in mid-frame; only the
    top-level scenario reset_each does. The Harris window-sum pipeline keeps
    about 1,000 reset flip-flops per camera, because the running sum and its
    history must start from one cleared state and a four-state run would
    carry an unknown value in the sum. The reset generators and the pin
    registers carry an initial value equal to their reset value, as GSR
    loads them after configuration; without it a random trigger level at
    time zero shifted every camera frame in the bench.

15. **Capture reset alone.** A capture domain held in reset marks its
    camera lost, and the loss ends when the domain is seen out of reset. The
    cut row is padded and flagged SHORT_LINE, as the specification requires
    for every short line (section 2.3), and the camera rejoins at the next
    frame with an empty table. The masks of that frame sent before the loss
    are sent again, empty (section 7.4). The scenario reset_alone, which
    forces each camera's capture reset for 5 us in mid-row while PCLK runs,
    is bit exact with the model over four frames in the release 1.1 run (332
    differences in the release 1.0 run). The model cannot know where a reset cuts a row, because
    that depends on the pixels in flight in the crossing, so the scene gives
    each cut column as a short_line event, and the bench fails unless the
    capture logic cuts there. The columns were read from the capture logic
    in this bench, so the scenario checks everything after the cut but not
    the column itself. The replacement of the masks rests on the loss event
    passing the manager within the 47 rows before the detector needs the
    mask of grid row 0, which is a bound and not an ordering. After a PCLK
    stop the capture reset is a 16-stage chain on PCLK, released by the 16th
    edge as the specification states, and the top-level bench and
    periph_smoke count the edges.

16. **IMU rules.** When an IMU sample time is taken, what happens to a
    data-ready edge during a burst and what the sequence number counts were
    not in the documents until interface section 4.4 stated them from the
    imu_time run on cf963f8 (every interrupt 30 ns before to 960 ns after the
    start of the microsecond its sample names; an edge during a burst is
    lost and counted, edges while the IMU is disabled are not counted). The
    rules are what the RTL does; they were written after it, not designed.

17. **Census agreement on router1 runs.** On the router1 runs the census's
    arrival at the product registers of the engines' update solve differs
    from nextpnr's by up to 1.04 ns, where every router2 run agreed to
    0.0000 ns. make census therefore fails at its default tolerance on these
    runs; the records of runs T1, U, V, X, Y and the release 1.0 run used a
    tolerance of 1.5 ns (largest difference 0.99 ns in the release run), and
    those of the sixth place and route 1.1 ns (1.043 ns on the design seed
    of release 1.1), as did the eighth (1.043 ns on its design seed). The
    tenth needed 1.2 ns (1.120 ns at a register of engine 1's level setup).
    The difference was not traced, and none of those endpoints is late.

18. **Fault flags.** LATE_MASK is raised only when a frame completes a grid
    row that the detector dropped because both candidate sets were waiting
    for masks, so a mask that comes in time for its grid row to be reported
    before the next one is complete raises no flag (interface, section 4.2).
    A candidate in a dropped grid row still raises DETECTION_DROP at once,
    also when a short frame then leaves that grid row incomplete and the
    model discards the candidate as well. A core reset still raises both
    flags. In reset_each on 66f50a1 the core reset in frame 3 cleared the
    mask crossings while the detector waited for that frame's masks, so the
    later grid rows of frame 3 and grid row 0 of frame 4 were dropped on
    every camera, and both flags were carried in header 4 and again in the
    first header after the following pix reset. The records of frame 4
    resume at grid row 1, and how the wait ended was not traced. Flags
    already in the packer survive a pix reset (interface, section 4.2). A
    pyramid row overwritten in its staging buffer before it is sent has no
    source in the RTL and raises no flag. The top-level fault scenarios
    force one fault per camera on seed 1 and hold no reset. A fault that
    reaches the core next to a trigger, a dropped header, PYRAMID_OVERFLOW
    from the builder's own event queue, a grid row dropped at a frame start
    and a dropped grid row that its frame leaves incomplete were not forced
    at the top level. The Harris unit test covers the last two. The bench
    reaches the force points by internal names, its waiting-detector check
    reads a state encoding, and fault_negative finds the lines it changes in
    its packer and detector copies by their text.

19. **Small weaknesses.** The host bridge ends a padded packet on its own
    word count and a normal one on the FIFO's last-word flag, so a
    disagreement between the two is not detected. async_fifo writes the
    binary-to-Gray conversion inline on both sides. The netlist bench is
    built from a copy of tb/top/tb_top.sv in which run.sh turns the guards
    of the RTL-hierarchy probes into GATE guards, so the crossing reset
    checks, the capture resets and the forced faults do not run on the
    netlist, and the single MULT18X18D model handles only the CLK0, CE0 and
    RST0 controls. The cycle probe reads arbiter and controller registers by
    name.

20. **Rejection of occluded tracks.** At the reset value LK_REJECT 17 the
    model rejects 795 of the 1,263 bad records of the occlusion scene
    (62.9%) against the 90% target, while it keeps the good-record bars. With
    the new-detection predictor on (its reset value) the figure is 61.95%
    (New-Detection Predictor Run, section 2).
    No value meets both: the bad-record bar needs 7 or below, where 55.5%
    of the good records of the exposure step are rejected. Three attempts
    missed it (runs/rejection.rst): the residual as built reaches 65.1% at
    16, the bias-free residual of the model option 81.3% at 12, and the
    floating-point ratio separates no better than the fixed-point one. The
    bad records that remain lie on object boundaries, where both trackers
    settle on the same wrong minimum and 36% of them match their template
    as well as correct tracks do. make -C model rejection fails on this bar
    and stands in tests/known_misses.txt. The RTL follows the model bit
    exact in the LK unit test (23 directed tracks, among them the flat and
    the textured occluder, LK_REJECT 0 and 255, the largest R and A, the cap
    and a final position outside the image) and in the occlusion scenes at
    the top level (runs/rejection_tests.rst).

    With LK_REJECT 0, ci_short should give release 1.0's stream word for
    word. It did on commit e6927d9, the rejection alone, but not after the
    timing work of release 1.1, since the track manager's pipelined event
    decode and its added wait states move engine results by a few cycles.
    Since release 1.2 the scenario also writes PREDICTOR 0, because the
    predictor at its reset value changed the stream (22,967 words against
    22,897 in the release 1.2 run). On commit 3924147 the stream has the same
    22,897 words, and the records of cameras 2 and 3 leave in another order
    within the camera, while each camera's headers and records sorted by
    frame and track id, the IMU samples and the register reads equal release
    1.0's (tools/stream_digest.py check --sources and --sorted, which run.sh
    runs when a digest differs). Meeting the word-for-word form would mean
    undoing the manager's pipelining, on which the clk_core closure rests,
    so the scenario stays in tests/known_misses.txt, where it counts as a
    known miss only when it fails for this cause. Since the statistics
    packets were added, the word-for-word check is made on the stream
    without statistics and image rows (tools/stream_digest.py check
    --without-image), and the figures above were taken before them.

21. **Statistics and image stream limits.** The selection of a frame is
    settled 32 pix cycles after its trigger, and the specification assumes
    that a sensor starts the first row at least 1 us after the trigger
    (specification, section 9.2). A row that starts while the statistics
    packet of the frame before is being written is dropped and counted. The
    32-bit frame number of an image packet is formed from the present
    trigger number and is exact for frames less than 32,768 triggers old.
    The saturation of the dropped-statistics count at 255 and drop counts
    near 480 rows are not tested. The two-bin frame of image_short is a
    flat grey at the edge of bins 31 and 32 with 1 LSB of noise, so its
    pixels change bin at random (about 314 times a row) rather than at every
    pixel; strict alternation at every forwarding distance is covered by
    the frame_stats unit test and the model's self-test. The host read
    pause of 50 us is an assumed figure of the host (specification, section
    9.4).

22. **Planted fault of the image path.** Row 9 of tests/planted_faults.tsv
    was drawn by tools/plant_bugs.py from the new lines of image_writer and
    frame_stats, and the draw fell on the pixel packing of a row
    (image_writer, the second pixel of a word), not on the histogram
    forwarding or the admission rule. The image path unit test catches it.
    The forwarding and admission faults are among the broken copies of the
    unit tests' negative scripts instead (no_forwarding, admit_283).

23. **Trigger during a short loss.** A trigger that comes during a short
    loss but is taken after it, because the capture first pads a cut row,
    opens the frame at which the camera rejoins, while the header still
    carries the loss sampled at the trigger. What the track manager does
    with such a frame was not simulated. The bench times the take of a
    trigger (650 pix cycles, interface section 4.2) only when the trigger
    closes a row in progress. A trigger that arrives while a short line is
    being padded is not timed, and the time at which the headers reach the
    host is not checked against the bound. The sensor model skips a trigger
    that arrives while it is busy, so capture_cut cannot show frame N + 1
    starting a few microseconds after the trigger that closes frame N.

24. **FT601 reset figures.** The FT601 reset pulse of 10.24 us is checked
    against an assumed tRST of 10 us (interface timing budgets, section 3),
    since the shortest reset pulse is not in the datasheet sections read. A
    usb reset now lasts at least 15.4 us and makes the host see the FT601
    restart. The FT601 is assumed to keep usb_clk running once it has run
    for 5.12 us after its reset. A later stop of more than 1.3 us starts
    another FT601 reset.
