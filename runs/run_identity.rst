.. ============================================================================
.. run_identity.rst
.. Netlist hash and nextpnr checksums across hosts
.. ============================================================================

==================================
Run Identity Across Hosts
==================================

1. Netlist Content
==================

flow/synth.sh runs Yosys 0.69 in the repository root on the relative paths
of flow/rtl.f and writes a JSON netlist. Besides names, connections and
parameters, the netlist carries the following text.

===================  ==========================================================
Field                Content
===================  ==========================================================
creator              Yosys version and build (``Yosys 0.69+post (git sha1
                     v0.69, Release, GNU /usr/bin/c++ 14.2.0)``)
src                  file, line and column of every cell, net and module, for
                     the RTL relative to the root (``rtl/mem/mem_arbiter.v:
                     1019.5-1036.8``), for library cells under the Yosys
                     install path (``/usr/local/bin/../share/yosys/lattice/
                     cells_map_trellis.v:56.101-56.163``)
module_src,          the same for the 300 scope cells that flattening leaves
cell_src
===================  ==========================================================

Of the 141,674 src values of the release 1.1 netlist, 132,654 name a library
file under the install path. No value holds the checkout path, the user,
the host name or the temporary folder in which ABC runs. Note that some net
names hold an RTL file and line, where Yosys inlined a function call
(``accumulate$func$rtl/lk/lk_lane.v:642$7564.product``), so moving such a
call in its file renames nets.

nextpnr 0.11.1 prints a checksum after packing, after placement and after
routing (Context::checksum). It sums over every net and cell the interned
index of each name, type and port, the characters of every attribute and
parameter value, and the bels, wires and pips bound to it. Every src value
therefore enters all three checksums, while the creator string does not,
and a name enters only through the order in which it was first read.

2. The Two Runs
===============

The release run of commit df260ce synthesized netlist MD5
e08edbd233c9719562fcbc3944de410c and printed the packed checksum 0xfcd6dbca
(Release 1.1 Run, section 2). The rerun of the release set on another
machine of the same kind was of commit 3d62b19 and gave netlist MD5
d9591ad97532f3ab01bb1c73f2e08271, packed checksum 0x174c1b4e and other
placed and routed checksums, with the same clk_core figures and the same
bitstream (MD5 231f8862f25da6010240de54882178ee).

Between the two commits rtl/mem/mem_arbiter.v lost 14 lines of
simulation-only checks (commit 703efa7), so the source lines of the code
after them moved. The two netlists, pretty-printed with sorted keys, differ
in 2,680 lines, every one of them a src, module_src or cell_src value of
mem_arbiter. No name, connection, parameter or other attribute differs.

3. Synthesis Under Changed Conditions
=====================================

The whole image was synthesized with ``flow/synth.sh OUT`` on this machine
under the conditions of the following table, S1 to S4 side by side and S5
after them, each in about 6 minutes. The stripped hash is that of tools/netlist_hash.py
(section 5).

====  =======  ====================================  ================================  ================================
Run   Commit   Conditions                            Netlist MD5                       Stripped hash
====  =======  ====================================  ================================  ================================
S1    3d62b19  worktree (14-character path), the     d9591ad97532f3ab01bb1c73f2e08271  de519d66cebb13083ae0a76df0e0355a
               caller's shell (LANG=C.UTF-8)
S2    3d62b19  clone at a 93-character path,         d9591ad97532f3ab01bb1c73f2e08271  de519d66cebb13083ae0a76df0e0355a
               ``env -i`` with another HOME, USER,
               LOGNAME, TZ, LANG and LC_ALL
               C.UTF-8, another host name (UTS
               namespace), ABC in another TMPDIR
S5    3d62b19  clone at a 74-character path,         d9591ad97532f3ab01bb1c73f2e08271  de519d66cebb13083ae0a76df0e0355a
               ``env -i`` with PATH and HOME=/
               only, no LANG
S3    df260ce  clone, the caller's shell             e08edbd233c9719562fcbc3944de410c  de519d66cebb13083ae0a76df0e0355a
S4    3d62b19  Yosys binaries and share folder       ecfd6f3cd8ff22f7b3f3629ecd1fedb7  de519d66cebb13083ae0a76df0e0355a
               copied under another prefix
