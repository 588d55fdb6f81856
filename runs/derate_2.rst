.. ============================================================================
.. derate_2.rst : the region arrays' check derate, final revision re-laid
.. ============================================================================

=====================================================================
Run derate-2: Region Arrays' Check Derate, Final Revision
=====================================================================

1 Run
=====

Run ``derate-2`` continues run ``derate-1`` (runs/derate_1.rst) in the same
build folder, on the same machine (15 cores, 48 GiB, about three times
slower per stage than that of run ``release-5``), with OpenROAD 26Q2, Yosys
0.69 and signoff 1.6d. Run ``derate-1`` had built both partitions and the
base top with the region arrays' check derate of commit ``18c2df0`` and
had taken the final top through its ECO stage and its full reroute. Run
``derate-2`` took the final top from there to GDS with the hold step of
commit ``a1ce8d2``, signed off the final partition and the final top, ran
the project's checks, simulations and hand-off views of the final revision,
and made the release runs (``signoff run --release``) of both tops and of
the final partition. Each
step was started on its own with its make target or its recipe's command
line, as given below, since a whole ``make signoff`` takes about ten hours
on this machine. Every figure below is from this run unless another run
is named.

2 Final Partition
=================

The final partition of run ``derate-1`` (section 2 there: setup +3.9 ps at
SS and hold +2.0 ps at FF in its flow report, 2,240.7 um2, 14,383 cells)
is not affected by the derate, which the top's constraints carry.
``signoff run signoff/btb_way_final.toml -j 5 --out
build/signoff/btb_way_final`` ended ``SIGNOFF PASS btb_way_final: 30
passed; not applicable: antenna, rebuilt, levels, faults`` in 1,342 s,
with setup +3.4 ps at SS (``setup_slack_ns=0.003386``), hold +2.0 ps at FF
(``hold_slack_ns=0.002015``), 37.131 mW and its record check 21 of 21, as
in run ``release-5``.

3 Final Top
===========

3.1 Layout up to the full reroute
---------------------------------

From run ``derate-1``: the final top's place (125 s), scan (22 s), tree
(494 s) and route (2,033 s) stages; its ECO stage (4,367 s) began at setup
-26.6 ps at SS and hold -6.9 ps at FF and ended at +10.3 ps and +2.4 ps on
the flow's extraction, with router markers, and the full reroute from the
guides (``eco/reroute.tcl``, 1,697 s) ended with 0 markers.

3.2 Slew, loop and partition clock steps
----------------------------------------

On the rerouted database the final revision's steps (eco/README.rst,
section 5.6) gave, in this run:

.. code-block:: text

   Before: setup 9.1 ps at SS, hold -0.6 ps at FF in the functional mode
   Slew: size place4099 (BUFx3_ASAP7_75t_L) to BUFx5_ASAP7_75t_SL on net4099, worst load 289.6 ps
   Slew: size place4102 (BUFx3_ASAP7_75t_L) to BUFx5_ASAP7_75t_SL on net4102, worst load 294.7 ps
   Slew: swap place4098 (BUFx3_ASAP7_75t_L) to BUFx3_ASAP7_75t_SL on net4098, worst load 297.7 ps
   Slew: swap place4145 (BUFx3_ASAP7_75t_L) to BUFx3_ASAP7_75t_SL on net4145, worst load 287.8 ps
   Loop: flat setup -11.8 ps at SS before
   Loop: round 1, u_arbiter.update_branch_valid[0]$_DFFE_PP_/QN to u_way0/merge_targets[99]$_DFFE_PP_/D at -11.8 ps, 7 cells to SL
   Loop: flat setup +9.5 ps at SS after 7 swaps
   Loop: flat hold -3.2 ps at FF before
   Loop: 7 swaps kept, 0 dropped; flat hold -3.2 ps at FF after
   Pins: worst loop skew -35.7 ps at SS before
   Pins: chosen BUFx8 BUFx12 BUFx6f BUFx12, worst loop skew -29.5 ps at SS (limit 30), 2 buffers resized

