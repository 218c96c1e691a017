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
CABGA554, the crossing-bound checker on its own test design, the check of
the constant-driver pass, and the planted-fault check. The Verilator benches
start every register from random values with a fixed seed that each prints
(TB_SEED for the top level, SEED for the units). It ends with
`N passed, N failed`. A run on a clean clone takes about 16 minutes on 4
parallel jobs.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make model` | Murphi models of the commit protocol (rumur, about 2.5 minutes) |
| `make synth` | whole-design synthesis into build/synth |
| `make pnr` | place and route on seeds 1 to 4 side by side; seed 4 is the design seed |
| `make bitstream` | bitstream of the design seed |
| `make crossings` | routed delay of every crossing register against one destination period, on the design seed |
| `make -C model accuracy` | full-size accuracy run of the model (about 2.5 minutes) |
| `tb/top/run.sh NAME` | one top-level scenario of tests/cases/top_NAME.txt |

build/ may be a link to a cache folder. Stages are rerun when the content of
their inputs changes, never because of file dates. The tools are Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13 and rumur 2025.02.02.

## Status

The figures below come from commit cd751f7: the top-level scenarios, the unit
tests and the synthesis and place and route of run S (runs/pnr_third.rst).
Every Verilator bench starts its registers from random values. Each figure's
run record is in runs/.

Commits 8abf709 and 13ab46f, after those figures, give every async_fifo a
registered head word and take the pointer adders out of the enable paths
(the start of the worst clk_core path of run S), and make the host bridge
complete a packet whose source is reset after its packet word. With them the
unit FIFO and host runs, ci_short, worst_case_tail (last record 1.32 ms
after the last row), reset_each, lost_camera and fast_vertical pass; their
netlist has not been placed and routed, so the timing figures below are
those of cd751f7.

| Item | Target | State |
|---|---|---|
| Pinout and LPF | every port placed per the bank plan | met, checked against the package database (frozen) |
| Model accuracy | 95% of float-converged tracks within 0.1 px | met: 97.84% over 4 cameras x 90 frames x 3 scenes (runs/accuracy.rst) |
| Protocol models | ownership, data, order, deadlock | met: both Murphi models pass, six negative variants fail as required |
| Unit bit-exactness | RTL equals the model | met for pyramid, Harris, LK engine and track manager, from random initial values |
| Top level against the model | bit exact on short full-size runs | met for ci_short (in CI), reset_each, worst_case_tail, lost_camera and fast_vertical from random initial values; four_state (Icarus, bench checks only) passes; on cf963f8 clock_drift (24 frames), tail_template, short_frame_template, config_tail, imu_time and registers pass, reset_alone fails (known issue 17, runs/top_scenarios.rst) |
| Cycles per track at the cap | 8,277 | met on the engine benches: 8,211 (fast memory) to 8,275 (smoke bench); about 9,900 in the full system (known issue 6) |
| Last track after the last row | 2 ms | met: 1.31 ms in worst_case_tail, every track at the cap, grid rows 9 to 11 full at the cell bottoms |
| LUTs | about 48,300 | open: 54,365 LUT4-equivalents after synthesis, 61,603 TRELLIS_COMB packed (74%) |
| EBR, MULT18 | 139, 104 | 152 EBR (over), 102 MULT18 (met) |
| Place and route | the whole image routed | met on seed 4 (the design seed); seeds 1 to 3 did not route (known issue 2) |
| clk_core | 125 MHz | open: 78.7 MHz routed |
| clk_pix, clk_usb, camera clocks | 50, 100, 40 MHz | met: 68.4, 108.5 and 167.6 to 177.4 MHz routed |
| Hold | no violation | open: none reported by nextpnr, whose ECP5 hold analysis is not confirmed |
| Crossing delay bound | one destination period | met: 377 crossing nets, worst slack 6.38 ns on the routed seed |
| FT601 I/O cells | DELAYG and IOLOGIC registers per the budget | built and packed (41 pads); timing of the pads not analysed |
| Coverage, gate-level smoke, long runs | release items | not run; a bitstream was written from the routed seed and not loaded |


## Known issues

1. **Area.** The design needs 54,365 LUT4-equivalents after synthesis and
   61,603 TRELLIS_COMB after packing (74% of the device) against the
   requirement's estimate of about 48,300 (runs/synthesis.rst, run 10). The
   four LK engines hold about 28,400 packed cells against 16,000 estimated,
   after the setup and solve were shared by the two lanes of each engine and
   the solve's x and y halves by one datapath. nextpnr adds 1,162 carry
   feed-in slices, one per chain with a constant carry input. EBR is 152
   against 139: 12 per engine (template store 38 bits wide) and 13 in the
   track manager (tables of 1,536 entries x 102 bits).

2. **Place and route and clk_core.** The netlist of commit cd751f7 routed on
   seed 4 of four (runs/pnr_third.rst); router2 on seeds 2 and 3 turned
   upward after iterations 10 to 13 and that of seed 1 stalled near 17,500,
   as every seed of the earlier runs did. The netlist of
   fbb989a (79% full) routed on one seed of four as well. The routability
   margin is therefore small, and any area the timing work adds costs it.
   Taking the reset off the data path registers and giving the constant
   pins local drivers is what let the image route. On the routed seed
   clk_core reaches 78.7 MHz against 125, and 1,476 of its register inputs
   arrive later than one period: 619 in the track manager, 356 in the
   engines, 322 in the memory channels, 86 at the pyramid FIFO read sides and
   82 in the track packer. The worst core and pixel paths start at the read
   data of an async_fifo held in block RAM, whose unregistered output costs
   4.26 ns before the head word steers the arbiter's start and close grants
   and the FIFO read pointer. clk_pix (68.4 MHz), clk_usb (108.5 MHz) and the
   camera clocks meet their targets. nextpnr reported no hold violation,
   but that its ECP5 analysis checks hold was not shown on a design with a
   known violation, so hold is open. No gate-level simulation was run, and
   the bitstream was not loaded into a device. Of eight seeds of run S, two
   routed (4 and 6); seed 6 reaches only 55.9 MHz on clk_core, its worst
   path holding one 8.33 ns route in the track manager. Seeds 4 and 6 placed
   and routed again on another machine from the same netlist gave the same
   figures.

3. **Out-of-context margins.** Each unit should leave a third of margin over
   its clock. The LK engine reaches 156.3 to 165.6 MHz against 167 MHz on
   four seeds (runs/lk_engine_ooc.rst, section 7); the track manager reaches
   161.5 to 166.0 MHz. The memory channel (172 to 174 MHz), Harris (117 to
   119 MHz against 67 after its reset work), the pyramid builder and the
   periphery meet theirs. In the full image the inter-unit paths, not the
   units alone, set clk_core (known issue 2).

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
   (11 minutes); with the RTL of cd751f7 it passes with the same single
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
   the worst case and is not natural texture.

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
   output and any logic, and it leaves out clock network delay. On the routed
   seed every one of 377 crossing nets is within its bound, worst slack 6.38
   ns. The lock bits of the PLLs are not timed by nextpnr, so their bound is
   not checked, and paths to output pads are I/O timing, which is not
   analysed.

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

11. **Model limits.** The model follows a CONTROL write that disables a
    camera's trigger (a frame of zero rows flagged NO_FRAME), but not the IMU
    enable; IMU and register-read packets are checked by the testbench
    models, not by the bit-exact model. Template-lost by overwrite never
    occurs in the model's runs; it is covered by error injection in the LK
    unit test and by the overwrite cases of mem_protocol.

12. **Release runs not made.** Line coverage of the testbench, the smoke
    test on the synthesized or routed netlist, long Verilator runs at the
    stated rates, and a bitstream tested in a device. A bitstream of the
    routed seed was written and not loaded. The four-state Icarus run of the
    top level covers 300 us after the first trigger and passes its bench
    checks.

13. **Flow facts.** Trellis cannot set drive strength on 1.8 V pins, so those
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
    keep_hierarchy.

14. **Close counts in the arbiter.** The memory arbiter closes a frame with
    the rows it has committed, not with the counts of the close entry that the
    specification names. The two agree whenever the pyramid builder delivers
    the rows it announces, which is the only case tested (mem_protocol).

15. **Planted faults.** Five rows are drawn; row 1 was shown equivalent (a
    reset value overwritten before use) and stays listed. Four faults are
    checked in CI and each is caught.

16. **Random initial values.** Every Verilator bench starts its registers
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

17. **Capture reset alone.** The specification gives a reset of one
    camera's pclk domain alone the effect of a lost camera. In the RTL a
    camera is marked lost only by its clock monitor, so a capture domain
    held in reset while PCLK runs (scenario reset_alone) leaves the frame
    open until the next trigger closes it SHORT with SHORT_LINE. Its pending
    tracks end short-frame instead of camera-lost and the table is carried
    into the next frame, so the stream differs from the model in 1,697
    places. The port checks and the register commands at each release
    pass. Either the capture reset must raise the loss, or the specification
    must say that this domain is reset only through a PCLK loss or the pix
    reset. In the RTL the capture reset has no source but those two (its
    reset synchronizer is asserted by rst_pix_n and the loss flag), so the
    scenario forces the synchronizer's output, a state the design cannot
    reach by itself; the specification has not been changed, and the
    scenario stays in as a listed miss.

18. **IMU rules.** When an IMU sample time is taken, what happens to a
    data-ready edge during a burst and what the sequence number counts were
    not in the documents until interface section 4.4 stated them from the
    imu_time run on cf963f8 (every interrupt 30 ns before to 960 ns after the
    start of the microsecond its sample names; an edge during a burst is
    lost and counted, edges while the IMU is disabled are not counted). The
    rules are what the RTL does; they were written after it, not designed.
