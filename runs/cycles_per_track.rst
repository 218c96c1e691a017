.. ============================================================================
.. cycles_per_track.rst
.. Cycles per track at the cap, full system
.. ============================================================================

==========================================
Cycles per Track in the Full System
==========================================

1. Run
======

The scenario worst_case_tail was run with ``tb/top/cycles.sh`` in Verilator
5.046 on the RTL of commit 57b841b, from random initial values with seed 1.
The script runs the scenario with the cycle probe of the top-level testbench
(tb/top/cycle_probe.sv, enabled by +cycle_probe) and prints the breakdown
with tools/cycle_breakdown.py. The probe puts every core cycle of each lane
into one class by the lane's state, and every cycle of each patch row
request, from its issue at the lane to its last word at the lane, into one
class by where the request is held. It adds no logic to the design. Each of
four runs simulated 36.94 ms in 360 to 366 s, passed bit exact against the
model and gave the same last records as the runs of the scenario before the
probe (1.334 to 1.339 ms after the last row). The first two, whose probe
counted a read granted to the lane's other port as other lanes, gave the
same output except that up to 0.2 cycles a row moved between those two
classes.

2. Cause
========

A track at the cap takes 10,381 cycles in the tail, against 8,277 for its
computation. The iterations and template passes are on budget (2,442 cycles
for ten iterations, 289 or 290 for a template pass). The difference is the
late search fetch of levels 1 and 0, which the template pass of the level
does not hide. The lines below are from the tool's output.

::

   cycle_breakdown: frame 1, 120 tracks start after the last row (1504 tracks and 194448 row requests in the log)
   cycle_breakdown: 768 tracks of frame 1, 768 cap-reached at 10 iterations on every level
     L1 search                      1280.6    775   1838
     L0 search                       885.5    707   1416
     active (start to result)      10380.1   9703  11223    8277
       ended before F+1 writes      9968.1   9863  10136
       started while F+1 writes    10577.4   9704  11224
     L1: 1565.6 cycles (min 1060, max 2123) for 25 rows, 62.6 per row, against a template pass of 290.0
     L0: 1170.5 cycles (min 992, max 1701) for 25 rows, 46.8 per row, against a template pass of 290.0

The refine port requests one row at a time and asks for the next only when
the last word of the row before has reached the lane. A row request therefore
pays its whole path on every row. The classes of a row request in the tail
window are given in the following table, in mean cycles per row. Level 1
runs while every lane of the channel also prefetches the next track, so it
waits about 20 cycles a row behind other ports, where level 0 waits 2.

====================  ======  ======  ======  ====
Class                 L1      L0      L2      T0
                      search  search  search  tmpl
====================  ======  ======  ======  ====
Port stage            2.0     2.0     2.0     2.0
Shared read check     7.7     8.8     7.8     8.2
Read grant            3.2     4.9     3.3     4.8
Pyramid writes        6.1     5.5     6.5     5.5
Refresh               0.5     0.3     0.4     0.8
Own lane's prefetch   5.3     0.0     4.8     0.0
Other lanes           15.0    2.4     15.5    3.6
Bank conflicts        1.7     1.4     1.7     0.9
SDRAM access          18.2    18.5    18.2    17.3
Response stages       2.0     2.0     2.0     2.0
Issue to last word    61.7    45.9    62.1    45.0
====================  ======  ======  ======  ====

No row waited for an uncommitted row or had its check voided. While the next
frame writes its pyramid (from 0.45 ms after the last row), the pyramid
write class of a search row rises from 0 to 7.5 (level 0) and 9.1 (level 1)
cycles, and a track takes 10,577 cycles instead of 9,968.

3. Budget
=========

The specification's cycle budget now gives the in-system cycles per track
and the tail derived from them, 0.09 ms plus 15 tracks per lane. The
figures are compared in the following table.

================================  ==============  ==============
Item                              Before          This run
================================  ==============  ==============
Cycles per track at the cap       about 9,900     10,381 mean,
                                  from result     11,224 slowest
                                  spacing
Late search fetch not hidden      not measured    1,281 (L1),
                                                  886 (L0)
Tail, formula                     not stated      1.34 ms (mean),
                                                  1.44 ms (slowest)
Last record after the last row    1.339 ms        1.339 ms
================================  ==============  ==============

4. Not Checked
==============

Only seed 1 and only worst_case_tail were run with the probe. The two RTL
changes named in the README (priority of the refine ports in the read grant,
two row requests in flight per refine port) and their gains are estimates
from the classes above, not runs. The tail formula assumes that grid row 9
ends before the rows of grid row 10 are committed, which holds here by
0.014 to 0.021 ms and was not checked at a larger cycle count. The probe's
classes follow the arbiter and controller signals as named in the RTL of
57b841b; a change there needs the probe to follow. In Icarus the probe was
compiled into the four_state scenario, which passed, but not enabled.
