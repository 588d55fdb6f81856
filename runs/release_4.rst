.. ============================================================================
.. release_4.rst : one make signoff from an empty build folder
.. ============================================================================

=====================================================================
Release Run 4: One make signoff from an Empty Build Folder
=====================================================================

1 Run
=====

Run ``release-4`` is one ``make signoff`` at commit ``e4f73e0``, from an
empty build folder (``build/`` a link to an empty cache folder) on a new
checkout, with OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d, 8 threads per
flow. It is the first time that the whole target has run end to end: both
levels of both revisions from RTL to GDS, the final revision as an ECO on
the base's databases, the sign-off command on all four configurations,
the project's own checks and simulations on both revisions, and the
hand-off views. It is the release run of release 1.0.

Commit ``e4f73e0`` changes only how the target orders its steps: steps
that do not depend on each other run as two branches side by side, each
flow at its fixed 8 threads (Makefile, section Release).

=====  ==========================================  ==========================================
Phase  Branch 1                                    Branch 2
=====  ==========================================  ==========================================
1      base partition to its views and report,     final partition from the base's grid to its
       then the base top to GDS and its report     views and report
2      final top from the base top's database      base sign-off of both levels, ``make
       with the final partition's views            check-own sim-checks handoff-base``
3      final hand-off views                        final sign-off of both levels, ``make
                                                   check-own-final sim-checks-final``
=====  ==========================================  ==========================================

Before phase 1, the base partition was built through its grid
(``btb_way-pdn``) and both final netlists were synthesized (``eco-synth``).
The run started at 17:29 UTC.

2 Base Revision
===============

2.1 Layout
----------

The base partition's stages (synth 21 s, place 41 s, scan 12 s, cts
223 s, route 1,498 s, eco 505 s, trim 37 s, final 24 s, report 32 s) gave
the results of runs ``release-1`` and ``release-3``: 11 router markers
after the route stage, 0 after the ECO stage's route, setup +3.0 ps at SS and
hold +0.0 ps at FF in the flow's report, 2,207.8 um2 of standard cells,
14,115 cells and 2,876 scan flops. The route stage took longer than in
run ``release-3`` (1,223 s) because the final partition's flow ran beside
it on the same 15 cores.

The base top's stages (synth 21 s, floorplan 8 s, pins 7 s, pdn 9 s,
place 74 s, scan 10 s, cts 222 s, route 963 s, eco 641 s, final 46 s,
final report 48 s) gave the results of run ``release-1``: setup +9.7 ps
at SS and hold +5.3 ps at FF in the flow's report, 2,017.1 um2 of
standard cells, 13,743 cells, 1,954 scan flops and 587 hold buffers.

2.2 Sign-off
------------

``signoff run signoff/btb_way.toml -j 5 --out build/signoff/btb_way_full``
ended ``SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (623 s), and ``signoff run signoff/btb_top.toml
-j 5 --out build/signoff/btb_top_full`` ended ``SIGNOFF PASS btb_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults`` (1,787 s, beside
the final top's flow), each with its record check passing (21 of 21 and
23 of 23 items). Their figures are those of run ``release-1``: partition
setup +3.0 ps at SS (0.003033 ns), hold +0.07 ps at FF, 37.015 mW, IR drop
0.41% on VDD and 0.46% on VSS; top setup +9.7 ps (0.009705 ns), hold
+5.0 ps at FF (0.004984 ns), 164.79 mW, wire length 214,010 um, IR drop
1.45% on VDD and 1.50% on VSS in its report (``Percentage drop``; run
``release-1`` gives 1.46% on VDD), 27 of 30 mutants caught.

The release runs, started by hand on the same data after the target's
runs (``signoff run signoff/btb_way.toml --release -j 4 --out
build/signoff/btb_way_release4`` and then the same for
``signoff/btb_top.toml`` into ``build/signoff/btb_top_release4``), ended
SIGNOFF PASS at both levels, with the record check passing (21 of 21 and
23 of 23 items).

2.3 Own Checks and Simulations
------------------------------

``make check-own`` on the base sign-off data passed every item with the
figures of run ``release-1`` (runs/own_checks.rst, section 3.10): SLVT
8.77% of the partition's cells, 9.80% of the top's, 8.97% of the block;
utilization 46.61% of the free core (47.04% with the final revision's
cells); skew across the levels 96.4 ps at SS and 56.1 ps at FF; loop skew
worst pair -23.0 ps at SS and +6.5 ps at FF; flat setup +4.6 ps at SS, flat
hold +2.0 ps at FF in func and capture mode and +0.3 ps at FF in shift
mode; worst redirect-loop pair +21.1 ps (``u_way0`` to ``u_way3``); idle
power 1.3259 of 26.2668 mW, 5.0% of full load.

