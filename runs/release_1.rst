.. ============================================================================
.. release_1.rst : both revisions rebuilt from an empty build folder
.. ============================================================================

==========================================
Release Run 1.0 from an Empty Build Folder
==========================================

1 Design
========

Run ``release-1`` rebuilt both levels of both revisions from the
committed sources into an empty build folder, with the make targets that
``make signoff`` calls, on 8 threads a flow. They were started as separate
make runs side by side rather than as one ``make signoff``, so that the
final revision's partition could begin once the base partition's grid
existed: base partition (``make btb_way-final btb_way-views
btb_way-report``), base top (``make btb_top-final btb_top-final-report``),
final revision's synthesis (``make eco-synth eco-designs``), final
partition (``make eco-btb_way-final eco-btb_way-views eco-btb_way-report``)
and final top (``make eco-btb_top-final eco-btb_top-final-report``). Each
flow runs at a fixed thread count, so the results are those that one
``make signoff`` gives; that one command was not run end to end.

Each level's sign-off was run with ``--record`` (``signoff run
signoff/NAME.toml -j 6 --record --out build/signoff/NAME``), and then
again with ``--release`` into a folder of its own, since the tool does not
take both in one run.

2 Base Partition
================

The base partition repeats run ``route-5`` (runs/btb_way_route5.rst)
figure for figure: 7 groups of far leaves in the tree stage, 11 router
markers after the route stage and none after the ECO stage, 31 hold
buffers, 19 flavour swaps in the trim stage. The stage run times are
given in the following table.

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
synth        57          1_synth.v
place        73          4_place.odb
scan         20          4_scan.odb
cts          383         5_cts.odb, 7 groups of far leaves
route        3,431       5_route.odb, 11 router markers
eco          1,154       5_eco.odb, 5 cells sized, 31 hold buffers, setup
                         +3.2 ps at SS and hold +1.3 ps at FF, 0 markers
trim         56          19 flavour swaps, setup +3.0 ps at SS
final        26          6_final.odb, .def, .v and .gds
views        109         three timing views, one session a corner
===========  ==========  ==================================================

Its sign-off run ended::

  PASS  slack        54 of 54 items passed, 306 s
  PASS  ir           2 of 2 items passed, 1080 s
  PASS  drc          3 of 3 items passed, 1121 s
  PASS  mutants      2 of 2 items passed, 1313 s
  SIGNOFF PASS btb_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.0 ps at SS (``lookup_odd_index[1]`` to the odd target
array), hold +0.07 ps at FF (``lookup_odd_index[1]`` to the odd tag
array), IR drop 0.41% on VDD and 0.46% on VSS, 0 router and DRC markers
and 29 of 30 mutants caught. It wrote the same 19 figures into
``runs/signoff.csv`` as run ``route-5``. The release run
(``--release``) ended::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Base Top
==========

The base top repeats run ``route-5c`` (runs/btb_top_route5c.rst): the same
eight slew buffers and scan-hold buffer, 111 faster flavours on the loop
inputs and the same slacks. The stage run times are given in the following
table.

============  ==========  ==================================================
Stage         Time (s)    Result
============  ==========  ==================================================
synth         46          1_synth.v
place         110         4_place.odb
scan          20          4_scan.odb
cts           534         5_cts.odb
route         2,675       5_route.odb, 0 router markers
eco           1,650       5_eco.odb, setup -4.8 to +10.3 ps at SS, hold
                          +4.9 ps at FF; 9 buffers routed with 0 markers
final         99          6_final.odb and the merged GDS
final_report  114         reports/6_final.rpt
============  ==========  ==================================================

Its sign-off run ended::

  PASS  slack        54 of 54 items passed, 738 s
  PASS  ir           2 of 2 items passed, 1496 s
  PASS  mutants      2 of 2 items passed, 2828 s
  PASS  drc          3 of 3 items passed, 4000 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS btb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against run ``route-5b``, the last top with a sign-off run,
are given in the following table.

================================  ==================  ======================
Item                              Run route-5b        Run release-1
================================  ==================  ======================
Setup at SS, func                 +5.9 ps             +9.7 ps
Hold at FF, func                  +4.8 ps             +5.0 ps
Hold at SS, capture and shift     -0.7 ps, 1 endpoint +18.4 ps
Partition inputs over 150 ps      1                   0
Port registers within 5%          18.4 ps at SS       17.9 ps at SS
IR drop, VDD and VSS              1.46%, 1.50%        1.46%, 1.50%
LVS, routing, DRC                 clean               clean
Levels                            pass                pass
Mutants caught                    27 of 30            27 of 30
Cell area                         2,016.1 um2         2,017.1 um2
Power                             164.77 mW           164.79 mW
================================  ==================  ======================

