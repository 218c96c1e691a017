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

8. Timing and Area Closure
==========================

The channel was reworked to meet 167 MHz out of context and to cut its LUT
count, with the same flow as in section 1 and three placement seeds side by
side. The figures before and after are given in the following table. The
"before" column is the design of sections 2 and 3.

=============================  ===========================  ===========================
Figure                         Before                       After
=============================  ===========================  ===========================
TRELLIS_COMB                   3,341                        1,752, with 36 of LUT RAM
TRELLIS_FF                     1,686                        1,335
TRELLIS_RAMW                   0                            6
DP16KD                         2                            2
Fmax, seed 1                   145.3 MHz                    173.5 MHz
Fmax, seed 2                   148.9 MHz                    173.4 MHz
Fmax, seed 3                   149.3 MHz                    173.0 MHz
Fmax, default seed             141.9 MHz                    172.2 MHz
=============================  ===========================  ===========================

Every seed now meets 167 MHz, with 3.6% margin on the worst one. The LUT count
is 48% lower but still 40% above the share of about 1,250 per channel.

::

   Info: Max frequency for clock 'clk': 173.49 MHz (PASS at 167.00 MHz)
   Info: Max frequency for clock 'clk': 173.40 MHz (PASS at 167.00 MHz)
   Info: Max frequency for clock 'clk': 172.95 MHz (PASS at 167.00 MHz)
   Info:         TRELLIS_COMB:    1752/  83640     2%

8.1 Shared read check
---------------------

The eight per-port checks are replaced by one check unit that the ports use
in turn, one port a cycle. A free-running turn counter selects the port.
The unit has four stages: the port fields, a sample of the registered buffer
state, the comparisons, and the outcome written to the port. A port keeps a
read or error outcome until the slot it reads changes (row write grant, frame
start or close). A change between the sample and the write voids the outcome,
and so does any change while it is held. The port is then checked again at
its next turn. The grant uses the held outcome only, and a read is never
granted in a cycle with a write grant. A read therefore sees the state as it
is at its grant, which is the order that the write-first bypass of the
specification gives. This rule replaces the two-cycle discard of step 5 in
section 3.

A request is now checked 4 to 11 cycles after it is taken (2 cycles before),
and a voided outcome waits up to 11 cycles for its new check. The slot change
is applied to each port outcome as the last LUT, formed from the chosen write
and the access-free term, so the write grant stays off the deep logic.

8.2 Buffer state
----------------

The row counts moved into two 16 x 9 LUT memories, one per frame
generation, addressed by slot and level. A frame start turns its slot to the
other memory, and the counts of the frame before stay in place as the old
counts. A flag per slot and level marks a level with no row committed yet, so
a start clears three flags instead of 27 count bits. The old-frame match of a
start (held frame equal to the new frame minus two) uses a precomputed
frame-minus-two register, and its result only sets a flag, so it no longer
feeds the count registers.

8.3 Controller decision
-----------------------

The priority of refresh, ACTIVE of the current access, ACTIVE of the next
access and column command is written without the terms that exclude each
other. A column needs the current row open, which rules out its ACTIVE and a
refresh, and a refresh needs a refresh owed and no open row, which rules out
both ACTIVE candidates. Only the two ACTIVE candidates, and the next ACTIVE
against the column, are left to resolve. The at-zero flags of the bank, tRRD
and turnaround timers are formed from the decision directly instead of from
the next counter values. A column step and the load of the next access share
one enable, with the loaded values chosen by registers alone. The init_done
register replaces the phase compare. Replayed against the previous controller
in the directed run and in 30,000 cycles of the saturated run, the command,
address, bank, DQM and write data pins and all lane port signals were
identical in every cycle.

8.4 Other paths
---------------

Yosys had placed collision logic around the staging EBR because a read and a
write of one address in one cycle would have been undefined. A slot is never
filled while it drains, so this cannot occur, and the memory is marked
no_rw_check. The path from the EBR output to the write-data register became
one LUT. The length, last word, count and line of a staged row are derived
from its level and row number instead of being kept per slot. The SDRAM row of
a read is formed after the pick multiplexer instead of being kept per port.
The pick is also kept one-hot.

