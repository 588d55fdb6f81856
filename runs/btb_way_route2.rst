.. ============================================================================
.. btb_way_route2.rst : second routing pass and full sign-off of btb_way
.. ============================================================================

=====================================
Second routing pass
=====================================

1 Design
========

Run ``route-2`` rebuilt the way partition from synthesis through GDS and
its views with ``make btb_way-final btb_way-views btb_way-report`` at
commit ``76520b0``, on the same RTL, outline and stage scripts as run
``route-1`` (runs/btb_way_route.rst) with three changes:

* every stage runs on 8 threads instead of 4 (the router's result repeats
  only at a fixed count, so this alone changes the routing);
* the tree and route stages set the shift mode's minimum input delay of
  0 ps on ``scan_in`` before hold repair, so that the paths from the scan
  inputs to the chains' first flops are repaired (route-1 missed hold
  there by 78.5 ps in capture and shift);
* the route stage's electrical repair on the global routes aims 25% under
  the slew limit and 10% under the capacitance limit (route-1 had 102
  pins over the slew limit once extracted).

The stage run times are given in the following table.

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
synth        67          1_synth.v, on 4 threads (ORFS's own count)
floorplan    13          2_floorplan.odb
pdn          22          3_pdn.odb
place        74          4_place.odb (byte for byte the same as CI's)
scan         27          4_scan.odb, 4 chains of 719 flops
cts          369         5_cts.odb, 585 hold buffers
route        4,580       5_route.odb, 33 router markers
final        36          6_final.odb, .def, .v and .gds
views        about 150   one session a corner, SS, TT and FF
report       57          reports/6_final.rpt with extracted parasitics
===========  ==========  ==================================================

The tree stage gave the same clock figures as in route-1 (register mean
370.2 ps at SS and 181.9 ps at FF, array offsets from -9.3 to +6.6 ps),
with 585 hold buffers instead of 574; the 11 more sit on the scan inputs.

2 Routing
=========

On the global routes, setup repair took the worst slack from -53.1 to
-28.5 ps at SS (17 endpoints left), electrical repair inserted 67 buffers
in 58 nets and resized 50 cells, and hold repair inserted 14 buffers. The
detailed router made 6,538, 1,790, 1,391, 157, 31, 26 and 26 markers in
its seven passes. Taking the wires off the 17 nets at the markers and
routing them once more ended with 33 markers (312, 73, 74, 53, 37, 33,
33), against 3 in route-1. All lie within 5 um of (68, 49) um, at the
mouth of the odd bank's channel, just above the soft blockage and east of
the odd tag array's pins, where the cells crowd: 254 cells stand in the
8 x 8 um square around that point.

A repair stage (``flow/btb_way/repair.tcl``, make target
``btb_way-repair``) was tried on this database and is kept outside the
chain. It spread the 260 cells within 2 um of the markers by one site on
each side with every other cell locked (128 moved), took the wires off
the 304 nets of the moved cells and the markers, and routed them again:
2,346, 273, 172, 23, 18, 17 and 17 markers in seven passes, stopped
there. Its markers moved to the odd tag array's top corner
(66.5, 44.2 um): the detailed placer does not honour the soft blockage
over the channel mouth and put spread cells into it. The final stage
therefore reads the route stage's database.

3 Results
=========

The figures of the routed block from the report stage (extracted
parasitics, driving cells kept) are given in the following table, with
route-1 beside them.

==============================  ============  ============
Figure                          route-1       route-2
==============================  ============  ============
Standard cells                  13,864        13,883
Standard-cell area (um2)        2,183.2       2,190.7
Utilization                     45.1%         45.3%
Setup worst slack, SS (ps)      -38.7         -49.2
Setup TNS (ps)                  -174.3        -102.4
Setup worst slack, FF (ps)      +70.4         +60.4
Hold worst slack, SS (ps)       +10.5         +8.1
Hold worst slack, FF (ps)       -0.3          -2.8
Register clock mean, SS (ps)    322.6         322.5
Register clock mean, FF (ps)    160.6         160.9
==============================  ============  ============

The array clocks against their launching registers after routing are
given in the following table (ps).

========================  ===========  ===========
Array                     SS           FF
========================  ===========  ===========
u_even_tag.u_macro        +13.1        +10.9
u_even_target.u_macro     -17.8        +0.9
u_odd_tag.u_macro         -6.2         -6.4
u_odd_target.u_macro      -11.0        +4.4
========================  ===========  ===========

All four stay within the 20 ps bound, but the even tag array moved from
-1.9 ps (tree stage) to +13.1 ps, and its write-data hold at FF misses
by 2.8 ps.

The worst setup path, from the report stage at SS, is given below in
short. The input budget counts from the mean register arrival (350.3 ps
there), while ``result_region[2]`` is clocked at 300.8 ps, so about 50 ps
of the miss is the result register's early clock; the rest is two long
wires at the end of the path.

::

  lookup_start[1] (in)          400.0 ps external delay after 350.3 ps
  _11417_ BUFx12f               837.2
  ... eight gates of compare and selection ...
  _12607_/Y OA222x2    20.4 fF   1217.5   (91.6 ps)
  _12608_/Y NAND2x2    10.8 fF   1310.1   (92.6 ps)
  _12609_/Y AO221x2              1367.5
  result_region[2]/D             1407.2   required 1358.0, slack -49.2 ps

4 Sign-off
==========

The full run (``signoff run signoff/btb_way.toml -j 4 --out
build/signoff/btb_way_full``, every group in func, capture and shift,
1,645 s) ended as follows::

  SIGNOFF FAIL btb_way (not signed off): 21 passed; failed: mutants,
  routing, drc, lvs, slack, electrical; open: record; not applicable:
  frozen, antenna, rebuilt, levels, goals, faults

The failed items are given in the following table.

==================================  ==================================================
Item                                Figure
==================================  ==================================================
slack setup/func/SS                 -49.3 ps, 13 of 6,685 endpoints, -104 ps in all
slack hold/func, capture, shift/FF  -2.8 ps, 8 endpoints, merge_fields[1] to
                                    u_even_tag.u_macro/wd_in[33]
routing                             6 markers: 1 short and 4 end-of-line on M2 near
                                    (69.55, 47.6) and (65.84, 49.56) um, 1 V4 cut
                                    spacing at the clock root (69.83, 49.79) um
drc rule/V4.S.1-2-3                 1 marker at (69.83, 49.79) um
lvs shorts                          1: _05461_ to net1907 on M2 at (65.840, 49.563) um
mutants pending/all, control        the check passed (below); the pending rows from
                                    route-1 had to go
electrical pending/slew/*           the check passed; the pending row had to go
==================================  ==================================================

Passed, with their figures: lock, placement, grid (7 of 7), size (11,555
of 40,000 planned cells), structure, design, equiv, parasitics, corners,
crossings, bench (15 of 15), coverage, power (36.86 mW at TT on the
workload), macros, rtl, exceptions, constrained, clocks (port skew
52.3 ps at SS against 55.6 ps, clock slew 36.1 ps at TT), sdc, ir (0.41%
on VDD, 0.33% on VSS), gatesim (24 of 24). Electrical: no pin over the
slew or capacitance limits in any mode or corner (worst slew 288 ps at
SS against 320 ps). Hold in capture and shift mode is now only the
functional miss above; the scan-input paths pass.

The mutant check caught 27 of 30 mutants (90%, limit 85%) and 20 of 20
in control logic (limit 70%), against 20 of 30 and 13 of 20 in route-1:
the bench phases ``valid_sweep`` and ``tie_pairs`` were added between the
two runs. The survivors are:

* ``u_compare.slot_end[17]`` stuck at 1 in the tie comparison of select
  2 against rival 4 (``btb_way_compare.sv`` line 135);
* ``u_even_valid.set_index[2]`` inverted (``btb_valid_bank.sv`` line 28):
  the same register addresses the even bank's valid bits for writes and
  reads, so the inversion only renames sets. It is taken as equivalent by
  reasoning; the tool did not prove it;
* ``u_merge.branch_valid[1]`` stuck at 1 in the merge's selection
  (``btb_way_merge.sv`` line 77).

A second full run with ``--record`` (``-j 8``) gave the same figures,
wrote them to ``runs/signoff.csv`` and ended with every failed item on the
pending list but the record's own row, which was then removed::

  SIGNOFF FAIL btb_way (not signed off): 23 passed; failed: record; open:
  routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults

5 Open problems
===============

* Setup at SS misses by 49.3 ps at the result registers, about 50 ps of
  it from their early clock. A timing ECO on the routed database (useful
  skew on the result registers' leaf nets, then sizing) is not written
  yet.
* Six router markers and one LVS short at the odd bank's channel mouth.
  The cause is cell crowding next to the channel's soft blockage; the
  repair stage must keep the blockage when it spreads cells, or the
  placement must leave more room there.
* The even tag array's clock came 13 ps later once routed than at the
  tree stage, which costs 2.8 ps of hold at FF.
* Three surviving mutants (section 4) need bench cases, except the set
  index inversion if it is shown to be equivalent.
