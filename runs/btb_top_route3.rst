.. ============================================================================
.. btb_top_route3.rst : closure run of btb_top on the route-3 partition
.. ============================================================================

=====================================
Closure Run of the Top Level
=====================================

1 Design
========

Run ``route-3`` rebuilt the top from its floorplan with ``make btb_top-final
btb_top-final-report``, on the views and stream of the partition's run
``route-3`` (runs/btb_way_route3.rst), after the changes below. Its full
sign-off run (``signoff run signoff/btb_top.toml -j 8 --record --out
build/signoff/btb_top_full``) ended SIGNOFF FAIL, with every miss listed in
``signoff/pending``.

* Rows stand only in a band 180 um wide about the die centre, in the
  channels, in bands along the partition row and along the south core
  edge (specification, section 9.2). The floorplan removed rows from
  26,181 um2 of corner fields.
* The grid has an M6 pair at a 5.16 um pitch that straddles the partition
  row's centre line, and M7 straps at 10.8 um (specification, section
  10.1).
* The scan stage builds a scan-enable tree of its own: 1,550 flops of the
  north strip on 128 leaf, 16 branch and 2 trunk buffers, and 404 of the
  south strip on 32, 4 and 1.
* The route stage repairs slew on the global routes with the test straps
  lifted, 25% under the limit.
* The tree stage gives each strip's gated registers a tree of their own
  and aligns the top's registers to the partitions' register mean, which
  the partition now writes beside its views (specification, section 8).
* The test modes list the reset bypass as a crossing of their own, and
  cut only the first synchronizer stage's hold from ``rst_n``
  (specification, section 7).

The tree stage of this run ran a version of ``flow/btb_top/cts.tcl`` that
split the gated registers by strip. The script was changed after that
stage ran, to split the ungated registers as well, and the committed
script has not yet been taken through routing.

The stage run times are given in the following table.

============  ==========  ==================================================
Stage         Time (s)    Result
============  ==========  ==================================================
floorplan     15          2_1_floorplan.odb, 2,300 end caps, 1,831 taps
pins          14          2_2_pins.odb
pdn           15          3_pdn.odb, M6 pair 0.192 um from the centre line
place         254         4_place.odb
scan          31          4_scan.odb, scan-enable tree
cts           552         5_cts.odb
route         2,233       5_route.odb, 0 router markers
eco           64          5_eco.odb, setup -57.4 to -5.6 ps on the flow's
                          extraction
final         95          6_final.odb and the merged GDS, 969,522 fillers
final_report  112         reports/6_final.rpt
============  ==========  ==================================================

2 Classes
=========

2.1 IR drop
-----------

Run route-2 dropped 5.37% on VDD and 5.54% on VSS at the partitions'
supply pins. The drop map showed every partition's current entering its
M5 straps at their middles, and the nearest M6 strap 2.3 um away, so the
0.12 um M5 and a single M6 strap carried it. Sign-off now measures 1.42%
on VDD and 1.36% on VSS against 2%, under the 1.8% kept for the base.

2.2 Hold at FF and the late leaf
--------------------------------

The miss of route-2 into ``u_arbiter.region_upper`` is gone. The tree now
misses by 17.8 ps at FF (37 endpoints) and 3.9 ps at TT on scan-data
paths inside ``u_fetch``, from ``staged_address[33]`` to ``push_end[0]/SI``,
which the route stage's hold repair and the ECO stage's flavour swaps left.

2.3 Reset in the test modes
---------------------------

The hold miss of -56.0 ps at SS from ``rst_n`` into the first synchronizer
stage is gone from capture and shift mode, and sign-off's crossing check
passes with the test modes' own entry. Func mode misses setup by 3.6 ps on
the same path, against the reset input's bound of one period.

2.4 Scan-enable slew
--------------------

The scan-enable tree keeps every SE pin within the slew limit. Sign-off
still counts 37 pins over 320 ps at SS, all on BUFx2 placement buffers
that drive one ``update_branch_region`` bit to both ``u_way0`` and
``u_way1`` (worst ``place2314/Y`` at 424 ps), against 170 pins in route-2.

2.5 Rows and fill
-----------------

The fill fell from 1.85 million to 969,522 cells, the database from
454 MB to 257 MB, and detailed routing took 2,233 s. Sign-off's DRC and
LVS ran on the GDS with the corner fields empty.

3 Results
=========

The sign-off figures before and after are given in the following table.

==============================  ==================  ======================
Item                            Run route-2         Run route-3
==============================  ==================  ======================
Setup at SS                     +5.9 ps (flow)      -3.6 ps, rst_n only
Hold at FF                      -11.5 ps            -17.8 ps
Hold in capture and shift       -56.0 ps at SS      -3.9 ps at TT
Slew pins over the limit        170 at SS           37 at SS
IR drop, VDD and VSS            5.37%, 5.54%        1.42%, 1.36%
Clocks                          pass                pass
Routing, LVS                    pass                pass
Fillers                         1.85 million        969,522
==============================  ==================  ======================

The skew across both levels grew to 154.2 ps at SS (runs/own_checks.rst,
section 3.5), because the partition's registers spread over 109 ps in its
timing views and the four partition pins differ by 20 ps. The levels
check fails while the partition's own run fails.