8.5 Closure steps
-----------------

Each step below was placed with seeds 1, 2 and 3.

=====  ====================================================  ======  =========================
Step   Change                                                LUTs    Fmax, seeds 1 / 2 / 3
=====  ====================================================  ======  =========================
9      shared check unit, held outcomes                      2,221   151.1 / 155.6 / 152.0
10     controller decision, last-word flag of staged rows    2,210   156.2 / 158.4 / 159.2
11     no_rw_check on staging EBR, one-hot pick, run flag    2,152   158.4 / 157.1 / 166.7
12     slot change applied to held outcomes, frame minus 2   2,187   170.9 / 162.4 / 173.2
13     old counts kept whole, old_valid flag                 2,066   168.8 / 175.7 / 174.3
14     row counts in LUT memories per generation             1,888   176.3 / 179.5 / 179.0
15     staged row geometry and read line derived             1,767   177.7 / 175.6 / 160.8
16     slot change term formed last at each port             1,752   173.5 / 173.4 / 173.0
=====  ====================================================  ======  =========================

A launch order that skips ports which already hold an outcome was tried after
step 16. It gained about 1% of read bandwidth in the saturated cases and
nothing at the cap rate, for 98 more LUTs, and was not kept.

The critical paths left are the grants (access free through the write or
read grant into the port registers, six LUT levels) and the pick (candidates
to the one-hot pick through a carry chain), with about 4.3 ns of the 5.8 ns in
routing.

8.6 Bandwidth and latency
-------------------------

The smoke cases of section 5 give the following figures before and after.

===================================  ==========  ==========  ==========  ==========
Case                                 Reads MB/s  Bus busy    Worst read  Worst track
                                                             latency     (cycles)
===================================  ==========  ==========  ==========  ==========
Cap rate, before                     205.4       55.6%       753         5,219
Cap rate, after                      205.3       55.6%       746         5,414
Lanes saturated with writes, before  347.8       84.1%       775         5,537
Lanes saturated with writes, after   341.0       82.8%       715         5,453
Reads alone, before                  406.1       81.2%       668         4,972
Reads alone, after                   405.8       81.2%       218         4,405
===================================  ==========  ==========  ==========  ==========

Pyramid writes stay at 72.8 MB/s and the FIFO peaks at 41 entries in the
cases with writes. At the cap rate every track finished within 5,414 of its 8,300 cycles,
so the added check latency is within the margin. Saturated reads lost 2% of
their rate, which is of no consequence for the 125 MB/s patch load. The worst
request latency still comes from requests behind the row writes of both
cameras.

8.7 Smoke cases
---------------

All nine cases ran as expected. Two were added. Case overwrite reads
templates of frame 0 at the write front of frame 2, which overwrites them in
the same buffer, while the camera 1 ports keep the access register busy. Every
read must return frame 0 data or template-lost. The negative case bad_void
forces the slot change term of the ports to zero and must fail. Without it, a
read that has passed its check and waits behind the overwriting row write is
granted and returns a frame 2 word. The existing directed race did not catch
either a missing void or a missing sample-to-write void, because its reads
rarely wait across a row write. Case overwrite catches both, and the design
before this rework passes it.

8.8 Protocol model
------------------

The pipeline model (protocol model document) still describes the check and
issue as one step per cycle with the same-cycle bypass. The runs pipeline and
pipeline_no_bypass were made again and gave the expected results (20,427
states, pass, and the counterexample in 2,655 states). The held outcome of the
RTL is used only when its slot has not changed since the sample and never in
a cycle with a write grant. It therefore equals the check that the model
makes in the grant cycle. This refinement is argued, not model-checked.

8.9 Not run or not met
----------------------

- LUTs: 1,752 against a share of about 1,250. The largest parts left are the
  two eight-way port multiplexers (check launch and read access), about 280
  LUTs together, and the controller, about 390 LUTs. Taking one request per
  cycle into a LUT memory would remove both multiplexers, but rq_ready could
  then be held for up to seven cycles.
- Only the wrapper without sdram_io was placed, as before. The whole
  mem_channel was synthesized, not placed.
- The smoke cases ran under Icarus only. No Verilator run and no hold
  analysis were made.
