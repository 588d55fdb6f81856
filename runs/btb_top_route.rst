.. ============================================================================
.. btb_top_route.rst : top level from synthesis to GDS and sign-off
.. ============================================================================

=====================================
Top Level, Synthesis to GDS
=====================================

1 Run
=====

The top was taken from ORFS synthesis of the current RTL (commit
``a80966d``, reset synchronized on both edges) through the project's
stages to a routed, filled database and its GDS, on 4 threads. The stages
are those of ``flow/btb_top/stages.mk`` and its README. The partition's
routed views did not exist when the run started, so the partition entered
as an abstract and SS, TT and FF timing views written, one corner a
session, from its clock-tree database ``build/btb_way/5_cts.odb``
(99.576 x 99.360 um, propagated clock, no driving cell). The outline
followed from that abstract: 453.60 x 226.80 um. The stage run times are
given in the following table.

=============  ==========  ===================================================
Stage          Time (s)    Result
=============  ==========  ===================================================
synth          59          1_synth.v, 1,956 DFFHQN flops
floorplan      10          453.60 x 226.80 um, channels 11.77 um
pins           9           2_2_pins.odb
pdn            11          3_pdn.odb
place          223         4_place.odb
scan           22          4_scan.odb, four chains
cts            383         5_cts.odb
route          3,599       5_route.odb, no overflow, no violation
extract        19          5_route.spef
eco            47          5_eco.odb, two flavour swaps
final          134         6_final.odb, .def, .v, .gds
final-report   282         reports/6_final.rpt
picture        59          btb_top_final.png
=============  ==========  ===================================================

The stages from the floorplan on were run through
``flow/btb_top/run_stage.tcl`` with ``STAGE`` set, as the make rules do,
but with the views' folder pointed at the scratch views, because the make
rules read ``build/btb_way/views``, which the partition's flow had not yet
written. The partition's own stream (``build/btb_way/6_final.gds``,
written at 08:12) was merged into the final GDS.

2 Scan
======

The scan stage swapped 1,954 DFFHQN flops for SDFH flops and kept the two
reset synchronizer stages (``u_reset.u_sync.stage1`` and ``stage2``) as
plain flops. The four top chains are given in the following table. Each
starts at a BUFx2 behind its ``scan_in`` port and ends on one of the four
flops nearest the chain outputs, which now drive the ``scan_out`` buffers
in place of the RTL tie.

=====  =====  ========================================  ===================================
Chain  Flops  First flop                                Last flop
=====  =====  ========================================  ===================================
16     489    ``u_clock.g_enable[0].enable_register``   ``u_arbiter.staged_target[170]``
17     489    ``u_fetch.lookup_way_enable[0]``          ``u_arbiter.staged_target[169]``
18     489    ``u_arbiter.staged_target[95]``           ``u_arbiter.staged_target[168]``
19     487    ``u_arbiter.slot_line[30]``               ``u_arbiter.staged_target[189]``
=====  =====  ========================================  ===================================

Synthesis had left one tie cell for each level. The low tie drove 39 pins,
among them every partition's ``update_snoop_byte``, and its net had a
1.9 ns slew that repair leaves alone on a constant net. The stage gives
each tie load its own tie cell now (34 low ties, 3 high).

3 Clock tree
============

3.1 Trunk and latency targets
-----------------------------

A BUFx12 under the clock pin drives two BUFx12 branch buffers midway
between the clock pins of each pair of partitions, 1.6 um above the
partition row, and each branch drives its two partition pins over equal
wire. The top's registers are balanced at SS and FF against the partition
pin's arrival plus the latency of the partition's timing view, midway
between its earliest and latest register (167.8 to 210.1 ps at SS, 84.9 to
108.7 ps at FF). The figures after balancing, measured on the legalized
placement with placement parasitics, are given in the following table.

==========================================  ============  ============
Mean clock arrival (ps)                     SS            FF
==========================================  ============  ============
Partition clock pins                        214.7         141.3
Partition registers (pins plus view)        403.6         238.1
Gated top registers, before balancing       394.5         217.2
Ungated top registers, before balancing     381.6         206.9
Gated top registers, after balancing        410.7         226.8
Ungated top registers, after balancing      397.8         216.6
Gated top registers, end of stage           411.7         227.3
Ungated top registers, end of stage         397.8         216.6
==========================================  ============  ============

The register chain has one BUFx6f stage from the trunk root, and the
ungated root is a BUFx12 with no chain in front of it. The region arrays
hang on their own BUFx12 and BUFx8, from level-4 buffers of the gated
tree, 0.7 ps after and 5.9 ps before the mean of their 127 launching
registers at SS.

The ungated registers are held 12 ps ahead of the gated ones, averaged
over both corners. They hold the input and output registers, and arriving
a little ahead of the mean spares a hold buffer on each input path at FF.

3.2 Fixes
---------

