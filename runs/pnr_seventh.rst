.. ============================================================================
.. pnr_seventh.rst
.. Closure of the image with the new-detection predictor
.. ============================================================================

=========================
Seventh Place and Route
=========================

1. Run
======

The new-detection predictor (specification, section 7.7) adds to the track
manager the camera motion sums, a serial divider, four states that place a
detection at d + v, and the conversion of a lost frame's new detections. The
image of commit c4a3f0d was synthesized and placed and routed with ``make
pnr`` in its release form (no allow-fail option, floorplan, router1, seeds 1
to 4 side by side) from a clean clone in a clean environment. The LPF is
that of release 1.0 (``git diff ed129e2 -- constraints/`` is empty).

An earlier build of the same predictor (commit 8538ab7), whose divider took
a camera's sums through a four-way select in the cycle of its pick, closed
clk_core at 128.47, 123.82, 131.01 and 125.14 MHz on seeds 1 to 4. Its
design seed missed the 3% margin and seed 2 failed, with the divider's pick
(motion_pick into the quotient registers, 7.99 ns on seed 4) and the row
write (8.08 ns on seed 2) as the critical paths. Commit 45193c1 takes the
sums a cycle after the pick and adds results to a copy of the sums, so
neither select feeds an adder.

2. Result
=========

The following table gives the synthesis and the achieved frequencies of the
four seeds.

==============================  ==========  ==========  ==========  ==========
Figure                          Seed 1      Seed 2      Seed 3      Seed 4
==============================  ==========  ==========  ==========  ==========
clk_core (target 125 MHz)       131.84      131.06      130.62      130.12
clk_pix (50 MHz)                82.67       87.06       79.34       87.00
clk_usb (100 MHz)               140.41      155.11      155.59      150.40
camera clocks (40 MHz), lowest  167.90      157.31      159.67      162.39
hold violations                 0           0           0           0
==============================  ==========  ==========  ==========  ==========

Every seed meets every clock with hold, and clk_core keeps the 3% margin
(128.75 MHz) on all four seeds, 4.1% on the design seed 4. The synthesized
netlist has 60,171 LUT4-equivalents (58,915 in release 1.1), 52,097
flip-flops, 152 EBR and 100 MULT18X18D, and packs into 67,814 TRELLIS_COMB
(81%). Its raw MD5 is e653d146..., its hash without source locations
677c7f22..., and the packed checksum is 0x366003a1 on every seed.

::

   verdict: closed on seed4 and another seed
   seed4: netlist e653d1464a6f243e763a48c7cb8df684, 0x366003a1, 0x4b042261, 0x5c9837df
       stripped 677c7f22a331e203fabaec82cdab69af

3. Design Seed
==============

The census of seed 4 (``make census CENSUS_RUN=pnr CENSUS_SEED=4`` with
``--tolerance 1.1``) finds no late register input. The worst clk_core path
is the track manager's row write into its busy flag (row_we to
row_wbusy_q, 7.69 ns, 5.85 ns of it routing), the path of release 1.1. On
seeds 2 and 3 the same path is the worst, and on seed 1 an engine's level-0
prefetch. The census agreed with nextpnr to 1.008 ns at an engine's level
setup register and needed the tolerance of the sixth place and route.

On the design seed the 395 crossing nets are within one destination period,
worst slack 5.302 ns (``make crossings``), the 145 timed SDRAM and FT601
pins are registered in their IOLOGIC (``make io-registers``), and ecppack
writes a bitstream of 1,741,784 bytes (MD5 dde11ff7...). The placement is
drawn in runs/placement.png.

4. Not Run
==========

The run was made from one clean clone. The second clean checkout and the
release set on this netlist were not run. An edit of an RTL file that moves
its lines changes the raw netlist hash and the packed checksum through the
source locations, while the netlists of df260ce and 3d62b19, which differ
only there, placed and routed to the same bitstream (Run Identity record).
A change of the logic reopens the closure.