The run rewrote the top's row of ``runs/signoff.csv`` with ``--record``.
The DRC deck found no marker outside the 15 rules that stock blocks
break too, on 212 of the die's 1,058 windows. The layout picture is
``runs/btb_top_final.png``, the same bytes as run ``route-5c``'s.

The project's own checks on both levels' sign-off data all pass
(runs/own_checks.rst, section 3.10).

4 Final Revision's Partition
============================

The final revision's partition was laid onto the base partition's
``3_pdn.odb`` of this run. The project's floorplan check found outline,
rows, tracks, pins, macros, taps, blockages and both supply grids
identical to the base (``floorplan pass: identical to the base``), and
the stages ran up to the route stage as in the base: placement 74 s, tree
538 s, route 3,176 s, ending with 2 router markers (M3 spacing to the
supply straps).

Its ECO stage read, on the route stage's extraction::

  Before: setup -14.7 ps at SS, hold -8.7 ps at FF
  Sizing: setup 1.3 ps at SS, hold -8.7 ps at FF on the extracted wires
  Hold buffers: 19, setup 1.3 ps at SS, hold -9.3 ps at FF

The worst setup path runs from ``lookup_start`` to ``result_type[0]``.
Of 22 hold buffers, three before the odd target array's address pins lay
on the worst setup path and came out one at a time; the all-or-none rule
of the base would have dropped all 22. Its detailed route then stopped
with DRT-1231 on a scan input that the stage had not changed
(``u_odd_valid.g_set[138].stored[0]``); the stage now destroys that net's
wires and routes again (``flow/eco_route.tcl``), which completed. The
route then ended with 12 markers, six of them between the clock gate's
two non-default-rule clock nets and the far-leaf buffers beside it
(57.2 to 58.5 um, 48.7 to 49.0 um), three between a hold buffer's output
and a neighbour on M2, and three shorts between ``merge_targets[12]``
and the hold buffer before the odd tag array's ``ce_in``. Rerouting the
nets that the markers name, and then every net on a cell within 0.5 um of
a marker, gave the same 12 markers in each of the five attempts. On a
fresh extraction the trim stage then read::

  Before: setup -11.2 ps at SS, hold 2.0 ps at FF
  After: setup -0.0 ps at SS, hold 2.0 ps at FF

after three flavour swaps, and the final report gave 2,240.3 um2 of
standard cells, 14,381 cells and 47.3% utilization. The stage took
5,361 s, most of it in the five detailed routes.

The partition therefore has no sign-off run, and the final revision's top
was not built. A trial outside the flow then destroyed every signal and
clock wire of the ECO stage's database (14,933 nets, guides kept) and ran
``detailed_route -droute_end_iter 10`` on 8 threads from the guides; it
ended with 0 markers after 31 minutes of detailed routing, about 38 in
all (``Trial: 0 markers``). Its
timing was not read. The ECO stage does not yet take that step. The markers' cause is not known: none of the six at the
clock gate lies on a cell that the ECO stage placed or sized, and the
route stage left none there.

5 Hand-off Views
================

``make handoff-base`` wrote the base revision's views under
``build/handoff/base`` from the signed-off databases: 18 timing sessions,
one for each level, mode and corner, each printing its slacks, for
example::

  Handoff btb_way func FF: 75.2 ps setup, 0.1 ps hold
  Handoff btb_top func SS: 9.7 ps setup, 19.5 ps hold
  Handoff btb_top shift FF: 4439.2 ps setup, 0.3 ps hold

The ECO stage scripts (eco.tcl and flow/eco_route.tcl) had changed after the base databases
were built, in steps that act only where a route stops or ends with
markers, or where hold buffers break setup, none of which happened in
the base. The run was therefore made with ``make handoff-base -o
build/btb_way/5_eco.odb -o build/btb_top/5_eco.odb`` (and the two view
stamps), so that make did not rebuild the signed-off databases.
``make handoff-final`` needs the final revision's top and was not run.

6 Release Runs
==============

The release runs (``signoff run signoff/NAME.toml -j 5 --release --out
build/signoff/NAME_release`` for the partition, ``-j 6`` for the top)
compared their figures with the rows that the ``--record`` runs had
written. They ended::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final revision's configurations (``signoff/btb_way_final.toml`` and
``signoff/btb_top_final.toml``) were not run, so release 1.0, which needs
both revisions, is not reached.

7 Open Points
=============

* The final partition's 12 router markers (section 4); the trial's full
  reroute from the guides is the step to add to the ECO stage.
* The final revision's top, both final sign-off runs, its own checks and
  simulations, and ``make handoff-final``.
* One ``make signoff`` from a clean checkout was not run end to end.
