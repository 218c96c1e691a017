.. ============================================================================
.. harris_pyramid_ooc.rst
.. Out-of-context runs of the detector and pyramid units
.. ============================================================================

=====================================================
Harris Detector and Pyramid Builder, Out of Context
=====================================================

1. Design Under Test
====================

Each camera has one harris_detector and one pyramid_builder on the 50 MHz pix
clock. Both were synthesized alone and placed and routed out of context on the
LFE5U-85F-8 in CABGA554 with a 67 MHz target, a third above the pix clock. The
flow was run with Yosys 0.69 and nextpnr-0.11.1, default seed, from
``build/harris/ooc_<unit>/``:

::

   yosys -p "read_verilog rtl/harris/*.v; synth_ecp5 -nowidelut -top harris_detector -json out.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json out.json \
       --out-of-context --freq 67 --placer static

The pyramid run is the same with ``rtl/pyramid/*.v`` and ``-top pyramid_builder``.

2. Results
==========

The final figures of both units are given in the following table. LUTs are the
TRELLIS_COMB cells of the nextpnr report, which count each carry cell as two
LUTs and include the LUTs behind distributed RAM.

==================  ======  ======  ===========  ======  =======  ============
Unit                LUT     FF      LUTRAM       EBR     MULT18   Fmax (MHz)
==================  ======  ======  ===========  ======  =======  ============
harris_detector     3,465   2,822   28 x 16x4    15      7        124.6
budget              4,500                        16      7        67
pyramid_builder     709     624     11 x 16x4    3       0        95.5
budget              900                          4       0        67
==================  ======  ======  ===========  ======  =======  ============

The detector uses 14 EBR for one 640 x 240-bit line memory that holds every
row delay of the pipeline, and one EBR as a two-port table of u*u >> 4 for the
products of the row that leaves the seven-row window. Its seven multipliers
are the three products of the new row, the cross product of the leaving row,
and the three products of the response. The pyramid uses one EBR for two
level-0 rows, one for two level-1 rows and one for the row staging of all
three levels.

Lines from the final reports:

::

   harris_detector
   Info:               DP16KD:      15/    208     7%
   Info:           MULT18X18D:       7/    156     4%
   Info:         TRELLIS_COMB:    3465/  83640     4%
   Info: Max frequency for clock 'clk_pix': 124.56 MHz (PASS at 67.00 MHz)

   pyramid_builder
   Info:               DP16KD:       3/    208     1%
   Info:         TRELLIS_COMB:     709/  83640     0%
   Info: Max frequency for clock 'clk_pix': 95.47 MHz (PASS at 67.00 MHz)

3. Detector Timing
==================

The first run closed at 90.0 MHz. Its critical path started at the EBR output
of the line memory (4.26 ns clock to output and a depth multiplexer) and went
through a 35-bit comparison of the non-maximum suppression. The line memory
read was moved two positions ahead of the write and registered once more in
the fabric, so every tap of the memory now leaves a flip-flop.

The second run closed at 86.0 MHz, because the path now ran from the winner
memory of the accumulating candidate set through the 35-bit comparison to the
write enable of the same memory. The update of a cell was split into a read
cycle and a compare-and-write cycle. Candidates are at least three positions
apart, so two updates never overlap.

The third run closed at 124.6 MHz. Its critical path (8.03 ns, 3.46 ns logic
and 4.57 ns routing) is the column sum taken from the line memory register
into the running window sum.

The history of the detector runs is given in the following table.

=====  =========================================  ======  ============
Run    Change                                     LUT     Fmax (MHz)
=====  =========================================  ======  ============
1      first version                              3,372   90.0
2      registered line memory taps                3,437   86.0
3      two-cycle cell update                      3,465   124.6
=====  =========================================  ======  ============

4. Pyramid Timing and Size
==========================

The first run used 913 LUTs, over the budget of about 900, and closed at
91.3 MHz. Most of the excess was the frame event queue, eight entries of 33
bits with an 8-bit time stamp each, held in flip-flops with a wide read
multiplexer. The queue was moved into distributed RAM, which brought the unit
to 709 LUTs and 95.5 MHz. The remaining critical path (10.47 ns) runs from the
EBR output of the level-1 line memory through the vertical and horizontal
sums of a level-2 pixel.

=====  =========================================  ======  ============
Run    Change                                     LUT     Fmax (MHz)
=====  =========================================  ======  ============
1      first version                              913     91.3
2      event queue in distributed RAM             709     95.5
=====  =========================================  ======  ============

5. Not Checked
==============

Only the default seed was run. The four copies of each unit were not placed
together, so the figures say nothing about competition for the EBR and
multiplier columns in the full image. The inferred MULT18X18D blocks have no
internal registers enabled; the pipeline registers around them are fabric
flip-flops.
