.. ============================================================================
.. release_3.rst : partition clock pin step, and a rebuild on a new machine
.. ============================================================================

=====================================================================
Release Run 3: Partition Clock Pins and a Rebuild on a New Machine
=====================================================================

1 Design
========

This record covers two pieces of work on the final revision's open loop
skew (design review R67) and on the rebuild from committed files.

* ``pins-trial-1`` and ``pins-1``: a step of the final top that sizes the
  four partition clock buffers so that the partition clock pins lie close
  enough for the loop skew of section 10.2 of the specification
  (``eco/top_pins.tcl``, eco/README.rst, section 5.6). The trial changed
  the sizes on the signed-off data of run ``release-2``; the routed run
  ``pins-1`` made them in the final top's slew step and did not end.
* ``release-3``: the build folder was lost with the machine, and the
  levels were rebuilt from the committed sources into an empty build
  folder on its replacement, with the make targets that ``make signoff``
  calls, side by side and on 8 threads a flow, as in run ``release-1``.

2 Partition Clock Pins
======================

2.1 Trial on the sign-off data
------------------------------

On the final top's sign-off data of run ``release-2``, the four partition
clock pins (at ``u_wayN/clk``, at SS, without derate or uncertainty) lay
at 201.55, 204.14, 200.78 and 198.79 ps for ``u_way0`` to ``u_way3``. Each
pin has a trunk buffer of its own (``clock_trunk_u_wayN``, BUFx12 in the R
flavour). A swap to another flavour moves a pin by about 9.6 ps, too far
for a 1.5 ps window; smaller sizes of the same buffer move it by 0.5 to
5 ps.

The step chose BUFx10 for ``u_way0``, BUFx6f for ``u_way1`` and BUFx10 for
``u_way2``, and kept BUFx12 for ``u_way3``, both on the sign-off data and
on the flow's own extraction, with a predicted worst loop-skew pair of
-29.3 ps at SS. The trial made these three changes with ``replace_cell``
on the sign-off netlist and extraction, with no wire changed, and ran the
project's checks on the result. They gave the following figures.

=====================================  ================  ================  =======
Item                                   release-2         pins-trial-1      Verdict
=====================================  ================  ================  =======
Loop skew, worst pair, SS              -33.9 ps          -29.3 ps          PASS
Loop skew, worst pair, FF              -19.0 ps          -16.2 ps          PASS
Launch-to-capture skew, SS / FF        98.4 / 63.6 ps    98.7 / 63.6 ps    PASS
Flat setup, func, SS                   +17.2 ps          +17.2 ps          PASS
Flat hold, func, FF                    +0.2 ps           +0.2 ps           PASS
Redirect loop, worst pair, flat        +29.9 ps          +32.1 ps          PASS
=====================================  ================  ================  =======

The loop skew then passes with 0.7 ps to spare, and the floor that the
partition itself sets is 28.5 ps. Sizes below BUFx6f were left out,
because they raise the partition's input clock slew at SS from 22.5 ps to
35-43 ps, and the launch-to-capture skew inside the partition with it,
which has 1.6 ps to spare. The trial's logs were in the build folder of
the machine that was replaced (section 3), and are lost; the figures
above are those read from them in the trial.

2.2 Routed run
--------------

Run ``pins-1`` made the step's changes in the final top's slew step on
the database of run ``release-2``, before the reroute step of
``eco/layout.mk`` existed. Its ECO route of the three resized buffers'
nets stopped once with DRT-1231 on an unrelated scan input of
``u_arbiter``, whose net it then routed again, and the second, third and
fourth attempts each ended with 31 markers of M1 and M2 spacing spread
over the die. The machine was shut down during the fifth attempt, and the
run did not end. The step now reroutes the database in full from its
guides after such a route, as after the ECO stage, where the same
reroute cleared 177 markers of the final top (runs/release_2.rst,
section 3). That has not been run: it needs the final top of a rebuild,
which section 3 did not reach.

3 Rebuild on a New Machine
==========================

The replaced machine's build folder, with every database of runs
``release-1`` and ``release-2``, was lost. The levels were started again
from commit ``e2190ad`` into an empty build folder, with OpenROAD 26Q2,
Yosys 0.69 and signoff 1.6d: the base partition (``make btb_way-final
btb_way-views btb_way-report``), the final revision's synthesis (``make
eco-synth eco-designs``) and, once the base partition's grid existed, the
final partition (``make eco-btb_way-final eco-btb_way-views
eco-btb_way-report``).

The machine that ran them is faster than the one of runs ``release-1``
and ``release-2``: at the same 8 threads, each stage took between a third
and two thirds of the time. Each flow runs at a fixed thread count, and
the stages gave the same results as before, as the tables below show.

3.1 Base Partition
------------------

===========  ==========  ==================================================
Stage        Time (s)    Result (run release-1 in brackets where it differs
                         in time only)
