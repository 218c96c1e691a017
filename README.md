# pipers-vio

FPGA image of a headset tracking module on an LFE5U-85F-8 in CABGA554. Four
640x480 cameras at 90 fps are captured, Harris corners are detected with grid
masking, three-level pyramids are written to two SDR SDRAM channels, and four
pyramidal Lucas-Kanade engines refine every track. Tracks, frame headers and
inertial samples leave over a 32-bit FT601-style USB FIFO.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, arithmetic, protocols, statuses, resets |
| doc/interface.rst | ports, registers, host protocol |
| doc/units.rst | unit boundaries and internal buses |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan, crossing list |
| doc/io_timing.rst | interface timing budgets |
| doc/protocol_model.rst | Murphi models of the commit protocol |
| doc/design_review.rst | review findings and what covers them |
| runs/ | records of the runs that decided something |

## Build and test

The test command, run by CI on a clean checkout:

    make ci

It lints the RTL, builds and self-tests the bit-exact model, checks the LPF
against the package database, runs the unit testbenches and the top-level
testbench, synthesizes the whole design with synth_ecp5, packs it with
nextpnr-ecp5 for the LFE5U-85F CABGA554, checks the planted faults and ends
with `N passed, N failed`.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make model` | Murphi models of the commit protocol (needs rumur) |
| `make synth` | whole-design synthesis, build/synth |
| `make pnr` | place and route on seeds 1 to 4 side by side, seed 1 is the design seed |
| `make bitstream` | bitstream of the design seed |
| `make full` | every full-size result: models, place and route, bitstream, accuracy run |

build/ may be a link to a cache folder. Stages are rerun when the content of
their inputs changes, never because of file dates.

## Status

Figures come from the runs named in runs/.

| Item | State |
|---|---|
| Pinout and LPF | see doc/pins.rst |

## Known issues

1. The design is being built. Units that are not yet integrated are listed
   here with their state.
