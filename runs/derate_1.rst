.. ============================================================================
.. derate_1.rst : the region arrays' check derate, base revision re-laid
.. ============================================================================

=====================================================================
Run derate-1: Region Arrays' Check Derate, Base Revision
=====================================================================

1 Run
=====

The specification, section 10.2, gives the arrays a typical view only,
with 50 ps of setup and hold, and a 10% derate, so that they need 55 ps of
hold. The partition's constraints derate its arrays' delays and checks.
Up to commit ``1fdce6a`` the top's constraints (func, capture and shift
mode, both revisions), the top's model constraints and the flat check of
both levels derated the region arrays' (``fakeram7_256x32``) delays only,
so each region-array pin was timed against 50 ps of setup and hold. Commit
``18c2df0`` sets ``-cell_check`` 1.10 on them, early and late, in all
three places. The hold repair of the top's tree and route stages reads the
same constraints, so the top was laid out again.

Run ``derate-1`` is one ``make signoff`` at commit ``edca4fc`` (the
constraints above and the bench's record bound of 13 cycles), from an empty
build folder on a new checkout, with OpenROAD 26Q2, Yosys 0.69 and signoff
1.6d, 8 threads per flow and 5 jobs per sign-off run, on a new machine with
15 cores and 48 GiB. It started at 21:20 UTC. This machine took about three
times as long as that of run ``release-5`` for each stage (partition route
3,078 s against 1,080 s, partition tree 492 s against 168 s), so the target
could not end within the session. It was stopped by hand at 00:33 UTC in
its phase 2, after the partition's sign-off run, and the later steps were
run by hand as given below. Every figure below is from this run.

2 Partitions
============

Both partitions are not affected by the change and were built again from
RTL. Their final reports equal those of run ``release-5`` in every line
given there: base partition setup +3.0 ps at SS, hold +0.0 ps at FF,
2,207.8 um2 of standard cells, 14,115 cells, 2,876 scan flops; final
partition setup +3.9 ps at SS, hold +2.0 ps at FF, 2,240.7 um2, 14,383
cells, 2,892 scan flops, 47.3% utilization.

``signoff run signoff/btb_way.toml -j 5 --out build/signoff/btb_way_full``
(started by the target) ended ``SIGNOFF PASS btb_way: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with setup
+3.0 ps at SS (``setup_slack_ns=0.003033``) and hold +0.07 ps at FF
(``hold_slack_ns=6.6e-05``), 37.015 mW and its record check 21 of 21.

3 Base Top
==========

3.1 Layout
----------

The base top's stages (place 112 s, scan 18 s, cts 440 s, route 1,957 s,
eco 1,233 s) gave a new layout: the tree stage inserted 555 hold buffers
(569 in the final database against 587 in run ``release-5``), and the ECO
stage began at setup -1.2 ps at SS and hold +9.1 ps at FF and ended at
+4.2 ps and +8.8 ps on the flow's extraction.

A sign-off run of the timing group alone (``--only timing``, folder
``build/signoff/btb_top_timing``) on that database passed slack (54 of 54)
and failed electrical on one pin in every mode:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _11287_/A1 0.3659 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst _11287_/A1 0.3317 ns (at most 0.32)

The pin's net runs 162 um north from a ``BUFx3_ASAP7_75t_L`` that the
repair had placed at the south edge (``place5397`` at y = 11.6 um, the
load at y = 173.6 um). The ECO stage mends slew at the partition inputs
only. Commit ``6281c1c`` adds a slew step to the base top after its ECO
stage: the final revision's ``eco/top_slew.tcl`` on ``5_eco.odb``, without
that revision's loop swaps and clock pin sizes, whose database the final
stage then reads. It chose the smallest size in the fast flavour that
brings the load 20 ps under the limit:

.. code-block:: text

   Slew: _11287_/A1 365.9 ps (checked against 300 ps)
   Slew: place5397 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, worst load 350.6 ps
   Slew: place5397 BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, worst load 309.3 ps
   Slew: place5397 BUFx3_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, worst load 299.9 ps
   Fix: size place5397 BUFx3_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   ECO route: attempt 1 completed with 0 markers
   After: setup 5.1 ps at SS, hold 8.8 ps at FF in the functional mode, 1 changes
   Stage slew_apply: 1361.2 s on 8 threads

The step's route took 1,361 s for the one resized cell. The final report
then gave setup +5.1 ps at SS, hold +8.8 ps at FF, 13,704 cells, 2,007.8
um2 of standard cells, 1,954 scan flops, 569 hold buffers and 1,382 SLVT
cells.

The layout picture drawn from this database by the flow's picture stage
(run by hand) is runs/btb_top_final.png.

The make call that ran the step first found the checkout updated after the
top's databases were written, ran the floorplan stage again and was stopped
in the pins stage; the database of every later stage is that of the first
pass. The step was then run with ``make -o build/btb_top/5_eco.odb``.

3.2 Sign-off
------------

