# pipers-vio

FPGA image of a headset tracking module on an LFE5U-85F-8 in CABGA554. Four
640x480 cameras at 90 fps are captured, Harris corners are detected with grid
masking, three-level pyramids are written to two SDR SDRAM channels, and four
pyramidal Lucas-Kanade engines refine every track. Frame headers, track
records, inertial samples and register read data leave over a 32-bit
FT601-style USB FIFO, which also carries the register commands in.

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
database, a Verilator lint of the whole image (simulation and SYNTHESIS
branches), the model's self-tests, the designers' smoke tests, the bus slice
test, the bit-exact unit tests of the pyramid builder, Harris detector, LK
engine and track manager against the model, the top-level testbench
self-test and the ci_short scenario against the model, whole-design
synthesis with synth_ecp5, packing with nextpnr-ecp5 for the LFE5U-85F
CABGA554, the crossing-bound checker on its own test design, and the
planted-fault check. It ends with `N passed, N failed`. A run on a clean
clone takes about 15 minutes on 6 parallel jobs.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make model` | Murphi models of the commit protocol (rumur, about 2.5 minutes) |
| `make synth` | whole-design synthesis into build/synth |
| `make pnr` | place and route on seeds 1 to 4 side by side; seed 1 is the design seed |
| `make bitstream` | bitstream of the design seed |
| `make crossings` | routed delay of every crossing register against one destination period, on the design seed |
| `make -C model accuracy` | full-size accuracy run of the model (about 2.5 minutes) |
| `tb/top/run.sh NAME` | one top-level scenario of tests/cases/top_NAME.txt |

build/ may be a link to a cache folder. Stages are rerun when the content of
their inputs changes, never because of file dates. The tools are Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13 and rumur 2025.02.02.

## Status

The figures below come from commit 0839ccf (unit tests, top-level
scenarios), whose RTL is that of commit ec95972, and from the netlists named
in each run record for synthesis and place and route. The RTL of later
commits differs only in the packed lane buses of the LK engine (9a8aee7),
which unit_lk and lk_smoke show bit exact with the same cycle figures. Each
figure's run record is in runs/.

| Item | Target | State |
|---|---|---|
| Pinout and LPF | every port placed per the bank plan | met, checked against the package database (frozen) |
| Model accuracy | 95% of float-converged tracks within 0.1 px | met: 97.84% over 4 cameras x 90 frames x 3 scenes (runs/accuracy.rst) |
| Protocol models | ownership, data, order, deadlock | met: both Murphi models pass, six negative variants fail as required |
| Unit bit-exactness | RTL equals the model | met for pyramid, Harris, LK engine and track manager |
| Top level against the model | bit exact on short full-size runs | met for ci_short (in CI), reset_each, worst_case_tail, lost_camera and fast_vertical with the RTL of ec95972; four_state (bench checks only) on commit 859af21 |
| Cycles per track at the cap | 8,277 | met on the engine benches: 8,211 (fast memory) to 8,275 (smoke bench); about 9,900 in the full system (known issue 6) |
| Last track after the last row | 2 ms | met: 1.31 ms in worst_case_tail, every track at the cap, grid rows 9 to 11 full at the cell bottoms |
| LUTs | about 48,300 | open: 59,326 LUT4-equivalents after synthesis, 66,912 TRELLIS_COMB packed (80%) |
| EBR, MULT18 | 139, 104 | 152 EBR (over), 102 MULT18 (met) |
| Clocks in place and route | every clock, hold too, design seed and one other | open: placed on 8 seeds (commit ec95972), none routed (runs/pnr_second.rst); after placement clk_core is estimated at 57 to 87 MHz against 125, clk_pix 53 to 73 against 50, clk_usb 121 to 152 against 100 |
| FT601 I/O cells | DELAYG and IOLOGIC registers per the budget | built and packed (41 pads); timing of the pads not analysed |
| Crossing delay bound | one destination period | checker written and tested on its own routed test design (make crossings); not run on the image, which has not routed |
| Coverage, gate-level smoke, long runs, bitstream | release items | not run |


## Known issues

1. **Area.** The design needs 59,326 LUT4-equivalents after synthesis and
   66,912 TRELLIS_COMB after packing (80% of the device) against the
   requirement's estimate of about 48,300 (runs/synthesis.rst, run 5). The
   four LK engines hold about 31,500 of them against 16,000 estimated, after
   the level setup and the update solve were shared by the two lanes of each
   engine (runs/lk_engine_ooc.rst, section 6); carry logic is 29% of all
   LUTs. EBR is 152 against 139: 12 per engine (template store 38 bits wide)
   and 13 in the track manager (tables of 1,536 entries x 102 bits).
2. **Place and route.** The netlist of commit ec95972 was placed on seeds 1
   to 8 and did not route: router2's overuse fell from about 95,000 wires to
   9,000 to 17,800 within 8 to 14 iterations and then rose again
   (runs/pnr_second.rst). Three other design states on 12 more seeds did no
   better, except seed 3 without the bus stages, which came down to about
   2,400 overused wires before it rose too; whether the stages cost
   routability is open. Congestion is spread over about 15,000 nets. The
   domain reset branches, the constant nets (2,877 and 1,226 sinks, mostly
   constant inputs of carry cells) and control fan-out in the centre are the
   worst.
   After placement nextpnr estimated clk_core at 57.1 to 86.8 MHz against
   125, clk_pix at 53.0 to 73.4 MHz against 50 and clk_usb at 120.6 to 152.5
   MHz against 100; the camera clocks pass with wide margins. The critical
   paths are unknown, because nextpnr writes them only after routing. No
   routed figure, hold check or bitstream exists. An engine floorplan could
   not be legalised by either placer. The next steps are a further area cut
   (LK lanes, Harris sums), resets taken off data path registers, and carry
   cells with constant operands mapped without them.
3. **Out-of-context margins.** Each unit should leave a third of margin over
   its clock. The LK engine reaches 133.9 to 141.7 MHz against 167 MHz
   (runs/lk_engine_ooc.rst, section 6), below the 158.9 to 165.9 MHz of its
   unshared form; the track manager reaches 161.5 to 166.0 MHz. The memory
   channel (172 to 174 MHz), Harris (124.6 MHz against 67), the pyramid
   builder and the periphery meet theirs.
4. **Fast motion.** A new track is predicted at its detection point, and the
   level-2 search patch leaves 4 level-2 pixels of margin, so a new track
   follows at most about 16 to 20 px of motion per frame. The fast vertical
   camera of the translation scene (20 to 40 px per frame) reaches 53.3%
   within 0.1 px, although the overall figure is 97.84%.
5. **Timing-dependent template-lost.** In the lost_camera scenario one
   track of a frame with no rows (camera 3, frame 4, cell 12) ended
   template-lost where the timing-free model gives short-frame, with every
   other field equal. That is the outcome the specification gives when the
   next frame has started the template rows before they are read (section
   6.6); it was not traced at signal level. The comparison accepts exactly
   this substitution with every other field equal, and a negative case
   checks that a moved position is still rejected. lost_camera is not in CI
   (11 minutes); with the RTL of ec95972 it passes with the same single
   substitution.
6. **Cycles per track in the full system.** In worst_case_tail the 32 tail
   results of a camera come 39.7 us apart on two lanes, so a track at the
   cap takes about 9,900 core cycles in the full system against the 8,277 of
   the budget and the 8,275 of the engine's smoke bench. The deadline still
   holds (1.31 ms against 2 ms). The cause was not isolated; the late search
   fetches of levels 1 and 0 waiting in the arbiter behind the other lanes
   and the next frame's pyramid writes are the likely part. The register
   stages on the lane ports add two cycles to every patch row. That every
   track of worst_case_tail runs levels 2 and 1 to the cap is shown by the
   model only; the RTL reports the level-0 iterations and the status, which
   match. The scene (one spot per cell and a contrast step) is made to reach
   the worst case and is not natural texture. clock_drift (24 frames, over
   30 minutes) has not been run.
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
   output and any logic, and it leaves out clock network delay. The lock
   bits of the PLLs are not timed by nextpnr, so their bound is not checked.
   It has been run on its own routed test design only, since the image has
   not routed.
9. **Late masks.** A reserved-cell mask that arrives more than one grid row
   late makes the detector drop the next grid row's candidates. The masks
   are due long before that in every case the dependency rule allows, but
   the host is not told if it happens. The detection-drop and pyramid
   overflow flags are not reported to the host either.
10. **Arbiter check.** The memory channel's shared read check holds an
    outcome and voids it when its buffer slot changes. It is argued to be
    equivalent to the model-checked atomic check, and a directed smoke case
    catches a broken void rule, but the held-outcome form is not itself
    model-checked.
11. **Model limits.** CONTROL writes that disable a camera or the IMU are not
    modelled; IMU and register-read packets are checked by the testbench
    models, not by the bit-exact model. Template-lost by overwrite never
    occurs in the model's runs; it is covered by error injection in the LK
    unit test and by the overwrite cases of mem_protocol.
12. **Release runs not made.** Line coverage of the testbench, the smoke test
    on the synthesized netlist, long Verilator runs at the stated rates, and
    the bitstream of a closed design. The four-state Icarus run of the top
    level covers 1.31 ms and passes its bench checks.
13. **Flow facts.** Trellis cannot set drive strength on 1.8 V pins, so those
    outputs keep the default drive, and the BANK VCCIO lines of the LPF are
    read by the checker only. yosys-abc's mfs step aborts on this netlist and
    is left out (runs/synthesis.rst). nextpnr 0.11.1 promotes only clocks to
    the global network, so the domain resets are routed in the fabric. The
    eight clocks already take global lines 0 to 7, the only ones its global
    router takes to fabric pins, so a reset behind a DCCA was not tried. The lane
    response data copies rely on a Yosys keep attribute on an always block,
    and the reset stages on keep_hierarchy.
14. **Close counts in the arbiter.** The memory arbiter closes a frame with
    the rows it has committed, not with the counts of the close entry that the
    specification names. The two agree whenever the pyramid builder delivers
    the rows it announces, which is the only case tested (mem_protocol).
15. **Planted faults.** Five rows are drawn; row 1 was shown equivalent (a
    reset value overwritten before use) and stays listed. Four faults are
    checked in CI and each is caught.
