.. ============================================================================
.. derate_3.rst : the region-array hold step on the final top
.. ============================================================================

=====================================================================
Run derate-3: Region Arrays' Hold at the Final Top
=====================================================================

1 Run
=====

Run ``derate-3`` continues run ``derate-2`` (runs/derate_2.rst) in the same
build folder, on the same machine (15 cores, 48 GiB), with OpenROAD 26Q2,
Yosys 0.69 and signoff 1.6d. Run ``derate-2`` had laid out the final top
with the region arrays' check derate, and its sign-off runs passed, but
the project's flat hold check at FF missed by 2.5 ps at ``addr_in[6]`` of
region array 1 (section 4.2 there). Run ``derate-3`` took that database
through the region-array hold step (``eco/top_array.tcl``, eco/README.rst,
section 5.6), the final stage and its report, then signed off the final
top, ran ``make check-own-final``, ``make sim-checks-final``, ``make
handoff-final`` and the region-array pin report, all on 2026-12-24 between
09:25 and 11:12 UTC. The final partition and the steps before the array
step are those of run ``derate-2``, whose figures they keep. Each step was
started on its own with its make target or its recipe's command line, as
in run ``derate-2``. Every figure below is from this run unless another
run is named.

The array step of this run was made from a copy of the step that did not
reach the repository. The committed ``eco/top_array.tcl`` was written
again from it and run on the same input database
(``5_eco_slewed.odb``, the database of run ``derate-2``) into a scratch
folder: it printed the same lines as below, wrote the same
``5_array.tcl`` and netlist, and its ``5_eco.odb`` has the same MD5 sum
(``40e45fdf...``) as the one that this run's final stage read. The
extraction differs only in its date line. Its apply session, given a
swap from BUFx12 R to BUFx10 L, stopped with ``Array: BUFx12_ASAP7_75t_R
and BUFx10_ASAP7_75t_L differ on the routing or cut layers,
array_clock_buffer_1 needs a route`` and wrote no database.

2 Region-Array Hold Step
========================

The step's summary, ``reports/5_array.rpt`` (export 17.7 s, flat fix at
FF 142.1 s, flat check at SS 133.5 s, apply 1.1 s):

.. code-block:: text

   Array: netlist and extraction of 5_eco_slewed.odb written
   Array: flat hold -2.5 ps at FF before
   Array: u_fetch.g_region[0].u_region.u_macro hold in +4.0 ps, out +222.2 ps at FF
   Array: u_fetch.g_region[1].u_region.u_macro hold in -2.5 ps, out +225.9 ps at FF
   Array: array_clock_buffer_1 BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L, hold in +2.3 ps, out +221.8 ps at FF
   Array: swap array_clock_buffer_1 BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L for u_fetch.g_region[1].u_region.u_macro
   Array: flat hold +2.0 ps at FF after 1 swaps
   Array: flat setup +10.7 ps, hold +18.8 ps at SS before
   Array: array_clock_buffer_1 BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L, setup in +74.0 ps, out +377.2 ps, hold out +242.2 ps at SS
   Array: 1 swaps kept, 0 dropped; flat setup +10.7 ps, hold +18.8 ps at SS after
   Array: swap array_clock_buffer_1 BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L
   Array: 5_eco.odb written

The L flavour clocks region array 1 4.8 ps earlier at FF: hold into it
goes from -2.5 to +2.3 ps, and hold from its outputs from +225.9 to
+221.8 ps. Setup into it at SS goes from +84.6 ps (run ``derate-2``) to
+74.0 ps. Region array 0, with +4.0 ps of hold into it, kept its R
buffer. The swap keeps the footprint and every wire, and no route
followed.

3 Final Stage
=============

The final stage (124 s, 8 threads) and its report (122 s) on that
database:

.. code-block:: text

   Standard cells                           2131.0 um2
   Cells                                     14522
   Hold buffers                                959
   SLVT cells                                 1432
   Setup WNS slow                              9.3 ps
   Hold WNS fast                               4.2 ps
   Top register clock slow                521.8 ps mean, 508.7 to 533.6 ps, skew 24.9 ps
   Skew across the levels slow             80.9 ps, 480.6 to 561.5 ps
   Top register clock fast                300.8 ps mean, 283.5 to 308.7 ps, skew 25.2 ps
   Skew across the levels fast             58.1 ps, 250.6 to 308.7 ps
   u_fetch.g_region[0].u_region.u_macro clock slow    +6.6 ps against 127 launching registers
   u_fetch.g_region[0].u_region.u_macro clock fast   +19.5 ps against 127 launching registers
   u_fetch.g_region[1].u_region.u_macro clock slow    -5.8 ps against 127 launching registers
   u_fetch.g_region[1].u_region.u_macro clock fast   +15.4 ps against 127 launching registers