The top's own timing (through the partition views) had hold at FF at
-0.6 ps after the reroute, and the flat timing of both levels -3.2 ps. The
flat report at FF, with the derate:

.. code-block:: text

   u_fetch.g_region[1].u_region.u_macro/addr_in[3] (fakeram7_256x32)  391.41  388.20   -3.21 (VIOLATED)
   u_fetch.g_region[1].u_region.u_macro/addr_in[0] (fakeram7_256x32)  391.41  388.70   -2.71 (VIOLATED)
   u_fetch.g_region[1].u_region.u_macro/addr_in[4] (fakeram7_256x32)  391.41  389.44   -1.97 (VIOLATED)
   u_fetch.staged_address[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  331.80  331.00   -0.81 (VIOLATED)

The worst path starts at ``u_way1/result_region[4]`` and reaches the
array through three top gates (AO222x2, OA211x2, OR2x2), all in the R
flavour; the array's check is 55.0 ps with the derate. The top's own
timing gave ``u_fetch.staged_address[2]`` -0.95 ps from
``fetch_address[2]``.

3.3 Hold step
-------------

A first version of the hold step swapped top cells on the failing paths
to the L flavour. In ASAP7, L (LVT) is faster than R (RVT), not slower, so
each swap made hold worse, from -3.3 ps to -14.0 ps at ``addr_in[3]``
after three swaps; the step was stopped before its changes were applied,
and its database was not used. Commit ``a1ce8d2`` puts hold buffers in
its place (``eco/top_loop.tcl``, ``hold_fix`` and ``hold_check``):

.. code-block:: text

   Loop: flat hold -3.7 ps at FF before hold buffers
   Loop: hold round 1, u_fetch.push_end[1]$_DFF_P_/D at -3.7 ps at FF, buffer before it
   Loop: hold round 2, u_fetch.g_region[1].u_region.u_macro/addr_in[3] at -3.3 ps at FF, buffer before it
   ...
   Loop: hold round 17, u_fetch.g_region[1].u_region.u_macro/addr_in[2] at +3.9 ps at FF, buffer before it
   Loop: flat hold +2.0 ps at FF after 17 hold buffers
   Loop: flat setup +9.5 ps at SS before hold buffers
   Loop: 17 hold buffers kept, 0 dropped; flat setup +9.5 ps at SS after

The flat hold of -3.7 ps before the buffers (against -3.2 ps before the
partition clock sizes) is that of the chosen clock buffer sizes. The 17
buffers are 7 before 5 pins of region array 1's address (two each before
``addr_in[0]`` and ``addr_in[4]``), and one each before 2 bits of
``u_fetch.push_end``, 3 of ``u_fetch.staged_address`` and 5 of
``u_arbiter.staged_line``. The
remaining +2.0 ps lies at scan inputs inside the partitions, which are
signed off as they stand.

The apply session (``SLEW_STEP=apply``, 3,858 s on 8 threads) made the 30
changes (2 slew sizes, 2 slew swaps, 7 loop swaps, 2 clock buffer sizes,
17 hold buffers), legalized the new and resized cells with every other
cell locked (largest move 0.8 um) and routed their nets: the ECO route's
first attempt stopped with DRT-1231 on ``u_fetch.push_start[46]``'s scan
enable, the second and third ended with 30 markers each, and the step
then reported ``After: setup 9.2 ps at SS, hold 3.7 ps at FF in the
functional mode, 30 changes``.

