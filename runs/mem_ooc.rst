.. ============================================================================
.. mem_ooc.rst
.. Memory channel runs: timing, bandwidth and FIFO sizing
.. ============================================================================

=====================================
Memory Channel, Out of Context
=====================================

1. Design Under Test
====================

One channel is one mem_channel: mem_arbiter (commit state, pyramid staging,
eight lane ports), sdram_ctrl (command scheduler) and sdram_io (pad
registers, SDRAM clock). The top instantiates it twice, with CAMERA_BASE 0 and
2. The out-of-context run covers mem_arbiter and sdram_ctrl of one channel
(tb/unit/mem_smoke/mem_ooc_top.v), synthesized with Yosys 0.69 and placed and
routed with nextpnr-0.11.1 on the LFE5U-85F-8 in CABGA554, static placer,
default seed, 167 MHz target:

::

   yosys -p "read_verilog rtl/mem/mem_arbiter.v rtl/mem/stage_ram.v \
       rtl/mem/sdram_ctrl.v tb/unit/mem_smoke/mem_ooc_top.v; \
       synth_ecp5 -nowidelut -top mem_ooc_top -json ooc.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json ooc.json \
       --out-of-context --freq 167 --placer static

2. Results
==========

The final figures of one channel are given in the following table.

=============================  ==================  ===================
Figure                         Value               Target
=============================  ==================  ===================
Fmax after routing             141.9 MHz           167 MHz (not met)
TRELLIS_COMB                   3,341               about 1,250
TRELLIS_FF                     1,686               --
DP16KD                         2                   6 per channel
Pad registers in IOLOGIC       115 of 115          all
=============================  ==================  ===================

The channel meets the 125 MHz core clock with 13% margin but not the
one-third margin. The path left is inside sdram_ctrl: the single-cycle
priority choice among refresh, the two ACTIVE candidates and the column
command feeds the address multiplexer of the first command register (nine
LUT levels, 7.05 ns). Splitting that choice into a registered candidate per
command kind and a one-hot select is the next step.

The LUT count is well above the 2,500 that the architecture gives both
channels together. Most of it is the eight per-port read checks (a 16-bit
frame distance, two 6-to-1 count selects and two 9-bit compares each, in two
register stages) and the port request registers. One check unit shared by
the eight ports in turn would cut it to roughly a third, at the cost of up to
eight cycles of check latency.

3. Timing Closure Steps
=======================

The first placement ran at 59 MHz with 11,421 LUTs, because the read checks
selected row counts from the state vectors with computed indices and saw the
write grant of the same cycle through the slot multiplexers. Each fix below
removed the then-critical path.

=====  ==================================================================  ==========
Step   Change                                                              Fmax
=====  ==================================================================  ==========
1      first version, computed-index state access                          59.3 MHz
2      per-slot state in generate blocks, constant indices                 72.2 MHz
3      two-stage read pick, frame markers applied one cycle late           75.8 MHz
4      write candidate chosen one cycle ahead, access register             81.6 MHz
5      checks on registered state, results of a changed slot discarded     117.4 MHz
6      check split in two register stages, explicit count selects          132.3 MHz
7      write candidate voided for one cycle after a grant, row line        151.2 MHz
       precomputed at row start
8      registered counter-at-zero flags and last-word flag in sdram_ctrl   141.9 MHz
=====  ==================================================================  ==========

Step 8 did not help: the critical path moved from the bank timers to the
address multiplexer of the same decision, and the figure fell within the
seed-to-seed spread. The design is left at step 8.

Step 5 replaces the same-cycle bypass by an equivalent discard. A check is
computed from the registered buffer state, and its result is used only if the
slot it depends on did not change (row write grant, frame start or close) in
the two cycles the check takes. A read is therefore never issued on a state
older than the last write granted before it, which is the order that the
write-first bypass of the specification gives. The price is two extra cycles
before a port whose slot has just changed can be granted.

4. Pad Registers
================

sdram_io instantiates OFS1P3BX (commands, CKE, DQM and the 32 tristate
controls, preset), OFS1P3DX (address, bank and write data) and IFS1P3DX (read
data) with BB pads under SYNTHESIS, and behavioural registers otherwise.
Inferred registers with the syn_useioff attribute were tried first: Yosys
merged the 32 identical tristate registers into one, which nextpnr then
refused to pack. A pad test with the 52 pins constrained to bank 6 and 7 sites
gave the following utilisation, with every one of the 115 pad registers and
the ODDRX1F of the clock in the 52 IOLOGIC sites.