Every figure equals run ``derate-2``'s but region array 1's clock, which
was +5.6 ps at SS and +19.8 ps at FF there. The layout picture drawn from
this database (runs/final_btb_top.png) is the same file, byte for byte,
as run ``derate-2``'s.

4 Final Top Sign-off and Checks
===============================

4.1 Sign-off
------------

``signoff run signoff/btb_top_final.toml --release -j 6 --out
build/signoff/btb_top_final``, started at 09:43 UTC, into the folder that
the project's checks read (one run in place of the normal and the release
run), ended ``SIGNOFF PASS btb_top_final: 31 passed; not applicable:
antenna, rebuilt, faults`` after about 58 minutes, with its record check
23 of 23 (its ``levels`` check read the final partition's release run of
run ``derate-2``). From its report:

.. code-block:: text

   slack setup/func/SS pass 0.010662 ns (at least 0), snoop_line[9] to u_arbiter.snoop_previous[23]$_DFFE_PP_/D
   slack hold/func/FF pass 0.00422 ns (at least 0), u_arbiter.region_upper[78]$_DFFE_PP_/QN to u_fetch.g_region[0].u_region.u_macro/wd_in[3]
   slack hold/capture/SS pass 0.003206 ns (at least 0), scan_in[18] to u_arbiter.region_upper[69]$_DFFE_PP_/SI
   slack hold/shift/SS pass 0.003206 ns (at least 0), scan_in[18] to u_arbiter.region_upper[69]$_DFFE_PP_/SI
   slack hold/shift/FF pass 0.00422 ns (at least 0), u_arbiter.region_upper[78]$_DFFE_PP_/QN to u_fetch.g_region[0].u_region.u_macro/wd_in[3]
   ir drop/VDD pass 1.4599 % (at most 2), 10.2 mV at u_way1 (171, 113.4)
   ir drop/VSS pass 1.506 % (at most 2), 10.5 mV at u_way2 (282.768, 113.405)
   power total pass 165.4 mW on the run test=workload,revision=final, mode func, corner TT
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   routing opens pass 0 of 15077 signal nets open
   lvs opens pass 0 of 15079 nets open

with 2,131.0 um2 of standard cells, 224,248 um of wire and 0 router
violations. Its slowest checks were DRC (3,462 s) and the mutants
(2,743 s). Its slack, IR drop, power and mutant figures equal run
``derate-2``'s.

4.2 Project checks
------------------

``make check-own-final`` on that run's data (10:52 to 11:12 UTC) ended
with exit code 0, every item passing:

.. code-block:: text

   PASS  vt/block                           9.060% (6528 of 72054 cells), limit 35%
   PASS  utilization                        47.30% of 4736.8 um2 free core with the final revision's own cells, target 47%, limit 48%
   PASS  skew/launch_capture/SS             98.6 ps (setup pairs +70.0, hold pairs -98.6), limit 100
   PASS  skew/loop/u_way0/u_way3/SS         -29.4 ps, u_way0/result_odd_index[1]$_DFF_P_/CLK to u_way3/u_odd_tag.u_macro, limit 30
   PASS  skew/launch_capture/FF             63.6 ps (setup pairs +59.3, hold pairs -63.6), limit 100
   PASS  flat/setup/func/SS                 WNS +10.7 ps, TNS 0.0 ps
   PASS  flat/hold/func/SS                  WNS +18.8 ps, TNS 0.0 ps
   PASS  flat/hold/func/FF                  WNS +2.0 ps, TNS 0.0 ps
   PASS  flat/hold/capture/SS               WNS +3.2 ps, TNS 0.0 ps
   PASS  flat/hold/capture/FF               WNS +2.0 ps, TNS 0.0 ps
   PASS  flat/hold/shift/FF                 WNS +5.0 ps, TNS 0.0 ps
   PASS  flat/loop/u_way3/u_way0            slack +38.5 ps to u_way0/u_odd_tag.u_macro/addr_in[0]
   PASS  flat/loop_hold/u_way1/FF           slack +71.0 ps to u_way2/u_even_target.u_macro/addr_in[7]
   PASS  power/idle_share                   idle 1.4523 mW, full load 26.2421 mW, 5.5% of full load, limit 15%