``make sim-checks`` passed the scan shift of both sign-off netlists
(2,876 partition scan flops and 1,954 top scan flops, none on no chain)
and the four-state reset (252 edges, 0 unknown controls), and each fault
case failed as it must (466 scan flops taken off their chain; the reset of
``snoop_staged`` removed, ``snoop_ready`` unknown after release).

``make handoff-base`` wrote every view of both base levels into
``build/handoff/base``.

3 Final Revision
================

3.1 Final Partition
-------------------

The final partition's flow ran from the base partition's grid beside the
base layout (eco_floorplan 7 s, place 39 s, scan 12 s, cts 285 s, route
1,381 s, eco 1,996 s, reroute 757 s, trim 33 s, repeaters 345 s, fixes
362 s, final 14 s, report 28 s). Its floorplan check found the database
identical to the base's in every item, and every step gave the result of
runs ``release-2`` and ``release-3`` (runs/release_3.rst, section 3.2):
12 markers after the ECO stage's route and 0 after the full reroute from
the guides (14,933 signal and clock nets), 18 flavour swaps in the trim,
the repeater BUFx12f after ``_16084_``, the fixes ``place1125`` (BUFx2 L
to BUFx3 SL) and ``scan_hold_buffer_0``, and in the flow's report setup
+3.9 ps at SS, hold +2.0 ps at FF, 2,240.7 um2 of standard cells, 14,383
cells, 2,892 scan flops and 47.3% utilization.

3.2 Final Top
-------------

The final top's flow started from the base top's database when both
branches of phase 1 had ended (19:03 UTC) and ended at 21:32 UTC. This is
the first final top built with the partition clock step of commit
``e2190ad`` (eco/README.rst, section 5.6).

===============  ==========  ================================================
Stage            Time (s)    Result
===============  ==========  ================================================
eco_floorplan    7           floorplan check identical to the base's
place            61          4_place.odb, pins held where the base has them
scan             11          4_scan.odb
cts              210         5_cts.odb
route            943         5_route.odb
eco              2,731       before: setup -1.1 ps at SS, hold -2.2 ps at
                             FF; 68 loop inputs to faster flavours; ECO
                             route: one DRT-1231 stop on
                             ``u_arbiter.region_slots_left[1]``'s scan
                             input, then 177 markers in each of the four
                             later attempts; after: setup +19.8 ps at SS,
                             hold -0.2 ps at FF
reroute          873         177 markers before, wires of 15,026 signal and
                             clock nets destroyed, guides kept; 0 after
slew_choose      26          setup +16.7 ps at SS, hold +0.2 ps at FF; 3
                             slew drivers to the SL flavour
loop_setup       54          flat setup -7.1 ps at SS before, 17 swaps,
                             +17.2 ps after
loop_hold        67          17 swaps kept, flat hold +0.2 ps at FF
pins             62          worst loop skew -33.9 ps at SS before; chosen
                             BUFx10, BUFx6f, BUFx10, BUFx12 for ``u_way0``
                             to ``u_way3``, predicted -29.3 ps
slew_apply       2,653       23 changes made; ECO route of the resized
                             buffers: one DRT-1231 stop on
                             ``u_arbiter.region_slots_left[1]``'s scan
                             input, then 31 markers in each of the four
                             later attempts; setup +16.2 ps at SS, hold
                             +0.1 ps at FF
slew reroute     828         31 markers before, wires of 15,026 nets
                             destroyed, guides kept; 0 after
final            42          6_final.odb and the merged GDS
final_report     54          setup +16.9 ps at SS, hold +0.1 ps at FF,
                             2,129.1 um2 of standard cells, 14,480 cells,
                             2,009 scan flops, 954 hold buffers, 1,219 SLVT
                             cells
===============  ==========  ================================================

In the flow's report the four partition clock pins lie at 197.1, 196.5,
196.3 and 196.2 ps at SS (within 0.9 ps; 5.4 ps apart in run
``release-2``) and at 113.4, 113.0, 113.7 and 113.4 ps at FF. The ECO
route's attempts after the first marker count gave the same count each
time, in both the ECO stage and the slew step, so that four of its five
attempts (about 50 minutes of this run) changed nothing that the full
reroute then kept; the loop still runs every attempt.

The stages up to the loop steps gave the figures of run ``release-2``
(runs/release_2.rst).

3.3 Sign-off
------------

``signoff run signoff/btb_way_final.toml -j 5 --out
build/signoff/btb_way_final`` ended ``SIGNOFF PASS btb_way_final: 30
passed; not applicable: antenna, rebuilt, levels, faults`` (668 s), with
frozen 4 of 4 and record 21 of 21 items passed and the figures of run
``release-2``: setup +3.4 ps at SS, hold +2.0 ps at FF, 37.131 mW, IR drop
0.39% on VDD and 0.35% on VSS, 29 of 30 mutants caught.

