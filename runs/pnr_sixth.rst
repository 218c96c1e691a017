.. ============================================================================
.. pnr_sixth.rst
.. Reproducible routing and the release 1.1 closure runs
.. ============================================================================

=========================
Sixth Place and Route
=========================

1. A Closure That Did Not Reproduce
===================================

Release 1.0 closed clk_core on seeds 4, 2 and 3 (runs/pnr_fifth.rst). The
release set was then run again from a clean checkout of 801dd83, whose RTL is
that of ed129e2. The synthesized netlist had the same MD5 (9472bb69...) and
nextpnr printed the same checksums after packing (0x25489902) and after
placement on every seed, but the routed figures differed and the design seed
failed. A four-seed run of 801dd83 with ``make pnr`` in the main checkout of
this machine gave the rerun's figures exactly.

The following table gives clk_core in MHz for the three runs of one
netlist.

==========================  ========  ========  ========  ========  ===========
Run                         Seed 1    Seed 2    Seed 3    Seed 4    Verdict
==========================  ========  ========  ========  ========  ===========
release run, ed129e2        122.77    130.48    125.49    126.57    closed
clean rerun, 801dd83        121.20    131.65    127.81    124.58    NOT closed
make pnr, 801dd83, here     121.20    131.65    127.81    124.58    NOT closed
==========================  ========  ========  ========  ========  ===========

Placement was the same in all three, so the difference lay in the separate
routing run. The seed-4 placement of the release run was routed again with
the same constraints and other file names, and the router's progress lines
were compared after each thousand arcs. The results were as follows.

- Three threads and one thread gave the same route (routed checksum
  0xa282df18, 124.72 MHz), so router1 does not depend on the thread count.
- A folder name of another length changed the route within the first 1,000
  arcs. With the same names in folders of other lengths the routes stayed
  equal.
- With fixed names, a clean environment (``env -i``) and an added variable
  of 300 characters gave the same route, and the caller's full environment
  gave another. Adding LANG=C.UTF-8 alone to the clean environment
  reproduced the second route, while PATH, HOME and the Python variables did
  not change it.

So nextpnr 0.11.1 routes one placement differently when only the lengths of
its file arguments or the locale change. flow/pnr.sh now copies the LPF,
floorplan and placement dump scripts into the seed folder, links the
netlist there, and runs nextpnr in that folder on fixed names with ``env -i
PATH=... HOME=/``. It also writes the MD5 of the netlist, the LPF, the
floorplan and the nextpnr binary to ``inputs``, and tools/pnr_report.py
prints the netlist hash and the packed, placed and routed checksums of every
seed and fails a seed without them or with a netlist of its own
(tests/test_pnr_report.sh, 31 cases).

Seed 4 of the release 1.0 netlist was then placed and routed with the new
script from two clones at different paths, one run with LANG=C.UTF-8 and the
other without LANG and with an added long variable. Both gave the placed
checksum 0x27259e8d, the routed checksum 0xdd690c8a and 124.47 MHz. One
placement has now been routed to 126.57, 124.72, 124.58 and 124.47 MHz, a
spread of 1.7%, so the design needs at least that margin before a change
elsewhere in the image can be trusted not to lose the closure.

2. Census of Release 1.0
========================

The census of the head run (tools/timing_census.py, tolerance 1.1 ns
because its agreement with nextpnr at the engines' update-solve registers
is off by up to 1.04 ns, README known issue on census agreement) lists the
late register inputs below.

====  =====  ============================================  ======  ======  ======
Seed  Count  Endpoint < start                              Slack   Levels  Route
====  =====  ============================================  ======  ======  ======
1     24     channel B arbiter head enables                -0.251  7       80%
             < apply_start (fan-out 36)
1     1      track manager d_found < ev_data_q             -0.075  12      66%
4     2      channel A arbiter head enables                -0.027  8       77%
             < slot_marker
====  =====  ============================================  ======  ======  ======

The other paths above 7.3 ns (137 MHz) were channel A's controller turn
decision (7.72 ns), the result slices between the engines and the track
manager (7.40 to 7.62 ns, whose ready comes from the manager's result
choice) and the read side of camera 2's pyramid FIFO (7.70 ns). A margin of
3% (129 MHz, 7.75 ns) needs every one of them pipelined.

