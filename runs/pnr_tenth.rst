.. ============================================================================
.. pnr_tenth.rst
.. Closure after the capture fix, core reset stages bound
.. ============================================================================

======================
Tenth Place and Route
======================

1. Runs
=======

The capture now ends a row that already holds 640 pixels when a trigger or a
loss closes its frame, instead of padding it from column 640 (commit
56e02cd). The change alters the laid-out image. Both runs placed and routed
it with ``make pnr`` in its release form (no allow-fail option, floorplan,
router1, seeds 1 to 4 side by side). The LPF is that of release 1.0 (``git
diff ed129e2 -- constraints/`` is empty), and the flow keeps no ECO or other
patch of a layout.

The netlist has 64,487 LUT4-equivalents (123 more than the ninth place and
route), 54,859 flip-flops, 164 EBR and 100 MULT18X18D, and packs into 72,825
TRELLIS_COMB (87.1%). Its raw MD5 is 6358824b..., its hash without source
locations 741d0000..., and the packed checksum is 0xdc3f41b7 on every seed.
The comment edit of reset_stage.v in commit f3d007a keeps every line number,
and a synthesis of that commit gave the same raw MD5.

2. First Run and Cause
======================

The first run, on the floorplan of the ninth place and route, closed the
design seed and two others, and seed 1 failed clk_core.

::

   ERROR: Max frequency for clock                '$glbnet$clk_core': 110.95 MHz (FAIL at 125.00 MHz)
   routing  5.22  5.62 Net core_branch_n[8] (89,9) -> (44,83)
   routing  2.93  8.73 Net u_track_packer.rst_core_n_LUT4_D_Z (44,83) -> (102,87)

Each core reset stage is one register. Its release is timed twice in
clk_core: from the core release chain (near X 76, Y 88) into the stage, and
from the stage through the one LSR inverter of its unit to every flip-flop
of the unit. The placer puts each inverter among the unit's flip-flops on
every seed, but leaves the stage register anywhere along the domain reset.
On seed 1 the track packer's stage sat at Y 9, while the packer lies at
Y 63 to 90. The design seed of the ninth place and route had its worst path
in the same place (engine 0's stage at X 63, Y 93, the engine at X 2 to 34).

The floorplan now binds the nine core stages between the release chain and
their unit's inverter, where both legs are about equally long. The longest
leg of any stage, in tiles from the release chain or from the stage through
the inverter to the farthest flip-flop, is given in the following table.

=============  ========  ========  ========  ========
Run            Seed 1    Seed 2    Seed 3    Seed 4
=============  ========  ========  ========  ========
First run      181       122       116       132
Stages bound   83        85        78        77
=============  ========  ========  ========  ========

3. Results
==========

The achieved frequencies are given in the following table, in MHz.

==============================  ========  ========  ========  ========
Figure                          Seed 1    Seed 2    Seed 3    Seed 4
==============================  ========  ========  ========  ========
clk_core, ninth                 135.56    128.32    132.54    129.17
clk_core, first run             110.95    133.07    127.75    134.10
clk_core, stages bound          141.46    138.72    135.34    129.08
clk_pix, stages bound           85.14     87.02     86.60     86.51
clk_usb, stages bound           119.90    125.19    121.94    119.36
camera clocks, lowest           155.38    167.08    169.18    162.76
hold violations                 0         0         0         0
==============================  ========  ========  ========  ========

Every seed meets every clock with hold confirmed, and clk_core keeps the 3%
margin (128.75 MHz) on all four seeds, by 0.33 MHz on the design seed 4.

::

   verdict: closed on seed4 and another seed
   seed4: netlist 6358824b156f8ff18c36981346d38f82, 0xdc3f41b7, 0x5e682054, 0x4f0b6fb8
       stripped 741d000050d0136b0b945748e98bef7a

4. Design Seed
==============

``make census CENSUS_RUN=pnr CENSUS_SEED=4`` stopped at its default
tolerance on a difference of 1.120 ns at a register of engine 1's level
setup (README, known issue on census agreement). Run with ``--tolerance
1.2`` it finds no late register input among 76,923 clk_core, 56,721 clk_pix
and 2,794 clk_usb inputs. The worst path of each clock is given in the
following table.

=========  ========  ====================================================
Clock      Path ns   Worst path
=========  ========  ====================================================
clk_core   7.747     channel A arbiter, head[0] at X 6, Y 67 through
                     six LUTs at Y 16 into fill_discard (3.51 ns on the
                     first net)
clk_usb    8.378     the bridge's pick into pick_next
clk_pix    11.559    camera 3 Harris cells into held_taken
=========  ========  ====================================================

``make crossings`` bounds 527 nets with a worst slack of 4.656 ns (held
flags of the fault flag crossing, pix to core), and 31 synchronizer inputs
fed by a lock, a pin, a reset release or usb_ready carry no bound. ``make
io-registers`` finds the 145 timed SDRAM and FT601 pins registered in their
IOLOGIC. ``make bitstream`` wrote 1,840,770 bytes (MD5 5a10fee1...). The
placement of seed 4 is drawn in runs/placement.png.

5. Clean Checkout
=================

A clean clone of commit f3d007a at another path ran ``make pnr``, ``make
crossings``, ``make io-registers`` and ``make bitstream`` under ``env -i``
with an empty HOME and no LANG. It synthesized the same netlist (MD5
6358824b...), wrote a place and route summary equal line for line to that
of the main checkout, checksums included, gave the same crossing and I/O
register results, and the same bitstream (1,840,770 bytes, MD5
5a10fee1e54987515ed4f969c03636a0).

6. Not Run or Not Checked
=========================

- The crossing bounds and I/O registers were checked on seed 4 only.
- The stage positions are fixed coordinates, taken from the inverter
  positions of the first run. A floorplan change that moves a unit must
  move its stage as well, and no check reports a stage far from its unit.
- The pix reset stages are still placed by the placer, and clk_pix keeps 70%
  margin on every seed.