The full reroute that follows where the apply session's route leaves
markers (``eco/reroute.tcl``) ended with 0 markers in 2,016 s, and the
final stage (GDS with the final partition's stream) and the final report
stage followed (``make eco-btb_top-final-report``, with the steps above
made up to date by ``-o``). That final report gave setup +11.1 ps at SS
and hold +2.9 ps at FF.

3.4 Open nets
-------------

The first sign-off run on that database (``signoff run
signoff/btb_top_final.toml -j 5 --out build/signoff/btb_top_final``,
stopped after these checks) failed the routing, LVS and
parasitics checks on the same four nets, and passed every timing check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 739 s
           fail SS: 4 of 15063 loaded nets have no or partial parasitics (unrouted or open?): top_hold_buffer_0_net, top_hold_buffer_6_net, top_hold_buffer_9_net, top_hold_buffer_11_net
   FAIL  lvs          6 of 7 items passed, 797 s
           fail opens: 4 of 15079 nets open: top_hold_buffer_0_net (u_fetch.push_end[1]$_DFF_P_/D on V1 at 234.549 169.137 um does not reach top_hold_buffer_0/Y), ...
   FAIL  routing      4 of 5 items passed, 1602 s

In the database the four nets had no wire and no guide, while the other
13 buffers' nets had both. The apply session of ``top_slew.tcl`` creates
and connects its buffers before it starts the incremental global route,
which gives guides only to nets that change after its start; the other
buffers' nets changed when the legalizer moved their buffers, and these
four buffers were left where they were put. Neither router reported
them. The release run started beside it was stopped too, as was ``make
handoff-final``; ``make sim-checks-final`` had passed on the same netlist
(section 4).

A new incremental global route in a session of its own, with one pin of
each net taken off and on again, gave them no guide either (the step
stopped on its own check). ``eco/reroute.tcl`` therefore now finds every
open net, writes its guides as the global router does for a net within
two neighbouring grid cells, and fails if a net is still open after its
route. It was run again on the final top's database, as the make recipe
runs it after the apply session:

.. code-block:: text

   Reroute: 4 nets with two pins or more have no wire, first top_hold_buffer_0_net; guides made for them
   Reroute: guides for top_hold_buffer_0_net over (234.27, 168.72) to (234.84, 169.29) um
   Reroute: guides for top_hold_buffer_6_net over (218.31, 30.21) to (218.88, 30.78) um
   Reroute: guides for top_hold_buffer_9_net over (222.30, 33.63) to (223.44, 34.20) um
   Reroute: guides for top_hold_buffer_11_net over (212.04, 174.99) to (212.61, 175.56) um
   Reroute: 30 markers from the ECO stage; wires of 15059 signal and clock nets destroyed, guides kept
   Reroute: 0 markers after the full reroute
   Stage reroute: 1833.1 s on 8 threads

The final and final report stages then ran again (``make
eco-btb_top-final-report`` with ``-W`` on the new ``5_eco.odb``). The
netlist is the same as before, byte for byte; only wires changed. The
final report:

.. code-block:: text

   Standard cells                           2131.0 um2
   Cells                                     14522
   Scan flops                                 2009
   Hold buffers                                959
   SLVT cells                                 1432
   Setup WNS slow                              9.3 ps
   Hold WNS fast                               4.2 ps
   Top register clock slow                521.8 ps mean, 508.7 to 533.6 ps, skew 24.9 ps
   u_way0 clock slow                      201.2 ps at the pin, registers 481.2 to 561.5 ps
   u_way1 clock slow                      201.1 ps at the pin, registers 481.0 to 561.3 ps
   u_way2 clock slow                      200.7 ps at the pin, registers 480.6 to 560.9 ps
   u_way3 clock slow                      200.9 ps at the pin, registers 480.9 to 561.2 ps
   Skew across the levels slow             80.9 ps, 480.6 to 561.5 ps
   Top register clock fast                300.8 ps mean, 283.5 to 308.7 ps, skew 25.2 ps
   u_way0 clock fast                      115.0 ps at the pin, registers 250.6 to 307.1 ps
   u_way1 clock fast                      116.2 ps at the pin, registers 251.8 to 308.3 ps
   u_way2 clock fast                      115.8 ps at the pin, registers 251.4 to 307.9 ps
   u_way3 clock fast                      115.0 ps at the pin, registers 250.6 to 307.1 ps
   Skew across the levels fast             58.1 ps, 250.6 to 308.7 ps
   u_fetch.g_region[0].u_region.u_macro clock slow    +6.6 ps against 127 launching registers
   u_fetch.g_region[0].u_region.u_macro clock fast   +19.5 ps against 127 launching registers
   u_fetch.g_region[1].u_region.u_macro clock slow    +5.6 ps against 127 launching registers
   u_fetch.g_region[1].u_region.u_macro clock fast   +19.8 ps against 127 launching registers

The partition clock pins lie within 0.5 ps of each other at SS. The
picture ``runs/final_btb_top.png`` is drawn from this database by the
picture stage of ``eco/layout.mk``.

4 Final Top Sign-off and Checks
===============================

4.1 Sign-off
------------

``signoff run signoff/btb_top_final.toml --release -j 6 --out
build/signoff/btb_top_final``, started at 06:16 UTC on the database
of section 3.4, into the folder that the project's checks read (one run
in place of the normal and the release run), ended
``SIGNOFF PASS btb_top_final: 31 passed; not applicable: antenna, rebuilt,
faults`` in 3,759 s, with its record check 23 of 23:

