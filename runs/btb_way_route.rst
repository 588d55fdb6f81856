.. ============================================================================
.. btb_way_route.rst : clock tree, routing and sign-off of btb_way
.. ============================================================================

=====================================
Routing pass
=====================================

1 Design
========

The way partition was built again from synthesis on the final outline
(95.256 x 95.04 um core, 9,053 um2) through scan, the clock tree, routing,
fill and the GDS, all by the make targets ``btb_way-route``,
``btb_way-final``, ``btb_way-views`` and ``btb_way-report`` on 4 threads.
This pass replaced the first pass's clock tree, moved the hold of the
lookup inputs into a minimum input delay, relieved the array channels and
routed the block. The routed block misses setup by 38.7 ps at SS, as
described in sections 5 and 6. The stage run
times are given in the following table.

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
synth        61          1_synth.v (11,555 cells)
floorplan    17          2_floorplan.odb
pdn          26          3_pdn.odb
place        126         4_place.odb, 37.8% utilization
scan         25          4_scan.odb, 4 chains of 719 flops
cts          669         5_cts.odb
route        5,216       5_route.odb, 3 router markers
final        26          6_final.odb, .def, .v and .gds
views        about 40    one session a corner, SS, TT and FF
report       56          reports/6_final.rpt with extracted parasitics
===========  ==========  ==================================================

2 Clock tree
============

Only the net behind the partition gate gets a tree
(``clock_tree_synthesis -clk_nets``). The tree builder puts the 512
valid-bit group gates on a tree of their own (153 buffers, four levels)
and the 828 other registers on a second one (114 buffers, four levels).
The group gates are reached early enough to make up for the gate delay, so
the 2,048 group flops and the other registers arrive within 8 ps of each
other on average (368.0 and 375.7 ps at SS after the tree stage). The 512 group nets run
from their gate to four flops without a buffer. At TT, with the extracted
parasitics, their worst clock-pin slew is 35.8 ps, against the 60 ps
limit.

The arrays are taken off the clock before the tree is built. Each then
gets a buffer of its own, fed from the register-tree net that brings its
clock nearest to the registers launching into it at SS and FF. The three
best-ranked taps are tried with every buffer size. The buffer stands
beside its tap and drives the long wire itself, and no tap feeds two
arrays. In a trial where all four buffers stood at their arrays and hung
on one level-2 net, the registers under that net came 53 ps after the
mean.

The register clock arrivals (clock pin to register) are given in the
following table.

==============================  ====================  ====================
Figure (ps)                     After the tree stage  Routed, extracted
==============================  ====================  ====================
Mean arrival, SS                370.2                 322.6
Earliest to latest, SS          358.3 to 397.2        311.5 to 362.8
Mean arrival, FF                181.9                 160.6
Earliest to latest, FF          174.9 to 203.5        154.0 to 187.7
==============================  ====================  ====================

Each array clock against the mean arrival of the registers that launch
into it is given in the following table, from the routed block.

========================  ===========  ===========  ================
Array                     SS (ps)      FF (ps)      Launching flops
========================  ===========  ===========  ================
u_even_tag.u_macro        -0.6         -3.0         64
u_even_target.u_macro     -17.7        +0.8         128
u_odd_tag.u_macro         -0.7         +0.8         64
u_odd_target.u_macro      -9.6         +6.4         128
========================  ===========  ===========  ================

The change against the first pass is given in the following table, from
the tree stage with placement parasitics. The first pass had the smaller
outline.

==================================  ==============  ==============
Figure                              First pass      This pass
==================================  ==============  ==============
Buffers on the group nets           1,536           0
Tree buffers and dummy loads        not recorded    267 and 92
Hold buffers                        31              574
Standard cells                      15,302          13,749
Standard-cell area (um2)            2,529.8         2,166.3
Utilization                         61.2%           44.8%
Array clock offsets, SS (ps)        -24.9 to -7.6   -9.3 to +4.6
Setup WNS, SS (ps)                  -4.9            +5.9
Hold WNS, FF (ps)                   -50.5           +7.7
==================================  ==============  ==============

The hold buffers sit on the update inputs, whose data reaches the array
write pins (55 ps of hold with derate) with 0 minimum input delay, and on
the scan chains.

3 Lookup hold
=============

``lookup_enable``, ``lookup_even_index`` and ``lookup_odd_index`` run
straight to the array address and enable pins and carry the redirect loop.
Hold repair leaves their nets alone (``set_dont_touch`` around
``repair_timing -hold`` in the tree and route stages, since setup repair
stops with ODB-0372 on a dont_touch net). Their hold rests on a minimum
input delay of 70 ps that the top keeps to, set in every mode and in the
first value of ``input_ns`` of their entries in the sign-off
configuration. Those entries stand ahead of the catch-all, which would
otherwise tighten the minimum back to 0.

With 0 ps the lookup hold missed by 61 ps at SS and 56 ps at FF on the
first trial tree. On the routed block the worst lookup hold at FF is
+5.3 ps at 70 ps (``u_odd_target.u_macro/addr_in[0]``), so 60 ps would
miss by 4.7 ps, and 70 ps is the smallest step that closes it.

4 Routing
=========

Soft placement blockages cover the top 8 um of each channel between a
bank's tag and target arrays and 2 um above it, where the first pass
overflowed. Signals are routed on M2 to M5 and the tree on M4 and M5.
Global routing clears its overflow in five extra passes at either layer
adjustment. The timing on the global routes is given in the following
table, where the tree stages differed only in the array taps.

