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
and track packer stay at the lower right, next to the USB pins.

The plan is applied by binding every block RAM (DP16KD) and multiplier
(MULT18X18D) of the design to a chosen site before placement. No logic cell is
constrained. The placer treats the bound cells as fixed, so the logic of each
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
The cameras need 80 block RAMs but row 22, the only RAM row above the
multiplier row at Y 34, holds 52. The engines need 72 multipliers, which rows
34 and 58 together hold with 30% spare, so the engines take those two rows
and row 10 is left to the detectors. Of the 28 camera RAMs that row 22 cannot
hold, the 16 pyramid and pyramid FIFO RAMs go to the channel edges and 12
detector line RAMs go to row 46 below their camera.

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
track manager          51-66      58       70, 46, 82           58
event FIFO             43-74      58       46                   --
channel A              2-26       4        46, 70               --
channel B              96-124     120      46, 22, 70           --
track packer           96-124     112      82, 70               --
register bus           96-124     112      82, 70               --
camera n detector      camera     pins     22, then 46          10
camera 0, 1 pyramid    2-26       8        70, 82, 46           --
camera 2, 3 pyramid    96-124     118      46, 70, 82           --
=====================  =========  =======  ===================  ===============

The camera strips are X 2-32 (camera 1), 33-63 (camera 0), 64-94 (camera 3)
and 95-124 (camera 2). A detector that does not fit its strip of row 46 may
take row 46 sites up to 12 columns beyond it. Within an engine, lane 0 and the
level setup use the multipliers of row 34, lane 1 and the update solve those
of row 58, and the sampler banks and patch stores of each lane sit in the RAM
row between or below its multipliers.

4. Resources and Margin
=======================

The sites that each unit needs and the sites of its own strip and rows are
given in the following table for the netlist of the current head. Margin is
the number of free sites left in the unit's own strip and rows.

=================  ====  =========  ======  ====  ==========  ======
Unit               RAMs  RAM sites  Margin  MULT  MULT sites  Margin
=================  ====  =========  ======  ====  ==========  ======
engine 0           12    22         10      18    22          4
engine 1           12    20         8       18    22          4
engine 2           12    24         12      18    24          6
engine 3           12    24         12      18    24          6
track manager      13    21         8       2     6           4
camera 1 detector  16    17         1       7     14          7
camera 0 detector  16    19         3       7     14          7
camera 3 detector  16    21         5       7     12          5
camera 2 detector  16    17         1       7     12          5
=================  ====  =========  ======  ====  ==========  ======

The detector figures include the capture RAM of the same camera. The engines
are bound by their multipliers, so a tenth more engine logic costs no site,
but a new multiplier in an engine leaves four spare sites on the left. The
detectors of cameras 1 and 2 are bound by the RAM sites of rows 22 and 46.

5. Flow
=======

flow/floorplan.py runs as the pre-place script of nextpnr-ecp5
(``--pre-place flow/floorplan.py``). It reads the site list of the device from
nextpnr, matches the cells of each unit by hierarchical name, binds them with
user strength and prints one line per unit with its cells, the sites of its
pools and the rows used. It stops the run with an error when a unit has no
cells, when its pools hold fewer sites than it has cells, or when any block
RAM or multiplier of the netlist belongs to no unit, so a netlist change that
adds or renames a RAM is caught before placement.

6. Placer Behaviour
===================

With the static placer, cells bound before placement are fixed points of the
analytic solve and are skipped by legalisation, and both the static and the
HeAP placer keep them on their sites through placement and refinement.

Region constraints (``ctx.constrainCellToRegion``) are not used. The static
placer ignores them in its analytic solve and applies them only in strict
legalisation, which searches random sites around the solved position and
rejects every site outside the region, so a region far from where the solve
put its cells takes very long to legalise.
