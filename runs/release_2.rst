.. ============================================================================
.. release_2.rst : final revision closed on the frozen base, release 1.0
.. ============================================================================

==================================================
Release Run 2: Final Revision on the Frozen Base
==================================================

1 Design
========

Run ``release-2`` finished the final revision on the base databases of run
``release-1`` (runs/release_1.rst), which were left as they were signed
off. It used the build folder of run ``release-1``: the base's databases,
the final revision's synthesis, and the final partition's stages up to
its ECO stage. Every stage ran on 8 threads a flow. The partition's
sign-off runs used 6 cores and the final top's 8.

Steps of the final revision's own were added to ``eco/layout.mk``
(eco/README.rst, section 5.6): a full reroute from the guides, in a
session of its own, after an ECO stage whose route left markers
(``eco/reroute.tcl``), and a repeater after the weak driver of each
partition path still short of setup once trimmed
(``eco/way_repeaters.tcl``). A slew and scan-input hold step of the
partition (``eco/way_fixes.tcl``) and a slew and loop step of the top
(``eco/top_slew.tcl`` with ``eco/top_loop.tcl``) followed the first
sign-off run of each level. The base's stage scripts were not changed.

Each level's sign-off was run with ``--record`` (``signoff run
signoff/NAME.toml -j 6 --record --out build/signoff/NAME``) and then with
``--release`` into a folder of its own, since the tool does not take both
in one run.

2 Final Partition
=================

2.1 Stages
----------

The partition's first stages (floorplan from the base, check, place,
scan, tree, route) and its ECO stage are those of run ``release-1``, whose
inputs did not change. Their run times and results are given in the
following table.

==============  ==========  ===============================================
Stage           Time (s)    Result
==============  ==========  ===============================================
eco_floorplan   10          3_pdn.odb, floorplan check identical to the
                            base's
place           74          4_place.odb
scan            22          4_scan.odb
cts             538         5_cts.odb
route           3,176       5_route.odb, 2 router markers
eco             5,361       (run release-1) before: setup -14.7 ps at SS,
                            hold -8.7 ps at FF; 6 cells sized; 19 of 22 hold
                            buffers kept (3 on the worst setup path taken
                            out); one DRT-1231 stop on
                            ``u_odd_valid.g_set[138].stored[0]``'s scan input
                            met by rerouting its net; 12 router markers left
                            after each of the four later attempts
==============  ==========  ===============================================

The ECO stage's log of run ``release-1`` was overwritten in this run by a
second start of the stage, in which the route helper
(``flow/eco_route.tcl``) tried a full reroute from the guides in the
stage's own session. That reroute also ended with the same 12 markers, and
the stage was stopped in its next attempt, before it wrote a database
(``logs/5_eco_inline_reroute_killed.log``). The helper was returned to its
committed form, and the ECO database of run ``release-1`` was kept; the
figures above are those that its log gave.

The stages that followed are given in the following table.

==================  ==========  ===========================================
Stage               Time (s)    Result
==================  ==========  ===========================================
reroute             1,637       12 markers before; wires of 14,933 signal
                                and clock nets destroyed, guides kept; 0
                                markers after
trim                47          extracted: setup -6.9 ps at SS, hold +2.9
                                ps at FF; 18 flavour swaps; setup -3.8 ps
repeaters_choose    42          one path short: ``lookup_start`` to
                                ``result_type[0]``, -3.8 ps; net
                                ``_10645_`` from ``_16084_/Y`` (AO221x2),
                                38.8 um, 30.1 ps of wire
repeaters_apply     609         BUFx12f after ``_16084_``, routed with 0
                                markers; setup +3.4 ps at SS, hold +3.1 ps
                                at FF once extracted
==================  ==========  ===========================================

The path that the repeater mended is given in section 5.6 of
eco/README.rst.

2.2 First sign-off run
----------------------