- On the SDRAM pins, only the command timing of reads depends on this rework,
  through the changed grant order. No check compares the command stream with
  that of the earlier arbiter.

9. Logic Depth in the Image
===========================

Release 1.0 closed clk_core at 126.57 MHz on the design seed. On seeds 2 and
4 its critical path ran from channel B's frame marker registers through the
marker and close-grant decode of both cameras into the 36 clock enables of
the FIFO head (7 LUT levels, 7.90 ns on seed 4, 6.25 ns of it routing), and
on seed 3 it ran through channel B's slot decision in sdram_ctrl into the
bank timers (10 levels). abc9 maps each module against that module's own
longest path. In the flat image that path lies elsewhere (12 levels in the
track manager's event decode, 11 in the Harris detector), so the channel's
logic had slack in ABC's view and was mapped for area, deeper than out of
context. Out of context, with the image's synthesis options
(flow/ooc.sh, wrapper tb/unit/mem_smoke/mem_ooc_top.v), the channel routed
at 163.4 and 173.2 MHz on seeds 1 and 2. Both critical paths ran from the
controller's next-slot registers through access_free and the write grant
into the port outcomes (6 levels, 4.65 ns routing on seed 1).

9.1 Changes
-----------

The changes are given in the following table. Each form taken one cycle
early is compared with the form it replaces by a simulation check in the
RTL, which the smoke cases and the top-level scenarios run.

===============================  ================================================
Change                           Effect
===============================  ================================================
frame markers decided one cycle  the head enables see head_hold, marker_pop and
before they leave the head       the row decode only, and the close grant of the
                                 two cameras feeds the marker stage only
port outcomes                    the port answered by s3 is decoded from s2
                                 (s3_match), the fresh flag is a register, a
                                 port's read grant needs only its own ready bit
                                 (grant_pick is one-hot), access_free enters
                                 each outcome in its last LUT
last word of a staged row        fill_last, formed one word ahead
last word of a drained row       flagged by sdram_ctrl (wd_last) instead of a
                                 level select and index compare in the arbiter
frame compares of the check      equalities against targets formed in s1
round-robin pick                 both halves of the choice formed at once
acc_ready                        a register of sdram_ctrl
synthesis                        mem_arbiter and sdram_ctrl keep their hierarchy
                                 through synth_ecp5, so that abc9 maps each
                                 against its own longest path, and are flattened
                                 into the top after it (flow/synth.sh)
===============================  ================================================

A frame start or close waits one cycle longer at the FIFO head. It still
waits until every staged row has been granted and still holds the head
until it is applied, as the specification requires (section 5.2). The
pipeline model's free choice of head events covers the extra cycle (protocol
model document, section 2.1), and the model was not changed. Every other
change keeps the channel's behaviour cycle for cycle. Replayed against the
design before them in the directed case, in 20,000 cycles of the saturated
case and in the overwrite case, the SDRAM command, address, bank, DQM and
write data pins, every lane port signal and the frame progress outputs were
identical in every cycle. Replayed against release 1.0, the saturated and
overwrite cases gave the same pins and lane ports in every cycle, and the
frame starts and closes one cycle later. In the directed case the later
start reorders the grants of reads that waited for it, and its checks pass
with the same counts.

The read latency of a patch row is therefore unchanged, and so are the 33 to
36 cycles from request to last word that the specification's cycle budget
(section 6.7) gives for a late search row. The smoke cases print the same
figures as before, to the last digit.

With the kept modules, Yosys 0.69 crashed with a segmentation fault in
opt_clean on one of its worker threads in three runs of three, each time at
a different pass. With YOSYS_MAX_THREADS=1 the same synthesis ran through
twice, so flow/synth.sh sets it.

9.2 Results
-----------

The figures before and after are given in the following table, each from
``flow/ooc.sh mem_ooc_top 167 SEEDS OUT tb/unit/mem_smoke/mem_ooc_top.v``
with the design of the commit named.

===================================  ======  ======  =================  ==========================
Design                               LUT4    FF      Fmax, seed 1 / 2   Critical path
===================================  ======  ======  =================  ==========================
release 1.0 (ed129e2)                1,777   1,646   163.37 / 173.19    access_free, write grant
                                                                        to port outcome
