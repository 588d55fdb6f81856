.. ============================================================================
.. btb_top_route2.rst : top level on the partition's routed views
.. ============================================================================

=====================================
Top Level on the Routed Partition
=====================================

1 Run
=====

Run ``route-2`` took the top from ORFS synthesis through GDS with ``make
btb_top-final btb_top-final-report btb_top-picture`` at commit
``76520b0``, on 8 threads, after the partition's own run ``route-2``
(runs/btb_way_route2.rst) had written its views from its routed
database. So, unlike run ``route-1`` (runs/btb_top_route.rst), every stage
read the views that the make rules name, and the tree was balanced to the
partition's routed clock latency. The stage scripts are those of route-1;
the trunk's nets are named apart from its buffers from the tree stage on
(``clock_trunk_net_east`` and ``clock_trunk_net_west``), and the SPEF
reader gave no STA-1652 warning. The stage run times are given in the
following table.

=============  ==========  ===================================================
Stage          Time (s)    Result
=============  ==========  ===================================================
synth          54          1_synth.v, on 4 threads (ORFS's own count)
floorplan      14          453.60 x 226.80 um
pins           14          2_2_pins.odb
pdn            16          3_pdn.odb
place          218         4_place.odb
scan           26          4_scan.odb, four chains (489, 489, 489, 487)
cts            353         5_cts.odb, 627 hold buffers, none on the loop
route          2,123       5_route.odb, no overflow, no violation
extract        18          5_route.spef
eco            37          5_eco.odb, no swap found
final          123         6_final.odb, .def, .v, .gds
final-report   162         reports/6_final.rpt
picture        25          runs/btb_top_final.png
=============  ==========  ===================================================

2 Clock tree
============

The mean clock arrivals that the tree stage measured at SS and FF, with
the partition's registers taken as the pin's arrival plus the latency of
its routed timing view, are given in the following table (ps).

==========================================  ============  ============
Group                                       SS            FF
==========================================  ============  ============
Partition registers (pin plus view)         531.5         313.6
Gated top registers, before balancing       400.5         219.9
Ungated top registers, before balancing     409.9         224.6
Gated top registers, after balancing        545.9         294.3
Ungated top registers, after balancing      544.9         292.3
Gated top registers, end of stage           546.7         294.6
==========================================  ============  ============

The partition's routed view carries about 130 ps more latency at SS than
the clock-tree view that route-1 was balanced to, so the register chain
grew to five BUFx6f stages. The region arrays hang on a BUFx8 and a
BUFx12 from level-4 buffers of the gated tree, +1.3 and +3.5 ps from the
mean of their 127 launching registers at SS.

3 Routing
=========

Global routing on M2 to M7 ended with no overflow at 3.1% usage (M4 the
fullest at 5.8%). Setup on the global routes was -34.9 ps before repair
and -34.5 ps after it (TNS from -207.7 to -55.1 ps), hold +8.1 ps; repair
resized 4 cells and added 2 hold buffers, none on the loop. The detailed
route converged in seven passes (5,053, 856, 606, 29, 1, 1 and 0
violations) in 35 minutes on 8 threads, against 60 minutes on 4 in
route-1. The routed signal wire is 209,600 um with 143,965 vias. The ECO
stage found no flavour swap that helped: hold at FF was -11.5 ps before
and after it.

4 Results
=========

The figures of the final database are given in the following table, from
``reports/6_final.rpt`` (extracted with the kit's rules, func mode, SS and
FF loaded, each with its own SPEF reading), with route-1's against the
routed views beside them.

===============================================  ===============  ===============
Figure                                           route-1          route-2
===============================================  ===============  ===============
Setup WNS at SS (ps)                             -20.2            +5.9
Setup TNS at SS (ps)                             -478.4           0.0
Hold WNS at FF (ps)                              -50.6            -11.5
Hold TNS at FF (ps)                              -1,275.0         -167.9
Hold WNS at SS (ps)                              not recorded     +15.7
Top registers at SS, mean (spread) (ps)          398.0 (73.3)     507.0 (74.7)
Top registers at FF, mean (spread) (ps)          223.8 (43.1)     275.9 (59.9)
Partition registers at SS (pin plus view) (ps)   511.9 to 585.1   464.7 to 553.6
Skew across the levels at SS (ps)                233.3            97.5
Skew across the levels at FF (ps)                146.7            67.8
Standard cells (no fill or taps)                 12,195           12,210
Standard-cell area (um2)                         1,721.6          1,719.8
Scan flops                                       1,954            1,954
Clock buffers                                    259              273
Hold buffers                                     588              629
SLVT cells                                       1,182            1,073
===============================================  ===============  ===============

Setup and the skew across the levels now pass in the flow's own report.
The hold misses at FF are between the top's own registers: the worst runs
from ``u_arbiter.update_branch_end[3]`` (clock 251.9 ps) through two hold
buffers to ``u_arbiter.region_upper[83]/SI`` (clock 342.2 ps, less 14.4 ps
of reconvergence pessimism), -11.5 ps; the next nine end at other
``u_arbiter.region_upper`` flops, -9.8 to -6.2 ps. Those flops sit on a
late leaf of the gated tree, about 90 ps after the launching register at
FF.

5 Sign-off
==========

The full run (``signoff run signoff/btb_top.toml -j 10 --out
build/signoff/btb_top_full``, every group in func, capture and shift)
started at 12:38 UTC on the final database and the partition's route-2
views and stream, and ended after 5,000 s::

  SIGNOFF FAIL btb_top (not signed off): 25 passed; failed: ir, slack,
  electrical, record; open: levels; not applicable: frozen, antenna,
  rebuilt, faults

The DRC deck ran on 212 of the die's 1,058 windows of 10 um (a fifth),
from 13:17 to 13:50 UTC; its 53,429 markers all lie in 16 rules
that stock blocks break too. The failed and open items are given in the
following table.

==================================  ==================================================
Item                                Figure
==================================  ==================================================
slack hold/func/FF                  -11.5 ps, 40 of 5,032 endpoints, -168 ps in all,
                                    into ``u_arbiter.region_upper`` (section 4)
slack hold/capture, shift           -56.0 ps at SS, -38.2 ps at TT, -29.5 ps at FF,
                                    ``rst_n`` to ``u_reset.u_sync.stage1``: the test
                                    modes' SDC times ``rst_n`` with a minimum delay of
                                    0, where func mode has no hold check on it
slack pending/setup/func/SS         setup passes (+5.9 ps); the pending row from
                                    route-1 had to go
electrical slew                     170 pins over 320 ps at SS (103 at TT, 146 at FF),
                                    worst ``place2341/Y`` at 416 ps; most are SE pins
                                    of ``u_queue.entry`` flops on the scan-enable tree
ir drop/VDD, drop/VSS               5.37% and 5.54% against 1%, at ``u_way0``'s
                                    supply pins (59.6, 113.4 um)
levels                              the partition's run route-2 ends SIGNOFF FAIL
record                              runs/signoff.csv has no row for the top
==================================  ==================================================

The passed checks, with their figures: lock, design (14 items), bench
(15), coverage, mutants (27 of 30 over all modules, 20 of 20 in control;
the three survivors are in clock gating, as in route-1), gatesim (24),
size (9,725 cells, buffers and ties aside, at most 42,000), equiv, rtl,
structure, crossings (5), placement (taps within 12.4 um), macros (11),
grid (7), routing (no open, short or violation over 12,779 signal nets),
power (163.8 mW at TT on the workload, each partition counted with its
own run's 36.86 mW), drc, lvs (the partitions traced to their pins),
corners, parasitics, clocks (port skew 14.7 ps at SS, clock slew 25.6 ps
at TT), sdc, constrained, exceptions and goals (throughput loss -2
cycles, 5,120 predictions). Setup passes in every mode and corner, with
+5.9 ps at SS in func mode.

The worst setup path at SS in func mode is the redirect loop, from
``u_way3/result_position[1]`` through the select and next-fetch logic to
``u_way0/lookup_odd_index[3]``, +5.9 ps, timed through the partition's
Liberty view; flat, the same loop pair reaches the array pins with
+39.4 ps (runs/own_checks.rst). The worst hold path at SS runs from
``refill_branch_target[51]`` to ``u_arbiter.staged_target[51]``, +16.8 ps.

The IR drop is set by the way the partitions are fed: each draws about
53 mA at 0.7 V through the top's M6 straps (0.288 um at a 10.8 um pitch),
which the M7 straps (0.544 um at 21.6 um) feed from the 21 pin shapes;
the partition's own drop of 0.41% comes on top. The top grid needs
wider or denser straps over the partitions.

6 Open points
=============

The following points are open.

* Hold at FF misses by 11.5 ps at the ``u_arbiter.region_upper`` flops,
  which sit on a late leaf of the gated tree; the top's own register
  spread is 74.7 ps at SS and 59.9 ps at FF.
* The partition's GDS, merged here, carries the partition's router
  markers and its LVS short (runs/btb_way_route2.rst).
* Hold in capture and shift mode misses by 56 ps at SS on ``rst_n`` into
  the synchronizer's first stage, which the test modes' SDC times with a
  minimum delay of 0; the functional SDC has no hold check there.
* 170 slew misses at SS on the scan-enable tree to the output queue.
* Static IR drop 5.4% against 1%, from the feed of the partitions.
* The core keeps rows, rails and fill over the whole die (1.8 million
  fill cells), which sets the detailed route's first passes and the
  sign-off decks' time.