The worst flat hold path at FF (+2.0 ps) now lies inside ``u_way2``, from
``even_targets[74]`` to the scan input of ``hold_targets[123]``; region
array 1's ``addr_in[6]`` has +2.3 ps (section 4.4). The 16 loop skew pairs
lie between 27.5 and 29.4 ps at SS (limit 30) and between 14.0 and 16.6
ps at FF, as in run ``derate-2``; the region arrays are not in them.

4.3 Simulations and hand-off views
----------------------------------

``make sim-checks-final`` (7 min 50 s) passed: ``SCAN PASS 20 chains, 979
edges at 10.0 ns`` (16 partition chains of 723, top chains of 503, 503,
503 and 500) and ``RESET PASS`` (252 edges, 0 unknown controls). ``make
handoff-final`` (29 min; the final partition's report and views, and the
final top's report, made up to date by ``-o``) rebuilt every hand-off view
of the final revision from this database and passed: ``abstract compare:
pass`` and ``model compare: pass`` at SS, TT and FF, where setup and hold
agreed within 0.2 ps at every port group, insertion within 0.05 ps, and
clock-to-output within 1.3 ps (``predict_start[30]``, SS). Its port
reports give the worst slacks of run ``derate-2`` at every port bus (for
example ``fetch_address`` hold +5.4 ps at FF, ``snoop_line`` setup +10.7 ps
at SS).

4.4 Region-array pins
---------------------

``make region-pins CHECKS_REVISION=final`` on this run's sign-off data,
and the same with ``REGION_CHECK_DERATE=1.0``, which takes the arrays'
check derate out again on the same layout. The worst slack of each pin
group in func mode (ps), before (derate 1.0) and after (1.10):

==========================  ===================  ===================
Pin group, check            Top: before / after  Flat: before / after
==========================  ===================  ===================
``addr_in`` setup at SS     +79.0 / +74.0        +79.0 / +74.0
``wd_in`` setup at SS       +176.7 / +171.7      +176.7 / +171.7
``ce_in`` setup at SS       +86.2 / +81.2        +80.2 / +75.2
``we_in`` setup at SS       +262.9 / +257.9      +262.9 / +257.9
``addr_in`` hold at SS      +114.6 / +109.6      +97.1 / +92.1
``addr_in`` hold at FF      +17.0 / +12.0        +7.3 / +2.3
``wd_in`` hold at FF        +9.2 / +4.2          +9.2 / +4.2
``ce_in`` hold at FF        +25.4 / +20.4        +15.4 / +10.4
``we_in`` hold at FF        +73.4 / +68.4        +73.4 / +68.4
==========================  ===================  ===================

The tool's lines for the worst address pins, with the derate:

.. code-block:: text

   top,  func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1547.8 1473.9   74.0 (MET)
   flat, func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1547.8 1473.9   74.0 (MET)
   top,  func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  386.9  398.9   12.0 (MET)
   flat, func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  386.9  389.2    2.3 (MET)

and without it:

.. code-block:: text

   top,  func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1552.8 1473.9   79.0 (MET)
   flat, func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1552.8 1473.9   79.0 (MET)
   top,  func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  381.9  398.9   17.0 (MET)
   flat, func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  381.9  389.2    7.3 (MET)

Each figure moves by the 5 ps of the derate. Against run ``derate-2``
(section 4.4 there) only region array 1's pins move: its hold required
time at FF is 4.8 ps earlier (386.9 against 391.7 ps, same arrival of
389.2 ps), and its setup required time at SS 10.7 ps earlier (1547.8
against 1558.5 ps, same arrival of 1473.9 ps). ``wd_in`` hold at FF (+4.2 ps) and the
flat ``ce_in`` hold at FF (+10.4 ps) are region array 0's, unchanged.
Capture mode gives the same hold figures; in shift mode no timed path
reaches the pins.

5 Open
======

* One ``make signoff`` end to end with the derate has not been run: on
  this machine it takes about ten hours. The final top's figures above
  come from steps started one by one on run ``derate-2``'s database.
* The base partition's release run was not repeated; its layout is that
  of run ``release-5``, whose release run passed.
* Design review R54, R68 (loop skew 29.4 ps at SS against 30 ps) and R70
  stay open.
