.. ============================================================================
.. release_5.rst : release 1.1, one make signoff from an empty build folder
.. ============================================================================

=====================================================================
Release Run 5: Release 1.1 from an Empty Build Folder
=====================================================================

1 Run
=====

Run ``release-5`` is one ``make signoff`` at commit ``16dfa4d``, from an
empty build folder (``build/`` a link to an empty cache folder) on a new
checkout, with OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d, 8 threads per
flow and 5 jobs per sign-off run, on a new machine with 15 cores and
48 GiB. It is the release run of release 1.1: the commits since run
``release-4`` add the top's abstract and timing models to the hand-off
views, correct the partition's slow view (design review R51), ship each
level's one extraction once, and stop the ECO route's attempts when the
marker count repeats (R69). Their effect on the release-4 databases was
measured in run ``views-1`` (runs/views_1.rst).

The target ran in the three phases of run ``release-4``
(runs/release_4.rst, section 1). It started at 09:07 UTC; phase 1 ended
at 10:17 UTC (1 h 10 min), phase 2 at
11:50 UTC and phase 3 at 12:39 UTC, 3 h 32 min in all (4 h 51 min in
run ``release-4``, on another machine). Every branch ended with exit code
0, every sign-off run of the target ended SIGNOFF PASS, and make ended
with exit code 0. The log of every step is under
``build/signoff/logs``.

The release runs (``signoff run --release``) were started by hand on the
same data, each into a folder of its own, as soon as the data that they
read was complete: the base configurations at 11:33 UTC (after phase 2's
base branch), the final ones at 11:56 UTC (after the final top's flow),
beside the target's later steps.

2 Base Revision
===============

2.1 Layout
----------

The base partition's stages (synth 17 s, place 30 s, scan 10 s, cts
168 s, route 1,080 s, eco 384 s, trim 27 s, final 14 s, report 23 s)
and the base top's stages (floorplan 5 s, pins 5 s, pdn 6 s, place 71 s,
scan 11 s, cts 256 s, route 944 s, eco 664 s, final 43 s, final report
47 s) gave the figures of runs ``release-1`` and ``release-4`` in every
line of their final reports: partition setup +3.0 ps at SS and hold +0.0
ps at FF, 2,207.8 um2 of standard cells, 14,115 cells, 2,876 scan flops;
top setup +9.7 ps at SS and hold +5.3 ps at FF, 2,017.1 um2, 13,743
cells, 1,954 scan flops, 587 hold buffers, 1,347 SLVT cells.

2.2 Sign-off
------------

``signoff run signoff/btb_way.toml -j 5 --out build/signoff/btb_way_full``
ended ``SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, and ``signoff run signoff/btb_top.toml -j 5
--out build/signoff/btb_top_full`` ended ``SIGNOFF PASS btb_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults`` (1,664 s in its
drc check, 1,455 s in its mutant check), each with its record check
passing (21 of 21 and 23 of 23 items). The top was timed through the
corrected partition views. Their figures are those of run ``release-4``:
partition setup +3.0 ps at SS (0.003033 ns), hold +0.07 ps at FF,
37.015 mW, 2,207.8 um2; top setup +9.7 ps at SS (0.009705 ns), hold
+5.0 ps at FF (0.004984 ns), 164.79 mW, wire length 214,010 um.

2.3 Own Checks, Simulations and Views
-------------------------------------

