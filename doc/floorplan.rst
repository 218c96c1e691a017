.. ============================================================================
.. floorplan.rst
.. Floorplan of pipers-vio
.. ============================================================================

======================
pipers-vio Floorplan
======================

1. Plan
=======

The four cameras lie across the top of the device under their pins, in pin
order from the left (camera 1, camera 0, camera 3, camera 2). Engines 0 and 1
sit on the left beside memory channel A, engines 2 and 3 on the right beside
memory channel B, and the track manager between the two pairs. The pyramid
builders and pyramid FIFOs are kept at the edge of the channel that they feed,
cameras 0 and 1 on the left and cameras 2 and 3 on the right. The host bridge
and track packer stay at the lower right, next to the USB pins. Each camera's
statistics count memory sits with its detector in the camera strip, and the
four image FIFOs sit in the bottom RAM row beside the track packer, where the
bridge reads them.

The plan is applied by binding every block RAM (DP16KD) and multiplier
(MULT18X18D) of the design to a chosen site before placement, and the nine
core reset stage registers to chosen tiles (section 5). No other logic cell
is constrained. The placer treats the bound cells as fixed, so the logic of each
unit is drawn towards its own RAMs and multipliers.

2. Device Columns and Rows
==========================

The LFE5U-85F has its block RAMs in four rows and its multipliers in three
rows that span the device. The logic array runs from X 2 to X 124 and from
Y 2 (top) to Y 93. The site rows used by the floorplan are given in the
following table.

==========  ==========  =====  ===========================================
Resource    Row (Y)     Sites  Columns (X)
==========  ==========  =====  ===========================================
MULT18X18D  10, 34, 58  52     pairs from X 4 to X 119, none from 64 to 68
DP16KD      22, 46,     52     every second or third column from X 4 to
            70, 82                X 120, none from 65 to 68
==========  ==========  =====  ===========================================

The RAM-heavy units and the multiplier-heavy units compete for the same rows.
The cameras need 92 block RAMs but row 22, the only RAM row above the
multiplier row at Y 34, holds 52. The engines need 72 multipliers, which rows
34 and 58 together hold with 30% spare, so the engines take those two rows
and row 10 is left to the detectors. Of the 40 camera RAMs that row 22 cannot
hold, the 16 pyramid and pyramid FIFO RAMs go to the channel edges, the 8
image FIFO RAMs go to row 82 by the USB pins and 16 detector line RAMs go to
row 46 below their camera.

3. Regions
==========

Each unit takes its sites from a column strip of the rows listed in the
following table, nearest first to the given column. Sites are handed out in
the order of the table, so a later unit takes what an earlier one left in a
shared row.

=====================  =========  =======  ===================  ===============
Unit                   Strip (X)  Nearest  RAM rows             Multiplier rows
=====================  =========  =======  ===================  ===============
camera n capture       camera     pins     22                   --
engine 0               2-26       14       46 (lane 0), 70      34, 58
                                           (lane 1)
engine 1               27-50      38       as engine 0          34, 58
engine 2               67-95      81       as engine 0          34, 58
engine 3               96-124     110      as engine 0          34, 58
event FIFO             43-74      58       82, 70               --
track manager          51-66      58       70, 46, 82           58
channel A              2-26       4        46, 70               --
channel B              96-124     120      46, 22, 70           --
track packer           96-124     112      82, 70               --
register bus           96-124     112      82, 70               --
camera n stats         camera     pins     22, then 46          --
camera n detector      camera     pins     22, then 46          10
camera 0, 1 pyramid    2-26       8        70, 82, 46           --
camera 2, 3 pyramid    96-124     118      46, 70, 82           --
camera n image FIFO    84-106     90-104   82, 70               --
=====================  =========  =======  ===================  ===============