3. Run A: Release 1.0 With the Rejection
========================================

``make pnr`` with the new flow/pnr.sh was run on commit e6927d9, which is
release 1.0 with the rejection in the engines and before the timing work on
the memory channels, the engines and the track manager. Synthesis gave
58,153 LUT4-equivalents and 51,091 flip-flops. clk_core reached 110.71,
122.49, 118.88 and 120.22 MHz on seeds 1 to 4, so no seed met 125 MHz.

The census of each seed (tolerance 1.1 ns, as in section 2) named the
following paths; the census files were kept in the build folder only.

- Channel A's arbiter head enables from apply_start, the worst late path
  (slack -1.03 ns), and channel B's on other seeds.
- Channel B's controller decision of the next write (nxt_write).
- The track manager's configuration start (go_cfg) and its state decode.
- On seed 2, the reset (LSR) of channel B's SDRAM read-capture registers
  in the I/O tiles from the replicated core reset, with a route of 4.26 ns.

These paths were then worked on as follows: the arbiter's frame markers are
decided a cycle before they leave the FIFO head and the controllers' port
outcomes and pick put their late terms last (runs/mem_ooc.rst, section 9),
the track manager's event decode and start are pipelined (track units
record, section 9), the engine's level constants, solve update and sampler
difference are retimed (Lucas-Kanade Engine, Out-of-Context Runs,
section 9), and the read-capture registers of the SDRAM pads lost their
reset, which protected nothing because the controller takes the captured
data only in its read slots.

4. Run B: the Release 1.1 Candidate From Two Checkouts
======================================================

The release run of commit df260ce (runs/release_1_1.rst) placed and routed
the four seeds with ``make pnr``, and a second clean checkout of the same
commit at another path ran ``make pnr`` and ``make bitstream`` with
LANG=C.UTF-8, where the release run had no LANG. Both synthesized the
netlist of MD5 e08edbd233c9719562fcbc3944de410c (58,915 LUT4-equivalents,
51,632 flip-flops) and printed the same summary, line for line. The
following table gives clk_core in MHz beside runs A and the release 1.0
runs.

==========================  ========  ========  ========  ========  ===========
Run                         Seed 1    Seed 2    Seed 3    Seed 4    Verdict
==========================  ========  ========  ========  ========  ===========
release run, ed129e2        122.77    130.48    125.49    126.57    closed
clean rerun, 801dd83        121.20    131.65    127.81    124.58    NOT closed
run A, e6927d9              110.71    122.49    118.88    120.22    NOT closed
run B, df260ce, checkout 1  135.67    133.42    137.68    133.32    closed
run B, df260ce, checkout 2  135.67    133.42    137.68    133.32    closed
==========================  ========  ========  ========  ========  ===========

The packed checksum was 0xfcd6dbca on every seed, the placed checksums
0x648ac422, 0x3be737e5, 0x35891ed9 and 0xd63f4a89 and the routed checksums
0xdc97e34a, 0x77454a5f, 0x5ae384db and 0x32ea1d2a on seeds 1 to 4, in both
checkouts. ecppack wrote the same bitstream from seed 4 in both (1,724,606
bytes, MD5 231f8862f25da6010240de54882178ee). Every seed met every clock
with no hold violation reported, so the 3% margin on clk_core (128.75 MHz)
holds on all four seeds and the design seed stays seed 4.

The census of seed 4 (tolerance 1.1 ns; largest difference from nextpnr
1.043 ns at an update-solve product register) finds no late register input
on any clock. The worst clk_core path is 7.501 ns, into the track
manager's row write flag. The critical paths that nextpnr reported on the
other seeds start at an engine's level-0 prefetch beat (seed 1) and at the
output of an engine's gradient multiplier (seeds 2 and 3), where the route
from the DSP block to the accumulator's carry chain takes 2.5 to 2.6 ns.

The run tried one change that did not build. The read-capture registers of
the SDRAM data pads were given no reset, to take the reset route of run A's
seed 2 off clk_core, but the input and output registers of a bidirectional
pad share the IOLOGIC's LSR, and nextpnr refused to pack them ("conflicting
LSR signals"). The change was reverted before the run above.