=================================  ===================  ===================
Figure, global routes              M2 0.25, M3-M5 0.15  M2 0.20, M3-M5 0.10
=================================  ===================  ===================
Layer usage                        30.1%                28.7%
Setup WNS before repair, SS (ps)   -127.7               -55.4
Setup TNS before repair (ps)       -403.4               -361.9
Setup WNS after repair (ps)        not run              -29.9
Hold WNS after repair (ps)         not run              +5.0
=================================  ===================  ===================

Repair on the global routes runs inside an incremental route, which found
room for its 66 slew buffers, 21 setup buffers and 25 hold buffers without
overflow.

The detailed router made 6,502, 1,837, 1,355, 191, 22 and 3 markers in its
first six passes (about 52 minutes). From the sixth pass on it only works
at a few stubborn markers, while each pass still scans the whole block for
up to six minutes. A trial run kept two markers through four more passes,
so the route stage stops after seven passes, takes the wires off the nets
at the remaining markers and routes them once more. That second run (23
minutes) ended with the same three markers, given in the following table.

==================  =====  ============================  ========================
Rule                Layer  Place (um)                    Net
==================  =====  ============================  ========================
Metal spacing       M5     69.816, 49.573                clock root (regs)
Cut spacing table   V4     69.816, 49.584                clock root (regs)
Metal spacing       M2     66.508, 43.812                net1613 at u_odd_tag pin
==================  =====  ============================  ========================

The clock root net carries the tree builder's double-spacing rule next to
an M5 strap there. The routed block has 117,485 um of wire and 162,446
vias.

5 Results
=========

The figures of the routed block, with extracted parasitics from the
report stage, are given in the following table.

==============================  ============
Figure                          Value
==============================  ============
Standard cells                  13,864
Standard-cell area (um2)        2,183.2
Utilization                     45.1%
Scan flops                      2,876
Setup worst slack, SS (ps)      -38.7
Setup TNS (ps)                  -174.3
Setup worst slack, FF (ps)      +70.4
Hold worst slack, SS (ps)       +10.5
Hold worst slack, FF (ps)       -0.3
Slew misses (sign-off), SS      102 pins
==============================  ============

The setup misses all end at result registers (``result_region[2]`` at
-38.7 ps, ``result_target[20]`` at -23.4 ps), on paths from the C-stage
lookup inputs through the compare logic. They were -29.9 ps at the global
route. The flow's report, which keeps the driving cells, has a hold miss
at ``merge_targets[27]/D`` (-0.28 ps at FF), which sign-off reads as
+0.3 ps. The
slew misses are on nets that the global route estimated short, such as
``net1134`` (a BUFx5 driving 24 AO221 inputs, 412 ps against 320 ps).

6 Sign-off
==========

The full run (``signoff run signoff/btb_way.toml -j 4 --out
build/signoff/btb_way_full``, all groups and the three modes) judged the
routed block. Routing passed with no marker. The checker's own run holds
nets with a non-default rule to the LEF's spacing and did not find the
router's three markers, and the KLayout deck found none beyond the stock
ones.
LVS, grid, IR (0.41%), power (36.9 mW), clocks (51.3 ps skew, port
registers within 40.2 ps of the mean), sdc, constrained, exceptions,
equivalence, gate simulation and the bench passed. Functional hold passed
at every corner (+0.3 ps at FF). The verdict is SIGNOFF FAIL, and the
failed items are given in the following table.

==================================  ==================================================
Item                                Figure
==================================  ==================================================
slack setup/func/SS                 -38.3 ps, 16 endpoints, -169 ps in all
slack hold/capture and shift, all   -78.5 ps (SS), -62.7 ps (TT), -53.6 ps (FF)
electrical slew, every mode         102 pins at SS, 66 at TT, 108 at FF, 320 ps limit
mutants all and control             66.7% (at least 85) and 65% (at least 70)
record                              no row in runs/signoff.csv
==================================  ==================================================

The worst setup path runs from ``lookup_start[0]`` to
``result_region[2]``. The hold misses in capture and shift are on the
path from ``scan_in[3]`` to the first flop of chain 3, which the flow
never repaired, since the functional SDC that it repairs against gives
``scan_in`` no input delay. The slew misses are those of section 5.

7 Open problems
===============

The following points are open:

* Setup misses by 38.7 ps at SS (TNS -174 ps in the flow's report) at the
  result registers. No ECO stage was run.
  One on the routed database (extracted parasitics, repair inside an
  incremental global route, wires taken off the changed nets) needs a
  further detailed route of about 25 minutes.
* 102 pins break the 320 ps slew limit at SS after extraction (108 at FF).
  Repair on the global routes did not see them.
* Hold from ``scan_in[3]`` to chain 3 misses by 78 ps at SS in capture and
  shift. The tree and route stages repair hold against the functional
  SDC, where ``scan_in`` has no input delay, so these paths need repair
  against the shift constraints as well.
* The router reports three markers, two on the clock root net beside an
  M5 strap and one at the odd tag array's pins, which sign-off does not
  count. Taking the clock root's double-spacing rule off before routing
  was not tried.
* The array offsets hold within 20 ps on the routed block, but
  ``u_even_target`` is -17.7 ps at SS, close to the bound.
* The scan chains were not flushed in simulation, and shift-mode hold was
  judged only by the sign-off run.