The camera strips are X 2-32 (camera 1), 33-63 (camera 0), 64-94 (camera 3)
and 95-124 (camera 2). The event FIFO is read by the track manager, whose logic is
placed next to the bottom RAM row, so it takes row 82 before the manager's
own tables are bound. In the placements of run Y, with the FIFO in row 46,
its head copy sat 35 rows from the event decode and the 2.1 ns route between
them set clk_core on two of four seeds. A detector that does not fit its strip of row 46 may
take row 46 sites up to 12 columns beyond it. Within an engine, lane 0 and the
level setup use the multipliers of row 34, lane 1 and the update solve those
of row 58, and the sampler banks and patch stores of each lane sit in the RAM
row between or below its multipliers.

The statistics count memory (frame_stats) takes a row 22 site ahead of its
detector. Its read-modify-write loop is the longest pix path of the unit
(7.7 to 7.9 ns out of context), and its logic is drawn to the block. In row
22 that logic stays in the camera strip beside the capture block that feeds
it. In row 46 it would sit among the engines' lane 0 blocks, in the clk_core
region between the multiplier rows at Y 34 and Y 58. The detector gives up
one line RAM per camera to row 46 in return, which carries only one line of
data in and out and draws little logic with it.

The image FIFOs take row 82 between X 84 and 106, left of the register bus
and the track packer, in camera pin order (nearest X 90 for camera 1, 94 for
camera 0, 99 for camera 3 and 104 for camera 2), so the write nets of the
four cameras do not cross. This stretch of row 82 holds no other block RAM,
and the track packer's RAMs and the FT601 pins of banks 3 and 4 lie to its
right. The usb read side feeds the bridge's source multiplexer, whose pick
and ready test are its longest path (6.6 to 6.9 ns of the 10 ns usb period
out of context), and the block's clock to output into the read register
takes 4.3 ns on its own. A FIFO in its camera strip would add a route across
the device to those usb paths, while the pix write side has a 20 ns period.
In the eighth place and route (seed 4) the placer put most of the host
bridge at X 95 to 119 and Y 83 to 92, next to the FIFOs. The image writers,
which have no block RAM, went to the lower rows (Y 81 to 85 at the median)
with the capture and pyramid logic that share their pixel stream.

4. Resources and Margin
=======================

The cells of each group, the sites of its pools and the margin left, as
flow/floorplan.py printed them for the netlist of the eighth place and route
(164 block RAMs), are given in the following table. A group takes its sites
nearest first to its column, and the rows it ends up in are listed.

====================  ==========  =====  =====  ======  ===================
Group                 Type        Cells  Sites  Margin  Rows used
====================  ==========  =====  =====  ======  ===================
engine n lane 0       MULT18X18D  8      22-24  14-16   Y34
engine n lane 1       MULT18X18D  10     14-16  4-6     Y58
engine n lane 0       DP16KD      6      20-24  14-18   Y46
engine n lane 1       DP16KD      6      20-24  14-18   Y70
event multiplexer     DP16KD      2      20     18      Y82
track manager         DP16KD      13     19     6       Y46 (6), Y70 (7)
channel A             DP16KD      2      10     8       Y46
channel B             DP16KD      2      23     21      Y46
track packer          DP16KD      4      18     14      Y82
register bus          DP16KD      1      14     13      Y82
camera n capture      DP16KD      1      12-14  11-13   Y22
camera n stats        DP16KD      1      17-24  16-23   Y22
camera 1 detector     DP16KD      15     16     1       Y22 (11), Y46 (4)
camera 0 detector     DP16KD      15     19     4       Y22 (12), Y46 (3)
camera 3 detector     DP16KD      15     21     6       Y22 (11), Y46 (4)
camera 2 detector     DP16KD      15     16     1       Y22 (10), Y46 (5)
camera n detector     MULT18X18D  7      12-14  5-7     Y10
camera n pyramid      DP16KD      4      9-16   5-12    Y70, Y82
camera 1 image FIFO   DP16KD      2      13     11      Y82
camera 0 image FIFO   DP16KD      2      11     9       Y82
camera 3 image FIFO   DP16KD      2      9      7       Y82
camera 2 image FIFO   DP16KD      2      7      5       Y82
====================  ==========  =====  =====  ======  ===================

