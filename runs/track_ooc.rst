.. ============================================================================
.. track_ooc.rst
.. Out-of-context runs of the track units
.. ============================================================================

=====================================
Track Units, Out-of-Context Runs
=====================================

1. Flow
=======

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with nextpnr-ecp5 (``--85k --package CABGA554 --speed 8
--out-of-context --freq 167 --placer static``). The target is 167 MHz, a third
above the 125 MHz core clock. track_packer was run with the project's
async_fifo, so its usb side is timed as well.

2. Results
==========

The table below gives the final figures of each unit.

=============  =======  ======  ======  ======  ===========  ==================
Unit           LUT4     CCU2C   FF      DP16KD  DPR16X4      Fmax core (MHz)
=============  =======  ======  ======  ======  ===========  ==================
track_manager  5,911    548     4,564   12      96           68.1 (fails)
track_packer   601      37      433     1       0            169.1 (usb 187.3)
=============  =======  ======  ======  ======  ===========  ==================

track_manager also uses two MULT18X18D for the division of predicted positions
by the 40-pixel cell size. Its twelve DP16KD are nine for the track tables
(1,536 entries of 102 bits, 512x36 mode, three wide and three deep) and three
for the held-back records (512 entries of 96 bits).

3. Changes Between Runs
=======================

The first track_manager kept the occupancy of every table cell in flip-flops.
Every bit then had its own set and clear decode and every reader its own wide
multiplexer, so synthesis gave 12,844 LUT4. The occupancy now lives in two
copies of a 128 x 16 distributed RAM (one read port for the main sequence, one
for the mask offers), with one live bit per grid row so that a restart clears
it without a sweep.

The pending counters of every grid row were first addressed through an
index computed from the camera, the frame parity and the row, so one path ran
from the camera register through the adders, a 96-way read, the increment and
a 96-way write decode (59.0 MHz). They are now addressed by the concatenated
index, which is registered one state ahead together with the count.

The first track_packer reached 130 MHz, because the room test subtracted the
write level from the depth and compared in one cycle. The room for a header
and for a record is now registered, the header's drop counts are copied into
its last word when the packet is accepted, and the words of both packet types
load under one enable, which gave 169 MHz.

The before-and-after figures are listed below.

=============  ===========================  ===========================
Unit           Before                       After
=============  ===========================  ===========================
track_manager  12,844 LUT4, 5,829 FF        5,911 LUT4, 4,564 FF
track_manager  59.0 MHz core (HeAP placer)   68.1 MHz core (HeAP placer)
track_packer   130.0 MHz core               169.1 MHz core
=============  ===========================  ===========================

4. Open Points
==============

track_manager misses 167 MHz by a wide margin. The static placer did not
converge on it (the RAM overlap stayed at 25% for more than 8,000 iterations
and the run was stopped), so its figures come from the HeAP placer. The worst
path now starts at the registered dispatch readiness, selects the camera's
frame and pointer, reads the occupancy RAM, finds the next occupied cell and
loads the dispatch, slot and table-address registers in the same state, with
11.2 ns of its 14.7 ns in routing. Registering the camera's state and the
occupancy row one state before the decision, and splitting the insertion
check the same way, are the next steps. The sequence has cycles to spare
(a track costs about 8,300 core cycles in the engine), so extra states cost
nothing in throughput.

track_manager stays about twice the 3,000-LUT estimate of the architecture,
and its twelve DP16KD are twice the estimate of six. The tables alone need
157 kbit, which is nine blocks even when packed perfectly, so the estimate of
six cannot hold with double buffering. The remaining LUTs sit mainly in the
in-flight slot tags (32 compares of 24 bits), the per-row pending counters
(96 counters of 5 bits in flip-flops), the four dispatch offer registers and
the wide emit and insertion registers.

Some report lines of the last runs follow.

::

   Info: Max frequency for clock 'clk_core': 68.13 MHz (FAIL at 167.00 MHz)
   Info: 3.45 ns logic, 11.22 ns routing

   Info: Max frequency for clock  'clk_usb': 187.34 MHz (PASS at 167.00 MHz)
   Info: Max frequency for clock 'clk_core': 169.12 MHz (PASS at 167.00 MHz)
   Info:               DP16KD:       1/    208     0%
   Info:           TRELLIS_FF:     433/  83640     0%
   Info:         TRELLIS_COMB:     705/  83640     0%
