.. ============================================================================
.. pnr_fifth.rst
.. Closure runs X and Y and the release run
.. ============================================================================

==========================
Fifth Place and Route
==========================

1. Runs
=======

The runs below were placed and routed as in the fourth record: nextpnr-ecp5
0.11.1, LFE5U-85F-8 in CABGA554, the committed LPF, the static placer, the
floorplan of flow/floorplan.py, router1 in a run of its own, seeds 1 to 4
side by side. Every late register input was listed by tools/timing_census.py
with a tolerance of 1.5 ns (README known issue on census agreement).

=====  =========================================================  ============
Run    Design and flow                                            TRELLIS_COMB
=====  =========================================================  ============
X      commit 57b841b: run W with a kept copy of the mask offer   63,373 (76%)
       flags for the crossings
Y      commit e81a7df: X with the result flags registered in      63,419 (76%)
       front of the idle decision and a decision copy of
       cur_last in the SDRAM controller
=====  =========================================================  ============

2. Run X
========

On every seed of run W the camera 3 offer flag of the track manager sat
beside its mask crossing, because it enables 36 arrival registers there, and
the idle decision paid a 2.6 to 3.2 ns route from it. With the crossings on
their own copy the route left every seed, and the placer's estimate rose from
92 to 96 MHz on run W to 97 to 102 MHz.

========  ========  ========  ========  ========
Clock     Seed 1    Seed 2    Seed 3    Seed 4
========  ========  ========  ========  ========
clk_core  118.76    122.52    121.86    122.34
clk_pix   89.37     88.18     87.82     86.35
clk_usb   149.19    141.10    134.64    140.55
========  ========  ========  ========  ========

Each seed had one or two late inputs. On seeds 1 and 4 the start was the
result slice's full flag of engine 1, placed beside the engine 30 columns from
the manager, into the idle decision (9 levels, 1.6 to 1.9 ns first route).
On seed 2 it was cur_last of channel A's SDRAM controller (fan-out 32) into
its slot registers (10 levels), 8.16 ns.

3. Run Y
========

The idle decision now reads a copy of the result flags one cycle old, and
the SDRAM controller's decision a kept copy of cur_last. Both starts of run X
left the late lists, but every seed came out slower.

========  ========  ========  ========  ========
Clock     Seed 1    Seed 2    Seed 3    Seed 4
========  ========  ========  ========  ========
clk_core  117.44    119.96    118.11    116.85
clk_pix   86.69     86.65     88.04     84.57
clk_usb   148.21    133.90    140.37    137.84
========  ========  ========  ========  ========

On seeds 1 and 3 the head copy of the event FIFO sat next to the FIFO's
block RAMs in row 46, 35 rows from the manager's event decode, and its 2.1 ns
route ran into the frame-plus-one carry chain of the decode. On seed 2 six
enables of channel B's arbiter FIFO head were late from its slot marker
(-0.34 ns), and on seed 4 the manager's emit_wrap compare from its state
register (-0.56 ns, 10 levels). The floorplan now puts the event FIFO in row
82 beside the manager (doc/floorplan.rst), which the release run below uses.

4. Release Run
==============

The release run placed and routed commit ed129e2, which adds to run Y the
event FIFO floorplan, the arbiter's row order check, the header fault flags
and the capture-reset loss (56,508 LUT4-equivalents, 63,847 TRELLIS_COMB).
The placer's estimates were 89.7 to 95.5 MHz, below those of run X, but
after routing three seeds met clk_core, and the verdict of make pnr is
closed on the design seed and another seed.

========  ========  ========  ========  ========
Clock     Seed 1    Seed 2    Seed 3    Seed 4
========  ========  ========  ========  ========
clk_core  122.77    130.48    125.49    126.57
clk_pix   76.55     82.03     74.12     82.37
clk_usb   158.18    155.42    139.20    150.72
========  ========  ========  ========  ========

The critical paths of seeds 2 to 4 start in channel B's arbiter (frame
start) and SDRAM controller. On seed 1 the event FIFO's head copy still
starts the critical path, and the census lists five late inputs there: the
decode input from the head copy, three enables of channel B's arbiter FIFO
head and one input of channel A's controller. The other figures of the run are in the
release record.

The census of seed 1 put its worst input at 8.085 ns where nextpnr reported
8.145 ns, and both censuses of the run differ from nextpnr by up to 0.99 ns
at the engines' update-solve registers, as on the earlier router1 runs.