The first balancing was measured before the tree builder's buffers were
legalized. Legalizing them at the end of the stage then moved the gated
registers 34 ps earlier at SS, and hold at FF failed on the input
registers. Every measurement is now taken after ``detailed_placement``.
The region arrays' clock buffers were at first chosen for a buffer delay
of 20 ps, but an array clock pin loads its buffer with 25 fF, and the
arrays ended 51 and 65 ps late. The stage now measures that delay on a
first tap and ranks the taps again. The effect of both fixes on the tree
stage is given in the following table.

=============================================  ===============  ===============
Figure, end of the tree stage                  Before           After
=============================================  ===============  ===============
Gated registers, balancing to end of stage     -33.7 ps         +1.0 ps
Region array clocks against launchers, SS      +51.1, +65.1 ps  +0.7, -5.9 ps
Hold WNS at FF                                 -3.8 ps          +10.0 ps
Hold buffers inserted                          918              580
=============================================  ===============  ===============

The columns come from three trial runs, not one: the region array figures
before the fix from the first, the rest from the run before this one,
which used the partition's earlier views (95.256 um outline). The drop in
hold buffers is mostly the ungated lead of 12 ps.

4 Hold and the redirect loop
============================

Setup is repaired with the functional test straps. Hold is repaired in two
passes, with the straps and then without them for the shift paths, and the
1,243 nets of the redirect loop (in the fanout of the partitions' result
pins and the fanin of their lookup pins) are untouchable during both. The
hold buffers therefore land on the registered inputs of the next-fetch mux.
The stage counts the hold buffers found on the loop's nets afterwards.

=================================================  ===========
Figure                                             Value
=================================================  ===========
Loop nets held during hold repair                  1,291
Hold buffers inserted, tree stage                  580
Hold buffers inserted, repair on global routes     8
Hold buffers on the loop's nets afterwards         0
=================================================  ===========

The count of hold buffers on the loop was seen to fail once: with a BUFx2
named ``hold_fault`` put on one of the loop's nets in a scratch session of
the ECO database, it reported 1.

5 Routing
=========

The first detailed route stopped in its first pass with DRT-0255 (maze
route cannot find a path) on five pins of the east region array
(``rd_out[8]``, ``rd_out[19]``, ``wd_in[6]``, ``wd_in[17]``,
``wd_in[31]``). Moving the M5 straps off the array's pin stubs did not
change it. The cause was the array's origin, which the floorplan had
snapped to rows (y = 173.88 um). The arrays' pins lie at 12 nm plus whole
M4 pitches from their origin, so they sat midway between two M4 tracks.
The arrays' origin is now snapped to the track pitch from the die's
origin, and the route ran through.

Global routing on M2 to M7 ended with no overflow, at 3.2% usage overall
(M4 the fullest at 5.8%). The slack on the global routes and the repairs
made there are given in the following table.

=======================================  ===========  ===========
Figure, global routes                    Setup, SS    Hold, FF
=======================================  ===========  ===========
Before repair (ps)                       -21.7        +6.2
After repair (ps)                        +9.2         +8.0
=======================================  ===========  ===========

Repair resized 114 cells (110 of them to a faster flavour) and added 8 hold
buffers, none on the loop. The detailed route converged in seven passes,
with 5,424, 827, 624, 28, 1, 1 and 0 violations, and took 60 minutes on 4
threads. The first two passes took about 20 minutes each, because they
visit every worker over a die of 100,000 um2 whose rows, rails and via
arrays cover it all. The routed signal wire is 210,193 um with 140,546
vias.

The routed database's first extraction gave -8.5 ps of setup at SS on two
loop paths into ``u_way0`` and -0.6 ps of hold at FF on an input path. The
ECO stage then swapped two cells between flavours of one layout, which
needs no routing, as given in the following table.

=============================  ==================  ==================  =========================
Cell                           From                To                  Path
=============================  ==================  ==================  =========================
``place2717``                  BUFx3 LVT           BUFx3 SLVT          ``u_way3/result_position[3]``
                                                                       to ``u_way0/lookup_odd_index[3]``
``input3141``                  BUFx2 LVT           BUFx2 RVT           ``refill_line[25]`` to
                                                                       ``u_arbiter.slot_line[25]``
=============================  ==================  ==================  =========================

The effect on the extracted slack is given in the following table.

=====================  ============  ============
Figure (ps)            Before ECO    After ECO
=====================  ============  ============
Setup WNS at SS        -8.5          +3.5
Hold WNS at FF         -0.6          +2.2
=====================  ============  ============

The trunk's two branch nets were first named like their buffers
(``clock_trunk_west``). The SPEF reader then took their inner nodes for
pins of the buffers (STA-1652), and those nets lost part of their
parasitics, which moved the loop's launch clock by 20 ps. The nets were
renamed in the routed database for this run, and the tree stage now names
them ``clock_trunk_net_west`` and ``clock_trunk_net_east``.

6 Results
=========

The figures of the final database are given in the following table, from
``reports/6_final.rpt`` (extracted with the kit's rules, func mode, SS and
FF loaded). The left column times the partitions by the views that the
tree was balanced to, the right one by the partition's routed views, which
appeared at 08:17, after this run had been routed. The two abstracts are
identical, so the layout stands for both.