::

   Info:           TRELLIS_IO:     139/    365    38%
   Info:              IOLOGIC:      52/    224    23%
   Info:           TRELLIS_FF:      84/  83640     0%

The 84 fabric flip-flops belong to the test harness.

5. Bandwidth and Efficiency
===========================

The smoke test (tb/unit/mem_smoke/run_smoke.py) runs one channel against its
own behavioural SDRAM, which checks the initialization sequence, tRCD, tRP,
tRAS, tRC, tRRD, tWR, tRFC, tMRD, the refresh interval and bus contention. The
four lanes of the channel fetch whole tracks (per level 18 template rows of 6
words and 25 search rows of 7 words) on their pf and rf ports, while both
cameras stream a frame with one level-0 row per 2,778 cycles and the matching
level-1 and level-2 rows, words every second cycle. Rates are taken over
100,000 cycles (50,000 for reads alone).

===================================  ==========  ===========  =========  ==========
Case                                 Reads MB/s  Writes MB/s  Bus busy   Worst read
                                                                         latency
===================================  ==========  ===========  =========  ==========
Cap rate, one track per 8,300        205.4       72.8         55.6%      753 cycles
cycles per lane
Lanes saturated, with writes         347.8       72.8         84.1%      775 cycles
Lanes saturated, reads alone         406.1       0            81.2%      668 cycles
===================================  ==========  ===========  =========  ==========

At the cap rate every track's fetches finished within 5,219 cycles of its
8,300-cycle period, so the channel keeps up with the 205 MB/s tail load and
the 72.6 MB/s of pyramid writes. Bus busy counts READ and WRITE commands over
all cycles. A 7-word row costs 8 command slots at best (the ACTIVE of the next
row takes one slot inside the burst), so 87.5% is the ceiling for search rows
and 85.7% for template rows. The reads-alone figure of 81.2% is below it by
the same-bank conflicts of four lanes on random rows and by refresh. The
worst read latency comes from a request that arrives behind both cameras'
level-0 row writes, which have priority. The longest refresh gap seen was
1,719 cycles against 1,950.

6. Pyramid FIFO Sizing
======================

The arbiter drains each 512-entry pyramid FIFO into two 256-word staging slots
of its own EBR and writes a row to SDRAM only when it is complete. A FIFO
therefore fills only while both slots of its camera are busy, or while a
frame marker waits for the slots to empty.

A slot that becomes full can find ahead of it, in the order of the command
stream, the access in the controller's current slot, the access in its next
slot and the arbiter's access register. Writes have priority over reads and
the two cameras alternate, so these are at worst three 160-word row writes of
166 cycles each (ACTIVE, tRCD and 160 words). A refresh owed adds tRP + tRFC
plus the wait for the banks, 20 cycles at most, and the slot's own burst takes
another 166 cycles, so a slot is free again at most

   3 x 166 + 20 + 166 = 684 cycles (5.5 us)

after it became full. A FIFO receives at most one entry per pix cycle, 0.4
entries per core cycle, so it gains at most 0.4 x 684 = 274 entries in that
time, without counting the 160 words that the second slot absorbs. The margin
is 238 entries of 512. The longest read burst (7 words, 10 cycles with its
ACTIVE) plus a refresh is far smaller than the row writes of the other camera
that dominate here. During the 100 us SDRAM initialization rows are dropped,
not staged, so the FIFO does not back up. The highest occupancy seen in the
smoke runs was 41 entries, with words entering at 0.5 per core cycle.

7. Not Run or Not Met
=====================

- Fmax 141.9 MHz against the 167 MHz target (section 2).
- LUTs about 2.7 times the share of the architecture (section 2).
- Only the default seed was placed. The pad packing was checked on a pad test
  with assumed pin sites, not on the pin plan.
- The smoke SDRAM model is behavioural with fixed delays (phase 5.5 ns, tAC
  5.4 ns, tOH 2.5 ns, no board flight time).
- No reset of the core domain in mid-traffic was simulated.