===========  ==========  ==================================================
synth        25          1_synth.v (57 s)
place        29          4_place.odb (73 s)
scan         10          4_scan.odb (20 s)
cts          178         5_cts.odb, 7 groups of far leaves (383 s)
route        1,223       5_route.odb, 11 router markers (3,431 s)
eco          431         31 hold buffers, setup +3.2 ps at SS, hold +1.3 ps
                         at FF, 0 markers (1,154 s)
trim         30          setup +3.0 ps at SS (56 s)
final        16          6_final.odb, .def, .v and .gds (26 s)
report       26          setup +3.0 ps at SS, hold +0.0 ps at FF, 2,207.8
                         um2 of standard cells, 14,115 cells, 2,876 scan
                         flops, 46.6% utilization
===========  ==========  ==================================================

Its release run (``signoff run signoff/btb_way.toml -j 6 --release --out
build/signoff/btb_way_release3``, 525 s) compared its figures with those
recorded from run ``release-1`` and ended::

  PASS  mutants      2 of 2 items passed, 525 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +3.0 ps at SS (0.003033 ns), hold +0.07 ps at FF (6.6e-05 ns),
power 37.015 mW, wire length 118,338 um, IR drop 0.41% on VDD and 0.46%
on VSS, and 29 of 30 mutants caught: the figures of run ``release-1``.

3.2 Final Partition
-------------------

The final partition's stages, ECO stage, reroute and fix steps gave the
following results.

================  ==========  =============================================
Stage             Time (s)    Result
================  ==========  =============================================
eco_floorplan     6           floorplan check identical to the base's
place             34          4_place.odb
scan              11          4_scan.odb
cts               258         5_cts.odb
route             1,140       5_route.odb
eco               1,705       before: setup -14.7 ps at SS, hold -8.7 ps
                              at FF; 19 of 22 hold buffers kept; one
                              DRT-1231 stop on
                              ``u_odd_valid.g_set[138].stored[0]``'s scan
                              input; 12 markers after each of the four
                              later attempts
reroute           697         12 markers before, wires of 14,933 signal and
                              clock nets destroyed, guides kept; 0 after
trim              37          setup -6.9 ps at SS before, 18 flavour swaps,
                              setup -3.8 ps after
repeaters         328         BUFx12f after ``_16084_`` on ``_10645_``,
                              routed with 0 markers; setup +3.4 ps at SS,
                              hold +3.1 ps at FF
fixes             375         ``place1125`` BUFx2 L to BUFx3 SL (worst load
                              280.4 ps), routed with 0 markers
final, report     42          setup +3.9 ps at SS, hold +2.0 ps at FF,
                              2,240.7 um2 of standard cells, 14,383 cells,
                              2,892 scan flops, 47.3% utilization
================  ==========  =============================================

These are the results of run ``release-2`` (runs/release_2.rst, section
2), step for step.

Its release run (``signoff run signoff/btb_way_final.toml -j 6 --release
--out build/signoff/btb_way_final_release3``, 577 s) ended::

  PASS  mutants      2 of 2 items passed, 577 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS btb_way_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +3.4 ps at SS (0.003386 ns), hold +2.0 ps at FF (0.002015 ns),
power 37.131 mW and wire length 124,310 um, within the record of run
``release-2``.

3.3 Base Top
------------

The base top was started on the rebuilt partition's views (``make
btb_top-final btb_top-final-report``, 8 threads). Its stages gave the
following results.

============  ==========  ==================================================
Stage         Time (s)    Result
============  ==========  ==================================================
synth         21          1_synth.v
place         58          4_place.odb
scan          10          4_scan.odb
cts           222         5_cts.odb
route         874         5_route.odb
eco           642         5_eco.odb, setup -4.8 to +10.3 ps at SS, hold
                          +4.9 ps at FF; 9 buffers routed with 0 markers
final         46          6_final.odb and the merged GDS
final_report  50          setup +9.7 ps at SS, hold +5.3 ps at FF in the
                          flow's report, 2,017.1 um2 of standard cells,
                          13,743 cells, 1,954 scan flops, 587 hold buffers
============  ==========  ==================================================

Setup and standard-cell area are those of run ``release-1``. Its release
run (``signoff run signoff/btb_top.toml -j 12 --release --out
build/signoff/btb_top_release3``, 912 s), whose levels check reads the
partition's release run of section 3.1, ended::

  PASS  drc          3 of 3 items passed, 912 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +9.7 ps at SS (0.009705 ns), hold +5.0 ps at FF (0.004984 ns),
IR drop 1.46% on VDD and 1.50% on VSS, 164.79 mW and 27 of 30 mutants
caught: the figures of run ``release-1``.

3.4 Not reached
---------------

The final top, which needs the base top's database and the
final partition's views and ran about four hours in run ``release-2`` on
the former machine, was not started, and with it neither the partition
clock step of section 2, the final top's sign-off, the project's own
checks on the final revision nor the hand-off views. The project's own
checks on the base (``make check-own``) were not run again either. One
``make signoff`` end to end has still not been run.