The final stage, views and report followed (setup +3.4 ps at SS, hold
+3.1 ps at FF in the report), and the partition's first sign-off run
(``--record``, 1,249 s) ended::

  FAIL  electrical   16 of 19 items passed, 162 s
        fail slew/func/SS: 4 pins over; worst _20165_/A2 0.354 ns (at most 0.32), _20081_/A2 0.3536 ns (at most 0.32)
  FAIL  slack        52 of 54 items passed, 163 s
        fail hold/capture/FF: -0.000675 ns (at least 0), scan_in[0] to even_targets[1]$_DFF_P_/SI; 1 of 6721 endpoints miss, by 0.000675 ns in all
        fail hold/shift/FF: -0.000675 ns (at least 0), scan_in[0] to even_targets[1]$_DFF_P_/SI; 1 of 6721 endpoints miss, by 0.000675 ns in all
  SIGNOFF FAIL btb_way_final (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, IR drop, DRC, LVS, routing and mutants among
them. The four pins are loads of ``place1125``, a BUFx2 in the L flavour
with 20 loads. The scan input's path runs through two hold buffers of the
route stage, whose wires the full reroute had changed. The base's closure
stages after routing judge neither slew nor the test modes' hold, so the
step ``eco/way_fixes.tcl`` was added (eco/README.rst, section 5.6).

2.3 Fixes and sign-off
----------------------

The stages from the fixes on are given in the following table.

==================  ==========  ===========================================
Stage               Time (s)    Result
==================  ==========  ===========================================
fixes_choose        69          functional mode: setup +3.4 ps at SS, hold
                                +3.1 ps at FF; ``place1125`` to BUFx3 in SL
                                (worst load 280.4 ps); with the scan inputs
                                timed, hold -0.3 ps at FF from
                                ``scan_in[0]``, one BUFx2 before
                                ``even_targets[1]``'s scan input
fixes_apply         916         routed with 0 markers; setup +3.9 ps at SS,
                                hold +2.0 ps at FF in the functional mode
                                and with the scan inputs timed
final               35          6_final.odb, .def, .v and .gds
views               176         three timing views, one session a corner
report              47          setup +3.9 ps at SS, hold +2.0 ps at FF,
                                2,240.7 um2 of standard cells, 14,383
                                cells, 2,892 scan flops, 47.3% utilization
==================  ==========  ===========================================

The sign-off run (``--record``, 1,216 s) ended::

  PASS  electrical   19 of 19 items passed, 478 s
  PASS  slack        54 of 54 items passed, 478 s
  PASS  ir           2 of 2 items passed, 944 s
  PASS  drc          3 of 3 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1216 s
  SIGNOFF PASS btb_way_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +3.4 ps at SS (``lookup_odd_index[3]`` to the odd tag array),
hold +2.0 ps at FF (``even_targets[74]`` to ``hold_targets[123]``), IR drop
0.39% on VDD and 0.35% on VSS, power 37.13 mW, and 29 of 30 mutants caught
(20 of 20 in control logic, one set aside as equivalent by the tool). The
survivor is the base's: it inverts a bit of the even bank's set index,
which only renames sets. It wrote 19 figures for ``btb_way_final`` into
``runs/signoff.csv``. The picture is ``runs/final_btb_way.png``.

The release run (``--release``, into ``build/signoff/btb_way_final_release``)
ended::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS btb_way_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift simulation (``make scan-shift-way-final``) on the signed-off
netlist matched all 4 chains at 723 flops each, inverting, over 979 edges
at 10 ns, and the four-state reset simulation on the patched RTL
(``make reset-four-state-final``) passed with no control output unknown
after reset.

3 Final Top
===========

The final top was started once the fixed partition's views existed
(``make eco-btb_top-final eco-btb_top-final-report``). An earlier start on
the views of the partition before its fix step was stopped in its route
stage, since its views changed. A trial top on the views of the
partition's marker-laden ECO database of run ``release-1``, in a folder of
its own and on 7 threads, was stopped in its ECO stage once the real top
had begun; its ECO route had left 22 markers after its first complete
attempt. The stages of the final top are given in the following table.

==============  ==========  ===============================================
Stage           Time (s)    Result
==============  ==========  ===============================================
eco_floorplan   18          3_pdn.odb from build/btb_top/4_place.odb, the
                            check identical to the base in every item
                            (outline, 2,670 rows, 640 pins, 6 macros, 7,171
                            taps, 105,558 grid shapes)
place           210         4_place.odb, pins held where the base has them
scan            24          4_scan.odb
cts             478         5_cts.odb
route           2,239       5_route.odb, 0 router markers
eco             7,465       before: setup -1.1 ps at SS, hold -2.2 ps at
                            FF; 68 faster flavours on the loop inputs
                            (worst input 15.2 ps, then 31.1 ps at SS); 8
                            slew buffers and 3 scan-hold buffers; one
                            DRT-1231 stop met by rerouting its net; 177
                            router markers after the first complete attempt
                            and after each of the three that rerouted the
                            1,166 nets at them; after: setup +19.8 ps at SS,
                            hold -0.2 ps at FF on the route stage's
                            extraction
==============  ==========  ===============================================

Of the 177 markers, 141 are shorts and 30 metal spacing, 102 on M4 and 53
on M2; the nets that they name most often are the output nets of the slew
buffers that the ECO stage adds before partition inputs, and VDD and VSS
beside the top's clock nets.

The steps after the ECO stage are given in the following table.

==============  ==========  ===============================================
Stage           Time (s)    Result
==============  ==========  ===============================================
reroute         2,538       177 markers before; wires of 15,026 signal and
                            clock nets destroyed, guides kept; 0 markers
                            after
final           105         6_final.odb and the stream with the final
                            partition's merged in
final_report    129         setup +16.7 ps at SS, hold +0.2 ps at FF;
                            2,129.3 um2 of standard cells, 14,480 cells,
                            954 hold buffers, 1,199 SLVT cells; top
                            registers 487.6 ps mean at SS (skew 43.8 ps),
                            partition pins 196.2 to 201.6 ps, skew across
                            the levels 88.5 ps at SS and 60.2 ps at FF
==============  ==========  ===============================================

The picture is ``runs/final_btb_top.png``, drawn again after the slew and
loop step below.

3.1 First Sign-Off Run
----------------------

The first sign-off run of the final top (``signoff run
signoff/btb_top_final.toml -j 8 --record``, its DRC ending at 3,441 s, log kept as
``build/signoff/btb_top_final_attempt1.log``) failed on slew only::

  FAIL  electrical   16 of 19 items passed, 717 s
          fail slew/func/SS: 2 pins over; worst _11713_/A2 0.3289 ns (at most 0.32), _11656_/A2 0.3208 ns (at most 0.32)
  PASS  slack        54 of 54 items passed, 719 s
  SIGNOFF FAIL btb_top_final (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Every other check passed, DRC (3,441 s) and the mutants included. Its
slack was +17.2 ps of setup at SS and +0.3 ps of hold at FF. The rows that
it wrote to ``runs/signoff.csv`` were taken out again, since that run is
not the record.

The project's own checks (``make check-own-final``) were run on that
run's data at once, and found two more misses: the flat loop from
``u_way0`` to ``u_way3`` at -7.1 ps of setup at SS, and 5 of the 16 loop
pairs over the 30 ps of skew at SS (worst -33.9 ps, ``u_way1`` to
``u_way3``). Idle power (5.4%), SLVT share, utilization, flat hold in
every mode and the skew across the levels (98.4 ps at SS) passed.

3.2 Slew and Loop Step
----------------------

Both slew pins and a third at 319.1 ps are the single loads of BUFx3
drivers in the L flavour, at the end of long wires that the full reroute
laid. The failing loop path runs from ``u_way0/result_position[2]``
through top cells in the R and L flavours into the lookup input of
``u_way3``. The top's own timing reads that path through the partitions'
views, which leave out the 28.5 ps by which the final partition clocks
its arrays ahead of its result registers at SS. The step added after the
reroute (``eco/top_slew.tcl`` with ``eco/top_loop.tcl``, eco/README.rst,
section 5.6) mends both by flavour swaps in the same footprint, which
change no wire.

A first version sized the three drivers to BUFx4 in SL. Its detailed
route went over the whole die at more than 20 minutes an attempt, stopped
once on DRT-1231 and still had about 100 markers in its second pass after
50 minutes, and it was stopped. The swaps alone give the following table,
on the flow's extraction (``reports/5_slew.rpt``).

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
Worst slew, net4098 (SS)        328.9 ps            315.5 ps
Worst slew, net4100 / net4099   320.8 / 319.1 ps    307.7 / 308.8 ps
Flat loop setup, SS             -7.1 ps             +17.2 ps
Flat hold, FF                   +0.2 ps             +0.2 ps
Top setup / hold (views)        +16.7 / +0.2 ps     +16.7 / +0.2 ps
SLVT cells in the top           1,199               1,219
==============================  ==================  ==================

The step took 64 s (choose), 129 s and 123 s (flat setup and hold) and
59 s (apply), and the final and report stages 99 s and 113 s.

3.3 Second Sign-Off Run
-----------------------

The second sign-off run (``signoff run signoff/btb_top_final.toml -j 8
--record --out build/signoff/btb_top_final``, from 04:31 to 05:29 UTC) ended::

  PASS  electrical   19 of 19 items passed, 646 s
  PASS  slack        54 of 54 items passed, 650 s
  PASS  drc          3 of 3 items passed, 3130 s
  SIGNOFF PASS btb_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures are given in the following table.

==============================  ===============================================
Item                            Figure
==============================  ===============================================
Setup, func, SS                 +17.2 ps
Hold, func, SS / FF             +21.9 / +0.3 ps
Hold, capture and shift, SS/FF  +17.2 / +0.3 ps
Static IR drop                  1.46% VDD, 1.51% VSS (limit 2%)
Power at TT, workload           165.3 mW (each partition at its own 37.13 mW)
Mutants                         26 of 30, 20 of 20 in control logic
Frozen items                    ports, pins, pin_order and outline as the
                                base's placed database
Levels                          the final partition's sign-off run
DRC, LVS, routing               pass; 0 router markers
==============================  ===============================================

It wrote 21 figures for ``btb_top_final`` into ``runs/signoff.csv``. The
release run (``--release``, into ``build/signoff/btb_top_final_release``,
from 05:29 to 06:30 UTC) ended::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS btb_top_final: 31 passed; not applicable: antenna, rebuilt, faults

3.4 Own Checks, Scan and Views
------------------------------

The project's own checks on this run's data (``make check-own-final``)
passed in every item but the loop skew: 5 of the 16 pairs of partitions
are over the 30 ps that the block specification allows in section 10.2
(worst -33.9 ps at SS, ``u_way1`` to ``u_way3``), while the loop itself
has +29.9 ps of flat setup at worst. Flat setup is +17.2 ps at SS, flat
hold +0.2 ps at FF, idle power 5.4% of full load (runs/own_checks.rst,
section 3.11). The row stands in ``signoff/pending``.

``make scan-shift-top-final`` on the sign-off netlists matched all 20
chains (16 partition chains of 723, top chains of 503, 503, 503 and 500,
the last not inverting) over 979 edges at 10 ns. ``make handoff-final``
built every view of both levels from the final databases: setup +17.2 ps
at SS and hold +0.3 ps at FF at the top in func mode, and the port slacks
given in the integration notes, section 3.

4 Release
=========

Both levels of the final revision were signed off with ``--record`` and
then run with ``--release`` into folders of their own. Their verdicts are
given in the following table.

==================  ===========================  ===========================
Configuration       Sign-off run (``--record``)  Release run (``--release``)
==================  ===========================  ===========================
``btb_way_final``   SIGNOFF PASS, 29 passed      SIGNOFF PASS, record 21 of
                                                 21
``btb_top_final``   SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed,
                                                 record 23 of 23
==================  ===========================  ===========================

Together with run ``release-1`` for the base, both revisions are signed off
at both levels, and ``make handoff`` has built every view of both. The
README states release 1.0 on these runs. Its figures were not made by one
``make signoff`` from a clean checkout: runs ``release-1`` and
``release-2`` ran the same targets stage by stage, and this run reused the
build folder of run ``release-1``.

5 Open Points
=============

* The loop skew between partitions on the final revision, 33.9 ps at SS
  against 30 ps (``signoff/pending``, design review R67). No attempt at
  the clock was made, since a change to the signed-off partition's clock
  would rebuild the final top from its floorplan.
* One ``make signoff`` from a clean checkout, end to end, has not been
  run. With the loop-skew miss, its final own checks would end with an
  error.
* ``eco/top_slew.tcl`` repeats the slew rule of ``eco/way_fixes.tcl``.
  Merging them would change the partition's stage script, and with it the
  signed-off partition's build, so they stay apart until the partition is
  built again.
* The final top's hold at FF is +0.3 ps at sign-off and +0.2 ps flat,
  with no margin left.
* Open design items R51, R54, R58 and R67 (doc/design_review.rst).
