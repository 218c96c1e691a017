.. ============================================================================
.. image_ooc.rst
.. Out-of-context runs of the image path units
.. ============================================================================

=========================================
Image Path Units, Out-of-Context Runs
=========================================

1. Flow
=======

frame_stats, image_writer and image_fifo were each synthesized alone and
placed and routed out of context with ``flow/ooc.sh``, which uses the image's
synthesis options (``synth_ecp5 -nowidelut -cmp2softlogic``) and the static
placer, one nextpnr thread per seed, seeds 1 to 4 side by side. One camera's
whole path was run the same way through the wrapper
``tb/unit/image_ooc/image_ooc_top.v``.

::

   flow/ooc.sh frame_stats   67  "1 2 3 4" OUT
   flow/ooc.sh image_writer  67  "1 2 3 4" OUT
   flow/ooc.sh image_fifo    133 "1 2 3 4" OUT
   flow/ooc.sh image_ooc_top 67  "1 2 3 4" OUT tb/unit/image_ooc/image_ooc_top.v

The bars are a third above the clocks, 67 MHz for pix and 133 MHz for usb.
flow/ooc.sh gives every clock of a netlist the same target, so image_fifo
alone was run at 133 MHz on both sides, and the wrapper at 67 MHz, whose usb
figure is therefore reached with a 67 MHz placement target.

2. Resources
============

The cell counts after synthesis at commit e17e232 are given in the following
table, per copy. LUT4-equivalents count a CCU2C and a TRELLIS_DPR16X4 as two
LUT4 (tools/synth_summary.py).

=============  ========  =====  =====  ========  =====  ======
Unit           LUT4 eq.  LUT4   CCU2C  DPR16X4   FF     DP16KD
=============  ========  =====  =====  ========  =====  ======
frame_stats    369       315    27     0         271    1
image_writer   418       326    25     21        153    0
image_fifo     169       97     36     0         213    2
image_ooc_top  952       734    88     21        634    3
=============  ========  =====  =====  ========  =====  ======

The count memory of frame_stats (128 x 19) is mapped as one block in 512 x 36
mode (``mapping memory frame_stats.counts via $__PDPW16KD_`` in the synthesis
log), and the image FIFO (1,024 x 36) as two. Of the 369 LUT4-equivalents of
frame_stats, about 200 hold the hit bits: the 64 bits of the counting frame
with their set and clear (about 64), their lookup by the pixel's bin (59) and the
64-bit copy that the readout shifts out (72). image_fifo is the project's
async_fifo (110) and the whole-packet count crossing (59).

Four cameras need 3,808 LUT4-equivalents, 2,536 flip-flops and 12 DP16KD.
The architecture's estimate for the whole release is about 1,500
LUT4-equivalents and 12 DP16KD, so the DP16KD count holds and the logic is
about 2.5 times the estimate before the bridge's share is added.

3. Timing
=========

The achieved frequencies after routing at commit e17e232 are listed in the
following table. Every seed meets its bar.

=============  =========  ======  ======  ======  ======  ======
Unit           Clock      Bar     Seed 1  Seed 2  Seed 3  Seed 4
=============  =========  ======  ======  ======  ======  ======
frame_stats    pix        67      129.12  127.45  127.16  126.65
image_writer   pix        67      171.79  155.28  167.11  161.29
image_fifo     wr (pix)   133     225.12  234.14  222.07  219.54
image_fifo     rd (usb)   133     192.05  197.16  194.93  189.72
image_ooc_top  pix        67      128.87  129.10  129.62  128.67
image_ooc_top  usb        (67)    192.23  187.09  190.84  188.82
=============  =========  ======  ======  ======  ======  ======

The worst pix path, in frame_stats and in the wrapper on every seed, is the
read-modify-write loop of the count memory: the block's clock to output
(4.10 ns), one LUT of the forward select, the 19-bit increment on the carry
chain and the route back to the block's write data, 7.7 to 7.9 ns in all.
It leaves about half of the 14.9 ns of 67 MHz, so the loop was not split.
Splitting it would need a registered memory output and forwarding over two
more pixels. In image_writer alone the worst path runs from the statistics
word index through the field selects to the output word (6.4 ns on seed 2,
4.2 ns of it routing). The usb side of image_fifo is bound by the block's
clock to output into the read register (4.26 ns of 5.3 ns).

::

   seed4: Info: Max frequency for clock 'clk_pix': 128.67 MHz (PASS at 67.00 MHz)
   Info:   clk-to-q  4.10  4.10 Source stats.counts.0.0.DOA3
   Info:      setup  0.18  7.77 Source stats.counts.0.0.DIA16
   Info: 5.48 ns logic, 2.30 ns routing
   seed4: Info: Max frequency for clock 'rd_clk': 189.72 MHz (PASS at 133.00 MHz)

4. Changes Between Runs
=======================

The first run (RTL of ee8b909, same wrapper) gave image_writer 522
LUT4-equivalents. Rows that arrive before the selection is known are now
counted with the dropped rows and the count is kept only for a selected
frame, which removes a counter and an adder. The drop count of a frame rides
in the summary queue instead of a queue of its own. The frame number's high
half is the trigger number's, less one when bit 15 shows that the low half has
wrapped past the frame's, which holds for a frame less than 32,768 triggers
old and replaces a 16-bit compare. The output word is formed from one-hot
field selects. frame_stats and image_fifo did not change.

=============  ===========================  ===========================
Unit           ee8b909                      e17e232
=============  ===========================  ===========================
image_writer   522 LUT4 eq., 160 FF         418 LUT4 eq., 153 FF
image_writer   136.07 / 147.21 / 129.94 /   171.79 / 155.28 / 167.11 /
               136.46 MHz                   161.29 MHz
image_ooc_top  1,039 LUT4 eq., 641 FF       952 LUT4 eq., 634 FF
image_ooc_top  pix 128.30 / 130.09 /        pix 128.87 / 129.10 /
               130.02 / 131.03 MHz          129.62 / 128.67 MHz
=============  ===========================  ===========================

5. Not Run or Not Met
=====================

- The logic is about 2.5 times the architecture's estimate (section 2). The
  device fill of the image with these units has not been computed.
- No hold analysis was made out of context, and the crossing paths of
  image_fifo are not constrained here.
- The units are not yet instantiated in the top, so no image-level
  synthesis, placement or top-level scenario has run them.
- The wrapper's usb figures were reached with a 67 MHz target, and the write
  side of image_fifo alone with a 133 MHz target.