``make check-own`` passed every item with the figures of run
``release-4``: SLVT 8.771% of the partition's cells, 9.801% of the top's,
8.973% of the block; utilization 46.61% of the free core (47.039% with
the final revision's cells); skew across the levels 96.4 ps at SS and
56.1 ps at FF; loop skew worst pair -23.0 ps at SS; flat setup +4.6 ps
at SS, flat hold +17.3 ps at SS and +2.0 ps at FF in func mode; worst
redirect-loop pair +21.1 ps (``u_way0`` to ``u_way3``), loop hold
+63.0 ps at FF. ``make sim-checks`` passed the scan shift (4 partition and 20 top
chains over 975 edges at 10 ns) and the four-state reset (252 edges, 0
unknown controls), and both fault cases were caught. ``make handoff-base`` wrote every view of both base levels, with
the top's abstract and timing models; both comparisons passed and both
fault cases (a moved pin, a shifted arc) were caught.

``make check-own-faults``, run by hand on the base sign-off data after
the target (12:42 to 12:46 UTC), caught each of its faults: a fast clock
(flat setup -306.4 ps, loop pair ``u_way1`` to ``u_way1`` -77.8 ps), a
clock detour (loop skew +96.1 ps), a missing SPEF, an unknown cell, a
wrong partition reference, a SPEF without boundary nets, an SLVT share
over the limit (35.005%), a crowded floorplan (48.008%) and traffic in
the idle window (103.0% of full load), and passed the SLVT share and
the floorplan at their limits.

3 Final Revision
================

3.1 Final Partition
-------------------

The final partition's stages (eco_floorplan 5 s, place 31 s, scan 10 s,
cts 224 s, route 993 s, eco 1,123 s, reroute 771 s, trim 35 s, repeaters
363 s, fixes 396 s, final 14 s, report 26 s) gave the figures of run
``release-4`` in every line of the final report: setup +3.9 ps at SS and
hold +2.0 ps at FF, 2,240.7 um2 of standard cells, 14,383 cells, 2,892
scan flops, 47.3% utilization. Its ECO stage stopped after attempt 3 (12
markers, as after attempt 2) under the rule of design review R69, and the
full reroute from the guides ended with 0 markers.

3.2 Final Top
-------------

The final top's flow started from the base top's database when both
branches of phase 1 had ended. Under the rule of R69 its ECO stage
stopped after attempt 3 (177 markers, as after attempt 2) and its slew
step after attempt 3 (31 markers), where run ``release-4`` made five
attempts in each; both full reroutes ended with 0 markers. Its final
report gives every figure of run ``release-4``: setup +16.9 ps at SS and
hold +0.1 ps at FF, 2,129.1 um2 of standard cells, 14,480 cells, 2,009
scan flops, 954 hold buffers, 1,219 SLVT cells, and the four partition
clock pins at 197.1, 196.5, 196.3 and 196.2 ps at SS.

=====================  ===============  ===========  ============
Stage                  release-4 (s)    views-1 (s)  release-5 (s)
=====================  ===============  ===========  ============
eco                    2,730.5          1,705.4      1,376.8
reroute                872.6            927.3        755.4
slew, choose           26.1             27.9         23.3
loop setup, hold       120.6            115.3        103.1
pins                   62.2             51.7         46.9
slew, apply            2,653.2          1,463.4      1,274.6
slew, reroute          828.0            882.9        773.5
final, final report    96.6             86.9         84.0
Total                  7,389.8          5,260.8      4,437.6
=====================  ===============  ===========  ============

Run ``views-1`` made these stages on the machine of run ``release-4``
and saved 2,129 s (35 min) by the attempts alone. Run ``release-5``,
on a new machine, took 2,952 s (49 min) less than run ``release-4``; its
route stage, which the rule does not touch, took 891 s against 943 s, so
about 5% of each stage's time is the machine's. With the final
partition's ECO stage (1,123 s against 1,996 s), the final revision's
flow took about 1 h less than in run ``release-4``.

3.3 Sign-off
------------

``signoff run signoff/btb_way_final.toml -j 5 --out
build/signoff/btb_way_final`` ended ``SIGNOFF PASS btb_way_final: 30
passed; not applicable: antenna, rebuilt, levels, faults``, with frozen 4
of 4 and record 21 of 21 items passed and the figures of run
``release-4``: setup +3.4 ps at SS (0.003386 ns), hold +2.0 ps at FF
(0.002015 ns), 2,240.7 um2, 37.131 mW, IR drop 0.39% on VDD and 0.35% on
VSS.

``signoff run signoff/btb_top_final.toml -j 5 --out
build/signoff/btb_top_final``, after it, ended ``SIGNOFF PASS
btb_top_final: 31 passed; not applicable: antenna, rebuilt, faults``
(frozen 4 of 4, mutants 2 of 2 in 1,472 s, drc 3 of 3 in 1,698 s, levels
1 of 1, record 23 of 23), with the figures of run ``release-4``: setup
+17.3 ps at SS (0.017317 ns), hold +1.3 ps at FF (0.001325 ns), 2,129.1
um2 of standard cells, wire length 224,140 um, 165.28 mW, IR drop 1.46%
on VDD and 1.51% on VSS.