frame markers (157a55f)              1,762   1,654   176.52 / 166.17    access_free, read grant
                                                                        to port state
port outcomes and the rest of the    1,830   1,676   180.28 / 181.65    staging EBR to write data
RTL (5fb08b7)                                                           register
modules mapped on their own          1,852   1,685   180.12 / 174.67    staging EBR to write data
(f4cfa59)                                                               register; acc_ready to
                                                                        the fresh flag
===================================  ======  ======  =================  ==========================

::

   release 1.0   Warning: Max frequency for clock 'clk': 163.37 MHz (FAIL at 167.00 MHz)
   f4cfa59       Info: Max frequency for clock 'clk': 180.12 MHz (PASS at 167.00 MHz)
   f4cfa59       Info: Max frequency for clock 'clk': 174.67 MHz (PASS at 167.00 MHz)
   f4cfa59       Info:   clk-to-q  4.26  4.26 Source arbiter.stage[1].buffer_ram.memory.0.0.DOB5

The LUT4 column counts LUT4-equivalents after synthesis. The channel now
meets 167 MHz on both seeds, and out of context the mapping of the modules
on their own changes nothing beyond the seed-to-seed spread, as expected for
a top that holds the channel alone. On seed 1 the path left starts
at the staging EBR's unregistered output (4.26 ns clock to output) and
passes one LUT, the camera select, to the write data register in sdram_ctrl.
Registering the EBR output would add one cycle to every row write's data
path and to the command pipeline, and was not tried. On seed 2 it runs from
acc_ready through access_free and the write grant into the fresh flag of
the shared check (6 levels, 4.25 ns routing).

9.3 Image
---------

The image of commit f4cfa59 was synthesized with flow/synth.sh (56,772
LUT4-equivalents, 50,212 flip-flops, 152 EBR and 102 MULT18X18D, against
56,508, 50,094, 152 and 102 in the release run) and placed and routed as in
the release run: the committed LPF, the floorplan, router1 in a run of its
own, release mode, seeds 1 to 4. Each seed ran with one nextpnr thread,
where the flow's default is three, so the placements may differ from those
that the release flow gives for the same seeds. The achieved frequencies are
given in the following table, with those of the release run in brackets.

==========  ===================  ===================  ===================  ===================
Clock       Seed 1               Seed 2               Seed 3               Seed 4
==========  ===================  ===================  ===================  ===================
clk_core    120.82 (122.77)      127.76 (130.48)      125.50 (125.49)      128.83 (126.57)
clk_pix     85.45 (76.55)        87.61 (82.03)        86.30 (74.12)        88.90 (82.37)
clk_usb     159.87 (158.18)      152.21 (155.42)      151.35 (139.20)      151.61 (150.72)
==========  ===================  ===================  ===================  ===================

nextpnr reported no hold violation, and the verdict of tools/pnr_report.py
(with the hold check of the same nextpnr) reads as follows.

::

   seed1: exit 1, hold 0, FAILS
       ERROR: Max frequency for clock                '$glbnet$clk_core': 120.82 MHz (FAIL at 125.00 MHz)
   seed2: exit 0, hold 0, meets every clock, hold too
   seed3: exit 0, hold 0, meets every clock, hold too
   seed4: exit 0, hold 0, meets every clock, hold too
   verdict: closed on seed4 and another seed

The critical clk_core path of seeds 4, 2 and 1 is now in the track manager:
the event decode from ev_data_q through the frame carry chain on seed 4,
the state decode on seed 2 and the configuration pick go_cfg on seed 1 (9
levels, two late inputs). On seed 3 it is in channel A's controller, from
same_bank through the next access's ACTIVE and the column enable into the
access fields (5 levels, 7.97 ns, 6.67 ns of it routing). The worst register
input of each channel and of the pyramid FIFO read sides, as the census
gives them (tolerance 1.5 ns, the known issue on census agreement), is given
in the following table with the census levels of the channels. The release
run has a census of seeds 1 and 4 only.

