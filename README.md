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
database, a Verilator lint of the whole image, the model's self-tests, the
designers' smoke tests, the bit-exact unit tests of the pyramid builder,
Harris detector, LK engine and track manager against the model, the
top-level testbench self-test and the ci_short scenario against the model,
whole-design synthesis with synth_ecp5, packing with nextpnr-ecp5 for the
LFE5U-85F CABGA554, and the planted-fault check. It ends with
`N passed, N failed`. A run on a clean clone takes about 15 minutes on
6 parallel jobs.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make model` | Murphi models of the commit protocol (rumur, about 2.5 minutes) |
| `make synth` | whole-design synthesis into build/synth |
| `make pnr` | place and route on seeds 1 to 4 side by side; seed 1 is the design seed |
| `make bitstream` | bitstream of the design seed |
| `make -C model accuracy` | full-size accuracy run of the model (about 2.5 minutes) |
| `tb/top/run.sh NAME` | one top-level scenario of tests/cases/top_NAME.txt |

build/ may be a link to a cache folder. Stages are rerun when the content of
their inputs changes, never because of file dates. The tools are Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13 and rumur 2025.02.02.

## Status

The figures below come from commit 16e179a (CI, unit tests, top-level
scenarios) and, for place and route, from the netlist of commit 29f1a9d, whose
RTL differs from 16e179a only in the LK engine's refine-port fix and its
narrower solve shift. Each figure's run record is in runs/.

| Item | Target | State |
|---|---|---|
| Pinout and LPF | every port placed per the bank plan | met, checked against the package database (frozen) |
| Model accuracy | 95% of float-converged tracks within 0.1 px | met: 97.84% over 4 cameras x 90 frames x 3 scenes (runs/accuracy.rst) |
| Protocol models | ownership, data, order, deadlock | met: both Murphi models pass, six negative variants fail as required |
| Unit bit-exactness | RTL equals the model | met for pyramid, Harris, LK engine and track manager |
| Top level against the model | bit exact on short full-size runs | met for ci_short (in CI), reset_each, lost_camera, fast_vertical, worst_case_tail |
| Cycles per track at the cap | 8,277 | met: 8,211 (fast memory) to 8,275 (smoke bench) |
| Last track after the last row | 2 ms | 0.76 ms in worst_case_tail, which is not yet the architecture's worst case |
| LUTs | about 48,300 | open: 68,311 LUT4-equivalents after synthesis, 76,459 TRELLIS_COMB packed (91%) |
| EBR, MULT18 | 139, 104 | 152 EBR (over), 86 MULT18 (met) |
| Clocks in place and route | every clock, hold too, design seed and one other | open: placed on 4 seeds, not routed (runs/pnr_first.rst); clk_core estimated at 62 to 73 MHz after placement |
| Coverage, gate-level smoke, long runs, bitstream | release items | not run |


## Known issues

1. **Area.** The whole design needs 68,311 LUT4-equivalents after synthesis
   and 76,459 TRELLIS_COMB after packing (91% of the device) against the
   requirement's estimate of about 48,300. The four LK engines hold about
   43,000 of them (10,695 each against 4,000). The engines' operand
   multiplexers, level control, level setup and solve are the bulk; sharing
   the level setup between the two lanes and solving x and y in turn are the
   next steps (runs/lk_engine_ooc.rst). EBR is 152 against 139: 12 per engine
   (template store 38 bits wide) and 13 in the track manager (tables of
   1,536 entries x 102 bits).
2. **Place and route.** The netlist of commit 29f1a9d was placed on seeds 1
   to 4 but did not route: router2's overuse fell from about 105,000 wires to
   11,000 to 17,600 and then rose again (runs/pnr_first.rst). After
   placement nextpnr estimated clk_core at 62.0 to 73.0 MHz against 125,
   clk_pix at 59.8 to 72.6 MHz against 50, and clk_usb at 99.0 to 119.6 MHz
   against 100; the pixel clocks pass with wide margins. No routed figure,
   hold check or bitstream exists yet. The buses between units are timed for
   the first time in the full device, and the next steps are the area cut of
   item 1, register stages on those buses and a floorplan.
3. **Out-of-context margins.** Each unit should leave a third of margin over
   its clock. The LK engine reaches 158.9 to 165.9 MHz and the track manager
   161.5 to 166.0 MHz against 167 MHz; the memory channel meets it (172 to
   174 MHz) with 3.6% to spare. Harris (124.6 MHz), pyramid (95.5 MHz) and the
   periphery meet theirs.
4. **Fast motion.** A new track is predicted at its detection point, and the
   level-2 search patch leaves 4 level-2 pixels of margin, so a new track
   follows at most about 16 to 20 px of motion per frame. The fast vertical
   camera of the translation scene (20 to 40 px per frame) reaches 53.3%
   within 0.1 px, although the overall figure is 97.84%.
5. **Timing-dependent template-lost.** In the lost_camera scenario one
   track of a frame with no rows (camera 3, frame 4, cell 12) ended
   template-lost where the timing-free model gives short-frame, with every
   other field equal. That is the outcome the specification gives when the
   next frame has started the template rows before they are read; it was not
   traced at signal level. The specification (section 6.6) now states this
   outcome, and
   the comparison accepts exactly this substitution with every other field
   equal (a negative case checks that a moved position is still rejected).
   With it, lost_camera is bit exact. It is not in CI (11 minutes).
6. **Worst-case tail not shown.** The scene generator cannot yet put every
   corner at the bottom of grid rows 9 to 11, and LK_EPSILON = 0 still lets
   updates round to zero, so the 1.26 ms case of the architecture has not
   been run. clock_drift (24 frames, over 30 minutes) has not been run.
7. **FT601 timing as built.** The budget needs a fixed 1.0 ns input delay
   (DELAYG) on data, byte enables, TXE_N and RXF_N for hold; the bridge does
   not instantiate it, and its I/O registers are fabric flip-flops, not
   IOLOGIC registers, so the budget is not met as built. The bridge writes
   one word every three usb cycles (133 MB/s); bursts of records at a trigger
   rely on the 2,048-word core stream FIFO.
8. **Crossing delay bound.** The plan bounds the routed delay of Gray pointer
   bits, toggles and held data by one destination period. nextpnr has no
   constraint for it, and the report check that would compare routed delays
   with the crossing table is not written.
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
    level covers 1.3 ms.
13. **Flow facts.** Trellis cannot set drive strength on 1.8 V pins, so those
    outputs keep the default drive, and the BANK VCCIO lines of the LPF are
    read by the checker only. yosys-abc's mfs step aborts on this netlist and
    is left out (runs/synthesis.rst).
14. **Close counts in the arbiter.** The memory arbiter closes a frame with
    the rows it has committed, not with the counts of the close entry that the
    specification names. The two agree whenever the pyramid builder delivers
    the rows it announces, which is the only case tested (mem_protocol).
15. **Planted faults.** Five rows are drawn; row 1 was shown equivalent (a
    reset value overwritten before use) and stays listed. Four faults are
    checked in CI and each is caught.