The engines are bound by the multipliers of their lane 1 in row 58, so a
new multiplier in a lane leaves four spare sites on the left. The track
manager has used no multiplier since it takes the cell of a prediction from
a table (track units record, section 9), so its multiplier group is gone from
flow/floorplan.py. The detectors of cameras 1 and 2 are bound by the RAM
sites of rows 22 and 46, with one site to spare each. The track manager's
tables sit in rows 46 and 70 on both sides of multiplier row 58, next to the
engines that it feeds. Row 22 is now full, and row 82 keeps 32 of its 52
sites free.

5. Core Reset Stages
====================

Each unit of the core domain takes its reset from a reset stage, one
register that the domain reset clears and that releases one clock later. The
release is timed twice in clk_core: from the core release chain of
clock_reset (placed near X 76, Y 88 on every seed) into the stage, and from
the stage through the unit's LSR inverter to every flip-flop of the unit.
The placer puts the inverter among the unit's flip-flops but leaves the
stage register anywhere along the domain reset. In the first run of the
tenth place and route the track packer's stage lay 181 tiles of routing from
its farthest flip-flop, and seed 1 failed clk_core at 110.95 MHz.

Each stage register is therefore bound on the way from the release chain to
its unit's inverter, where the two legs are about equally long, at the
nearest tile with a free flip-flop to the position given in the following
table.

======  =============================================  ==========
Stage   Unit                                           Tile
======  =============================================  ==========
0       engine 0                                       X 24, Y 64
1       engine 1                                       X 45, Y 53
2       engine 2                                       X 87, Y 45
3       engine 3                                       X 118, Y 66
4       track manager                                  X 44, Y 87
5       channel A                                      X 34, Y 52
6       channel B                                      X 100, Y 46
7       event FIFO read side and close merge           X 72, Y 91
8       track packer                                   X 62, Y 82
======  =============================================  ==========

The positions come from the inverter positions of that first run, which
differed by a few tiles between seeds. A floorplan change that moves a unit
must move its stage as well. The pix reset stages are left to the placer,
because clk_pix keeps about 70% of margin.

6. Flow
=======

flow/floorplan.py runs as the pre-place script of nextpnr-ecp5
(``--pre-place flow/floorplan.py``). It reads the site list of the device from
nextpnr, matches the cells of each unit by hierarchical name, binds them with
user strength and prints one line per unit with its cells, the sites of its
pools and the rows used. It stops the run with an error when a unit has no
cells, when its pools hold fewer sites than it has cells, or when any block
RAM or multiplier of the netlist belongs to no unit, so a netlist change that
adds or renames a RAM is caught before placement. It then binds each core
reset stage, prints its tile, and stops when a stage does not have exactly
one register.

7. Placer Behaviour
===================

With the static placer, cells bound before placement are fixed points of the
analytic solve and are skipped by legalisation, and both the static and the
HeAP placer keep them on their sites through placement and refinement.

Region constraints (``ctx.constrainCellToRegion``) are not used. The static
placer ignores them in its analytic solve and applies them only in strict
legalisation, which searches random sites around the solved position and
rejects every site outside the region, so a region far from where the solve
put its cells takes very long to legalise.

8. Result
=========

With the floorplan every seed of runs U and V routed (fourth place and
route record). On the netlist of run U the placer's wire length fell from
555,106 and 584,495 without the floorplan to 490,102 to 494,068 with it, and
clk_core rose from 102.9 to 118.6 MHz on seed 1 and from 119.4 to 119.9 MHz
on seed 3. With the statistics and image stream, the eighth place and route
closed on seeds 1, 2 and 4. With the core reset stages bound, the longest
reset leg of the tenth place and route fell from 116 to 181 tiles per seed
to 77 to 85, and every seed closed clk_core with the 3% margin
(runs/pnr_tenth.rst). The placement of its design seed 4 is drawn
below, one colour per top-level instance: the cameras across the top,
engines 0 and 1 on the left, engine 2 in the centre and engine 3 on the
right, the track manager at the bottom centre and the host bridge at the
lower right.

.. image:: ../runs/placement.png