===============================================  ===============  ===============
Figure                                           Balanced views   Routed views
===============================================  ===============  ===============
Setup WNS at SS (ps)                             +3.5             -20.2
Setup TNS at SS (ps)                             0.0              -478.4
Hold WNS at FF (ps)                              +2.2             -50.6
Hold TNS (ps)                                    0.0              -1,275.0
Top registers at SS, mean (spread) (ps)          398.0 (73.3)     398.0 (73.3)
Top registers at FF, mean (spread) (ps)          223.8 (43.1)     223.8 (43.1)
Partition clock pins at SS (ps)                  237.7 to 242.4   248.6 to 253.0
Partition registers at SS, pin plus view (ps)    405.5 to 452.5   511.9 to 585.1
Partition registers at FF, pin plus view (ps)    245.3 to 273.1   302.7 to 350.0
Skew across the levels at SS (ps)                100.6            233.3
Skew across the levels at FF (ps)                69.8             146.7
===============================================  ===============  ===============

The rest of the figures do not depend on the views.

=============================================  ============================
Figure                                         Value
=============================================  ============================
Standard cells (no fill or taps)               12,195
Standard-cell area                             1,721.6 um2
Utilization of the core less macros            2.9 %
Scan flops                                     1,954
Clock buffers (tree, trunk, chains, arrays)    259
Hold buffers                                   588
SLVT cells                                     1,182 (9.7 %)
Fill cells                                     about 1.85 million
Global route overflow                          0
Detailed route violations                      0
Region array 0 clock against launchers, SS/FF  +7.7 / +1.0 ps
Region array 1 clock against launchers, SS/FF  +0.5 / -9.9 ps
=============================================  ============================

The partition's routed view gives a clock tree path of 263.2 to 332.1 ps at
SS and 135.7 to 178.6 ps at FF, against 167.8 to 210.1 ps and 84.9 to
108.7 ps in the view from its clock-tree database. The top's registers
were balanced to the second, so with the routed views they arrive about
130 ps before the partitions' registers at SS and 75 ps before at FF. The
setup misses are paths from partition results into top registers
(``u_fetch.chain_region[5]``, -20.2 ps), and the hold misses are paths from
top registers into partition inputs.

7 Sign-off
==========

The full run (``signoff run signoff/btb_top.toml -j 4 --out
build/signoff/btb_top_full``) was started at 08:19 on the final database,
with the partition's routed views. It was stopped after the LVS check,
before its timing, DRC, grid, IR and power checks, which have not been
judged for the top. The checks that had ended are given in the following
table.

==========  =======  =====================================================
Check       Status   Note
==========  =======  =====================================================
lock        pass     2 of 2 items
size        pass     cells inside btb_way are not counted
design      pass     14 of 14 items
structure   pass     75 unread inputs, all listed
equiv       pass     compared with scan_enable and test_mode at 0
coverage    pass     3 of 3 items
bench       pass     15 of 15 items
rtl         pass     6 of 6 items
gatesim     pass     24 of 24 items
placement   pass     4 of 4 items
mutants     pass     3 survivors, all in clock-gate test enables or the
                     root gate's reset term
lvs         pass     7 of 7 items; metal and vias traced to every cell
                     pin, the partitions traced to their pins only
antenna     N/A      the kit has no antenna rules
==========  =======  =====================================================

Against the routed views the run must fail ``slack`` (setup at SS and hold
at FF, section 6) and ``levels``, since the partition's own full run had
not passed. Those rows are written for the pending list.

8 Open points
=============

The following points are open.

* The top's tree was balanced to the partition's clock-tree views, and the
  routed views have about 109 ps more latency at SS and 60 ps more at FF.
  Against them the run misses setup by 20.2 ps and hold by 50.6 ps, and
  the skew across the levels is 233 ps at SS, over the 100 ps allowed. The
  tree stage must run again with the routed views (``make btb_top-final``
  now restarts at the floorplan, since the views' stamp changed), which
  should add about four stages to the register chain. The same tree,
  timed with the views it was balanced to, has 100.6 ps of skew across the
  levels at SS, just over the limit, set by the earliest top registers
  (351.9 ps).
* Detailed routing takes an hour on 4 threads, most of it in the first two
  passes over a core whose rows, rails and M1 to M2 via arrays cover all of
  it. The same rows take 1.85 million fill cells. Rows only where the logic
  stands would cut both, and must be decided before the floorplan freezes.
* The stages were run by ``run_stage.tcl`` with the views' folder set by
  hand, not through the make targets, which read the partition's own views
  folder. The make targets were only checked by a dry run.
* The trunk's branch nets were renamed in the routed database by a scratch
  step. The tree stage names them apart from their buffers now, but a full
  run has not confirmed it.
* The scan chains have not been flushed in simulation, and shift-mode hold
  rests on the flow's repair with the test straps lifted and on sign-off's
  shift mode.
* The M5 offset change is kept, although it did not cure DRT-0255.