``signoff run signoff/btb_top_final.toml -j 5 --out
build/signoff/btb_top_final``, after it, ended::

  PASS  frozen       4 of 4 items passed, 64 s
  PASS  mutants      2 of 2 items passed, 1779 s
  PASS  drc          3 of 3 items passed, 1961 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS btb_top_final: 31 passed; not applicable: antenna, rebuilt, faults

with setup +17.3 ps at SS (0.017317 ns; +17.2 ps in run ``release-2``),
hold +1.3 ps at FF (0.001325 ns; +0.3 ps), 2,129.1 um2 of standard cells,
wire length 224,140 um, 165.28 mW, IR drop 1.46% on VDD and 1.51% on VSS,
and 26 of 30 mutants caught, 20 of 20 in control logic. The record check
compares with the row of run ``release-2`` in runs/signoff.csv, which was
left as it is.

3.4 Own Checks and Simulations
------------------------------

``make check-own-final`` on the final sign-off data passed every item,
the loop skew among them (runs/own_checks.rst, section 3.12). The loop
skew's worst pair is -29.3 ps at SS (``u_way0`` result registers to the
odd tag array of ``u_way2``), with all 16 pairs between -27.7 and -29.3
ps, and -16.2 ps at FF. Its 0.7 ps of margin rests on the partition's own
28.5 ps between its result registers and its arrays, which the top
cannot change (design review R68).

``make sim-checks-final`` passed the scan shift of both final sign-off
netlists (2,892 partition scan flops and 2,009 top scan flops, none on
no chain; 20 chains over 979 edges at 10 ns) and the four-state reset of
the patched RTL (252 edges, 0 unknown controls).

4 Release Runs
==============

The release runs (``--release``) were started by hand on the data of the
target, each into a folder of its own, the partition's before its top's.

=================  ====================================  ====================================================
Configuration      Output folder                         Verdict
=================  ====================================  ====================================================
btb_way            build/signoff/btb_way_release4        SIGNOFF PASS, 29 passed, record 21 of 21
btb_top            build/signoff/btb_top_release4        SIGNOFF PASS, 30 passed, record 23 of 23
btb_way_final      build/signoff/btb_way_final_release4  SIGNOFF PASS, 30 passed, record 21 of 21
btb_top_final      build/signoff/btb_top_final_release4  SIGNOFF PASS, 31 passed, record 23 of 23
=================  ====================================  ====================================================

5 Hand-off Views
================

``make handoff-base`` (phase 2) and ``make handoff-final`` (phase 3) wrote
every view of both revisions and levels into ``build/handoff``: the
routed database, merged GDS and final netlist of each level, the
partition's abstract LEF and its Liberty at SS, TT and FF, SPEF and SDC,
and the timing and port reports of func, capture and shift mode at SS, TT
and FF with their power reports, one session a mode and corner. The final
revision's worst slacks in the hand-off timing are the following (ps).

=========  =====  ================  ================  ================
Level      Mode   SS setup / hold   TT setup / hold   FF setup / hold
=========  =====  ================  ================  ================
btb_way    func   +3.4 / +15.0      +52.7 / +11.6     +71.1 / +2.0
btb_way    capt.  +4,662.9 / +15.0  +4,768.6 / +11.6  +4,827.6 / +2.0
btb_way    shift  +9,356.9 / +90.0  +9,462.3 / +61.0  +9,524.0 / +41.2
btb_top    func   +17.3 / +21.8     +114.3 / +6.6     +161.2 / +1.3
btb_top    capt.  +4,163.1 / +17.2  +4,393.0 / +6.6   +4,529.4 / +1.3
btb_top    shift  +4,163.9 / +25.3  +4,392.1 / +10.2  +4,527.0 / +3.1
=========  =====  ================  ================  ================

The SPEF of each corner is the one extraction of the routed database,
copied under each corner's name, as in runs ``release-1`` and
``release-2``. The views are under ``build/`` and are not committed.

6 Open
======

* Design review R51, R54 and R58, open since the runs that found them.
* R68: the loop skew passes with 0.7 ps to spare.
* R69: four of the five ECO route attempts in the final top's ECO stage
  and slew step give the same marker count; about 50 minutes of the run
  could be saved.
* The final top's flat hold at FF in func and capture mode is +0.2 ps
  (project checks), and its sign-off hold at FF is +1.3 ps.
* The record rows in runs/signoff.csv of the final top are those of run
  ``release-2``; this run's figures lie within them.