``signoff run signoff/btb_top.toml -j 5 --out build/signoff/btb_top_full``,
started by hand at 00:49 UTC on the database of section 3.1, ended
``SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` in 3,945 s, with its record check 23 of 23: setup
+5.0 ps at SS (``setup_slack_ns=0.005025``), hold +8.8 ps at FF in func
mode and +7.0 ps at FF in capture and shift mode (``hold_slack_ns=0.007038``),
IR drop 1.50% on the worse rail, 164.7 mW, 2,007.8 um2 of standard cells,
and 27 of 30 mutants (20 of 20 in control logic; the three survivors change
clock gating only, as in run ``release-5``).

3.3 Region-array pins
---------------------

``make region-pins`` (scripts/region_pins.tcl) times the region arrays'
input pins on the sign-off run's netlist and extraction, at the top with
the partition's views as sign-off does, and flat with the partition's
netlist as the flat check does, one mode and corner a session. With
``REGION_CHECK_DERATE=1.0`` it takes the arrays' check derate out again,
which gives the constraints before commit ``18c2df0`` on the same layout.
The databases of run ``release-5`` were not on this machine, so the
figures before the change are those of this layout under the former
constraints. The worst slack of each pin group in func mode (ps) is given
in the following table; capture mode gives the same hold figures.

==========================  ===================  ===================
Pin group, check            Top: before / after  Flat: before / after
==========================  ===================  ===================
``addr_in`` setup at SS     +26.5 / +21.5        +18.7 / +13.7
``wd_in`` setup at SS       +170.3 / +165.3      +170.3 / +165.3
``ce_in`` setup at SS       +233.5 / +228.5      +225.7 / +220.7
``we_in`` setup at SS       +280.8 / +275.8      +280.8 / +275.8
``addr_in`` hold at SS      +142.1 / +137.1      +127.5 / +122.5
``addr_in`` hold at FF      +33.6 / +28.6        +26.0 / +21.0
``wd_in`` hold at FF        +46.7 / +41.7        +46.7 / +41.7
``ce_in`` hold at FF        +36.6 / +31.6        +28.4 / +23.4
``we_in`` hold at FF        +98.9 / +93.9        +98.9 / +93.9
==========================  ===================  ===================

Each figure moves by the 5 ps that the derate adds to the array's 50 ps
check. The region-array pins are not the top's worst endpoints: sign-off
gives +5.0 ps of setup and +7.0 ps of hold (section 3.2).

The worst endpoints, at the top and flat, with the derate:

.. code-block:: text

   top,  func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[5] (fakeram7_256x32) 1485.8 1464.3   21.5 (MET)
   flat, func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[5] (fakeram7_256x32) 1485.8 1472.1   13.7 (MET)
   top,  func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[4] (fakeram7_256x32)  358.6  387.2   28.6 (MET)
   flat, func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[4] (fakeram7_256x32)  358.6  379.6   21.0 (MET)
   top,  func, SS, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[4] (fakeram7_256x32)  581.7  718.8  137.1 (MET)

The same endpoints without the check derate:

.. code-block:: text

   top,  func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[5] (fakeram7_256x32) 1490.8 1464.3   26.5 (MET)
   flat, func, SS, setup
   u_fetch.g_region[1].u_region.u_macro/addr_in[5] (fakeram7_256x32) 1490.8 1472.1   18.7 (MET)
   top,  func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[4] (fakeram7_256x32)  353.6  387.2   33.6 (MET)
   flat, func, FF, hold
   u_fetch.g_region[1].u_region.u_macro/addr_in[4] (fakeram7_256x32)  353.6  379.6   26.0 (MET)

In shift mode the report found no timed path to the arrays' address pins
at either level, and ``make region-pins`` leaves that mode out.

3.4 Project checks and hand-off views
-------------------------------------

``make check-own`` (1,296 s) passed on the sign-off data: flat setup
+5.0 ps at SS, flat hold +2.0 ps at FF in func and capture mode, +4.2 ps
at FF in shift mode, +8.9 ps at SS in capture mode; worst redirect-loop
pair +26.9 ps (``u_way0`` to ``u_way3``), loop hold +65.2 ps at FF; skew
across the levels 99.4 ps at SS and 56.2 ps at FF (limit 100), loop pairs
within 25.9 ps at SS (limit 30); SLVT 9.03% of the block (partition 8.77%,
top 10.09%); utilization 46.61%; idle power 5.1% (1.3247 of 26.1768 mW).
``make handoff-base`` (2,494 s) passed: the abstract comparison, the model
comparisons at SS, TT and FF, and both fault cases caught.
``make sim-checks`` (317 s) passed: every chain of both netlists flushed
(16 partition chains of 719 flops, top chains of 489, 489, 489 and 487),
the four-state reset with no control output unknown, and each fault case
failed as it must.

4 Final Revision
================

The final partition was built in phase 1 (section 2) and not signed off
in this run. The final top's flow, started by the target at 00:04 UTC on
the base top's placed database, passed its floorplan check (identical to
the base in every item), place (125 s), scan (22 s) and tree (494 s)
stages and its route stage, and was in its ECO stage when the run was
stopped for the end of the session; that stage began at setup -26.6 ps at SS and hold -6.9 ps at FF on
the flow's extraction. The final top is therefore not signed off with the
derate, and its figures, checks and hand-off views stand as in run
``release-5``, made with the region arrays' checks at 50 ps.

5 Open
======

* The final revision's top: layout from its ECO stage on, sign-off, the
  final partition's sign-off, ``make check-own-final``, ``make
  sim-checks-final`` and ``make handoff-final`` with the derate.
* ``signoff run --release`` on the new base top.