====  =======  ====================================  ================================  ================================

For S2 the clone's flow/synth.sh was edited to export the other TMPDIR,
because the flow fixes it at /tmp, and a trace of a small synthesis showed
abc9 creating its yosys-abc folder under TMPDIR. The two release checkouts
of df260ce (no LANG, and LANG=C.UTF-8 at another path) had already given
e08edbd... on this machine. All five runs counted 58,915 LUT4-equivalents.

So the netlist of one commit does not depend on the checkout path, the
temporary folder, HOME, USER, the host name or the locale. It depends on the
RTL's line numbers and on the path at which Yosys is installed, and through
the creator on the Yosys build.

4. Checksums
============

Each netlist was packed with ``nextpnr-ecp5 --pack-only`` in the fixed
environment and file names of flow/pnr.sh (12 seconds a run). The packed
checksums are given in the following table.

=========================================  ===========  ==========
Netlist                                    MD5          Packed
=========================================  ===========  ==========
S3, df260ce                                e08edbd2...  0xfcd6dbca
S1, 3d62b19                                d9591ad9...  0x174c1b4e
S4, 3d62b19 with another Yosys prefix      ecfd6f3c...  0x7be27af7
S1, S3 and S4, each with every src,        af97149c...  0xe06b564f
module_src and cell_src value removed
S3 with another creator string             82de88e3...  0xfcd6dbca
S3 with one LUT4 cell renamed              5e645330...  0xfcd6dbca
=========================================  ===========  ==========

The three netlists with the source locations removed are one file.

Both packed checksums of section 2 are therefore reproduced here from the
netlist of each commit, and the source locations alone account for their
difference.

Seed 4 of S1 was then placed and routed with flow/pnr.sh (release mode,
floorplan, router1, three threads) and packed with ecppack. It gave the
other machine's figures exactly.

::

   seed4: netlist d9591ad97532f3ab01bb1c73f2e08271, 0x174c1b4e, 0x2a714ae0, 0x0429fcaf
       stripped de519d66cebb13083ae0a76df0e0355a
   Info: Max frequency for clock                '$glbnet$clk_core': 133.32 MHz (PASS at 125.00 MHz)
   231f8862f25da6010240de54882178ee  seed4.bit

The release run's seed 4 of df260ce gave the placed checksum 0xd63f4a89 and
the routed checksum 0x32ea1d2a at the same 133.32 MHz, and ecppack wrote the
same bitstream from it. Placement and routing are the same for both
netlists, and only the src text carried in the design makes the placed and
routed checksums differ.

5. Stable Identity
==================

tools/netlist_hash.py prints the MD5 of the netlist with the creator and
every src, module_src and cell_src attribute removed, written with sorted
keys. flow/synth.sh writes both hashes to netlist_hash.txt, flow/pnr.sh
records the stripped hash in each seed's inputs beside the raw MD5, and
tools/pnr_report.py prints it under each seed's checksums and fails a seed
without it or when the seeds' hashes differ. Equal stripped hashes mean
equal names, connections, parameters and other attributes. The raw MD5 and
all three checksums still change with the RTL's line numbers and the Yosys
install path, and are compared only between runs of one commit with one
Yosys installation.

tests/test_netlist_hash.sh synthesizes a small hierarchy from two paths with
its lines moved, which must give one stripped hash, and edits a name, a
connection, a parameter and a kept attribute, and removes a cell, each of
which must change it (13 cases). It failed on a copy of the tool that strips
src alone (the scope cells' module_src and cell_src differ) and on a copy
that strips every attribute. tests/test_pnr_report.sh has two new cases, a
seed without the stripped hash and a seed with another one (34 cases).

6. Not Run or Not Shown
=======================

- The other machine was not accessed. Its environment is known only from
  its figures, which this machine reproduces from the netlist of 3d62b19.
- Only seed 4 of 3d62b19 was placed and routed here. Seeds 1 to 3 were not.
- Another Yosys version or build was not tried. It changes the creator and
  may change the logic, which the stripped hash then shows.
- Net names from inlined functions hold RTL line numbers and are kept in the
  stripped hash, because nextpnr reads them. An edit that moves such a call
  changes the hash.
- Whether a netlist with src removed places and routes like the original was
  not run. Only its packed checksum was taken.