3.4 Own Checks, Simulations and Views
-------------------------------------

``make check-own-final`` passed every item with the figures of run
``release-4``: SLVT 8.858% of the partition's cells, 8.419% of the top's,
8.769% of the block; utilization 47.30%; skew across the levels 98.7 ps
at SS and 63.6 ps at FF; loop skew worst pair -29.3 ps at SS (all 16
pairs within 30 ps) and -16.2 ps at FF; flat setup +16.7 ps at SS; flat
hold +0.2 ps at FF in func and capture mode and +3.1 ps at FF in shift
mode; worst redirect-loop pair +31.8 ps, loop hold +71.4 ps at FF; idle
power 1.4200 of 26.1890 mW, 5.4% of full load. ``make
sim-checks-final`` passed the scan shift (4 partition and 20 top chains
over 979 edges at 10 ns) and the four-state reset of the patched RTL
(252 edges, 0 unknown controls).

``make handoff-final`` wrote every view of both final levels, with the
top's abstract (read-back comparison passed) and its models at SS, TT
and FF (every comparison passed). The largest difference between model
and routed database at any one port is given below (ps); the base
revision's figures are those of run ``views-1`` (runs/views_1.rst,
section 6), and setup, hold and insertion agree within 0.1 ps at every
port.

========  ======  ================================
Revision  Corner  Clock-to-output
========  ======  ================================
base      SS      0.9 (``predict_start[30]``)
base      TT      0.9 (``predict_start[30]``)
base      FF      0.9 (``predict_start[30]``)
final     SS      1.0 (``predict_start[30]``)
final     TT      1.0 (``predict_start[30]``)
final     FF      1.1 (``predict_start[30]``)
========  ======  ================================

The fault cases of the abstract (``refill_ready`` moved by one M5 track)
and of the model (``predict_valid`` 10 ps late at SS) run on the base
revision, in ``make handoff-base``, and were caught there.

The layout pictures of both tops drawn from this run's databases (the
flow's picture stage, run by hand) are byte-identical to
runs/btb_top_final.png and runs/final_btb_top.png, and the base
partition's picture to runs/btb_way_final.png. The final partition's
picture was not drawn again.

4 Release Runs
==============

``signoff run signoff/CONFIG.toml --release -j 4 --out
build/signoff/CONFIG_release5`` ran for each configuration, the
partition's before its top's, two at a time beside the target (base
configurations 11:33 to 12:17 UTC, final ones 11:56 to 12:43 UTC). Each
ended SIGNOFF PASS with the figures of the target's own sign-off run.

=================  ====================================  ====================================================
Configuration      Output folder                         Verdict
=================  ====================================  ====================================================
btb_way            build/signoff/btb_way_release5        SIGNOFF PASS, 29 passed, record 21 of 21
btb_top            build/signoff/btb_top_release5        SIGNOFF PASS, 30 passed, record 23 of 23
btb_way_final      build/signoff/btb_way_final_release5  SIGNOFF PASS, 30 passed, record 21 of 21
btb_top_final      build/signoff/btb_top_final_release5  SIGNOFF PASS, 31 passed, record 23 of 23
=================  ====================================  ====================================================

5 Open
======

* Design review R54: the partition's C-stage inputs, timed on its
  signed-off database at the 150 ps budget edge, miss setup by up to
  14.5 ps (base ``lookup_start[0]``, -14.45 ps; final
  ``lookup_odd_tag[2]``, -11.15 ps), so the transition is not in the
  partition's constraints; flat setup through those pins passes by
  +4.6 ps (base) and +16.7 ps (final) (runs/views_1.rst, section 4).
* R68: the loop skew passes with 0.7 ps to spare.
* R70: the partition's views carry no derate, so the top's timing through
  them is nominal inside the partitions; the flat timing of both levels
  stays the measure.
* The final top's flat hold at FF in func and capture mode is +0.2 ps.
