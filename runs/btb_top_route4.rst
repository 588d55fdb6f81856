.. ============================================================================
.. btb_top_route4.rst : second closure run of btb_top
.. ============================================================================

=====================================
Second Closure Run of the Top Level
=====================================

1 Design
========

Run ``route-4`` rebuilt the top from its floorplan with ``make btb_top-final
btb_top-final-report`` on the views and stream of the partition's first
route-4 database (``route-4a``, runs/btb_way_route4.rst), after the changes
below. The partition then took hold buffers in its ECO stage, and the top's
ECO, final and report stages were run again by their stage commands on the
partition's final views and stream (``route-4b``). The top's placement, tree
and routing therefore saw the ``route-4a`` views, whose lookup-input hold
arcs are the only ones that changed. Its full sign-off run (``signoff run
signoff/btb_top.toml -j 5 --record --out build/signoff/btb_top_full``) is
given in section 3.

* Each arm of the trunk has a repeater at its middle (specification,
  section 8).
* The ungated registers are one tree with no lead over the gated ones, and
  each strip's gated registers have a tree of their own.
* Each scan chain takes the gated flops of its strip first and then the
  ungated ones, so no chain hops between the two trees.
* The tree and route stages give the scan inputs the test modes' minimum
  of 0 for hold repair.
* The route stage takes every buffer smaller than BUFx6f that drives two
  or more partition pins to BUFx6f (221 in this run).
* The func mode bounds ``rst_n`` to the first synchronizer stage from the
  clock source (specification, section 7).
* The ECO stage gives every driver above 90% of the slew limit a faster
  flavour where hold stays met (18 in this run).

The trials that led to the tree, chain and feed changes are given in
runs/btb_top_closure_trial.rst. The stage run times are given in the
following table.

============  ==========  ==================================================
Stage         Time (s)    Result
============  ==========  ==================================================
floorplan     11          2_1_floorplan.odb
pins          11          2_2_pins.odb
pdn           17          3_pdn.odb
place         166         4_place.odb
scan          20          4_scan.odb
cts           546         5_cts.odb
route         2,353       5_route.odb, 0 router markers
extract       19          5_route.spef
eco           60          5_eco.odb, setup -25.2 to +10.8 ps on the flow's
                          extraction
final         102         6_final.odb and the merged GDS
final_report  106         reports/6_final.rpt
============  ==========  ==================================================

2 Classes
=========

2.1 Reset bound
---------------

Run ``route-3`` missed setup by 3.6 ps on ``rst_n`` into the first
synchronizer stage::

  0.5000    1.0685 ^ input external delay
  1.1110    1.1110   max_delay

The input delay counted from the reference register's clock, 568.5 ps at
SS, while the bound with ``-ignore_clock_latency`` did not, which left the
wire 26 ps. The input delay now counts from the clock source, and the path
has 611 ps less its setup time.

2.2 Scan-data hold and update slew
----------------------------------

The tree, chain and feed changes of trials top-1 to top-5 were taken
through routing and sign-off in this run. The worst hold at FF of run
``route-3`` (-17.8 ps on scan-data paths in ``u_fetch``) and the 37 slew
pins on the update feeds are gone. One INVx4 ended at 325.8 ps against
320 ps at SS in a timing run on the ``route-4a`` stream, which the ECO
stage's slew step now covers.

2.3 Trunk
---------

The repeaters halved the slew at the branch inputs (from 249 and 274 ps
to 31 and 58 ps at SS), but the east pair's clock pins still came after
the west pair's, in the flat timing of both levels::

  clock_trunk_west/A    117.0 ps   clock_trunk_west/Y    165.0 ps
  clock_trunk_east/A    125.4 ps   clock_trunk_east/Y    182.9 ps

A trial of the ECO stage on this database tried every flavour of the east
arm's repeater and branch buffer. The pair came within 3.1 ps at SS and
7.4 ps at FF with the branch in LVT, but setup at SS fell from -25.2 to
-38.9 ps before the path swaps, on paths from the top's registers into the
east pair, whose registers the top's tree aligns to. The step was left out,
so the skew across the hierarchy keeps the east pair's 16.8 ps (section 3).

3 Results
=========

The full sign-off run (``signoff run signoff/btb_top.toml -j 6 --record
--out build/signoff/btb_top_full``), started at 04:31 UTC on the final
merge, had passed every check but one when the session's time ran out, and
was stopped in its DRC (59 of 212 windows run), before the mutant and
levels checks and before ``--record`` could write the top's row. Its lines
so far::

  PASS  slack        54 of 54 items passed, 1027 s
  PASS  electrical   19 of 19 items passed, 1023 s
  PASS  lvs          7 of 7 items passed, 1156 s
  PASS  routing      5 of 5 items passed, 1817 s
  FAIL  clocks       14 of 15 items passed, 1960 s
        fail port_skew/func/SS/clk: 0.064086 ns (at most 0.05555), u_arbiter.slot_line[4]$_DFFE_PP_/CLK at 0.3912, mean 0.4553; 1 of 446 port registers over
  PASS  ir           2 of 2 items passed, 2018 s

The one failing item is a port register of the arbiter that the tree
clocks 64 ps ahead of the top's mean at SS, the same register that sets
the skew across the hierarchy (runs/own_checks.rst, section 3.6). It is
listed in ``signoff/pending``. The figures before and after are given in
the following table. IR drop is the largest drop in the run's drop files.

================================  ==================  ======================
Item                              Run route-3         Run route-4
================================  ==================  ======================
Setup at SS, func                 -3.6 ps (rst_n)     +10.8 ps
Setup on rst_n                    -3.6 ps             +551.2 ps
Hold at FF, func                  -17.8 ps            +6.0 ps
Hold at TT, capture               -3.9 ps             +15.4 ps
Pins over the slew limit at SS    37                  0
Port registers within 5%          pass                64.1 ps at SS, 1 of 446
IR drop, VDD and VSS              1.42%, 1.36%        0.90%, 0.55%
LVS, routing                      clean               clean
DRC                               clean               not finished
Mutants                           27 of 30            not run
================================  ==================  ======================

