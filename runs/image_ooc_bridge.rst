.. ============================================================================
.. image_ooc_bridge.rst
.. Bridge, registers and timebase with the image stream
.. ============================================================================

==================================================
Host Bridge, Registers and Timebase, Image Stream
==================================================

1. Runs
=======

The host bridge with the six sources of the interface specification (section
4.1), reg_bus with IMAGE_CONTROL and the timebase with the frame selection
were run out of context before and after the change, and the whole image was
synthesized and packed. The figures before come from 5666de9, the last
commit without the change, and the figures after from a403183, whose RTL is
that of ce3fbc4.

Each unit was run with ``flow/ooc.sh`` on seeds 1 to 4 side by side, the
bridge with ``OOC_PADS=fabric flow/ooc.sh host_bridge 133 "1 2 3 4" OUT`` and
the two pix units with ``flow/ooc.sh reg_bus 67 "1 2 3 4" OUT`` and
``flow/ooc.sh timebase 67 "1 2 3 4" OUT``. The targets are a third above the
100 MHz usb and 50 MHz pix clocks. ``flow/ooc.sh`` sets one target for every
clock of a unit, so the usb half of reg_bus (the read side of the pix stream)
was placed for 67 MHz, and the pix half of the bridge (the board outputs and
the receiving end of the command handshake) for 133 MHz.

The bridge holds the FT601 pads in usb_io, whose DELAYG cells the packer
refuses without I/O cells, so the earlier form of ``flow/ooc.sh`` stopped
with "DELAYG must be connected directly to top level input or output".
``OOC_PADS=fabric`` now reads usb_io alone without SYNTHESIS, which keeps its
pad registers as fabric flip-flops and turns the tristates into logic. The
pin-to-register timing of the FT601 is therefore not covered by these runs.
The before figures of the bridge were taken with the same option.

2. Host Bridge
==============

The following table gives the bridge's size and its usb clock per seed.

==============================  ===========  ===========
Figure                          5666de9      a403183
==============================  ===========  ===========
LUT4 equivalents                251          445
TRELLIS_FF                      303          309
TRELLIS_DPR16X4                 9            9
Fmax usb, seed 1 (MHz)          173.61       147.99
Fmax usb, seed 2 (MHz)          175.32       145.75
Fmax usb, seed 3 (MHz)          165.78       152.72
Fmax usb, seed 4 (MHz)          177.53       152.67
Fmax pix, worst seed (MHz)      504.80       431.22
==============================  ===========  ===========

Every seed meets 133 MHz, the worst (seed 2) by 9.6%.

The first version picked the next source in the cycle in which the last
word of a packet was accepted, from the empty flags of the core and pix
streams, the whole-packet flags of the four image FIFOs and the round-robin
position. The pick, the source multiplexer, the ready test and the read
enable then formed one path of ten LUT levels (8.77 ns on seed 1, 6.58 ns of
it routing), and the usb clock reached only 113.96, 130.50, 116.12 and
126.37 MHz on seeds 1 to 4.

The pick is now registered a cycle ahead and checked against the present
flags when the first word of the next packet is taken. A source is started
only if it is not empty and its crossing is up, the pix stream only while the
core stream is empty, and an image FIFO only while both are empty and it
holds a whole packet, so the order of the interface is kept exactly. A source
that a higher one has overtaken in that cycle waits one cycle for the next
pick. This gave 152.56, 134.14, 139.90 and 139.74 MHz. The worst path then
was the command parser, from the distributed RAM of the host word buffer
through the decode of the opcode and byte enables into cmd_word (7.45 ns on
seed 2), logic that the change did not touch but whose placement it
crowded. Host words are now decoded on their way into the buffer and stored
with three flags, which gave the figures of the table.

The worst paths of the final version run from the registered pick or the
packet's own source through the source multiplexer and the ready test, into
the held word on seed 1 (6.76 ns, eight LUT levels, 4.92 ns of routing) and
through take_word into the clock enables of the registers that a taken word
loads on seeds 2 to 4 (6.55 to 6.86 ns, seven LUT levels). Before the change
the worst paths ran through the host word buffer, the parser and the read
bookkeeping (5.63 to 6.03 ns).

3. Registers and Timebase
=========================

The following table gives the two pix units before and after.

==============================  ===========  ===========
Figure                          5666de9      a403183
==============================  ===========  ===========
reg_bus LUT4 equivalents        1,027        1,089
reg_bus TRELLIS_FF              729          742
reg_bus Fmax pix (MHz)          145.20 to    154.46 to
                                155.52       162.18
reg_bus Fmax usb (MHz)          186.43 to    192.16 to
                                193.76       196.16
timebase LUT4 equivalents       284          382
timebase TRELLIS_FF             289          370
timebase Fmax pix, seed 1       144.76       129.18
timebase Fmax pix, seed 2       146.54       138.91
timebase Fmax pix, seed 3       144.15       140.27
timebase Fmax pix, seed 4       152.02       133.98
==============================  ===========  ===========

The timebase grows by the banked IMAGE_CONTROL, the 32-bit dividend, the
9-bit divisor and 8-bit remainder of the serial remainder and the selection
outputs. Its worst path is the trigger compare (time_us + 1 against
next_time) through the carry chain into the clock enables of the registers
banked at the trigger (7.74 ns on seed 1), which now include those of the
selection. Each unit keeps about twice its 67 MHz target.

4. Whole Image
==============

``flow/synth.sh`` and ``flow/pack.sh`` were run on both commits. The
following table gives the synthesis summary and the packer's count of
TRELLIS_COMB.

==============================  ===========  ===========
Figure                          5666de9      a403183
==============================  ===========  ===========
LUT4 equivalents                60,108       64,571
TRELLIS_FF                      52,097       54,761
DP16KD                          152          164
MULT18X18D                      100          100
TRELLIS_COMB after packing      67,814       72,972
                                (81%)        (87%)
==============================  ===========  ===========

The image packs for the device. The twelve DP16KD are those of the estimate,
one count memory per camera and two per image FIFO. The logic grows by 4,463
LUT4 equivalents, three times the estimate of about 1,500, and TRELLIS_COMB
reaches 87% of the device against the 83% expected. Each camera's image path
accounts for 1,060 of them (frame_stats 369, image_writer 522, image_fifo
169, from synthesis of each unit alone), and the bridge, reg_bus and timebase
for 354 together. Synthesis gave the same 154 warnings before and after,
none in the new units. The netlist hash after the change is
7413bcc1e3e0bb3d28c55770f7ef1b0f (f7b23c77dbae80f23299045d99d0ebef without
source locations).

5. Not Run
==========

The image was not placed and routed, so the crossing bounds of the image
FIFOs and their packet counts, and the clocks of the full image at 87%
TRELLIS_COMB, are not checked by these runs. The bridge was not run out of
context with its FT601 I/O cells.