.. code-block:: text

   slack setup/func/SS pass 0.010662 ns (at least 0), snoop_line[9] to u_arbiter.snoop_previous[23]$_DFFE_PP_/D
   slack hold/func/FF pass 0.00422 ns (at least 0), u_arbiter.region_upper[78]$_DFFE_PP_/QN to u_fetch.g_region[0].u_region.u_macro/wd_in[3]
   slack hold/capture/SS pass 0.003206 ns (at least 0), scan_in[18] to u_arbiter.region_upper[69]$_DFFE_PP_/SI
   slack hold/shift/FF pass 0.00422 ns (at least 0), u_arbiter.region_upper[78]$_DFFE_PP_/QN to u_fetch.g_region[0].u_region.u_macro/wd_in[3]
   ir drop/VDD pass 1.4599 % (at most 2), 10.2 mV at u_way1 (171, 113.4)
   ir drop/VSS pass 1.506 % (at most 2), 10.5 mV at u_way2 (282.768, 113.405)
   power total pass 165.4 mW on the run test=workload,revision=final, mode func, corner TT
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

with 2,131.0 um2 of standard cells and 224,250 um of wire. Routing, LVS
(traced to the cells' pins; the kit has no LVS deck), parasitics and DRC
passed. Its slowest checks were the mutants (3,258 s) and DRC.

4.2 Project checks
------------------

``make check-own-final`` on that run's data ended with exit code 2 on two
failures, both the same path:

.. code-block:: text

   FAIL  flat/hold/func/FF                  WNS -2.5 ps, TNS -2.5 ps
   FAIL  flat/hold/capture/FF               WNS -2.5 ps, TNS -2.5 ps

   Startpoint: u_way1/result_region[7]$_DFF_P_
   ...
   2    1.8    9.9   19.1  336.4 ^ _11005_/Y (AO222x2_ASAP7_75t_R)
   1    1.3    9.7   19.0  355.4 ^ _11149_/Y (OA211x2_ASAP7_75t_R)
   1   10.7   39.4   20.3  375.7 ^ _11150_/Y (OR2x2_ASAP7_75t_R)
                43.2   13.4  389.2 ^ u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)
   ...
                28.8   36.0  328.8 ^ array_clock_buffer_1/Y (BUFx12_ASAP7_75t_R)
                17.0    2.8  331.5 ^ u_fetch.g_region[1].u_region.u_macro/clk (fakeram7_256x32)
                        8.0  339.5   clock uncertainty
                       -2.8  336.7   clock reconvergence pessimism
                       55.0  391.7   library hold time
                              -2.5   slack (VIOLATED)