========================  ===========  ===========  ==========  ==========  ==========  ==========
Path, ns (levels)         Release 1    Release 4    Seed 1      Seed 2      Seed 3      Seed 4
========================  ===========  ===========  ==========  ==========  ==========  ==========
channel A                 8.085 (9)    7.648 (6)    7.273 (5)   7.019 (6)   7.968 (5)   6.927 (6)
channel B                 8.039 (7)    7.901 (7)    6.347 (6)   6.658 (5)   6.480 (5)   6.847 (5)
pyramid FIFO read side    7.227        5.983        5.627       6.027       5.724       5.829
========================  ===========  ===========  ==========  ==========  ==========  ==========

Channel B and the FIFO read sides are inside the 7.75 ns of 129 MHz on every
seed, and channel A on seeds 1, 2 and 4. The 3% margin on the design seed
and three seeds of four is not reached: seed 4 misses it by 0.01 ns and
seeds 1 and 2 by more, all three in the track manager, and seed 3 misses it
in channel A's controller. For that path, a next-ACTIVE decision taken from
a register formed one cycle ahead was tried on top of f4cfa59. It gave
172.7 and 179.6 MHz out of context, no gain over f4cfa59, so it was not kept
and not placed in the image.

9.4 Not run or not met
----------------------

- The 3% margin (129 MHz) on the design seed and three seeds of four is not
  met (section 9.3).
- Out of context only seeds 1 and 2 were placed, on the pad-free wrapper.
  nextpnr refuses the IOLOGIC of sdram_io without constrained pins, so
  mem_channel itself was not placed out of context.
- The image was placed with one thread per seed, not with make pnr. The
  crossing check, the I/O register check and the bitstream were not run on
  it, and no top-level scenario other than ci_short and reset_each, no
  coverage run, no netlist smoke test and no four-state run were made on
  the changed RTL.
- The cycle-for-cycle replays cover three smoke cases. The cycle probe of
  the top-level testbench (tb/top/cycles.sh) was not run again.
- The crash of Yosys with worker threads was not traced further. Synthesis
  with one thread ran through twice on this netlist.

10. Four Seeds of the Release 1.1 Channel
=========================================

The channel of commit 3d62b19, whose memory RTL is that of release 1.1 with a
simulation-only change in mem_arbiter, was placed and routed out of context
on seeds 1 to 4 side by side, one nextpnr thread each, with

::

   flow/ooc.sh mem_ooc_top 167 "1 2 3 4" OUT tb/unit/mem_smoke/mem_ooc_top.v

The synthesized wrapper holds 1,852 LUT4-equivalents, 1,685 flip-flops and 2
DP16KD (netlist MD5 3e47d269195bb514c8697b60df67b313), the figures of f4cfa59
in section 9.2. The bar is a third of margin over clk_core, 167 MHz at 125
MHz. The achieved frequencies after routing are given in the following table.

====  ==========  ======  ============================================
Seed  Fmax, MHz   Bar     Critical path
====  ==========  ======  ============================================
1     180.12      met     staging EBR output (4.26 ns) through one LUT
                          to the write data register in sdram_ctrl
2     174.67      met     acc_ready through access_free, the write
                          grant and slot_event into s3_fresh (6 levels,
                          4.25 ns routing)
3     180.12      met     as seed 1, from the other stage's EBR
4     179.34      met     as seed 2 (6 levels, 4.10 ns routing)
====  ==========  ======  ============================================

::

   seed1: Info: Max frequency for clock 'clk': 180.12 MHz (PASS at 167.00 MHz)
   seed2: Info: Max frequency for clock 'clk': 174.67 MHz (PASS at 167.00 MHz)
   seed3: Info: Max frequency for clock 'clk': 180.12 MHz (PASS at 167.00 MHz)
   seed4: Info: Max frequency for clock 'clk': 179.34 MHz (PASS at 167.00 MHz)

Every seed meets 167 MHz, the worst (seed 2) by 4.6%. Seeds 1 and 2 repeat
the figures of section 9.2 to the last digit. The two paths left are those
named there. The EBR path takes 5.55 ns on both seeds where it is critical,
4.26 ns of it the block's clock to output, while the other depends on
placement.

The run covers the pad-free wrapper only, as in section 9.4. The image was
not placed again for this record.