The hold step had left ``addr_in[6]`` above its 4 ps margin on the
extraction it read, which was that of the rerouted database before the
apply session; the apply session's route and the full reroute after it
laid the nets of region array 1's address again. The sign-off run times
the top through the partition views and passes (section 4.1); section 4.4
gives this pin's slack both ways. Every other check passed:

.. code-block:: text

   PASS  vt/block                           9.060% (6528 of 72054 cells), limit 35%
   PASS  utilization                        47.30% of 4736.8 um2 free core with the final revision's own cells, target 47%, limit 48%
   PASS  skew/launch_capture/SS             98.6 ps (setup pairs +70.0, hold pairs -98.6), limit 100
   PASS  skew/loop/u_way0/u_way3/SS         -29.4 ps, u_way0/result_odd_index[1]$_DFF_P_/CLK to u_way3/u_odd_tag.u_macro, limit 30
   PASS  skew/launch_capture/FF             63.6 ps (setup pairs +59.3, hold pairs -63.6), limit 100
   PASS  flat/setup/func/SS                 WNS +10.7 ps, TNS 0.0 ps
   PASS  flat/hold/func/SS                  WNS +18.8 ps, TNS 0.0 ps
   PASS  flat/loop/u_way3/u_way0            slack +38.5 ps to u_way0/u_odd_tag.u_macro/addr_in[0]
   PASS  flat/loop_hold/u_way1/FF           slack +71.0 ps to u_way2/u_even_target.u_macro/addr_in[7]
   PASS  flat/hold/capture/SS               WNS +3.2 ps, TNS 0.0 ps
   PASS  flat/hold/shift/FF                 WNS +5.0 ps, TNS 0.0 ps
   PASS  power/idle_share                   idle 1.4522 mW, full load 26.2416 mW, 5.5% of full load, limit 15%

The 16 loop skew pairs at SS lie between 27.5 and 29.4 ps (limit 30), at
FF between 14.0 and 16.6 ps.

A swap of the region array's clock buffer (``array_clock_buffer_1``,
BUFx12 R) to the L flavour keeps its footprint and every wire. Timed flat
on this run's netlists and extraction in ``sta`` (not a flow step, and not
signed off), it gave flat hold at FF +2.0 ps worst (the partitions' scan
inputs) and +2.3 ps at ``addr_in[6]``, setup into the array at SS +74.0
ps against +84.6 ps, and flat setup at SS +10.7 ps as before. It is the
next step (design review R73); it needs the final stage, the sign-off run
and the project's checks again, about two hours on this machine, and
was not made in this run.

4.3 Simulations and hand-off views
----------------------------------

``make sim-checks-final`` (on the final netlist, which the reroute of
section 3.4 left the same byte for byte) passed: every chain flushed
(``SCAN PASS 20 chains, 979 edges at 10.0 ns``; 16 partition chains of
723, top chains of 503, 503, 503 and 500, bit 19 not inverting) and the
four-state reset on the patched RTL (``RESET PASS``, no unknown control).
``make handoff-final`` (with the final top's report made up to date by
``-o``) rebuilt every hand-off view of the final revision on that database
and passed: the abstract comparison (``abstract compare: pass``; 453.6 x
226.8 um, 558 pins) and the model comparisons at SS, TT and FF (``model
compare: pass``), where setup, hold and insertion agreed within 0.2 ps at
every port and the clock-to-output within 1.3 ps (``predict_start[30]``,
SS). The hand-off timing of the top through the partition views gave
+10.7 ps of setup at SS and +4.2 ps of hold at FF in func mode (at a
region array's ``wd_in``), +3.2 ps of hold at SS in capture mode and
+5.0 ps at FF in shift mode. The fault cases of the hand-off checks are
run by ``make handoff-base`` only; they passed in run ``derate-1``.

4.4 Region-array pins
---------------------

``make region-pins CHECKS_REVISION=final`` on the sign-off run's data,
and the same with ``REGION_CHECK_DERATE=1.0``, which takes the arrays'
check derate out again on the same layout (the final top was not laid out
without it in this run). The worst slack of each pin group in func mode
(ps), before (derate 1.0) and after (1.10):

==========================  ===================  ===================
Pin group, check            Top: before / after  Flat: before / after
==========================  ===================  ===================
``addr_in`` setup at SS     +89.6 / +84.6        +89.6 / +84.6
``wd_in`` setup at SS       +187.3 / +182.3      +187.3 / +182.3
``ce_in`` setup at SS       +96.8 / +91.8        +90.9 / +85.9
``we_in`` setup at SS       +273.5 / +268.5      +273.5 / +268.5
``addr_in`` hold at SS      +114.6 / +109.6      +97.1 / +92.1
``addr_in`` hold at FF      +12.2 / +7.2         +2.5 / -2.5
``wd_in`` hold at FF        +9.2 / +4.2          +9.2 / +4.2
``ce_in`` hold at FF        +25.4 / +20.4        +15.4 / +10.4
``we_in`` hold at FF        +68.6 / +63.6        +68.6 / +63.6
==========================  ===================  ===================

The tool's lines for the worst address pins, with the derate:

.. code-block:: text

   top,  func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1558.5 1473.9   84.6 (MET)
   flat, func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1558.5 1473.9   84.6 (MET)
   top,  func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  391.7  398.9    7.2 (MET)
   flat, func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  391.7  389.2   -2.5 (VIOLATED)

and without it:

.. code-block:: text

   top,  func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[2] (fakeram7_256x32) 1563.5 1473.9   89.6 (MET)
   top,  func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  386.7  398.9   12.2 (MET)
   flat, func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[6] (fakeram7_256x32)  386.7  389.2    2.5 (MET)

Each figure moves by the 5 ps of the derate. The flat hold at
``addr_in[6]`` is 9.7 ps below the top's through the partition views, the
same arrival at the array 9.7 ps earlier in the flat design. The final
top's region arrays are clocked 5.6 to 6.6 ps after their launching
registers at SS (section 3.4), against 14.7 to 17.2 ps before them in
the base top, which gives the final top's array addresses more setup and
less hold than the base's. Capture mode gives the same hold figures.

5 Release Runs
==============

``signoff run signoff/btb_top.toml --release -j 5 --out
build/signoff/btb_top_release`` on the base top of run ``derate-1`` ended
``SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` in 3,977 s, with its record check 23 of 23 and the
figures of run ``derate-1``'s sign-off run (setup +5.0 ps at SS, hold
+7.0 ps at FF, 164.7 mW).

``signoff run signoff/btb_way_final.toml --release -j 4 --out
build/signoff/btb_way_final_release`` ended ``SIGNOFF PASS btb_way_final:
30 passed; not applicable: antenna, rebuilt, levels, faults`` in about
1,980 s, with its record check 21 of 21. The final top's release run is
the sign-off run of section 4.1. The base partition's release run was not
made again: its layout and figures are those of run ``release-5``, whose
release run passed.

6 Open
======

* The project's flat hold check at FF fails by 2.5 ps in func and
  capture mode at ``addr_in[6]`` of region array 1 (section 4.2, design
  review R73). The swap of ``array_clock_buffer_1`` to the L flavour, timed
  flat on the sign-off data, mends it; it is not made, and the final stage,
  the final top's sign-off run, ``make check-own-final`` and ``make
  handoff-final`` would follow it.
* The hold step chooses on the extraction before the apply session's
  route and the full reroute, which lay the nets of its pins again; a
  margin of 4 ps was not enough here (R73).
* One ``make signoff`` end to end with the derate has not been run: on
  this machine it takes about ten hours.
